==========================================
Siracusa-MRC Plan Review
==========================================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each worked concrete cases through it and reported
only faults shown by a failing case. Every fault was checked against the kit's
files and fixed in the plan, and the fixes are carried into the Siracusa-MRC
Specification and Interface.

1 Serious Findings
==================

The serious findings are listed in the following table, each with the
testbench run or flow run that covers it. A run name in the last column is a
testbench run of the top-level bench (``+test=NAME``).

====  ==========================================  ====================================  ==============================
No.   Failing case                                Fix                                   Covered by
====  ==========================================  ====================================  ==============================
R1    ``aclk`` divided inside the block with no   Input ``aclk_phase``, registered and  ``fabric``, ``resets``
      phase input. A master on the other phase    used as the clock gate enable in      (AXI traffic on the bench's
      gets 1.7 ns of the 7.0 ns budget, and a     ``mrc_clk_div2``. The divider has no  fabric clock through each
      divider reset by one reset alone stops or   reset and runs through every reset.   reset alone), SDC budget of
      shifts ``aclk`` while the other side runs.                                        ``aclk_phase``
R2    A one-cycle ``clk`` pulse read by ``aclk``  ``clk`` registers read by ``aclk``    ``registers``, ``read_parity``
      logic is missed and the read hangs. A       logic load only in a cycle that does  (channel and frame memory
      one-``aclk`` strobe into ``clk`` logic      not end on an ``aclk`` edge and hold  reads, both response parities)
      acts twice.                                 two cycles. Strobes into ``clk`` are
                                                  qualified by the phase.
R3    Two 416.64 um buffer memories side by side  Stacked pair at the north edge,       Partition floorplan check
      need 833 um in a 790 um partition, and      upper R0, lower MX, pins facing       (orientation, channel width)
      stacked with both pins south the upper      across a shared channel of at least   and global route without
      one's pins face the lower one's back.       60 um.                                overflow
R4    The epoch's tagged sample depends on FIFO   Dump header carries the first sample  ``workload`` (header window
      occupancy, so dumps hold 16,367 to 16,369   index and count. The bench aligns     and ``FIGURE sample_cycles``
      samples and cannot be matched, and a rate   the model on them and computes the    from the stream)
      from the stimulus is 7.0 by construction.   rate from the stream.
R5    In shift the reset synchronizer flops are   ``mrc_rst_sync`` selects the raw      Scan shift simulation with
      in the chains, and a 0 shifted into the     reset in test mode through a mux      patterns of zeros through
      core synchronizer resets every core flop.   cell inside the wrapper.              every chain
R6    ``smp_rst_n`` alone resets the write        Either reset clears both FIFO sides   ``fifo_resets`` (each reset
      pointer from Gray 1011 to 0000 in one       through synchronizers, and the read   alone asserted in every cycle
      step, and the read side broadcasts stale    side stays empty until both pointers  of a pointer transfer)
      samples. ``rst_n`` alone is the mirror.     read zero.
R7    A channel read is accepted, then ``rst_n``  While the core is in reset the slave  ``axi_resets`` (``rst_n`` in
      asserts. ``cfg_rvalid`` never comes and     answers core, channel and frame       every cycle of a channel
      the AXI bus stays blocked.                  memory accesses with SLVERR and data  access, then an access in the
                                                  0, outstanding ones included.         first cycle after release)
R8    The prompt writes of dump 31 fall after     Bank chosen by the dump's frame, and  ``stall`` (``dmp_`` stalled
      the frame boundary and land in the next     ``buf_full`` raised only after the    at the frame boundary, the
      frame's bank, so each spectrum holds one    last prompt write.                    boundary epoch on an empty
      stale sample.                                                                     FIFO)
====  ==========================================  ====================================  ==============================

R3 is covered by the floorplan check and the global route of the partition,
and R5 by the scan shift simulation, which come with scan insertion and
routing. Until then both stand as open items in the sign-off pending list.

2 Minor Findings
================

The minor findings are listed in the following table.

====  ==========================================  ==========================================  ==========================
No.   Failing case                                Fix                                         Covered by
====  ==========================================  ==========================================  ==========================
M1    The last broadcast register at the strip    First register at the centre, a copy of     Placement (register
      centre is up to 1.45 mm from the outer      the second by each partition, input         distance to ``bc_`` pins)
      partitions' pins.                           register at cycle 3.
M2    The memory read leaves about 0.9 ns before  Macro clock pin on the same leaves as its   Timing after the clock
      skew, and nothing at 0.7 ns of skew.        read register, local skew at most 0.3 ns.   tree
M3    Memory input hold of 0.9 to 1.2 ns fails    Hold repair at both corners, ``A_BM`` tied  Hold after routing at both
      at about 400 pins at the slow corner.       high, delay cells counted in the area.      corners
M4    Four 784.48 um frame memories and a clock   Clock pin just above the memory row, gaps   Top floorplan check
      column leave about 27 um a gap.             of at least 20 um, no core ring.
M5    Threading every top chain through the       Only ``clk`` chains pass through the        Scan shift simulation
      partitions crosses domains.                 partitions.
M6    Registering every partition input would     Those ports are exempt.                     Partition port list
      cover ``rst_n``, ``test_mode`` and
      ``scan_en``.
M7    A full epoch overflows a 16-bit prompt      20-bit sums, prompt word by programmable    ``full_epoch``
      word and makes a false peak.                shift and saturation.
M8    A multi-word coefficient write during a     Shadow registers with a commit applied in   ``recenter``, ``registers``,
      running channel leaves a lasting error.     the epoch update cycle.                     ``frame_wrap`` (commits while
                                                                                              a channel runs)
M9    A recenter at the next epoch leaves one     Frame header carries the offset change and  ``recenter``
      frame with two comb positions.              its epoch, and the same-cycle outcome is
                                                  specified.
M10   Sign-off holds register clock pins to       Trees sized for the tighter figure,         Clock tree and sign-off
      150 ps at the typical corner.               repeaters counted in the insertion.         timing
M11   ``dmp_ready`` registered on both sides      Skid buffer of two beats for each           ``stall``
      arrives two cycles late.                    ``dmp_`` port.
M12   The FFT estimate left out the buffer        Minimum epoch of 64 samples, workload at    ``workload``
      reads.                                      128 samples an epoch.                       (``FIGURE frame_epochs``)
M13   The workload never runs a full epoch or an  A full 16,368-sample epoch run and runs at  ``full_epoch``, and all runs
      empty-FIFO slot delay.                      61.09 ns.                                   but ``workload`` at 61.09 ns
====  ==========================================  ==========================================  ==========================

3 Second Review
===============

A second reading of the plan and the requirements gave five more cases. Each
was given a directed test, assertion or timing check and run on the design as
it stood. The cases are listed in the following table.

====  ==========================================  ==========================================  ============================
No.   Failing case                                Outcome                                     Covered by
====  ==========================================  ==========================================  ============================
C1    ``aclk`` rises on the clk edges between     Already handled. The divider enables its    ``fabric`` (master on a
      the fabric's AXI clock edges, so each       gate with the inverted registered phase,    bench-made fabric clock,
      transfer is taken twice or hangs.           so ``aclk`` rises on the fabric's edges.    both phases), planted
                                                                                              fault ``fault_aclk_phase``
C2    A one-cycle response pulse on the wrong     Already handled. A response waits in a      ``read_parity`` (frame
      parity is never loaded into the register    holding register until the next cycle in    memory reads of 6 and 7
      that ``aclk`` reads, and RVALID never       which that register may load.               fabric cycles)
      comes.
C3    One reset alone clears its domain's         Fixed. ``rst_n`` and ``aresetn`` now        ``check_reset_assert``
      registers asynchronously while the other    assert on the second edge of their          (failed on the RTL before
      domain samples them, so a channel write     domain's clock, the port handshakes fall    the fix), ``reg_resets``
      can take a half-cleared address or data.    with the raw reset, and the core blocks     (each reset alone at 24
                                                  AXI requests before the AXI registers       offsets of a channel write
                                                  clear.                                      and read)
C4    Clock insertion delay uses up the           Already handled in the specification. The   Port budgets in the SDC;
      stream's 3.9 ns output budget.              budgets count from the mean clock arrival   timing and the port
                                                  at the registers, and the chip's tree       register skew after the
                                                  clocks the fabric at that arrival. The      clock tree (next stage)
                                                  check after the clock tree is not built
                                                  yet.
C5    After ``aresetn`` alone, a late response    Already handled. The longest core access    ``reg_resets``, planted
      of the old access answers a new read.       (a frame read held 35 cycles) ends within   fault
                                                  the 300 ns minimum reset, so its response   ``fault_stale_response``
                                                  is discarded. The specification states      (a frame read made 100
                                                  this bound in section 2.4.                  cycles longer)
====  ==========================================  ==========================================  ============================

4 Findings Not Taken
====================

Forwarding ``aclk`` on an output port was proposed in place of the phase input
of R1. The phase input was kept because the chip's clock generator owns the
fabric's clock, the divider then needs no reset, and the block keeps one clock
tree with a gated branch.

5 Release 1.1 Review: Clock Gating
==================================

The clock gating of release 1.1 (Siracusa-MRC Specification, section 9.1)
changes the architecture, so its plan was reviewed in the same way before
the RTL changed. The four findings are listed in the following table.

====  ========  ==========================================  ==========================================  ==============================
No.   Severity  Failing case                                Fix                                         Covered by
====  ========  ==========================================  ==========================================  ==============================
G1    serious   The carrier word's gate was enabled by a    Each gate's enable is its bank's own load   ``workload``, ``recenter``
                register write only. With a nonzero         enable. The carrier word's gate opens on a  (bit-exact against the model
                Doppler rate the first epoch update after   transfer on the carrier-word bus addressed  with a nonzero rate and
                a commit sends new words, the gate stays    to its finger. A bank that loads on a port  recenters), ``mutants`` on the
                closed, and every finger keeps its old      event stays ungated unless the event is in  gate enables
                frequency. A recenter fails the same way.   its enable.
G2    serious   The FFT was taken as busy in 11% of the     FFT figures corrected, each pipeline stage  Run record Power 01 (breakdown
                workload's cycles, where 10,000 to 15,000   may be gated on its own valid bit, and the  and bank duty of release
                cycles a frame is 35% to 52%. The FFT then  power breakdown and enable duties were      1.0.4), ``power`` of the
                failed the idle rule for one gate, and the  measured before the RTL changed.            release runs of release 1.1
                top's target rested on the 11%.
G3    minor     A 29.2 mW partition is a 19.9% cut, and     Targets 29.16 mW and 164.14 mW, with the    ``power`` of the release runs
                with four of them the top's own logic must  top's own 47.5 mW stated.                   at both levels (goals on
                fall by 20.4%, so the two targets did not                                               ``power_mw``)
                add up.
G4    minor     A gate shared by banks with different load  One gate for each load enable, with the     ``mutants`` at both levels
                enables keeps their multiplexers, so a      bank's multiplexer removed. ``scan_en``     against the same bars, and an
                mutant that holds its enable high changes   drives each test enable with no logic       extra bench for each survivor
                no port, and a mutant on a test enable is   between. A survivor is listed, and its
                reached by no bench run.                    better test is an extra bench.
====  ========  ==========================================  ==========================================  ==============================

The review also recomputed the floorplan of release 1.1 and found it
sound. Most of the removed multiplexers lie in the partitions, so the
partitions become squarer on the new outlines.
