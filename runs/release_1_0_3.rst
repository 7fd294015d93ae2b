Release 1.0.3
=============

This record covers the release 1.0.3 build (run ``release_1_0_3``) of
commit 5b4c28b: one ``make signoff SIGNOFF_FLAGS=--release`` on a clean
clone of that commit, with ``build/`` a link to an empty folder and the
environment cleared but for ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``,
``PYTHON_EXE`` and an empty ``HOME``. The make call rebuilt both levels from
the RTL to GDS with their closing stages, wrote the hand-off views, the
standalone SDC and the two netlists of both levels and checked them, ran
the release run of ``signoff`` at each level, and ran the project's own
checks. It started at 07:30:44 UTC, and every step but one had ended by
10:04:58 (2 h 34 min). The top's scan shift simulation, started at
09:13:34, had not ended when the build's time on the machine ran out
shortly after 10:05, so the make call was stopped and printed no verdict
line of its own. The simulation was run again alone in the same build
folder afterwards (section 3).

Both release runs passed, ``rebuilt`` included: ``SIGNOFF PASS`` at the
partition (32 checks) and at the top (33 checks). Of the project's own
checks, only ``check-views`` failed, on its listed check of each timing
view against its netlist (row ``check-view-timing`` of
``signoff/pending``, section 5). Had the make call ended, it would have
exited with status 2 for that step alone.

Release 1.0.3 completes the scope of release 1.0.2 (run record Release
1.0.2), whose top failed ``rebuilt`` because its placement did not repeat.
Its changes since release 1.0.2 (commit 5d4f6f2), as run record Flow 07
describes; the RTL is the same:

- The last placement step no longer runs the placer's second mirroring
  pass, whose result followed the process's environment. Both levels'
  layouts changed, and two builds in different environments wrote the
  same layouts and views.
- The top's closing stage repairs hold to 20 ps (the partition's to 0 ns),
  and rebuilds its list of other modes' hold misses when the margin
  changes.
- ``make signoff`` names each temporary stamp file after its make process
  and writes key files by rename, which ends the race of release 1.0.2,
  and starts the top's scan shift simulation and strict antenna check
  beside the top's views.
- The committed views, figures and pictures are those of runs ``repeat01``
  (partition) and ``repeat03`` (top).

The machine was shared during the build. A trial partition with a clock
buffer at its pin (run ``entry01``, run record Flow 07, section 7) and
then a top built on it (run ``entry02``, run record Hand-Off 03) ran at a
lower priority from 07:44 to the end, the kit's extra DRC rules on run
``repeat03``'s top (two jobs) from 08:06 to the end, and one run of the
project's CI.

1. Wall Time of Each Step
-------------------------

``flow/signoff.sh`` ran the steps in four phases, each step's wall time
taken from ``build/logs/signoff/steps.txt``.

=====  ================================================  =========  ==============
Phase  Step (make targets)                               Wall time  Threads
=====  ================================================  =========  ==============
1      synthesis (``synth-channel synth-top``)           33 s       2
1      RTL checks (``xstate check-reset-assert``)        40 s       1
1      channel to GDS, closing stage, extraction, views  38.3 min   8, then 6
       and hand-off SDC (``backend``)                               and 4
1      channel extraction and views (nothing to do)      2.4 min    1
2      top to GDS and closing stage (``top-backend``,    61.5 min   8, then 4
       ``eco-top``)
2      channel release run (``signoff-channel``)         12.8 min   6 jobs
2      channel checks (``check-channel``, scan,          1.6 min    1
       trunk)
2      channel strict antenna check                      4.5 min    1
3      top extraction, views, hand-off SDC               29.2 min   2
3      top strict antenna check                          21.3 min   1
3      top scan shift (``check-scan-top``)               stopped    1
3      ``check-views``                                   1.5 min    5 sessions
4      top release run (``signoff-top``)                 19.6 min   10 jobs
4      top checks (``check-top``, trunk)                 3.2 min    1
4      flat timing (``check-flat``)                      10.0 min   1 to 2
4      plain sessions (``check-handoff``)                1.2 min    5 sessions
=====  ================================================  =========  ==============

The top's scan shift simulation and strict antenna check now start beside
the top's views (phase 3), where release 1.0.2 ran them after the top's
release run. The steps of phases 3 and 4 other than the simulation ended
at 10:04:58, 2 h 34 min after the start, against 3 h 20 min for the whole
of release 1.0.2. The simulation took 51.6 min in release 1.0.2, 55 min
in run ``repeat01`` and 69 min when run again after this build beside
other runs, so the whole build would have ended between about 10:09 and
10:23, 2 h 38 min to 2 h 52 min in all.

2. Verdict Lines
----------------

The partition's release run (12.8 min, six jobs)::

   SIGNOFF PASS mrc_channel: 32 passed; not applicable: frozen, levels
   figures: bench_sample_cycles=7 bench_frame_epochs=32 synth_cells=22141 die_area_um2=1.1509e+06
     core_area_um2=1.1322e+06 cell_area_um2=4.825e+05 wire_length_um=1.2092e+06 power_mw=36.429
     period_ns=8.695 setup_slack_ns=0.6797 hold_slack_ns=0.067016 timed_endpoints=25452
     exceptions=4 excepted_endpoints=0

The top's release run (19.6 min, ten jobs)::

   SIGNOFF PASS mrc_top: 33 passed; not applicable: frozen
   figures: bench_sample_cycles=7 bench_frame_epochs=32 synth_cells=46029 die_area_um2=7.6895e+06
     core_area_um2=7.5821e+06 cell_area_um2=1.02e+06 wire_length_um=4.0396e+06 power_mw=205.21
     period_ns=8.695 setup_slack_ns=0.25608 hold_slack_ns=0.020322 timed_endpoints=34033
     exceptions=17 excepted_endpoints=100 max_delays_ns=8.695

Both levels are signed off. ``rebuilt`` passed 7 of 7 items at each level:
the committed LEF and Liberty views equal the ones that this build wrote.
``record`` passed at both (16 and 17 items within 2% of
``runs/signoff.csv``), and ``levels`` at the top found the partition's GDS
judged by the partition's run of this build. The notes of these runs that
bear on what was checked:

- ``drc`` at both levels: "the kit's extra rules were not run: this is a
  release of over 10,000 cells", and "density was not checked". The extra
  rules ran on the partition of run ``repeat02``, whose layout this is
  (run record Flow 07, section 6), and on this build's top after the build
  (section 8).
- ``rtl`` at the top: "not a full proof: 172 of 24054 compare points rest
  on 20000 random cycles", the partial products of the shared FFT's
  complex multiplier (``mrc_fft``, ``part_a_high`` to ``part_d_low``), as in
  releases 1.0.1 and 1.0.2.
- ``mutants``: the same survivors as release 1.0.2 at the partition
  (control survivor 91); at the top survivors 8, 16 and 29 and control
  survivor 104. Mutant 13 was set aside by rule without proof and redrawn.
  Mutant 29 (``u_finger.sums`` never reset), which release 1.0.1's run
  proved equivalent and release 1.0.2's run set aside, survived here, so
  the top's score is 90.0% (93.3% in release 1.0.2), against the
  specification's 85%. The partition's is 100%, and the control mutants'
  95% at both levels.
- ``power`` at the top counts each partition with the 36.43 mW of the
  partition's own run of this build.
- ``drc`` and ``lvs`` at the top treat the partition and the frame
  memories as black boxes; the partition's own run checked its layout.

The figures equal those of runs ``repeat01`` (partition) and ``repeat03``
(top) in ``runs/signoff.csv`` to every digit written there, so the file
was not changed.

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
   check_scan_shift.tcl: mrc_top, 0 failures        (6 chains, 24,153 flops; run alone)
   check_trunk.tcl: 0 failures                      (partition: 3 segments; top: 27 trunk nets)
   check_flat_timing.tcl: mrc_top, 0 failures       (make check-flat)
   check_views: 70 passed, 0 failed                 (make check-views, first part)
   handoff_views.py: 6 passed, 6 failed             (make check-views, second part: listed miss)
   handoff_timing.py: 12 passed, 0 failed           (make check-handoff)
   strict antenna check: 0 markers on 0 nets        (make check-antenna, both levels)

The top's checks and ``check-handoff``, which a race inside ``make
signoff`` stopped in release 1.0.2, ran and passed inside the build. The
top's scan shift simulation did not end inside the build (section 1).
``make check-scan-top`` ran again alone in the same build folder, with the
same cleared environment, from 10:18 to 11:27 (69.1 min, 4,144 s, of which
the simulation took 4,131 s for 29,834 shifts); its result is the line
above. The six chains measured 5,957, 5,961, 5,961, 5,962, 230 and 82
flops, as in every release, each with no mismatch and no unknown bit.

Flat timing read the top's netlist and extraction from the
parasitics-only run that the views read. Its figures: setup +0.256 ns
(functional, slow), hold +0.014 ns (shift, fast), clock insertion
3.087 ns at the latest register (``u_chan0/buf_rdata[9]``) and skew
0.619 ns (functional, slow), all as in run ``repeat03``.

4. Pending List and Exit Status
-------------------------------

``signoff/pending`` holds one row at this commit, under the key
``check-view-timing``, with its figures and cause (section 5). ``signoff``
takes a row whose key has no colon as the project's own and skips it, in a
release run too: neither release run listed it, and neither treated it as
open. Release 1.0.2's row ``mrc_top:rebuilt`` was removed with the views of
run ``repeat03`` before this build, and ``rebuilt`` passed at both levels.

``make signoff`` runs every step, lists the steps that failed and the
rows without a colon, and exits 1 when a step fails, which make reports as
status 2. Of this build's steps, ``check-views`` alone failed (exit 2),
for the listed row; every other step that ended exited 0.

5. Hand-Off Set
---------------

The committed LEF and Liberty views of both levels equal the ones that
this build wrote (``rebuilt``, 7 of 7 at each level), and ``views/`` was
not changed after the build.

Netlists. ``scripts/check_views.py`` in ``make check-views`` passed 70 of
70 checks. The counts, against release 1.0.2's:

=========  ====================  ====================  ====================
Level      Database and power    Timing netlist and    Release 1.0.2
           netlist               SPEF                  (database, timing)
=========  ====================  ====================  ====================
partition  76,631                27,330                76,568, 27,344
top        171,260               64,690                171,219, 64,696
=========  ====================  ====================  ====================

The counts changed with the layouts of the changed placement step (run
record Flow 07); the timing netlists hold the antenna diodes, and
``flow/handoff/differences.tsv`` has no row for them.

Plain sessions. ``make check-handoff`` read each level's hand-off folder
alone, one ``sta`` session a mode and corner. Worst slacks in ns, release
1.0.2, then release 1.0.3, with sign-off's figure of this build:

===========  =====  =======  ===============  ========  =============  ========
Level        Mode   Corner   Setup, plain     Setup,    Hold, plain    Hold,
                             1.0.2 / 1.0.3    sign-off  1.0.2 / 1.0.3  sign-off
===========  =====  =======  ===============  ========  =============  ========
partition    func   slow     0.647 / 0.680    0.680     0.307 / 0.317  0.317
partition    func   typ      2.498 / 2.486    2.486     0.196 / 0.175  0.175
partition    func   fast     3.067 / 3.068    3.069     0.085 / 0.067  0.067
partition    shift  slow     26.904 / 26.884  26.884    0.307 / 0.317  0.317
partition    shift  typ      28.103 / 28.091  28.091    0.196 / 0.175  0.175
partition    shift  fast     28.672 / 28.674  28.674    0.085 / 0.067  0.067
top          func   slow     0.415 / 0.256    0.256     0.287 / 0.308  0.308
top          func   typ      2.416 / 2.419    1.250     0.210 / 0.206  0.206
top          func   fast     2.460 / 2.499    1.417     0.086 / 0.097  0.097
top          shift  slow     6.507 / 6.595    6.595     0.142 / 0.177  0.177
top          shift  typ      7.434 / 7.488    7.488     0.122 / 0.151  0.151
top          shift  fast     7.890 / 7.926    7.926     0.006 / 0.020  0.020
===========  =====  =======  ===============  ========  =============  ========

Every figure agrees with sign-off within 1 ps but the top's functional
setup at the typical and fast corners, where the plain session reads
1.170 ns and 1.082 ns more, for the cause that
``flow/handoff/differences.tsv`` explains (Siracusa-MRC Integration Notes,
section 7.3).

Timing views against their netlists. ``make check-view-timing`` failed at
6 of its 12 sessions, against 7 in release 1.0.2. Largest difference in
ps, view minus netlist, and the number of port checks beyond 20 ps,
release 1.0.2, then release 1.0.3:

===========  =====  =======================  =======================  =======================
Level        Mode   Slow                     Typical                  Fast
===========  =====  =======================  =======================  =======================
partition    func   -22.8, 10 / -23.9, 26    -12.2, 0 / -11.9, 0      -15.6, 0 / -16.0, 0
partition    shift  -22.8, 10 / -23.9, 25    -12.2, 0 / -11.9, 0      -15.6, 0 / -16.0, 0
top          func   +5585, 222 / +5510, 212  +6686, 212 / +6646, 212  +7195, 213 / +7172, 212
top          shift  -21.5, 10 / -19.4, 0     -19.4, 0 / -16.0, 0      -23.2, 1 / -20.7, 1
===========  =====  =======================  =======================  =======================

The figures of this build equal those of run ``repeat03`` to the tenth of
a picosecond. The partition's misses are all at ``buf_rdata`` setup,
where the lumped ``clk`` pin capacitance (about 11 ps on every port) and
the view's single late derate (up to 11 ps on the memory read paths) add
up. At the top in functional mode, 188 of the 212 are the AXI4-Lite ports
whose budgets are on ``aclk``, pessimistic by 278 to 300 ps at the slow
corner and 113 to 121 ps at the others, 4 are ``scan_in[4]`` and
``scan_out[4]`` for the same cause, and 20 are the handshake outputs,
whose worst path in the netlist is the reset's ``set_max_delay`` path
from ``aresetn``, which the view has no arc for (Siracusa-MRC Integration
Notes, section 7.4).

6. Layout Against Runs ``repeat02`` and ``repeat03``
----------------------------------------------------

The routed DEF and netlist of each level after its closing stage equal
byte for byte those of runs ``repeat02`` (partition) and ``repeat03``
(top), built at another path with a shell's full environment. The LEF and
Liberty views equal the committed ones, and the sign-off figures equal
those recorded from run ``repeat03`` (section 2). The top's closing stage
found the same 50 endpoints of scan shift mode under 20 ps at the fast
corner, added 50 delay cells and resized 4 cells. So the flow of release
1.0.3 gave one layout in three builds, two environments and two paths.

The pictures in ``runs/`` are those of runs ``repeat01`` (partition) and
``repeat03`` (top), and show this build's layouts.

7. Antenna Margin Report
------------------------

``make report-antenna-margin`` is not part of ``make signoff``. It ran on
this build after the build, at one KLayout thread a level, both levels side
by side (26 min). It writes the kit's antenna deck with the limits without
a diode halved, names each marker's net from the layout, and holds every
net to the kit's limits. It passed at both levels and named the net of
every marker. The worst ratio of each net kind is listed in the following
table.

===========  =======  ==========  ==========  ==========  ==============================  ======
Level        Markers  Trunk       Partition   Partition   Other                           Memory
             (nets)               inputs      outputs
===========  =======  ==========  ==========  ==========  ==============================  ======
partition    768      148.02      144.20      none        190.56, ``_03818_``             122.02
             (57)
top          3,682    146.72      139.43      136.48      193.41,                         122.02
             (280)                                        ``u_axil.request_wdata[15]``
                                                          (own); 190.56 (``_03818_``,
                                                          4 instances)
===========  =======  ==========  ==========  ==========  ==============================  ======

Release 1.0.2 gave 818 markers on 60 nets at the partition and 3,517 on
271 at the top, with the worst own ratios at 190.46 and 190.07. The worst
net of the top, 193.41 on Metal2, runs from an AXI4-Lite write data
register to a hold buffer (``hold38471``); the input ``s_axi_wdata[2]``
follows at 193.01 on Metal3, at its input buffer. Every ratio is under the kit's limit of 200, and the
strict check at the kit's limits, ``make check-antenna``, ran inside the
build and marked nothing (section 3). The report's failure on a lowered
limit was seen on release 1.0.1's reports (run record Hand-Off 02,
section 3) and not repeated here.

8. The Kit's Extra Rules
------------------------

A release run leaves out the kit's extra DRC rules for a design of over
10,000 cells. ``signoff run signoff/mrc_channel.toml --only drc`` without
``--release`` ran them on run ``repeat02``'s partition, whose layout this
build's partition is, and passed its 3 items in 1,354 s (run record Flow 07,
section 6). The same run of ``signoff/mrc_top.toml`` on this build's top
(four jobs, its own ``--out``) ran them after the build and passed its 3
items in 3,754 s, with the partition and the frame memories as black boxes
and no note that the extra rules were left out.

Density was not checked; no fill is drawn (run record Release 1.0.1,
section 6, and Siracusa-MRC Integration Notes, section 8).

9. README Figures Against Release 1.0.2
---------------------------------------

The figures of the README, set against release 1.0.2's, are listed in the
following table, as partition / top.

======================================  ============================  ============================
README figure                           release 1.0.2                 release 1.0.3
======================================  ============================  ============================
sign-off verdict                        PASS / FAIL (``rebuilt``)     PASS / PASS
setup slack, slow corner                +0.647 / +0.415 ns            +0.680 / +0.256 ns
hold slack, all corners and modes       +0.085 / +0.006 ns            +0.067 / +0.020 ns
flat setup, hold                        +0.415, +0.014 ns             +0.256, +0.014 ns
clock insertion, skew (whole)           2.999 ns, 0.556 ns            3.087 ns, 0.619 ns
clock trunk                             3 segments / 28 nets          3 segments / 27 nets
starting utilization                    51.87% / 51.92%               51.87% / 51.92%
channel between partitions              40.00 um                      40.00 um
static IR drop                          0.20% / 0.09%                 0.20% / 0.09%
power, workload, typical corner         36.46 / 205.42 mW             36.43 / 205.21 mW
DRC, LVS, routing                       clean                         clean
strict antenna check                    no marker at either level     no marker at either level
synthesized cells                       22,141 / 46,029               22,141 / 46,029
sample rate, frame rate                 7.00, 32                      7.00, 32
mutants                                 100% / 93.3%                  100% / 90.0%
coverage, lines and branches            98.5%, 98.4% / 99.3%, 99.2%   98.5%, 98.4% / 99.3%, 99.2%
scan shift                              4 / 6 chains pass             4 / 6 chains pass (run alone)
hand-off views                          70 items; rebuilt 7 / 0       70 items; rebuilt 7 / 7
hand-off SDC, plain sessions            12 of 12 pass (rerun)         12 of 12 pass
views against netlists                  7 of 12 sessions fail         6 of 12 sessions fail
======================================  ============================  ============================

Both levels' layouts changed with the placement step (run record Flow 07,
section 2). Without the second mirroring pass, the wire length rose by
1.8% at placement at the partition and 1.3% at the top, and at sign-off
the partition's wire length fell by 0.1% and the top's rose by 0.2%. The
partition's setup rose by 33 ps and its hold fell by 18 ps, to 67 ps at
the fast corner. The top's setup fell by 159 ps; the worst path still runs
within the ray tracker (``rc_shift[2]`` to ``rc_steps[2]``), and no single
cause was looked for, since the placement changed throughout. The top's
hold rose by 14 ps to 20 ps, the closing stage's new margin. The clock's
latest register arrives 88 ps later and the skew is 63 ps larger, within
the specification's 5.1 ns and 0.7 ns. The top's trunk is drawn in 27
nets, the root among them, one fewer than in release 1.0.2. Power fell by 0.03 mW at the partition and 0.21 mW at the
top.

10. Open
--------

Both levels are signed off by their release runs. Open, and listed in the
README:

- ``make check-views`` fails on its check of each timing view against
  the netlist (section 5), listed in ``signoff/pending``. A clock buffer at
  the partition's pin brought every port of a trial partition within
  11.7 ps (run record Flow 07, section 7); it needs a rebuild of both
  levels. The top's ``aclk`` ports and handshake outputs are not addressed
  by it.
- The top's scan shift simulation did not end inside the build and ran
  again alone afterwards (section 3).
- Density: no fill is drawn, and the kit's density rules fail at both
  levels (run record Release 1.0.1, section 6, on layouts of that
  release); the integration notes, section 8, give the fill plan.
- The top's ``rtl`` check rests on random cycles at 172 points of
  ``mrc_fft`` (section 2).
- The cause of the mirroring pass's dependence on the environment, inside
  the placer, was not traced; the flow no longer runs that pass.

11. Check Lines of the Release Runs
-----------------------------------

The partition's run, as printed without its notes (section 2 gives those
that bear on what was checked)::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  placement    3 of 3 items passed, 11 s
   PASS  structure    7 of 7 items passed, 12 s
   PASS  antenna      1 of 1 items passed, 26 s
   PASS  equiv        6 of 6 items passed, 42 s
   PASS  crossings    2 of 2 items passed, 54 s
   PASS  parasitics   3 of 3 items passed, 120 s
   PASS  corners      12 of 12 items passed, 120 s
   PASS  electrical   19 of 19 items passed, 120 s
   PASS  slack        42 of 42 items passed, 120 s
   PASS  grid         7 of 7 items passed, 128 s
   PASS  macros       7 of 7 items passed, 219 s
   PASS  clocks       10 of 10 items passed, 263 s
   PASS  constrained  19 of 19 items passed, 263 s
   PASS  exceptions   3 of 3 items passed, 263 s
   PASS  sdc          22 of 22 items passed, 263 s
   PASS  lvs          10 of 10 items passed, 327 s
   PASS  routing      6 of 6 items passed, 337 s
   PASS  bench        15 of 15 items passed, 376 s
   PASS  power        3 of 3 items passed, 384 s
   PASS  drc          3 of 3 items passed, 410 s
   PASS  rtl          6 of 6 items passed, 419 s
   PASS  coverage     3 of 3 items passed, 440 s
   PASS  ir           2 of 2 items passed, 451 s
   PASS  gatesim      24 of 24 items passed, 492 s
   PASS  mutants      2 of 2 items passed, 530 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       5 of 5 items passed, 107 s
   PASS  record       16 of 16 items passed, 0 s

The top's run, without its notes::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  placement    3 of 3 items passed, 28 s
   PASS  antenna      1 of 1 items passed, 58 s
   PASS  structure    7 of 7 items passed, 94 s
   PASS  crossings    6 of 6 items passed, 122 s
   PASS  grid         7 of 7 items passed, 126 s
   PASS  equiv        6 of 6 items passed, 153 s
   PASS  electrical   19 of 19 items passed, 179 s
   PASS  parasitics   3 of 3 items passed, 180 s
   PASS  slack        36 of 36 items passed, 182 s
   PASS  corners      12 of 12 items passed, 182 s
   PASS  bench        16 of 16 items passed, 298 s
   PASS  coverage     3 of 3 items passed, 319 s
   PASS  gatesim      24 of 24 items passed, 398 s
   PASS  constrained  19 of 19 items passed, 406 s
   PASS  exceptions   3 of 3 items passed, 431 s
   PASS  clocks       19 of 19 items passed, 431 s
   PASS  sdc          23 of 23 items passed, 435 s
   PASS  power        4 of 4 items passed, 437 s
   PASS  macros       11 of 11 items passed, 438 s
   PASS  routing      6 of 6 items passed, 564 s
   PASS  ir           2 of 2 items passed, 641 s
   PASS  lvs          11 of 11 items passed, 838 s
   PASS  mutants      2 of 2 items passed, 854 s
   PASS  rtl          7 of 7 items passed, 891 s
   PASS  drc          3 of 3 items passed, 892 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       5 of 5 items passed, 142 s
   PASS  record       17 of 17 items passed, 0 s
