Release 1.1
===========

This record covers the release 1.1 build (run ``release_1_1``) of commit
9fedd0f: one ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
that commit, with ``build/`` a link to an empty folder and the environment
cleared but for ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and an
empty ``HOME``. The make call rebuilt both levels from the RTL to GDS with
their closing stages, wrote the hand-off views, the standalone SDC and the
two netlists of both levels and checked them, ran the release run of
``signoff`` at each level, and ran the project's own checks. It ran on this
machine's 15 cores from 17:11:44 to 19:43:07 UTC, 2 h 31 min in all (9,083 s),
and ended with ``signoff.sh: every step passed``, make exiting with status 0.

Both release runs passed, ``rebuilt`` included: ``SIGNOFF PASS`` at the
partition (32 checks) and at the top (33 checks). Every one of the
project's own checks passed, the clock transition check of every clock
network pin among them, and the check of each timing view against its
netlist, within 19.7 ps at every port, mode and corner.

Release 1.1 holds the gated register banks of run records Gating 01 and
Gating 02 and the mends of run record Mends 01, on the outlines derived
again at 52% (run record Outlines at 52% Starting Utilization). Against
release 1.0.4 (commit 30cc8a8):

- The clock of the register banks that idle is gated (98 gates in the
  partition, 99 at the top), with the banks' feedback multiplexers removed
  (Siracusa-MRC Specification, sections 9.1 and 9.2).
- The FFT is held back from a frame whose frame memory slot holds the
  channel's spectrum packet; epochs of one or two samples write every
  prompt word in its own slot and give every finger its carrier word
  (run record Mends 01, sections 1 to 3).
- The clock transition of every clock network pin is held to 0.35 ns at
  the slow corner by ``make check-clock-slew`` (run record Mends 01,
  section 5).
- The partition is 916.80 x 1194.48 um and the top 3833.28 x 1916.64 um.
- ``signoff/pending`` is empty.
- The committed views and recorded figures are those of run ``mend01``
  (run record Mends 01, section 6), whose layouts this build repeated
  (section 6).

The machine was shared during the build: the kit's extra DRC rules on run
``mend01``'s partition (three jobs) from 17:13 to 17:23 and on its top
(four jobs) from 17:23 to 18:14 (section 7), one run of the project's CI on
a later commit with the same RTL, bench and flow from 18:17 to 18:31, and
the review pictures of run ``mend01`` (two threads) until 17:14.

1. Wall Time of Each Step
-------------------------

``flow/signoff.sh`` ran the steps in four phases, each step's wall time
taken from ``build/logs/signoff/steps.txt``.

=====  ================================================  =========  ==============
Phase  Step (make targets)                               Wall time  Threads
=====  ================================================  =========  ==============
1      synthesis (``synth-channel synth-top``)           20 s       2
1      RTL checks (``xstate check-reset-assert``)        48 s       1
1      channel to GDS, closing stage, extraction, views  40.4 min   8, then 6
       and hand-off SDC (``backend``)                               and 4
1      channel extraction and views (already made,       1.9 min    1
       its log empty)
2      top to GDS and closing stage (``top-backend``,    63.1 min   8, then 4
       ``eco-top``)
2      channel release run (``signoff-channel``)         19.7 min   6 jobs
2      channel checks (``check-channel``, scan,          1.8 min    1
       trunk, clock transition)
2      channel strict antenna check                      3.8 min    1
3      top extraction, views, hand-off SDC               22.2 min   2
3      top strict antenna check                          13.6 min   1
3      top scan shift (``check-scan-top``)               37.9 min   1
3      ``check-views``                                   1.2 min    5 sessions
4      top release run (``signoff-top``)                 21.3 min   10 jobs
4      top checks (``check-top``, trunk, clock           3.6 min    1
       transition)
4      flat timing (``check-flat``)                      8.5 min    1 to 2
4      plain sessions (``check-handoff``)                1.0 min    5 sessions
=====  ================================================  =========  ==============

The top's release run ended last, 1 min after the plain sessions. The
whole build took 2 h 31 min, against 2 h 49 min for release 1.0.4.

2. Verdict Lines
----------------

The partition's release run (19.7 min, six jobs)::

   SIGNOFF PASS mrc_channel: 32 passed; not applicable: frozen, levels
   figures: bench_sample_cycles=7 bench_frame_epochs=32 synth_cells=16622 die_area_um2=1.0951e+06
     core_area_um2=1.0768e+06 cell_area_um2=4.9327e+05 wire_length_um=1.249e+06 power_mw=15.214
     period_ns=8.695 setup_slack_ns=0.67195 hold_slack_ns=0.07327 timed_endpoints=26312
     exceptions=4 excepted_endpoints=0

The top's release run (21.3 min, ten jobs)::

   SIGNOFF PASS mrc_top: 33 passed; not applicable: frozen
   figures: bench_sample_cycles=7 bench_frame_epochs=32 synth_cells=37488 die_area_um2=7.347e+06
     core_area_um2=7.2008e+06 cell_area_um2=1.017e+06 wire_length_um=4.0751e+06 power_mw=87.208
     period_ns=8.695 setup_slack_ns=0.13854 hold_slack_ns=0.061891 timed_endpoints=34303
     exceptions=17 excepted_endpoints=98 max_delays_ns=8.695

Both levels are signed off. ``rebuilt`` passed 7 of 7 items at each level:
the committed LEF and Liberty views, run ``mend01``'s, equal the ones that
this build wrote. ``record`` passed at both (16 and 17 items within 2% of
``runs/signoff.csv``, which holds run ``mend01``'s figures; this build's
are the same to every digit written there), ``goals`` passed at the top
with the die-area bound of 7,347,100 um2, and ``levels`` at the top found
the partition's GDS judged by the partition's run of this build. The notes
of these runs that bear on what was checked:

- ``drc`` at both levels: "the kit's extra rules were not run: this is a
  release of over 10,000 cells", and "density was not checked". The extra
  rules ran on run ``mend01``'s layouts, which this build repeats
  (section 7).
- ``rtl`` at the top: "not a full proof: 172 of 24105 compare points rest
  on 20000 random cycles", the partial products of the shared FFT's
  complex multiplier (``mrc_fft``), as in every release since 1.0.1.
- ``mutants`` at the partition: 93.3% (28 of 30, one more proved
  equivalent) and 95% of the control mutants (19 of 20, one set aside by
  rule and redrawn). Survivors 18 (``u_dump.line_sums`` never reset), 20
  (bit 3 of the constant in ``unit_step >= WORD_FIRST`` inverted, in
  ``u_doppler.word_phase``) and control survivor 92 (``u_pingpong.read_bank``
  stuck at 1 in the bank enable). Mutants 0 and 15, which survived run
  ``mend01``'s release run, were caught by the test ``short_commit``.
- ``mutants`` at the top: 96.7% (29 of 30, one proved equivalent, two set
  aside by rule and redrawn) and 95% of the control mutants (19 of 20, one
  proved equivalent). Survivors 17 (``u_smp_fifo.u_read_gray_sync.stage2``
  never reset) and control survivor 107 (``u_chan3.sample_valid`` never
  reset). Mutant 106, which survived run ``mend01``'s release run, was
  caught.
- ``coverage``: 99.1% of lines and 99.0% of branches at the partition,
  99.7% and 99.5% at the top; the lines not reached are the same six of
  ``mrc_doppler`` at both levels.
- ``power`` at the top counts each partition with the 15.21 mW of the
  partition's own run of this build.
- ``ir``, static, at 1.2 V with the workload's power: the partition drops
  2.58 mV on ``VDD`` (0.215%, at a dump memory) and 0.767 mV on ``VSS``
  (0.064%); the top 0.509 mV on ``VDD`` (0.042%, at ``u_chan3``) and
  0.472 mV on ``VSS`` (0.039%).
- ``drc`` and ``lvs`` at the top treat the partition and the frame
  memories as black boxes; the partition's own run checked its layout.

3. The Project's Own Checks
---------------------------

Each line is the last of its log, or the line that gives the check's
figures::

   XSTATE PASS                                      (make xstate)
   RESET ASSERT PASS                                (make check-reset-assert)
   check_placed.tcl: 0 failures                     (make check-channel, make check-top)
   check_floorplan.tcl: mrc_channel, 0 failures     (placed and floorplan databases)
   check_floorplan.tcl: mrc_top, 0 failures         (placed and floorplan databases)
   check_scan_shift.tcl: mrc_channel, 0 failures    (4 chains, 4,283 flops)
   check_scan_shift.tcl: mrc_top, 0 failures        (6 chains, 24,632 flops)
   check_trunk.tcl: 0 failures                      (partition: 3 segments; top: 31 trunk nets)
   check_clock_slew.tcl: mrc_channel, 0 failures    (make check-clock-slew)
   check_clock_slew.tcl: mrc_top, 0 failures        (make check-clock-slew)
   check_flat_timing.tcl: mrc_top, 0 failures       (make check-flat)
   check_views: 70 passed, 0 failed                 (make check-views, first part)
   handoff_views.py: 12 passed, 0 failed            (make check-views, second part)
   handoff_timing.py: 12 passed, 0 failed           (make check-handoff)
   strict antenna check: 0 markers on 0 nets        (make check-antenna, both levels)

The floorplan check put the starting utilization at 51.84% in the
partition and 51.95% at the top, the channel between partitions at
40.00 um, and the worst clock gate of the partition 15.9 um (4% of its
registers' spread) from the centre of its registers' clock pins.

Clock transition at the slow corner, worst pin of each class, the same in
functional and scan shift modes:

===========  ========================================  ========================================
Class        Partition (7,057 pins)                    Top (13,928 pins)
===========  ========================================  ========================================
tree buffer  0.247 ns, input of the record gate's      0.195 ns, input of a buffer of
             first buffer (finger 5)                   region 2's register tree
gate output  0.247 ns, ``g_finger[5]`` record gate     0.177 ns, an FFT word gate
register     0.084 ns                                  0.174 ns
memory       0.063 ns                                  0.067 ns
partition    none                                      0.077 ns at ``u_chan0/clk``
===========  ========================================  ========================================

Every pin is under 0.35 ns, the worst 103 ps inside it.

The top's scan shift simulation took 2,264 s for 30,429 shifts; the six
chains measured 6,077, 6,081, 6,081, 6,081, 230 and 82 flops, each with no
mismatch and no unknown bit.

Flat timing read the top's netlist and extraction from the
parasitics-only run that the views read. Its figures: setup +0.139 ns
(functional, slow), hold +0.045 ns (shift, fast), clock insertion
3.568 ns on ``clk`` at the latest register
(``u_fft.g_word[6].zero_word[33]``) and 3.692 ns on ``aclk``
(``u_axil.request_addr[4]``), skew 0.489 ns on ``clk`` and 0.604 ns on
``aclk`` (functional, slow), and 0.613 ns on ``clk`` in scan shift mode,
where ``aclk``'s registers shift on ``clk``, against 5.1 ns and 0.7 ns.
The flat hold at the fast corner in scan shift mode is 17 ps under the
top's sign-off figure (62 ps), which times the partitions by their views.

4. Pending List and Exit Status
-------------------------------

``signoff/pending`` is empty at this commit, and has been since release
1.0.4. Neither release run found a pending row, and ``make signoff``
listed none.

``make signoff`` runs every step, lists the steps that failed and the
rows without a colon, and exits 1 when a step fails, which make reports as
status 2. Every step of this build passed, and make exited with status 0.

5. Hand-Off Set
---------------

The committed LEF and Liberty views of both levels equal the ones that
this build wrote (``rebuilt``, 7 of 7 at each level), and ``views/`` was
not changed after the build.

Netlists. ``scripts/check_views.py`` in ``make check-views`` passed 70 of
70 checks. The instance counts, against release 1.0.4's:

=========  ====================  ====================  ====================
Level      Database and power    Timing netlist and    Release 1.0.4
           netlist               SPEF                  (database, timing)
=========  ====================  ====================  ====================
partition  63,244                22,460                76,625, 27,332
top        149,491               59,489                171,235, 64,742
=========  ====================  ====================  ====================

Plain sessions. ``make check-handoff`` read each level's hand-off folder
alone, one ``sta`` session a mode and corner, and passed 12 of 12. Worst
slacks in ns, with sign-off's figure of this build:

===========  =====  =======  ======  ========  =====  ========
Level        Mode   Corner   Setup   Sign-off  Hold   Sign-off
===========  =====  =======  ======  ========  =====  ========
partition    func   slow     0.672   0.672     0.272  0.272
partition    func   typ      2.257   2.257     0.208  0.208
partition    func   fast     2.889   2.889     0.073  0.073
partition    shift  slow     26.481  26.481    0.272  0.272
partition    shift  typ      27.862  27.862    0.208  0.208
partition    shift  fast     28.494  28.494    0.073  0.073
top          func   slow     0.139   0.139     0.228  0.228
top          func   typ      2.086   1.191     0.185  0.185
top          func   fast     2.647   1.382     0.066  0.066
top          shift  slow     6.056   6.056     0.228  0.228
top          shift  typ      7.186   7.186     0.155  0.155
top          shift  fast     7.745   7.745     0.062  0.062
===========  =====  =======  ======  ========  =====  ========

Every figure agrees with sign-off within 0.1 ps but the top's functional
setup at the typical and fast corners, where the plain session reads
0.895 ns and 1.265 ns more, for the cause that
``flow/handoff/differences.tsv`` explains (Siracusa-MRC Integration Notes,
section 7.3).

Timing views against their netlists. ``make check-view-timing`` passed all
12 of its sessions, with no port check beyond 20 ps. Largest difference in
ps, view minus netlist, and where:

===========  =====  ===========================  ===========================  ===========================
Level        Mode   Slow                         Typical                      Fast
===========  =====  ===========================  ===========================  ===========================
partition    func   -16.1, ``buf_rdata[1]``      -4.5, ``buf_rdata[10]``      -9.6, ``buf_rdata[10]``
partition    shift  -16.1, ``buf_rdata[1]``      -4.5, ``buf_rdata[10]``      -9.6, ``buf_rdata[10]``
top          func   -14.5, ``scan_in[5]``        -12.7, ``scan_in[5]``        +19.7, ``m_axis_tdata[7]``
top          shift  -14.5, ``scan_in[5]``        -12.7, ``scan_in[5]``        -16.0, ``scan_out[5]``
===========  =====  ===========================  ===========================  ===========================

The largest, +19.7 ps at ``m_axis_tdata[7]`` (setup, functional, fast), is
0.3 ps inside the limit; the check has little margin there (Siracusa-MRC
Integration Notes, section 7.4).

6. Layout Against Run ``mend01``
--------------------------------

The routed DEF and netlist of each level after its closing stage, and the
timing netlists of the hand-off folders, equal byte for byte those of run
``mend01``, which was built on a build folder whose partition stages came
from earlier make calls of content-identical inputs (run record Mends 01,
section 6). The GDS files of both levels have the same records but for the
time stamps of the library and of each cell (record types BGNLIB and
BGNSTR). The LEF and Liberty views equal the committed ones (section 5).
The pictures in ``runs/`` are run ``mend01``'s, and show this build's
layouts.

The top's closing stage, as in run ``mend01``, read -0.295 ns of setup at
the slow corner on the sign-off extraction, sized 4 buffers up, routed 7
nets again and left none open; the partition's first pass left
``clknet_5_0__leaf_clk_regs`` open and its second pass none.

7. The Kit's Extra Rules
------------------------

A release run leaves out the kit's extra DRC rules for a design of over
10,000 cells. ``signoff run ... --only drc`` without ``--release``, each
with its own ``--out``, ran them on run ``mend01``'s partition and top,
whose layouts this build repeats (section 6), beside this build:

- the partition at three jobs: 3 of 3 items passed in 615 s, with the
  dump memories as black boxes;
- the top at four jobs: 3 of 3 items passed in 3,028 s, with the
  partition and the frame memories as black boxes.

Rule ``NW.f``, which failed at two fillers beside the partition's memories
on runs ``gate03`` and ``gate04`` (run record Gating 02), passed. Density
was not checked; no fill is drawn (run record Release 1.0.1, section 6,
and Siracusa-MRC Integration Notes, section 8).

8. README Figures Against Release 1.0.4
---------------------------------------

The figures of the README, set against release 1.0.4's, are listed in the
following table, as partition / top.

======================================  ============================  ============================
README figure                           release 1.0.4                 release 1.1
======================================  ============================  ============================
sign-off verdict                        PASS / PASS                   PASS / PASS
setup slack, slow corner                +0.607 / +0.473 ns            +0.672 / +0.139 ns
hold slack, all corners and modes       +0.089 / +0.035 ns            +0.073 / +0.062 ns
flat setup, hold                        +0.473, +0.008 ns             +0.139, +0.045 ns
clock insertion, skew (whole, slow)     2.943 ns, 0.386 ns            3.692 ns, 0.613 ns
clock transition, slow corner           not measured                  0.247 / 0.195 ns
clock trunk                             3 segments / 31 nets          3 segments / 31 nets
starting utilization                    51.87% / 51.92%               51.84% / 51.95%
channel between partitions              40.00 um                      40.00 um
static IR drop                          0.20% / 0.09%                 0.22% / 0.04%
power, workload, typical corner         36.45 / 205.18 mW             15.21 / 87.21 mW
DRC, LVS, routing                       clean                         clean
strict antenna check                    no marker at either level     no marker at either level
synthesized cells                       22,141 / 46,029               16,622 / 37,488
sample rate, frame rate                 7.00, 32                      7.00, 32
mutants                                 100% / 93.3%                  93.3% / 96.7%
coverage, lines and branches            98.5%, 98.4% / 99.3%, 99.2%   99.1%, 99.0% / 99.7%, 99.5%
scan shift                              4 / 6 chains pass             4 / 6 chains pass
hand-off views                          70 items; rebuilt 7 / 7       70 items; rebuilt 7 / 7
hand-off SDC, plain sessions            12 of 12 pass                 12 of 12 pass
views against netlists                  12 of 12 sessions pass        12 of 12 sessions pass
======================================  ============================  ============================

The gated banks took the partition's workload power from 36.45 to
15.21 mW and the top's from 205.18 to 87.21 mW (run records Gating 01 and
Gating 02); the mends of run record Mends 01 added 0.55 mW to the
partition's and 3.11 mW to the top's against run ``gate03``. The top's
setup fell by 334 ps: its worst path now runs within the FFT's complex
multiplier (``op_weight_b[5]`` to ``part_b_high[20]``, 33 cells), and the
gated tree puts the latest register 0.75 ns later, 3.692 ns on ``aclk``.
The skew figure is the scan shift mode's, in which ``aclk``'s registers
shift on ``clk``; on ``clk`` alone in functional mode it is 0.489 ns. The
view check's largest difference moved from -19.1 ps at ``scan_out[5]`` to
+19.7 ps at ``m_axis_tdata[7]``, both within 1 ps of the limit.

9. Open
-------

Both levels are signed off by their release runs, and every own check of
``make signoff`` passed. Open, and listed in the README:

- Mutant survivors: at the partition 18, 20 and 92, at the top 17 and 107
  (section 2). Survivor 20 changes only step indices that no finger
  decodes at ``N`` = 8; the bench runs at ``N`` = 8 only, and it was not
  proved equivalent.
- The hold-back of the FFT assumes that the frame after a held frame fills
  the other bank; a channel stopped and armed again while a frame is held
  was found by reasoning to break this, and was not simulated.
- The view check passes with 0.3 ps of margin at ``m_axis_tdata[7]``
  (section 5).
- The timer's reconvergence credit at the AXI4-Lite inputs on ``aclk``
  (0.3179 ns at the slow corner in this build's hand-off SDC) makes
  sign-off read those inputs better than a chip whose clock shares no
  path with the block will find them (Siracusa-MRC Integration Notes,
  section 7.3). The plain session reads 136 ps of hold at
  ``s_axi_awaddr[9]`` at the fast corner with a credit of 128 ps there, so
  the margin without the credit may be as small as 8 ps; it was measured
  on release 1.0.3 only (58 ps).
- The views' mean ``aclk`` arrival leaves out the registers behind the
  AXI4-Lite banks' own gates (2.872 ns against sign-off's 3.099 ns at the
  slow corner; Siracusa-MRC Integration Notes, section 3).
- The partition's trunk check holds the pin's net and not, on its own, the
  net from the entry buffer to the tree.
- Density: no fill is drawn, and the kit's density rules fail at both
  levels (run record Release 1.0.1, section 6); the integration notes,
  section 8, give the fill plan. The top's setup margin against fill was
  measured on release 1.0.1 only.
- The top's ``rtl`` check rests on random cycles at 172 points of
  ``mrc_fft`` (section 2).
- ``make report-antenna-margin`` was not run on this build.

10. Check Lines of the Release Runs
-----------------------------------

The partition's run, as printed without its notes (section 2 gives those
that bear on what was checked)::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  structure    7 of 7 items passed, 11 s
   PASS  placement    3 of 3 items passed, 11 s
   PASS  antenna      1 of 1 items passed, 17 s
   PASS  equiv        6 of 6 items passed, 23 s
   PASS  design       14 of 14 items passed, 28 s
   PASS  crossings    2 of 2 items passed, 38 s
   PASS  grid         7 of 7 items passed, 90 s
   PASS  lvs          10 of 10 items passed, 250 s
   PASS  drc          3 of 3 items passed, 270 s
   PASS  parasitics   3 of 3 items passed, 300 s
   PASS  corners      12 of 12 items passed, 300 s
   PASS  electrical   19 of 19 items passed, 300 s
   PASS  slack        42 of 42 items passed, 300 s
   PASS  routing      6 of 6 items passed, 333 s
   PASS  macros       7 of 7 items passed, 341 s
   PASS  rtl          6 of 6 items passed, 348 s
   PASS  exceptions   3 of 3 items passed, 354 s
   PASS  constrained  19 of 19 items passed, 354 s
   PASS  clocks       10 of 10 items passed, 354 s
   PASS  sdc          22 of 22 items passed, 354 s
   PASS  bench        13 of 13 items passed, 368 s
   PASS  coverage     3 of 3 items passed, 461 s
   PASS  power        3 of 3 items passed, 495 s
   PASS  ir           2 of 2 items passed, 546 s
   PASS  gatesim      20 of 20 items passed, 604 s
   PASS  mutants      2 of 2 items passed, 841 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       5 of 5 items passed, 235 s
   PASS  record       16 of 16 items passed, 0 s

The top's run, without its notes::

   PASS  lock         3 of 3 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  placement    3 of 3 items passed, 17 s
   PASS  antenna      1 of 1 items passed, 45 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  crossings    6 of 6 items passed, 78 s
   PASS  equiv        6 of 6 items passed, 106 s
   PASS  bench        14 of 14 items passed, 113 s
   PASS  grid         7 of 7 items passed, 116 s
   PASS  parasitics   3 of 3 items passed, 192 s
   PASS  electrical   19 of 19 items passed, 193 s
   PASS  slack        36 of 36 items passed, 194 s
   PASS  corners      12 of 12 items passed, 195 s
   PASS  coverage     3 of 3 items passed, 197 s
   PASS  clocks       19 of 19 items passed, 320 s
   PASS  constrained  19 of 19 items passed, 326 s
   PASS  exceptions   3 of 3 items passed, 347 s
   PASS  macros       11 of 11 items passed, 350 s
   PASS  sdc          23 of 23 items passed, 350 s
   PASS  routing      6 of 6 items passed, 460 s
   PASS  power        4 of 4 items passed, 469 s
   PASS  gatesim      20 of 20 items passed, 479 s
   PASS  ir           2 of 2 items passed, 554 s
   PASS  lvs          11 of 11 items passed, 667 s
   PASS  drc          3 of 3 items passed, 739 s
   PASS  rtl          7 of 7 items passed, 864 s
   PASS  mutants      2 of 2 items passed, 923 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 232 s
   PASS  record       17 of 17 items passed, 0 s
