Release 1.0.4
=============

This record covers the release 1.0.4 build (run ``release_1_0_4``) of
commit 30cc8a8: one ``make signoff SIGNOFF_FLAGS=--release`` on a clean
clone of that commit, with ``build/`` a link to an empty folder and the
environment cleared but for ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``,
``PYTHON_EXE`` and an empty ``HOME``. The make call rebuilt both levels from
the RTL to GDS with their closing stages, wrote the hand-off views, the
standalone SDC and the two netlists of both levels and checked them, ran
the release run of ``signoff`` at each level, and ran the project's own
checks. It ran on this machine's 15 cores from 11:32:39 to 14:21:40 UTC,
2 h 49 min in all (10,141 s), and ended with ``signoff.sh: every step
passed``, make exiting with status 0.

Both release runs passed, ``rebuilt`` included: ``SIGNOFF PASS`` at the
partition (32 checks) and at the top (33 checks). Every one of the
project's own checks passed, the check of each timing view against its
netlist among them, within 19.1 ps at every port, mode and corner.

Release 1.0.4 changes the hand-off views of release 1.0.3 (commit 5b4c28b)
and the check of each timing view against its netlist, as run record
Hand-Off 03 describes; the RTL is the same:

- The partition's clock tree starts at a ``sg13g2_buf_16`` just inside its
  ``clk`` pin, and both nets are drawn as trunk, so the partition's view
  gives the pin that buffer's input (17.7 fF at the slow corner) in place
  of 529 um of trunk (80.1 fF). Both levels' layouts changed with it.
- The view check keeps the hand-off SDC's exceptions that name only ports
  and clocks, among them the resets' ``set_max_delay``.
- The hand-off SDC states the timer's reconvergence credit of ``aclk`` at
  each corner, which the view check gives to its virtual ``aclk``.
- ``signoff/pending`` is empty.
- The committed views, figures and pictures are those of run ``entry02``.

The machine was shared during the build: one run of the project's CI on
the same commit from 11:33 to 11:44, and the kit's extra DRC rules on run
``entry02``'s partition (three jobs) from 11:44 to 11:56 and on this
build's top (two jobs) from 13:25 to 14:24 (section 8).

1. Wall Time of Each Step
-------------------------

``flow/signoff.sh`` ran the steps in four phases, each step's wall time
taken from ``build/logs/signoff/steps.txt``.

=====  ================================================  =========  ==============
Phase  Step (make targets)                               Wall time  Threads
=====  ================================================  =========  ==============
1      synthesis (``synth-channel synth-top``)           30 s       2
1      RTL checks (``xstate check-reset-assert``)        40 s       1
1      channel to GDS, closing stage, extraction, views  40.4 min   8, then 6
       and hand-off SDC (``backend``)                               and 4
1      channel extraction and views (nothing to do)      2.4 min    1
2      top to GDS and closing stage (``top-backend``,    69.3 min   8, then 4
       ``eco-top``)
2      channel release run (``signoff-channel``)         13.4 min   6 jobs
2      channel checks (``check-channel``, scan,          2.1 min    1
       trunk)
2      channel strict antenna check                      5.1 min    1
3      top extraction, views, hand-off SDC               27.9 min   2
3      top strict antenna check                          19.7 min   1
3      top scan shift (``check-scan-top``)               56.5 min   1
3      ``check-views``                                   1.6 min    5 sessions
4      top release run (``signoff-top``)                 20.1 min   10 jobs
4      top checks (``check-top``, trunk)                 3.1 min    1
4      flat timing (``check-flat``)                      10.4 min   1 to 2
4      plain sessions (``check-handoff``)                1.1 min    5 sessions
=====  ================================================  =========  ==============

The scan shift simulation, started beside the top's views, ended last,
7 min after the plain sessions. The whole build took 2 h 49 min, against
3 h 20 min for release 1.0.2, the last build that ran every step to its
end.

2. Verdict Lines
----------------

The partition's release run (13.4 min, six jobs)::

   SIGNOFF PASS mrc_channel: 32 passed; not applicable: frozen, levels
   figures: bench_sample_cycles=7 bench_frame_epochs=32 synth_cells=22141 die_area_um2=1.1509e+06
     core_area_um2=1.1322e+06 cell_area_um2=4.8255e+05 wire_length_um=1.2093e+06 power_mw=36.452
     period_ns=8.695 setup_slack_ns=0.60728 hold_slack_ns=0.088787 timed_endpoints=25452
     exceptions=4 excepted_endpoints=0

The top's release run (20.1 min, ten jobs)::

   SIGNOFF PASS mrc_top: 33 passed; not applicable: frozen
   figures: bench_sample_cycles=7 bench_frame_epochs=32 synth_cells=46029 die_area_um2=7.6895e+06
     core_area_um2=7.5821e+06 cell_area_um2=1.0202e+06 wire_length_um=4.0374e+06 power_mw=205.18
     period_ns=8.695 setup_slack_ns=0.47256 hold_slack_ns=0.034632 timed_endpoints=34032
     exceptions=17 excepted_endpoints=98 max_delays_ns=8.695

Both levels are signed off. ``rebuilt`` passed 7 of 7 items at each level:
the committed LEF and Liberty views, run ``entry02``'s, equal the ones that
this build wrote. ``record`` passed at both (16 and 17 items within 2% of
``runs/signoff.csv``, which holds run ``entry02``'s figures; this build's
are the same to every digit written there), and ``levels`` at the top
found the partition's GDS judged by the partition's run of this build. The
notes of these runs that bear on what was checked:

- ``drc`` at both levels: "the kit's extra rules were not run: this is a
  release of over 10,000 cells", and "density was not checked". The extra
  rules ran on run ``entry02``'s partition, whose layout this is, and on
  this build's top (section 8).
- ``rtl`` at the top: "not a full proof: 172 of 24054 compare points rest
  on 20000 random cycles", the partial products of the shared FFT's
  complex multiplier (``mrc_fft``), as in every release since 1.0.1.
- ``mutants``: at the partition control survivor 91, as before; at the
  top survivors 8 and 16 and control survivor 104, and mutant 13 set aside
  by rule without proof and redrawn. Mutant 29, which survived in release
  1.0.3's run, was neither a survivor nor set aside in this run. The scores
  are 100% at the partition and 93.3% at the top (90.0% in release 1.0.3),
  and 95% of the control mutants at both.
- ``power`` at the top counts each partition with the 36.45 mW of the
  partition's own run of this build.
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
   check_scan_shift.tcl: mrc_channel, 0 failures    (4 chains, 4,167 flops)
   check_scan_shift.tcl: mrc_top, 0 failures        (6 chains, 24,153 flops)
   check_trunk.tcl: 0 failures                      (partition: 3 segments; top: 31 trunk nets)
   check_flat_timing.tcl: mrc_top, 0 failures       (make check-flat)
   check_views: 70 passed, 0 failed                 (make check-views, first part)
   handoff_views.py: 12 passed, 0 failed            (make check-views, second part)
   handoff_timing.py: 12 passed, 0 failed           (make check-handoff)
   strict antenna check: 0 markers on 0 nets        (make check-antenna, both levels)

The top's scan shift simulation took 3,377 s for 29,834 shifts; the six
chains measured 5,957, 5,961, 5,961, 5,962, 230 and 82 flops, as in every
release, each with no mismatch and no unknown bit.

The partition's trunk check holds the net from the ``clk`` pin to the
entry buffer (3 segments). The net from the entry buffer to the tree's
first buffer, which the trunk router draws too, is counted among the 150
further nets with the trunk rule and not held by the check on its own; the
routed DEF shows it on Metal4 and Metal5 under the rule ``CLOCK_TRUNK``.

Flat timing read the top's netlist and extraction from the
parasitics-only run that the views read. Its figures: setup +0.473 ns
(functional, slow), hold +0.008 ns (shift, fast), clock insertion
2.943 ns at the latest register (``u_frame_store.return_data[214]``) and
skew 0.386 ns (functional and shift, slow), all as in run ``entry02``.
The flat hold at the fast corner in scan shift mode is 27 ps under the
top's sign-off figure (35 ps), which times the partitions by their views.

4. Pending List and Exit Status
-------------------------------

``signoff/pending`` is empty at this commit: the row
``check-view-timing`` of release 1.0.3 was removed with the views of run
``entry02``, on which its check passed (run record Hand-Off 03). Neither
release run found a pending row, and ``make signoff`` listed none.

``make signoff`` runs every step, lists the steps that failed and the
rows without a colon, and exits 1 when a step fails, which make reports as
status 2. Every step of this build passed, and make exited with status 0.

5. Hand-Off Set
---------------

The committed LEF and Liberty views of both levels equal the ones that
this build wrote (``rebuilt``, 7 of 7 at each level), and ``views/`` was
not changed after the build.

Netlists. ``scripts/check_views.py`` in ``make check-views`` passed 70 of
70 checks. The counts, against release 1.0.3's:

=========  ====================  ====================  ====================
Level      Database and power    Timing netlist and    Release 1.0.3
           netlist               SPEF                  (database, timing)
=========  ====================  ====================  ====================
partition  76,625                27,332                76,631, 27,330
top        171,235               64,742                171,260, 64,690
=========  ====================  ====================  ====================

Plain sessions. ``make check-handoff`` read each level's hand-off folder
alone, one ``sta`` session a mode and corner, and passed 12 of 12. Worst
slacks in ns, release 1.0.3, then release 1.0.4, with sign-off's figure of
this build:

===========  =====  =======  ===============  ========  =============  ========
Level        Mode   Corner   Setup, plain     Setup,    Hold, plain    Hold,
                             1.0.3 / 1.0.4    sign-off  1.0.3 / 1.0.4  sign-off
===========  =====  =======  ===============  ========  =============  ========
partition    func   slow     0.680 / 0.607    0.607     0.317 / 0.323  0.323
partition    func   typ      2.486 / 2.482    2.482     0.175 / 0.197  0.197
partition    func   fast     3.068 / 3.066    3.066     0.067 / 0.089  0.089
partition    shift  slow     26.884 / 26.872  26.872    0.317 / 0.323  0.323
partition    shift  typ      28.091 / 28.087  28.087    0.175 / 0.197  0.197
partition    shift  fast     28.674 / 28.671  28.671    0.067 / 0.089  0.089
top          func   slow     0.256 / 0.473    0.473     0.308 / 0.265  0.265
top          func   typ      2.419 / 2.320    1.215     0.206 / 0.210  0.210
top          func   fast     2.499 / 2.438    1.395     0.097 / 0.081  0.081
top          shift  slow     6.595 / 6.374    6.374     0.177 / 0.137  0.137
top          shift  typ      7.488 / 7.361    7.361     0.151 / 0.138  0.138
top          shift  fast     7.926 / 7.843    7.843     0.020 / 0.035  0.035
===========  =====  =======  ===============  ========  =============  ========

Every figure agrees with sign-off within 0.1 ps but the top's functional
setup at the typical and fast corners, where the plain session reads
1.105 ns and 1.043 ns more, for the cause that
``flow/handoff/differences.tsv`` explains (Siracusa-MRC Integration Notes,
section 7.3). The plain sessions ignore the reconvergence credit that the
hand-off SDC now states.

Timing views against their netlists. ``make check-view-timing`` passed all
12 of its sessions (``handoff_views.py: 12 passed, 0 failed``), where
release 1.0.3 failed 6. Largest difference in ps, view minus netlist, and
the number of port checks beyond 20 ps, release 1.0.3, then release 1.0.4:

===========  =====  =======================  =======================  =======================
Level        Mode   Slow                     Typical                  Fast
===========  =====  =======================  =======================  =======================
partition    func   -23.9, 26 / -11.7, 0     -11.9, 0 / -3.3, 0       -16.0, 0 / -7.6, 0
partition    shift  -23.9, 25 / -11.7, 0     -11.9, 0 / -3.3, 0       -16.0, 0 / -7.6, 0
top          func   +5510, 212 / -17.7, 0    +6646, 212 / -13.2, 0    +7172, 212 / -17.0, 0
top          shift  -19.4, 0 / -17.7, 0      -16.0, 0 / -13.2, 0      -20.7, 1 / -19.1, 0
===========  =====  =======================  =======================  =======================

The figures equal those of run ``entry02`` to the tenth of a picosecond.
The largest, -19.1 ps at ``scan_out[5]`` in scan shift mode at the fast
corner, is 0.9 ps inside the limit; the check has little margin there
(Siracusa-MRC Integration Notes, section 7.4).

6. Layout Against Run ``entry02``
---------------------------------

The routed DEF and netlist of each level after its closing stage equal
byte for byte those of run ``entry02``, which was built in steps on a
build folder that also held runs ``repeat02`` and ``entry01``, at lower
priority beside other runs (run record Hand-Off 03). The LEF and Liberty
views equal the committed ones (section 5). The pictures in ``runs/`` are
run ``entry02``'s, and show this build's layouts.

7. Antenna Margin Report
------------------------

``make report-antenna-margin`` is not part of ``make signoff``. It ran on
this build after the build, at one KLayout thread a level, both levels side
by side (29 min). It writes the kit's antenna deck with the limits without
a diode halved, names each marker's net from the layout, and holds every
net to the kit's limits. It passed at both levels and named the net of
every marker. The worst ratio of each net kind is listed in the following
table.

===========  =======  ===========  ==========  ==========  ======================  ======
Level        Markers  Trunk        Partition   Partition   Other                   Memory
             (nets)                inputs      outputs
===========  =======  ===========  ==========  ==========  ======================  ======
partition    651      139.13       154.37      none        179.39, ``net9198``     122.02
             (53)
top          3,762    139.13       139.60      121.77      190.15, ``net34498``    122.02
             (309)    (partition)                          (own)
===========  =======  ===========  ==========  ==========  ======================  ======

Release 1.0.3 gave 768 markers on 57 nets at the partition and 3,682 on
280 at the top, with the worst own ratios at 190.56 and 193.41. The worst
trunk net is now the partition's ``clknet_2_2_0_clk`` (139.13), which the
top's report lists again inside its partitions; the net from the new entry
buffer is not among the marked nets. Every ratio is under the kit's limit
of 200, and the strict check at the kit's limits, ``make check-antenna``,
ran inside the build and marked nothing (section 3). The report's failure
on a lowered limit was seen on release 1.0.1's reports (run record
Hand-Off 02, section 3) and not repeated here.

8. The Kit's Extra Rules
------------------------

A release run leaves out the kit's extra DRC rules for a design of over
10,000 cells. ``signoff run ... --only drc`` without ``--release``, each
with its own ``--out``, ran them:

- on run ``entry02``'s partition, whose layout this build's partition
  repeats, at three jobs: 3 of 3 items passed in 701 s;
- on this build's top, at eight jobs after the build: 3 of 3 items passed
  in 3,985 s, with the partition and the frame memories as black boxes.

A first run at the top, at two jobs from 13:25, ran the extra rules as one
deck and was stopped at 14:24, since it would not have ended in time; its
other decks had passed. Density was not checked; no fill is drawn (run
record Release 1.0.1, section 6, and Siracusa-MRC Integration Notes,
section 8).

9. README Figures Against Release 1.0.3
---------------------------------------

The figures of the README, set against release 1.0.3's, are listed in the
following table, as partition / top.

======================================  ============================  ============================
README figure                           release 1.0.3                 release 1.0.4
======================================  ============================  ============================
sign-off verdict                        PASS / PASS                   PASS / PASS
setup slack, slow corner                +0.680 / +0.256 ns            +0.607 / +0.473 ns
hold slack, all corners and modes       +0.067 / +0.020 ns            +0.089 / +0.035 ns
flat setup, hold                        +0.256, +0.014 ns             +0.473, +0.008 ns
clock insertion, skew (whole)           3.087 ns, 0.619 ns            2.943 ns, 0.386 ns
clock trunk                             3 segments / 27 nets          3 segments / 31 nets
starting utilization                    51.87% / 51.92%               51.87% / 51.92%
channel between partitions              40.00 um                      40.00 um
static IR drop                          0.20% / 0.09%                 0.20% / 0.09%
power, workload, typical corner         36.43 / 205.21 mW             36.45 / 205.18 mW
DRC, LVS, routing                       clean                         clean
strict antenna check                    no marker at either level     no marker at either level
synthesized cells                       22,141 / 46,029               22,141 / 46,029
sample rate, frame rate                 7.00, 32                      7.00, 32
mutants                                 100% / 90.0%                  100% / 93.3%
coverage, lines and branches            98.5%, 98.4% / 99.3%, 99.2%   98.5%, 98.4% / 99.3%, 99.2%
scan shift                              4 / 6 chains pass (rerun)     4 / 6 chains pass
hand-off views                          70 items; rebuilt 7 / 7       70 items; rebuilt 7 / 7
hand-off SDC, plain sessions            12 of 12 pass                 12 of 12 pass
views against netlists                  6 of 12 sessions fail         12 of 12 sessions pass
======================================  ============================  ============================

The partition's setup fell by 73 ps and its hold rose by 22 ps, with the
tree built again behind the entry buffer. The top's setup rose by 217 ps
(the worst path runs within the ray tracker, ``rc_shift[2]`` to
``rc_steps[8]``, 34 cells) and its hold by 15 ps. The top's clock
balancing put its delay cells ahead of the region buffers only, four more
trunk nets, where release 1.0.3's had overshot at ``u_chan0``'s pin, so
the latest register is 144 ps earlier and the skew 233 ps smaller (run
record Hand-Off 03, section 3). The flat hold in scan shift mode at the
fast corner fell by 6 ps, to 8 ps. Mutant 29 was neither a survivor nor
set aside in this run, which puts the top's score at 93.3%. The IR drops are the same
to 0.01 mV on ``VDD``; the partition's ``VSS`` drop rose from 0.94 to
0.96 mV.

10. Open
--------

Both levels are signed off by their release runs, and every own check of
``make signoff`` passed. Open, and listed in the README:

- The view check passes with little margin at the top's scan outputs:
  -19.1 ps at ``scan_out[5]`` in scan shift mode at the fast corner, from
  the views' single late derate and the lumped ``clk`` pin.
- The timer's reconvergence credit at the AXI4-Lite inputs on ``aclk``
  (0.2761 ns at the slow corner in this build) makes sign-off read those
  inputs better than a chip whose clock shares no path with the block
  will find them (Siracusa-MRC Integration Notes, section 7.3). The
  margin without the credit was measured on release 1.0.3 (58 ps of hold
  at the fast corner), not on this build.
- The partition's trunk check holds the pin's net and not, on its own, the
  net from the entry buffer to the tree (section 3).
- The top's ``smp_rst_n`` reaches its input buffer 641 um from its pin over
  Metal3 with a Metal5 jumper, which the top's LEF states as 124.6 um2 of
  partial metal; the placement was left as it is.
- The flat hold in scan shift mode at the fast corner is 8 ps.
- Density: no fill is drawn, and the kit's density rules fail at both
  levels (run record Release 1.0.1, section 6); the integration notes,
  section 8, give the fill plan.
- The top's ``rtl`` check rests on random cycles at 172 points of
  ``mrc_fft`` (section 2).
- The cause of the placer's mirroring pass's dependence on the
  environment was not traced; the flow does not run that pass.

11. Check Lines of the Release Runs
-----------------------------------

The partition's run, as printed without its notes (section 2 gives those
that bear on what was checked)::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  placement    3 of 3 items passed, 11 s
   PASS  structure    7 of 7 items passed, 14 s
   PASS  antenna      1 of 1 items passed, 22 s
   PASS  equiv        6 of 6 items passed, 30 s
   PASS  grid         7 of 7 items passed, 34 s
   PASS  crossings    2 of 2 items passed, 39 s
   PASS  parasitics   3 of 3 items passed, 155 s
   PASS  electrical   19 of 19 items passed, 155 s
   PASS  corners      12 of 12 items passed, 155 s
   PASS  slack        42 of 42 items passed, 155 s
   PASS  lvs          10 of 10 items passed, 220 s
   PASS  routing      6 of 6 items passed, 227 s
   PASS  macros       7 of 7 items passed, 228 s
   PASS  constrained  19 of 19 items passed, 268 s
   PASS  exceptions   3 of 3 items passed, 268 s
   PASS  clocks       10 of 10 items passed, 268 s
   PASS  sdc          22 of 22 items passed, 268 s
   PASS  rtl          6 of 6 items passed, 285 s
   PASS  bench        15 of 15 items passed, 356 s
   PASS  drc          3 of 3 items passed, 361 s
   PASS  coverage     3 of 3 items passed, 362 s
   PASS  power        3 of 3 items passed, 490 s
   PASS  gatesim      24 of 24 items passed, 493 s
   PASS  ir           2 of 2 items passed, 526 s
   PASS  mutants      2 of 2 items passed, 551 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       5 of 5 items passed, 104 s
   PASS  record       16 of 16 items passed, 0 s

The top's run, without its notes::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  placement    3 of 3 items passed, 22 s
   PASS  antenna      1 of 1 items passed, 56 s
   PASS  grid         7 of 7 items passed, 83 s
   PASS  structure    7 of 7 items passed, 94 s
   PASS  bench        16 of 16 items passed, 98 s
   PASS  crossings    6 of 6 items passed, 119 s
   PASS  equiv        6 of 6 items passed, 122 s
   PASS  parasitics   3 of 3 items passed, 172 s
   PASS  macros       11 of 11 items passed, 172 s
   PASS  electrical   19 of 19 items passed, 179 s
   PASS  slack        36 of 36 items passed, 182 s
   PASS  corners      12 of 12 items passed, 182 s
   PASS  coverage     3 of 3 items passed, 185 s
   PASS  constrained  19 of 19 items passed, 304 s
   PASS  clocks       19 of 19 items passed, 306 s
   PASS  exceptions   3 of 3 items passed, 306 s
   PASS  sdc          23 of 23 items passed, 306 s
   PASS  gatesim      24 of 24 items passed, 492 s
   PASS  routing      6 of 6 items passed, 587 s
   PASS  power        4 of 4 items passed, 598 s
   PASS  ir           2 of 2 items passed, 751 s
   PASS  mutants      2 of 2 items passed, 890 s
   PASS  lvs          11 of 11 items passed, 896 s
   PASS  drc          3 of 3 items passed, 919 s
   PASS  rtl          7 of 7 items passed, 922 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       5 of 5 items passed, 134 s
   PASS  record       17 of 17 items passed, 0 s
