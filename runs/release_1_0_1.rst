Release 1.0.1
=============

This record covers the release 1.0.1 build (run ``release_1_0_1``) of
commit 250fd3f: one ``make signoff SIGNOFF_FLAGS=--release`` on a clean
clone of that commit, with ``build/`` a link to an empty folder and the
environment cleared but for ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``,
``PYTHON_EXE`` and an empty ``HOME``. The make call rebuilt both levels from
the RTL to GDS with their closing stages, wrote the hand-off views and the
standalone SDC of both levels and checked them, ran the release run of
``signoff`` at each level, and ran the project's own checks, the strict
antenna check and the plain sessions of the hand-off folders among them. It
ran on this machine's 15 cores from 12:07:54 to 15:29:12 UTC, 3 h 21 min
in all (12,078 s), and ended with ``signoff.sh: FAIL in check-views``, make
exiting with status 2: both release runs passed, and the one step that
failed is the check of each timing view against its netlist, a listed miss
(section 4).

Release 1.0.1 changes the hand-off set and the antenna repair of release
1.0 (commit dddf01a), as run record Hand-Off 01 describes; the RTL is the
same. That record's run ``hand01_rebuild`` was made stage by stage from the
release 1.0 build; this build made the same layouts from nothing
(section 5).

1. Wall Time of Each Step and Stage
-----------------------------------

``flow/signoff.sh`` ran the steps in four phases, each step's wall time
taken from ``build/logs/signoff/steps.txt``. The strict antenna checks
are ``check-antenna-channel`` and ``check-antenna-top``.

=====  ================================================  =========  ==============
Phase  Step (make targets)                               Wall time  Threads
=====  ================================================  =========  ==============
1      synthesis (``synth-channel synth-top``)           37 s       2
1      RTL checks (``xstate check-reset-assert``)        41 s       1
1      channel to GDS and closing stage (``backend``)    34.0 min   8, then 6
2      top to GDS and closing stage (``top-backend``,    64.1 min   8
       ``eco-top``)
2      channel extraction, views, hand-off SDC           10.4 min   2
2      channel release run (``signoff-channel``)         10.4 min   6 jobs
2      channel checks (``check-channel``, scan,          1.6 min    1
       trunk)
2      channel strict antenna check                      4.5 min    1
3      top extraction, views, hand-off SDC               22.7 min   2
3      ``check-views``                                   1.4 min    5 sessions
4      top release run (``signoff-top``)                 19.4 min   10 jobs
4      top checks (``check-top``, trunk)                 1.5 min    1
4      flat timing (``check-flat``)                      11.6 min   1 to 2
4      top scan shift (``check-scan-top``)               65.5 min   1
4      top strict antenna check                          21.6 min   1
4      plain sessions (``check-handoff``)                1.2 min    5 sessions
=====  ================================================  =========  ==============

In phase 2 the four channel steps ran one after another beside the top's
back end; in phase 4 the top's checks, flat timing and scan simulation ran
one after another beside the top's release run and strict antenna check,
and the plain sessions followed the release run.

``check-views`` ended with exit status 2, since its check of each timing
view against its netlist fails (section 4); every other step passed. From
13:10 on, the runs of section 6 shared the machine with the build (up to
four jobs of ``signoff`` and one KLayout thread), so the later steps'
times are not those of an idle machine. The stages inside the two back-end
steps, from the flow's own elapsed times and the times its logs were
written, were as follows.

==================================================  =========  ========
Stage                                               Partition  Top
==================================================  =========  ========
floorplan, macros, taps, power grid                 0.4 min    0.7 min
global placement with scan stitching                2.1 min    9.2 min
resizing, detailed placement, repair                1.8 min    3.2 min
clock tree with the trunk, leaf trees and repair    1.7 min    4.2 min
global route with repair                            7.2 min    3.7 min
detailed route                                      11.6 min   19.7 min
fill, final report, GDS                             1.8 min    2.9 min
one-corner figures and picture (top)                n/a        2.6 min
closing stage: sign-off extraction                  1.3 min    2.8 min
closing stage: repair, reroute, report, GDS         3.0 min    14.4 min
timing views of the partition for the top           2.2 min    n/a
==================================================  =========  ========

Against release 1.0 (3 h 19 min), the top's back end and closing stage took
64.1 min in place of 71.0, and the views steps 10.4 and 22.7 min in place of
4.4 and 9.7, for the hand-off SDC and the shift-mode views that they now
write, one session at a time.

2. Verdict Lines
----------------

The partition's release run (10.4 min, six jobs)::

   SIGNOFF PASS mrc_channel: 32 passed; not applicable: frozen, levels
   figures: bench_sample_cycles=7 bench_frame_epochs=32 synth_cells=22141 die_area_um2=1.1509e+06
     core_area_um2=1.1322e+06 cell_area_um2=4.8275e+05 wire_length_um=1.2101e+06 power_mw=36.462
     period_ns=8.695 setup_slack_ns=0.64717 hold_slack_ns=0.084779 timed_endpoints=25452
     exceptions=4 excepted_endpoints=0

The top's release run (19.4 min, ten jobs)::

   SIGNOFF PASS mrc_top: 33 passed; not applicable: frozen
   figures: bench_sample_cycles=7 bench_frame_epochs=32 synth_cells=46029 die_area_um2=7.6895e+06
     core_area_um2=7.5821e+06 cell_area_um2=1.0176e+06 wire_length_um=4.0283e+06 power_mw=205.3
     period_ns=8.695 setup_slack_ns=0.20616 hold_slack_ns=0.043733 timed_endpoints=34033
     exceptions=17 excepted_endpoints=100 max_delays_ns=8.695

Both runs compared the committed LEF and Liberty views with the ones that
the build had just written (``rebuilt``, 7 of 7 items at each level, the
shift-mode views included), and their main figures with
``runs/signoff.csv`` (``record``, 16 and 17 items). ``antenna`` passed at
both levels, and at the top it read the partition's LEF with its antenna
figures. ``levels`` is not applicable at the partition, which holds no
hardened block; at the top it read the partition's release run of this
build. The notes of these runs that bear on what was checked:

- ``drc`` at both levels: "the kit's extra rules were not run: this is a
  release of over 10,000 cells", and "density was not checked". Section 6
  gives the runs that checked the extra rules on the same layouts.
- ``rtl`` at the top: "not a full proof: 172 of 24054 compare points rest
  on 20000 random cycles (u_fft.part_a_high[10], ...)". The 172 points are
  the partial products of the shared FFT's complex multiplier (``mrc_fft``,
  ``part_a_high`` to ``part_d_low``).
- ``mutants``: the same survivors as release 1.0 (partition control
  survivor 91; top survivors 8 and 16 and control survivor 104), 28 of 30
  caught at the top (93.3%). Mutant 13 was set aside by rule, as in
  release 1.0. Mutant 29 (a finger's running sum never reset), set aside
  by rule without proof in release 1.0, was proved equivalent by the tool
  in this run.
- ``power`` at the top counts each partition with the 36.46 mW of the
  partition's own run, which is why the partition is signed off first.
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
   check_floorplan.tcl: mrc_top, 0 failures
   check_scan_shift.tcl: mrc_channel, 0 failures    (4 chains, 4,167 flops)
   check_scan_shift.tcl: mrc_top, 0 failures        (6 chains, 24,153 flops)
   check_trunk.tcl: 0 failures                      (partition: 3 segments; top: 29 trunk nets)
   check_flat_timing.tcl: mrc_top, 0 failures       (78 items passed)
   check_views: 51 passed, 0 failed                 (make check-views, first part)
   handoff_views.py: 5 passed, 7 failed             (make check-views, second part: a miss)
   handoff_timing.py: 12 passed, 0 failed           (make check-handoff)
   strict antenna check: 0 markers on 0 nets        (make check-antenna, both levels)

Flat timing read the top's netlist and extraction from the parasitics-only
run that the views read, as in release 1.0. Its figures: setup +0.206 ns
(functional, slow), hold +0.027 ns (shift, fast), clock insertion 2.705 ns
at the latest register and skew 0.375 ns (shift, slow; 0.321 ns
functional), all four the same as run ``hand01_rebuild``.

4. Hand-Off Set
---------------

The 14 committed LEF and Liberty views equal the ones that this build wrote
byte for byte, the six shift-mode views among them: the sorted timing
groups of item 1 of run record Hand-Off 01 held across builds. The
partition's standalone SDC files are equal to those of ``hand01_rebuild``
byte for byte. The top's differ only in the comment that names the md5 of the
database on which the clock arrivals were measured: the databases are
written anew by each build, while the top's routed DEF and netlist are the
same (section 5).

The plain sessions of ``make check-handoff`` read each level's hand-off
folder alone, one ``sta`` session a mode and corner. Their worst slacks
against the level's release run, in ns, are listed in the following table.

===========  =====  =======  ============  ============  ===========  ===========
Level        Mode   Corner   Setup, plain  Setup,        Hold, plain  Hold,
                                           sign-off                   sign-off
===========  =====  =======  ============  ============  ===========  ===========
partition    func   slow     0.647         0.647         0.307        0.307
partition    func   typ      2.498         2.498         0.196        0.196
partition    func   fast     3.067         3.067         0.085        0.085
partition    shift  slow     26.904        26.905        0.307        0.307
partition    shift  typ      28.103        28.103        0.196        0.196
partition    shift  fast     28.672        28.672        0.085        0.085
top          func   slow     0.206         0.206         0.256        0.256
top          func   typ      2.400         1.201         0.198        0.198
top          func   fast     2.372         1.387         0.086        0.086
top          shift  slow     6.702         6.702         0.171        0.171
top          shift  typ      7.547         7.547         0.152        0.152
top          shift  fast     7.958         7.958         0.044        0.044
===========  =====  =======  ============  ============  ===========  ===========

All twelve sessions passed. Two rows differ by more than 5 ps, both
explained in ``flow/handoff/differences.tsv``: the top's functional setup
at the typical and fast corners reads 1.199 ns and 0.985 ns better in the
plain session, since sign-off's worst path there runs under the resets'
``set_max_delay``, where OpenSTA leaves out the clock arrival at the output
delay's reference pin (Siracusa-MRC Integration Notes, section 7.3).

``make check-view-timing`` timed one instance of each Liberty view under
the hand-off SDC and compared each port's worst setup and hold slack with
the plain session. The largest differences, view minus netlist in ps, with
the number of port checks beyond 20 ps, are listed in the following table.

===========  =====  ======  =====================  =====================  =====================
Level        Mode   Ports   Slow                   Typical                Fast
===========  =====  ======  =====================  =====================  =====================
partition    func   213     -27.5 setup, 31        -12.5 setup, 0         +9.9 setup, 0
partition    shift  213     -27.5 setup, 31        -12.5 setup, 0         +9.9 setup, 0
top          func   209     -28.4 setup, 5         -14.2 hold, 0          +43.9 setup, 70
top          shift  212     -28.4 setup, 6         -14.2 hold, 0          +43.9 setup, 110
===========  =====  ======  =====================  =====================  =====================

The check fails at 7 of its 12 sessions, with the figures of
``hand01_rebuild`` to the tenth of a picosecond; the causes are given in
the Siracusa-MRC Integration Notes, section 7.4, and the README lists the
miss. The top's functional sessions also fail for the 212 AXI4-Lite
checks on ``aclk`` that the view has no arc for.

5. Layout Against Run ``hand01_rebuild``
----------------------------------------

The netlists of both levels' closing stages are byte-identical to those of
``hand01_rebuild``, and so are both routed DEF files without their header
lines. Every figure of both release runs equals that run's (run record
Hand-Off 01, section 4), as ``record`` found against ``runs/signoff.csv``,
and the flat timing, scan, trunk, plain-session and view-check figures are
the same.

6. Extra Rules, Antenna Below the Limit, Density
------------------------------------------------

``signoff run --only drc`` without ``--release``, on this build's
closing-stage databases, each with ``--out`` of its own and four jobs, ran
the kit's extra rules as well:

- partition: ``PASS drc 3 of 3 items``, 862 KLayout rules, no marker,
  8.9 min, beside the top's back end;
- top: ``PASS drc 3 of 3 items``, 862 KLayout rules, no marker, 65.3 min,
  beside the top's views, release run and scan simulation; the partition
  and the frame memories are black boxes there, as in the release run.

The strict antenna check marks only ratios over the kit's limit. A probe
ran a copy of the strict deck that ``make check-antenna`` wrote, with the
cumulative metal ratio without a diode (``Ant.b``) lowered from 200 to 100
and the via ratio (``Ant.d``) from 20 to 10, on both GDS (1 thread; 5.2 min
partition, 18.8 min top), and read its report with
``scripts/antenna_report.py``. The probe was then made a target,
``make report-antenna-margin``, which writes the same deck (checking that
the kit's limits are 200 and 20 and that each edit takes once), holds every
net to the kit's limits, and fails where a marker's net is not found. It
was written after commit 250fd3f, is not part of ``make signoff``, and gave
the same figures as the probe on this build's GDS. It was seen to stop with
the kit's limit given as 150 (the kit gives 200), and with a kit deck whose
``Ant_b`` line had been changed (the edit did not take); and the report,
given a kit limit of 150, failed on the partition's nets over 150. The
worst ratios of 100 or more, by level and net kind, are listed in the
following table.

===========  =====  =========  =========  =========  ====================  ======
Level        Nets   Trunk      Partition  Partition  Other                 Memory
                               inputs     outputs
===========  =====  =========  =========  =========  ====================  ======
partition    60     147.35     142.72     none       190.46, ``net402``    122.02
top          289    146.72     135.64     none       190.12, ``net35922``  122.02
                                                     (own); 190.46
                                                     (``net402``, 4
                                                     copies)
===========  =====  =========  =========  =========  ====================  ======

The trunk figures are the partition's ``clk`` net from its pin, and at the
top the four nets of the trunk that end at each partition's ``clk`` pin.
The partition inputs are ``bc_frame`` (and ``bc_epoch``) at both levels.
The memory figure is a marker inside the kit's own SRAM layout. No ratio on
a via reached 10. The worst nets stand at 95% of the limit, where the
router's repair now stops (run record Hand-Off 01, section 2): 16 nets of
the partition and 70 of the top's own read 150 or more. The partition's
``net402`` runs from ``dmp_data[41]`` to two gates near the south edge, and
the top's ``net35922`` from ``place35924`` to ``place35923``.

The report could not name the net under every marker, and the target
fails at both levels for that reason: the script's ratio on the nearest net
differs from the deck's by more than its 2% tolerance. At the partition, 16
markers (ratios 135.10 and 142.72, at Metal4 and above) lie on the
``bc_epoch`` and ``bc_frame`` pins, whose Metal3 markers the script matched
at 130.33 and 135.64; the table gives 142.72 for them. At the top, 104
markers are unnamed: 12 inside the partitions' memories at 122.02, as
inside the partition, and 92 at 10 places of the top, the four partitions'
``bc_frame`` pins at 135.64 and six places within 115 um of the east edge
at 103.69 to 128.05, below the worst ratio of the top's own nets. On its first
start the probe was given a relative report path, and the deck wrote its
report beside the partition's GDS in the build; it was moved out 7 minutes
later. No step of the build reads that file.

The release runs check no density, and the flow draws no fill shapes. A
``signoff run --only drc`` of each level with a copy of its configuration,
outside the repository, that adds ``density = true`` and
``extra_rules = false`` under ``[decks]`` (the project's configurations are
unchanged) failed: 12 rules at the partition (4.5 min) and 13 at the top
(34.5 min), four jobs each. The global densities that the deck measured
are listed in the following table, in percent.

===========  =====  ======  ======  ======  ======  ======  =========  =========
Level        Activ  Metal1  Metal2  Metal3  Metal4  Metal5  TopMetal1  TopMetal2
===========  =====  ======  ======  ======  ======  ======  =========  =========
minimum      35     35      35      35      35      35      25         25
partition    34.48  27.66   12.66   14.20   12.00   8.01    5.78       0.00
top          32.87  26.56   12.78   15.50   12.12   10.53   7.84       10.35
===========  =====  ======  ======  ======  ======  ======  =========  =========

The coverage of each 800 um window failed on Metal2 to Metal5 at both
levels, and on Metal1 at the top. GatPoly (23.7% and 22.5%, at least 15%)
and every maximum passed. Meeting these rules takes fill shapes in both
layouts, which changes the GDS of both levels and needs a new release.

7. README Figures Against Release 1.0
-------------------------------------

The figures of the README, set against release 1.0's, are listed in the
following table, as partition / top.

======================================  ============================  ============================
README figure                           release 1.0                   release 1.0.1
======================================  ============================  ============================
setup slack, slow corner                +0.647 / +0.161 ns            +0.647 / +0.206 ns
hold slack, all corners and modes       +0.085 / +0.059 ns            +0.085 / +0.044 ns
flat setup, hold                        +0.161, +0.042 ns             +0.206, +0.027 ns
clock insertion, skew (whole)           2.729 ns, 0.326 ns            2.705 ns, 0.375 ns
clock trunk                             3 segments / 29 nets          3 segments / 29 nets
starting utilization                    51.87% / 51.92%               51.87% / 51.92%
channel between partitions              40.00 um                      40.00 um
static IR drop                          0.20% / 0.09%                 0.20% / 0.09%
power, workload, typical corner         36.46 / 205.45 mW             36.46 / 205.30 mW
DRC, LVS, routing                       clean, extra rules too        clean, extra rules too
strict antenna check                    not run                       no marker at either level
synthesized cells                       22,141 / 46,029               22,141 / 46,029
sample rate, frame rate                 7.00, 32                      7.00, 32
mutants                                 100% / 93.3%                  100% / 93.3%
coverage, lines and branches            98.5%, 98.4% / 99.3%, 99.2%   98.5%, 98.4% / 99.3%, 99.2%
scan shift                              4 / 6 chains pass             4 / 6 chains pass
hand-off views                          43 items; rebuilt 4 of 4      51 items; rebuilt 7 of 7
hand-off SDC, plain sessions            none                          12 of 12 pass
views against netlists                  none                          7 of 12 sessions fail
======================================  ============================  ============================

The partition is the same as release 1.0's but for four antenna diodes and
the wires round them, and its figures are the same to the tenth of a
picosecond. The top was placed and routed again, with the partition views
whose checks now carry the partition's internal derates and whose arcs
count no port driver or load, and with the router's repair at 95% of the
kit's ratios (33 diodes). Its setup rose by 45 ps, its hold and flat hold
fell by 15 ps, both in shift mode at the fast corner, and skew in shift
mode rose by 49 ps. Run record Hand-Off 01, section 4, found no single
path that explains them. Power fell by 0.15 mW and wire length by 0.2%.
The hand-off views grew from 43 to 51 items with the shift-mode views.

The pictures of both levels were drawn again from this build
(``make pictures-channel``, ``make pictures-top``) and replace the release
1.0 ones in ``runs/``. ImageMagick's ``compare -metric AE`` counts 192 and
241 pixels that differ from the release 1.0 pictures of the partition,
whose layout differs by four diodes and the wires round them, and 115,461
and 359,854 at the top, which was placed again.

8. Open
-------

Both release runs passed, and ``signoff/pending`` is empty. Open, and
listed in the README:

- ``make check-views`` fails on its check of each timing view against the
  netlist (section 4).
- Density: no fill is drawn, and 12 of the kit's density rules fail at the
  partition and 13 at the top (section 6).
- The top's sign-off reads the partition's back-end views, and not the
  hand-off views of the partition.
- The hand-off netlists leave out the antenna diodes (up to 8 ps at five
  of the top's ports in the plain sessions).
- The top's ``rtl`` check rests on random cycles at 172 points of
  ``mrc_fft`` (section 2).
- The reroute of the closing stage that opened 42 clock nets of the
  partition (Hand-Off 01, section 5) did not recur, since the stage
  changed nothing in the partition; its cause in the router is not known.
- The top's trunk retry in global route did not run in this build either:
  the driver that needed it in Hand-Off 01 was placed elsewhere.
- ``make report-antenna-margin``, written after this build, fails at both
  levels, since it cannot name the net under some markers below the limit
  (section 6).

9. Check Lines of the Release Runs
----------------------------------

The partition's run, as printed without its notes (section 2 gives those that bear on what was checked)::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  placement    3 of 3 items passed, 11 s
   PASS  structure    7 of 7 items passed, 14 s
   PASS  antenna      1 of 1 items passed, 21 s
   PASS  grid         7 of 7 items passed, 28 s
   PASS  equiv        6 of 6 items passed, 29 s
   PASS  crossings    2 of 2 items passed, 84 s
   PASS  macros       7 of 7 items passed, 90 s
   PASS  lvs          10 of 10 items passed, 302 s
   PASS  rtl          6 of 6 items passed, 324 s
   PASS  parasitics   3 of 3 items passed, 331 s
   PASS  corners      12 of 12 items passed, 331 s
   PASS  electrical   19 of 19 items passed, 331 s
   PASS  slack        42 of 42 items passed, 332 s
   PASS  routing      6 of 6 items passed, 355 s
   PASS  power        3 of 3 items passed, 377 s
   PASS  bench        15 of 15 items passed, 394 s
   PASS  drc          3 of 3 items passed, 409 s
   PASS  ir           2 of 2 items passed, 414 s
   PASS  coverage     3 of 3 items passed, 416 s
   PASS  constrained  19 of 19 items passed, 419 s
   PASS  clocks       10 of 10 items passed, 419 s
   PASS  exceptions   3 of 3 items passed, 419 s
   PASS  sdc          22 of 22 items passed, 419 s
   PASS  gatesim      24 of 24 items passed, 454 s
   PASS  mutants      2 of 2 items passed, 495 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       5 of 5 items passed, 101 s
   PASS  record       16 of 16 items passed, 0 s

The top's run::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  antenna      1 of 1 items passed, 60 s
   PASS  placement    3 of 3 items passed, 61 s
   PASS  structure    7 of 7 items passed, 95 s
   PASS  grid         7 of 7 items passed, 97 s
   PASS  equiv        6 of 6 items passed, 118 s
   PASS  bench        16 of 16 items passed, 180 s
   PASS  coverage     3 of 3 items passed, 204 s
   PASS  crossings    6 of 6 items passed, 232 s
   PASS  parasitics   3 of 3 items passed, 235 s
   PASS  electrical   19 of 19 items passed, 235 s
   PASS  slack        36 of 36 items passed, 238 s
   PASS  corners      12 of 12 items passed, 238 s
   PASS  macros       11 of 11 items passed, 361 s
   PASS  clocks       19 of 19 items passed, 504 s
   PASS  constrained  19 of 19 items passed, 504 s
   PASS  exceptions   3 of 3 items passed, 504 s
   PASS  sdc          23 of 23 items passed, 506 s
   PASS  gatesim      24 of 24 items passed, 538 s
   PASS  routing      6 of 6 items passed, 602 s
   PASS  power        4 of 4 items passed, 602 s
   PASS  ir           2 of 2 items passed, 743 s
   PASS  lvs          11 of 11 items passed, 903 s
   PASS  mutants      2 of 2 items passed, 940 s
   PASS  rtl          7 of 7 items passed, 961 s
   PASS  drc          3 of 3 items passed, 976 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       5 of 5 items passed, 139 s
   PASS  record       17 of 17 items passed, 0 s
