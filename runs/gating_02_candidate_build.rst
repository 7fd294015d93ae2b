Gating 02: Candidate Build of Release 1.1 (Run ``gate03``)
==========================================================

Run ``gate02`` (run record Gating 01) left three misses at the top. This
record gives their fixes and run ``gate03``: one ``make signoff
SIGNOFF_FLAGS=--release`` of commit d0249b5 on a clean clone, with
``build/`` a link to an empty folder and the environment cleared but for
``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and an empty ``HOME``.
Its views were not yet committed, so its ``rebuilt`` check was bound to
fail at both levels; the build serves as the layout run whose views,
figures and pictures the following commits hold, as run ``entry02`` served
release 1.0.4. It also ran every own check of ``make signoff``, of which
two failed (section 3). The flow change that mends the first of them
changes the layouts, so run ``gate03`` is not release 1.1; the clean
rebuild of release 1.1 is still to be made.

The build ran from 22:36:23 to 01:43:16 UTC, 3 h 07 min (11,213 s), beside
other runs of this record on the same machine (the top's RTL checks, the
recorded figures, the pictures, the power breakdown, trials of the flow
fix at placement, and from 01:21 the next layout run). Its steps, from
``build/logs/signoff/steps.txt``::

   synthesis                      22 s  exit 0
   rtl-checks                     45 s  exit 0  (xstate check-reset-assert)
   channel-backend              1949 s  exit 0
   channel-views                 133 s  exit 0
   channel-signoff              1073 s  exit 2  (rebuilt)
   channel-checks                 59 s  exit 2  (check-channel)
   channel-antenna               283 s  exit 0
   top-backend                  5438 s  exit 0  (top-backend eco-top)
   top-antenna                  1174 s  exit 0
   top-views                    1889 s  exit 0
   check-views                   104 s  exit 2  (check-view-timing)
   top-checks                    261 s  exit 0
   flat                          709 s  exit 0
   top-scan                     3471 s  exit 0
   top-signoff                  1588 s  exit 2  (rebuilt, levels, record)
   handoff                        90 s  exit 0

``make signoff`` exited with status 2. The top's ``record`` compared the
figures of run ``gate02`` that the commit held and failed on wire length
(3.66e6 um against 3.93e6 um), since run ``gate03``'s figures were written
to ``runs/signoff.csv`` only afterwards.

1. Fixes Since Run ``gate02``
-----------------------------

- Hold at the slow corner. The stream's dump buffer and frame notes load
  straight from the partitions' ``dmp_data`` ports, and the specification
  keeps such registers on the ungated clock (Siracusa-MRC Specification,
  section 9.1). Both are again the ungated registers of release 1.0.4,
  which removes 24 gates from the top: the top has 99 functional gates
  over 5,368 flops of the RTL, the ``aclk`` gate aside (5,328 flip-flops
  behind gates in the placed netlist, by the placement check). The closing stage now also
  lists the hold misses of the functional and scan shift modes at the slow
  corner, each in a session of its own (``flow/eco.mk``, scenes); on run
  ``gate02``'s routed top that session listed the 21 dump-buffer endpoints
  under the 20 ps margin that sign-off had failed. On run ``gate03`` it
  listed none in the functional mode and 4 in scan shift mode.
- Slew. The closing stage's repair no longer uses ``sg13g2_buf_1`` and
  ``sg13g2_buf_2``, whose long nets read up to 1.243 ns once extracted.
  On run ``gate03`` it found 70 slew and 3 capacitance misses at the slow
  corner on the sign-off extraction, added 66 cells (28 buffers of at least
  ``sg13g2_buf_4``) and resized 37; sign-off then found no pin over its
  limit (worst 0.792 ns against 0.8 ns at the slow corner, at
  ``place32687/A``).
- Clock slew. The tree stage's balance puts a free leaf's delay cell ahead
  of the buffer that drives the leaf, so that no delay cell drives
  registers or a memory. On run ``gate02``'s placed top the tree stage then
  left 8 clock pins over 150 ps at the typical corner by placement
  estimate, against 128 before. On run ``gate03`` sign-off's ``clocks``
  read 100.5 ps at worst (``u_axil.bus_channel[0]``), 0 of 7,496 pins over
  150 ps. The balance put 1,289 delay cells on the top's clock (933 in run
  ``gate02``), since the ungated dump buffer and notes add free leaves.

The RTL of commit d0249b5 passed the top's ``bench`` (16 of 16),
``coverage`` (99.5% lines, 99.2% branches), ``mutants`` (93.3%, control
95%) and ``faults`` (5 of 5) in a run of its own before the build, and
``make xstate`` and ``make check-reset-assert``. The partition's RTL is
unchanged.

2. Synthesis and Outlines
-------------------------

The top's netlist grew by 2,093 cells to 37,474 (680,574 um2 of standard
cells in the flow's census), since the buffer's and notes' feedback
multiplexers return. ``scripts/unit_census.py`` gives ``mrc_stream``
8,621 cells and 175,545 um2, against 6,719 and 160,302 um2 on run
``gate02`` and 11,585 and 208,981 um2 in release 1.0.4. The partition's
netlist is unchanged (15,775 cells).

The outline stage derived both outlines again from these netlists
(Siracusa-MRC Specification, section 8.3, and run record Outlines at 52%
Starting Utilization): the partition is 912.00 x 1168.02 um (core
902.40 x 1160.46 um at 51.89%, 1.28 times as tall as wide), and the top
3788.16 x 1894.08 um as before (strip 3768.00 x 710.64 um at 51.89%). The
partition's die-area goal is 1,065,300 um2.

3. The Project's Own Checks
---------------------------

Each line is the last of its log, or the line that gives the check's
figures::

   XSTATE PASS                                      (make xstate)
   RESET ASSERT PASS                                (make check-reset-assert)
   check_placed.tcl: 0 failures                     (make check-channel, make check-top)
   check_floorplan.tcl: mrc_channel, 1 failures     (placed database)
   check_floorplan.tcl: mrc_top, 0 failures         (floorplan and placed databases)
   check_scan_shift.tcl: mrc_channel, 0 failures    (4 chains, 4,167 flops)
   check_scan_shift.tcl: mrc_top, 0 failures        (6 chains, 24,148 flops)
   check_trunk.tcl: 0 failures                      (partition: 3 segments; top:  28 trunk nets)
   check_flat_timing.tcl: mrc_top, 0 failures       (make check-flat)
   check_views: 70 passed, 0 failed                 (make check-views, first part)
   handoff_views.py: 10 passed, 2 failed            (make check-views, second part)
   strict antenna check: 0 markers on 0 nets        (make check-antenna, both levels)
   handoff_timing.py: 12 passed, 0 failed           (make check-handoff)

Two failed:

- ``check_floorplan`` on the partition's placed database, item
  ``clock_gate_place``: 1 of 95 gates, ``u_regs.u_comb_step_gate``, lies
  31.1 um from the centre of its 24 registers' clock pins, 13% of their
  272 um spread, against the check's 30 um or 10%. Global placement put it
  at the centre, and detailed placement moved it 31.1 um to free sites; the
  other 94 lie within 27.4 um. The flow left every gate to the legalizer.
  Commit 60837a5 puts each gate on the free legal site nearest its
  registers' centre and holds it there while the other cells are
  legalized. Judged at placement on run ``gate03``'s floorplans, the
  partition's worst gate then lies 11.7 um from its centre and the check
  passes, with setup at the slow corner +0.329 ns (+0.342 ns before) and
  the same legalization displacement and wire length; at the top the worst
  lies 37.6 um from a centre whose registers spread over 828 um. Because
  ``make check-channel`` stopped at this failure, the partition's scan
  shift and trunk checks ran after the build, on the same database, and
  passed. The top's placed database passed the check (worst 30.0 um from a
  centre, and 12% of a gate's spread at most).
- ``make check-view-timing``: the top's timing views at the slow corner
  read 22.8 ps more setup than its netlist at ``scan_out[1]`` (3 port
  checks beyond 20 ps, functional and scan shift modes alike). Release
  1.0.4 passed with -19.1 ps at ``scan_out[5]`` (fast corner), 0.9 ps
  inside the limit; the views' single late derate and the lumped ``clk``
  pin give the scan outputs little margin (Siracusa-MRC Integration
  Notes, section 7.4). No fix was tried.

The top's scan shift simulation took 3,460 s for 29,824 shifts; the six
chains measured 5,956, 5,960, 5,960, 5,960, 230 and 82 flops, each with no
mismatch and no unknown bit.

Flat timing read the top's netlist and extraction from the parasitics-only
run that the views read: setup +0.046 ns (functional, slow), hold
+0.024 ns (shift, fast), clock insertion 3.443 ns at the latest register
(``u_chan0/u_pingpong.bank_captured[51]``) and skew 0.458 ns (functional,
slow), against 5.1 ns and 0.7 ns. The 480 gate enables had
+0.046, +3.763 and +5.480 ns of setup and +0.660, +0.419 and +0.248 ns of
hold at the slow, typical and fast corners. The worst setup path of the
top is a gate enable, ``u_fft.load_channel[1]`` to the clock gate of the
FFT's working word 15, whose clock pin is earlier than its registers by the
gate's own subtree.

4. Partition
------------

The figures of the partition at each stage are listed in the following
table, in ns, from the stage reports with two corners loaded.

=====================  ======  ===============  ===============  ===============  ===========
Stage                  Setup   Hold             Gate enable      Gate enable      Utilization
                       slow    slow / fast      slow             fast
                                                setup / hold     setup / hold
=====================  ======  ===============  ===============  ===============  ===========
placement              +0.342  ideal clocks     +2.171 / 0.547   +5.877 / 0.191   n/a
clock tree             +0.192  +0.143 / 0.044   +1.441 / 0.918   +5.578 / 0.319   58.9%
global route           +0.069  +0.337 / 0.119   +1.030 / 0.977   +5.399 / 0.373   60.4%
sign-off               +0.707  +0.064 (fast)    in setup         in hold          60.4%
=====================  ======  ===============  ===============  ===============  ===========

Global route had no overflow, and the closing stage found nothing to fix.
At global route the 3,455 gated registers arrived at 1.501 to 1.734 ns
(mean 1.610) and the 712 free ones at 1.599 to 1.687 ns (mean 1.644), at
the slow corner (``5_1_grt_clock.rpt``), with a register clock slew of
83 ps. The partition's ``clk`` pin loads 18.4 fF at the slow corner in its
timing view, with a latency of 1.635 ns there.

The partition's run of the build passed 31 checks and failed ``rebuilt``
alone, which compared the views of run ``gate02``::

   SIGNOFF FAIL mrc_channel (not signed off): 31 passed; failed: rebuilt; not applicable: frozen, levels
   figures: bench_sample_cycles=7 bench_frame_epochs=32 synth_cells=15775 die_area_um2=1.0652e+06
     core_area_um2=1.0472e+06 cell_area_um2=4.7312e+05 wire_length_um=1.1394e+06  power_mw=14.659
     period_ns=8.695 setup_slack_ns=0.70689 hold_slack_ns=0.063561 timed_endpoints=25610
     exceptions=4 excepted_endpoints=0

Its mutants scored 96.7% (control 90%), with survivors 24, 92 and 106 as
in run record Gating 01, section 1; coverage 98.61% of lines and 98.34% of
branches; static drop 0.21% on ``VSS`` and 0.07% on ``VDD``.

5. Top
------

The figures of the top at each stage are listed in the following table,
in ns, from the stage reports with two corners loaded.

=====================  ======  ===============  ===============  ===============  ===========
Stage                  Setup   Hold             Gate enable      Gate enable      Utilization
                       slow    slow / fast      slow             fast
                                                setup / hold     setup / hold
=====================  ======  ===============  ===============  ===============  ===========
placement              +0.045  ideal clocks     +1.215 / 0.399   +5.405 / 0.133   n/a
clock tree             +0.009  +0.086 / 0.045   +0.201 / 0.212   +4.918 / 0.242   n/a
global route           +0.072  +0.120 / 0.102   +0.271 / 0.397   +5.057 / 0.273   59.6%
closing stage, before  +0.046  +0.179 / 0.037   n/a              n/a              n/a
=====================  ======  ===============  ===============  ===============  ===========

The closing stage's row reads the sign-off extraction before its repairs
(``6_eco.rpt``), which found no setup miss to mend. At global route the
top's 7,168 registers arrived at 2.657 to 2.953 ns (mean 2.782) and the
partitions' registers, by their views, at 2.622 to 3.043 ns
(``5_1_grt_hierarchy_clock.rpt``), with a register clock slew of 115 ps at
the slow corner (502 ps on run ``gate02``'s tree).

The top's run of the build (10 jobs, 1,588 s) passed 30 checks and failed
``rebuilt``, which compared the views of run ``gate02``, ``levels``, since
the partition's run had failed ``rebuilt``, and ``record`` (section 1);
``slack``, ``electrical``, ``clocks``, ``drc``, ``lvs``, ``ir``,
``gatesim``, ``mutants`` and ``faults`` were among those that passed. Its figures, from the run that recorded them
(``signoff run signoff/mrc_top.toml --record --only ...``)::

   figures: bench_sample_cycles=7 bench_frame_epochs=32 synth_cells=37474 die_area_um2=7.1751e+06
     core_area_um2=7.0788e+06 cell_area_um2=9.9759e+05 wire_length_um=3.6638e+06  power_mw=84.097
     period_ns=8.695 setup_slack_ns=0.045708 hold_slack_ns=0.020523 timed_endpoints=34206
     exceptions=17 excepted_endpoints=104 max_delays_ns=8.695

Setup at the slow corner is +0.046 ns (+0.473 ns in release 1.0.4), on the
gate enable of section 3. Hold is +0.021 ns, in scan shift mode at the fast
corner at ``s_axi_wdata[19]``. The mutants scored 93.3% (control 95%),
with survivors 17, 31 and 105, the same three lost resets as run
``gate02``'s 17, 32 and 106 under the numbers of this RTL.

6. Power Against the Targets
----------------------------

The workload power of run ``gate03`` at the typical corner, by group, from
``make power-breakdown`` on the build's sign-off runs, is listed in the
following table against release 1.0.4 (run record Power 01) and the
targets of release 1.1 (Siracusa-MRC Specification, section 9.2), in mW.

==========================  =============  ==========  ======
Figure                      Release 1.0.4  Run gate03  Target
==========================  =============  ==========  ======
partition                   36.45          14.66       29.16
registers                   22.60          6.59
clock network               11.63          6.32
combinational               2.22           1.75
memories                    0.004          0.004
top's own logic             59.37          25.46       47.5
registers                   33.67          10.50
clock network               23.51          13.59
combinational               2.18           1.37
top with four partitions    205.18         84.10       164.14
==========================  =============  ==========  ======

Both targets are met. The top's own logic takes 6.2 mW more than on run
``gate02`` (19.28 mW): the ungated dump buffer alone takes 2.01 mW of
registers, and the stream 9.85 mW in all.

7. Run ``gate04``: the Flow Fix Built
-------------------------------------

Run ``gate04`` is the same ``make signoff SIGNOFF_FLAGS=--release`` on a
clean clone of commit 60837a5, which holds the gates on their sites while
the other cells are legalized, started at 01:21 UTC in a build folder of
its own. The partition's back end took 2,536 s. Its figures at each stage,
in ns, as in section 4:

=====================  ======  ===============  ===============  ===============  ===========
Stage                  Setup   Hold             Gate enable      Gate enable      Utilization
                       slow    slow / fast      slow             fast
                                                setup / hold     setup / hold
=====================  ======  ===============  ===============  ===============  ===========
placement              +0.329  ideal clocks     +2.136 / 0.547   +5.862 / 0.191   n/a
clock tree             +0.234  +0.114 / 0.048   +1.399 / 0.902   +5.576 / 0.317   58.9%
global route           +0.006  +0.320 / 0.117   +1.072 / 0.961   +5.399 / 0.366   60.4%
sign-off               +0.814  +0.066 (fast)    in setup         in hold          60.4%
=====================  ======  ===============  ===============  ===============  ===========

The closing stage found nothing to fix. The partition's run passed 31
checks and failed ``rebuilt`` alone, against run ``gate03``'s committed
views::

   SIGNOFF FAIL mrc_channel (not signed off): 31 passed; failed: rebuilt; not applicable: frozen, levels
   figures: bench_sample_cycles=7 bench_frame_epochs=32 synth_cells=15775 die_area_um2=1.0652e+06
     core_area_um2=1.0472e+06 cell_area_um2=4.7303e+05 wire_length_um=1.1366e+06 power_mw=14.687
     period_ns=8.695 setup_slack_ns=0.81368 hold_slack_ns=0.06604 timed_endpoints=25610
     exceptions=4 excepted_endpoints=0

``make check-channel`` passed on both databases, with the partition's
worst gate 11.7 um from its registers' centre (3% of their spread), and
the partition's scan shift simulation (4 chains, 4,167 flops) and trunk
check passed. The top's placed database of this run passed the same check
(``check_floorplan.tcl: mrc_top, 0 failures``, worst gate 19.3 um, 4% of
its spread), run on its own beside the build.

The kit's extra DRC rules, which a release run leaves out for a design
of over 10,000 cells, ran on this partition (``signoff run ... --only drc``
without ``--release``, three jobs, 704 s) and failed one rule: ``NW.f``
(NWell space to a substrate tie in P+ Activ, 0.24 um) at two markers,
(698.76, 895.69) and (698.76, 971.63) um. Both lie 0.25 um outside the
facing edges of the two memories, bank 1's north edge at 895.44 um and
bank 0's south edge at 971.88 um, at the same x. Each lies in a filler
cell of the row along that edge (``sg13g2_fill_2`` at x 698.40 to
699.36 um on both edges here; ``sg13g2_fill_4`` and ``sg13g2_fill_8`` on
run ``gate03``),
whose row starts 0.42 um from the memory; the deck finds the memory's
NWell within 0.24 um of the filler's substrate tie there, which was
read from the markers and the placement, not from the memory's layout. Run ``gate03``'s partition, run the same
way afterwards (697 s), fails the same rule at the same two points, so
the cause goes with the memories' place on the new outline, 208.2 um from
their west edge, not with one placement. Release 1.0.4's partition, with
the memories elsewhere, passed these rules. A keep-out for fill with a tie at
the memories' facing edges would mend it and change the layout; none was
made.

The top's back end of this run reached global route with setup at
-0.037 ns at the slow corner (+0.072 ns on run ``gate03``), hold at
+0.206 and +0.099 ns, and the gate enables at +1.525 ns of setup; the
tree stage put 1,360 delay cells on the clock, and the insertion across
the hierarchy was 2.993 ns with a skew of 0.386 ns
(``5_1_grt_hierarchy_clock.rpt``). Its closing stage read the sign-off
extraction, found no setup miss at the slow corner and 73 slew misses,
and had rerouted the 240 nets that its repairs changed (921 s of detailed
routing) when the run was stopped, before its antenna repair; the top's
closed database, views and sign-off run of this commit were therefore not
made.

8. Open
-------

- The partition's gate placement check and the top's view check failed
  (section 3). The first passes on run ``gate04`` (section 7); the second
  has no fix.
- Run ``gate03``'s views are those that the repository holds. A clean
  rebuild of the commit after the flow fix changes both layouts, so the
  release build must follow a layout run of that commit whose views are
  committed first.
- The top's setup margin is 46 ps at a gate enable of the FFT.
- The kit's extra DRC rule ``NW.f`` fails at two places beside the
  partition's memories on runs ``gate03`` and ``gate04`` (section 7).
- The kit's extra DRC rules and ``make report-antenna-margin`` were not
  run on this build.
- The top's timing view gives its ``clk`` pin a clock tree path of
  1.443 ns at most at the slow corner (3.443 ns on run ``gate02``), under
  the 2.985 to 3.443 ns at which the flat check finds the registers
  (Siracusa-MRC Integration Notes, section 9). The cause was not traced.
