Mends 01: Long Stalls, Short Epochs and the Clock Transition Limit
==================================================================

Three faults of the RTL, present in release 1.0.4 and in the release 1.1
candidate of commit f395e3c, and one check weaker than the requirement are
mended here. Each fault has a test of the top-level testbench that fails
on commit f395e3c and passes on the mended RTL. Both levels were laid out
again on the mended RTL and flow (run ``mend01``, section 6).

1. Spectrum Packets Through a Long Stall
----------------------------------------

A spectrum packet reads its frame from frame memory slot ``F mod 4`` only
while it is sent. Nothing stopped the FFT from writing frame ``F + 4``
into that slot while the packet waited, or while it stalled in mid-packet,
so after a stall of more than four frames the packet carried a later
frame's bins under its header.

The top now holds the FFT back. A channel's frame is not transformed while
its slot holds that channel's spectrum packet, waiting or being sent. The
stream keeps a registered flag for each channel and slot, and the FFT's
turn skips a held channel. A frame indexed at the rise of ``buf_full`` also
waits while the next slot is busy, so that the frame in the other bank,
whose index is one higher by rule, is transformed right after it and
cannot be overtaken by a refill of the released bank (Siracusa-MRC
Specification, section 5.1). The partition then drops its later frames for
want of a released bank and counts them in FRAME_DROP. The mend adds 20
flip-flops to the top.

The test ``long_stall`` stops ``m_axis_tready`` from frame 2 until the
frame 1 packets wait, and again after 4 words of channel 0's frame 1
packet, for 90,000 cycles. It checks every spectrum against the model for
the frame in its header, every ray packet against the tracker run on its
frame's received spectrum, and that every frame is sent or counted. On
commit f395e3c it fails with 16 errors, among them::

   spectrum channel 0 frame 1: 55 of 64 bin words are those of frame 5
   ray channel 1 frame 1 (header 36000001000046c7) disagrees with the frame's spectrum packet (3600000100004aff)

2. Prompt Words of Epochs of One or Two Samples
-----------------------------------------------

``mrc_dump`` loaded the slot, bank and shift of the prompt words at each
capture, and a flag 7 or 14 cycles later reloaded them before the ended
epoch's words were written, so the words landed in the next slot. Fingers
of the two epochs also drove the shared prompt bus in the same cycle, and
the finger count ran out of step. With the short epoch at slot 0 the bank
was never marked full and the frame before it disappeared without a count.

A capture at most 15 cycles after the previous start or capture now ends
an epoch of at most two samples, whose sums lie within -18 to 18. Its mark
travels down the finger chain, and those fingers drive a 12-bit bus of
their own. A delay line of ``N - 7`` stages holds the short words until the
previous epoch's ``N`` words are written. The short epoch has its own slot
register, and a longer epoch takes its slot when its finger 0 word arrives.
A dropped record's prompt words are still written, and slot 31 still marks
the bank full.

The test ``short_epochs`` makes epochs of one and two samples inside a
frame and as the first epoch of frames 1 to 4, by ``smp_rst_n`` alone and
by a stopped ``smp_clk``, with fixed carrier words. On commit f395e3c it
fails with, among others::

   spectrum of channel 0 frame 0 never arrived
   read of 0108 = 00000008, expected 00000014
   spectrum channel 0 frame 3: 64 words differ

3. Carrier Words of a Short Epoch
---------------------------------

The word sequencer of ``mrc_doppler`` restarted at every epoch update and
put finger ``k``'s word on the bus 12 + ``k`` cycles after the flag, so a
flag 7 or 14 cycles later cut the sequence and some fingers kept the
previous epoch's word for the short epoch's samples.

A second sequencer now starts when an update arrives while the first is
running. The product ``(r - N/2) S`` is formed in radix-4 steps, so each
sequencer has read the offset and the model word before the next update
can change them, and a copy of the previous step size lets the first one
finish with its own. A second word bus reaches fingers 0 to ``N - 8``, the
only ones that can take the next epoch's word while the first bus is
busy. The comb centre word of the dump record is taken as the record token
reaches the centre finger, so a short epoch's record reports its own
``c(e)``.

The test ``short_words`` makes a one-sample epoch by ``smp_rst_n`` and a
two-sample epoch by a stopped ``smp_clk`` while D1 changes the words every
epoch, and checks about 30 later epochs. On commit f395e3c every later
record differs (264 errors), for example::

   dump channel 0 epoch 7 word 2 = 0ffff300047fffef, expected 00002b00033ffff3

Directed simulations outside the repository, at ``N`` = 8, 12 and 16 with
short epochs of 7 to 16 cycles and of 21 and 28 cycles, at slots 0 and 31
and with commits at the short epoch's end, found 92 to 259 wrong carrier
words and 1,112 to 2,514 wrong prompt writes on commit f395e3c and none on
the mended RTL. The top-level bench runs at ``N`` = 8 only.

The test ``short_commit`` raises every channel's comb offset to 2 and then
4 through the tracker (signals at the upper comb edge, RC_EN set), and then
makes four two-sample epochs by ``smp_rst_n`` in frame 1, each ended by a
COMMIT on one channel that takes a new prompt shift. The COMMIT write is
timed from the short epoch's first sample edge so that it applies at the
flag that ends the short epoch. The scoreboard then checks the short
epoch's prompt words at the short epoch's own shift, and the carrier words
of the epoch after a short epoch at an offset where ``(r - N/2) S`` is zero
or positive, which the other tests do not reach. It runs in one bench run
with ``short_epochs`` and ``short_words``, so the bench keeps ten runs. It
passes on the mended RTL and was not run on commit f395e3c. In the release
runs of release 1.1 it caught the partition's mutants 0 and 15 and the
top's mutant 106, which had survived the runs of commit 680cc73 and of
run ``mend01`` (run record Release 1.1, section 2).

4. Testbench and Checks on the RTL
----------------------------------

The scoreboard predicts every packet in the three new tests, fixes an
epoch's first sample exactly where a pulse finds the FIFO empty, and
checks every ray packet against the tracker run on its frame's received
spectrum in every test. One bench run can execute a list of tests in
turn, each from a full reset with a fresh scoreboard, with one verdict
over all of them, so the bench has 10 runs for 15 tests, under the limit
of 12. A combined run was seen to fail when one of its tests failed, when
an error came after a test's end, and when a test stopped early.

The sign-off runs of commit 680cc73 (``signoff run --only
lock,design,bench,coverage,mutants``, in the continuous integration run of
that commit) gave the figures in the following table.

===========  =====  ==================  ==================  ===========================
Level        Bench  Coverage (lines,    Mutants (all,       Survivors
                    branches)           control)
===========  =====  ==================  ==================  ===========================
mrc_channel  pass   99.1%, 99.0%        86.7%, 95.0%        0, 15, 20, 92
mrc_top      14/14  99.7%, 99.5%        96.7%, 90.0%        17, 106, 107
===========  =====  ==================  ==================  ===========================

Survivors 0 and 20 lie in the second sequencer and 15 (106 at the top) in
the short slot register. They are the subject of section 5. Survivor 92
(``read_bank`` stuck at 1) and top survivors 17 and 107 (a reset lost) lie
in unchanged code.

Synthesis of the partition gave 16,622 cells and 336,644 um2 against
15,775 and 323,422 um2 on commit f395e3c (+4.1% of area), with 4,283
flip-flops (+116) and 98 gates (+3). The top gave 37,488 cells and
681,545 um2 (+14 cells). Both outlines were derived again from these
netlists (Siracusa-MRC Specification, section 8.3).

5. Clock Transition Limit
-------------------------

Every SDC sets ``set_max_transition -clock_path 0.35 [all_clocks]``.
OpenSTA applies a clock's ``-clock_path`` limit only to the pins of an
ideal clock and leaves ideal clock pins out of its slew check, so once the
clocks are propagated no clock pin is held to 0.35 ns. A run with the slow
corner's library, a clock port through two ``sg13g2_buf_1`` into a
flip-flop and 0.06 pF on the first net reads::

   Pin b1/X ^ max slew 0.80 slew 0.40 MET

``set_max_transition`` takes no pins, and a ``-data_path`` limit on a
clock would bind its data pins too. The tree builder's
``configure_cts_characterization -max_slew`` is ignored without
``-max_cap``, and with both set the partition's tree did not change.

``scripts/check_clock_slew.tcl`` (``make check-clock-slew``, and in ``make
signoff`` after each level's closing stage) reads a level's closing-stage
database and the sign-off extraction of the slow corner, propagates the
clocks of each mode, and lists the worst transition of every clock-network
pin by class (ports, tree buffers, gates, registers, memories, partition
pins) against 0.35 ns. It fails on a pin over the limit, on a missing
database, on a truncated SPEF, on a clock net without parasitics and on a
pending row that covers nothing, and was seen to fail on each of these.

On the layout of commit f395e3c the partition passed: worst 0.169 ns at a
leaf buffer's input, 0.153 ns at a gate output and 0.086 ns at a register,
over 6,860 clock pins. The top, measured only on the flow's estimates,
had three pins over the limit after the tree: the AXI clock gate's output
at 0.357 ns and its two loads, since the one-fold gate drove its tree's
root 132 um away and a delay buffer beside it. Two flow changes followed:

- The top's tree stage gives each clock gate with more than one load one
  ``sg13g2_buf_8`` beside it, which drives those loads, and the AXI gate's
  balance moves it only between its end node's net and its region's
  first-level net. On the same placement the gate output then read
  0.078 ns, the worst pin 0.228 ns after the tree and 0.167 ns at global
  route, with the skew unchanged (0.384 ns) and setup at global route
  -0.012 ns against -0.037 ns.
- The closing stage sizes up a clock buffer outside the trunk whose net
  has a pin over 0.315 ns (the limit less the stage's slew margin), one size
  a round for up to three rounds. It changed nothing on the databases
  measured, and at a lowered limit it chose the right drivers and left the
  trunk alone.

6. Layout Run ``mend01``
------------------------

Run ``mend01`` is one ``make signoff SIGNOFF_FLAGS=--release`` of commit
600377d, with the environment cleared but for ``PATH``, ``PDK_ROOT``,
``FLOW_HOME``, ``PYTHON_EXE`` and an empty ``HOME``, started at 12:50:11
UTC. Its ``build/`` was not empty: the partition's synthesis, floorplan and
placement had been made by ``make place-channel`` of commit 322d64b, and
its tree and routing by ``make views-channel`` of commits 680cc73 and
109ed6b, whose inputs to those stages are the same, as the stage keys
confirm, so those stages were not run again. Two earlier starts were
stopped at the partition's views. The partition's closing stage resized
one cell (``place6669``, ``sg13g2_buf_2`` to ``sg13g2_buf_4``, for a slew of
0.876 ns at ``_20344_/C`` on the sign-off extraction, over 0.8 ns) and
rerouted its 2 nets. The router then left 27 untouched clock nets that
carry the trunk rule open, and the views' extraction failed with "27 of
22587 loaded nets have no or partial parasitics". With the rule taken off
those nets while the router runs (commit 3e946d9), one net was left open,
``clknet_5_0__leaf_clk_regs``. The stage now lists the nets that a pass
leaves open from the flow's extraction and runs again from the source with
them routed too (commit 600377d). In run ``mend01`` the first pass left
that net open and the second pass none. A trial of ``open_nets.tcl`` on the
failed database wrote a log, ``6_open_nets_test.log``, into the build
folder, which no step reads.

The partition's release run of ``signoff`` passed 30 checks and failed
``rebuilt`` and ``record``, since the committed views and figures were
those of run ``gate03``; both were committed from this run afterwards. Its
figures against run ``gate03`` are listed in the following table.

============================  ===========  ===========
Figure                        ``gate03``   ``mend01``
============================  ===========  ===========
synthesized cells             15,775       16,622
die area (um2)                1,065,234    1,095,099
cell area (um2)               473,121      493,268
setup slack, slow (ns)        +0.707       +0.672
hold slack (ns)               +0.064       +0.073
workload power (mW)           14.66        15.21
static IR drop                -            0.215%
wire length (um)              1,139,360    1,248,960
mutants, all and control      -            86.7%, 95.0%
coverage, lines and branches  -            99.1%, 99.0%
============================  ===========  ===========

The partition's mutant survivors in the release run are 0, 15 and 20
(section 4), 18 (``line_sums`` of the delay line never reset, which shows
only with a reset in the one cycle that a short word spends in the line)
and 92. The project's own checks of the partition passed: floorplan and
placement, scan shift, trunk, and clock transition, whose worst pins at the
slow corner, in both modes, were 0.247 ns at a record gate's output
(``g_finger[5].u_finger.u_record_gate``), 0.177 ns at a tree buffer's
output, 0.084 ns at a register and 0.063 ns at a memory, over 4,283
registers, 98 gates and 1,287 tree buffers. The strict antenna check of the
partition passed.

The top's tree gave 3,078 buffers, a latency of 4.194 ns and a skew of
0.411 ns over the hierarchy's registers (3.615 to 4.026 ns), with the AXI
clock gate beside its new buffer. After the tree the top read -0.213 ns of
setup at the slow corner on 12 endpoints, all ``s_axi_rdata`` registers on
``aclk`` fed from ``u_axil.response_flag`` on ``clk``, whose path holds 5
hold delay cells (about 3.5 ns) that the tree stage's hold repair added. At
global route it read -0.057 ns on one endpoint (``u_bcast`` to
``epoch_count``), with the hierarchy's registers at 2.674 to 3.098 ns and a
skew of 0.424 ns, against -0.037 ns for run ``gate04``, whose closing stage
then found no setup miss on the sign-off extraction. The routed top read
-0.186 ns at the slow corner in the flow's one-corner report (0 routing
violations). Its closing stage read -0.295 ns of setup at the slow corner on
the sign-off extraction (3 endpoints), sized 4 buffers up
(``sg13g2_buf_2`` to ``sg13g2_buf_4``), routed their 7 nets again, and left
no net open in its first pass. No clock buffer was sized for transition.
The top's back end with its closing stage took 98 min, its views 26 min.

The top's release run of ``signoff`` passed 29 checks and failed four:
``rebuilt`` and ``record``, since the committed views and figures were
those of run ``gate03``; ``levels``, since the partition's own run had
failed; and ``goals``, since the die-area goal of 7,347,000 um2 lay under
the outline's own area, 3833.28 x 1916.64 um or 7,347,018 um2. The goal is
now 7,347,100 um2, and the top's views and figures were committed from this
run (``signoff run --record`` on its closing-stage database, which passed
``goals`` with the new bound). Its figures against run ``gate03`` are
listed in the following table.

============================  ===========  ===========
Figure                        ``gate03``   ``mend01``
============================  ===========  ===========
synthesized cells             37,474       37,488
die area (um2)                7,175,080    7,347,018
cell area (um2)               997,593      1,016,960
setup slack, slow (ns)        +0.046       +0.139
hold slack (ns)               +0.021       +0.062
workload power (mW)           84.10        87.21
wire length (um)              3,663,800    4,075,130
mutants, all and control      -            96.7%, 90.0%
============================  ===========  ===========

The top's mutant survivors are 17 and 107 (resets lost, in unchanged code)
and 106 (as the partition's 15). Every own check of the top passed. Clock
transition: worst 0.195 ns at a tree buffer's input, 0.186 ns at a tree
buffer's output, 0.177 ns at a gate output, 0.174 ns at a register,
0.077 ns at a partition pin and 0.067 ns at a memory, over 13,928 clock
network pins in each mode. Flat timing of the whole hierarchy: setup
+0.139 ns (functional, slow), hold +0.045 ns (scan shift, fast), clock
insertion 3.079 to 3.568 ns and skew 0.489 ns (functional, slow; 0.613 ns
in scan shift, with ``aclk``'s registers on ``clk``). The scan shift
simulation passed 6 chains of 6,077, 6,081, 6,081, 6,081, 230 and 82
flops (24,632 in all). The view check, the check of each timing view
against its netlist and the plain sessions passed (70, 12 and 12 items),
and the strict antenna check marked nothing at either level.

The top's timing view of run ``mend01`` gives its ``clk`` pin a clock tree
path of 2.763 to 3.323 ns at the slow corner, where run ``gate03``'s gave
1.314 to 1.496 ns (Siracusa-MRC Integration Notes, section 9).

The clean build of release 1.1 (commit 9fedd0f, run ``release_1_1``)
repeated run ``mend01``'s layouts byte for byte and signed off both levels
(run record Release 1.1).
