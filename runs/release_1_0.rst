Release 1.0
===========

This record covers the release 1.0 build (run ``release_1_0``) of commit
dddf01a: one ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
that commit, with ``build/`` a link to an empty folder. The make call
rebuilt both levels from the RTL to GDS with their closing stages, wrote the
hand-off views of both levels and checked them, ran the release run of
``signoff`` at each level, and ran the project's own checks. It ran on this
machine's 15 cores from 23:03:42 to 02:22:27 UTC, 3 h 19 min in all
(11,926 s), and ended with ``signoff.sh: every step passed``.

1. Starts That Stopped
----------------------

Two earlier starts from an empty ``build/`` stopped in their first hour,
and neither counts as the release build:

- Commit 1108631: ``make backend`` stopped at the partition's import with
  "No rule to make target .../3_place.odb", since the import named the
  placed database and not the stage that writes it. The old ``make signoff``
  recipe had the same gap; the databases of the runs before this release
  were built stage by stage.
- Commit 1143dc4 named the placement stage as well, and stopped at the same
  line: make keeps a folder's listing from before the stage ran. Commit
  dddf01a imports after the stage and checksums the source each time. Two
  makes read the same stages side by side in ``make signoff``, so the
  checksum stamps of the imports and of the closing stage's inputs are now
  written to a file of each call's own.

Neither change alters what a stage computes, and both levels came out
identical to the runs before (section 4).

2. Wall Time of Each Step and Stage
-----------------------------------

``flow/signoff.sh`` ran the steps in four phases, each step's wall time
taken from ``build/logs/signoff/steps.txt``. Steps on one line ran side by
side.

===============================================  ==========  ==============
Step (make targets)                              Wall time   Threads
===============================================  ==========  ==============
synthesis of both levels; RTL checks             37 s; 47 s  2; 1
channel to GDS, closing stage, views for the     33.6 min    8 placement,
top (``backend``)                                            6 back end
top to GDS and closing stage (``top-backend``,   71.0 min    8
``eco-top``); beside it: channel extraction and
views 4.4 min, channel release run 12.7 min,
channel checks 2.3 min
top extraction and views                         9.7 min     2
(``views-extraction-top``, ``views``),           8 s
``check-views``
top release run (``signoff-top``); beside it:    22.0 min    10 jobs; 1 to 2
top checks 1.9 min, flat timing 12.8 min, top
scan shift 69.2 min
===============================================  ==========  ==============

The stages inside the two back-end steps, from the flow's own elapsed times
and the times its logs were written, were as follows.

==================================================  =========  ========
Stage                                               Partition  Top
==================================================  =========  ========
floorplan, macros, taps, power grid                 0.5 min    0.8 min
global placement with scan stitching                2.3 min    10.8 min
resizing, detailed placement, repair                1.8 min    4.0 min
clock tree with the trunk, leaf trees and repair    1.6 min    5.4 min
global route with repair                            6.8 min    5.1 min
detailed route                                      12.3 min   19.3 min
fill, final report, GDS                             1.9 min    3.3 min
one-corner figures and picture (top)                n/a        2.5 min
closing stage: sign-off extraction                  1.3 min    3.4 min
closing stage: repair, reroute, report, GDS         2.8 min    15.6 min
timing views of the partition for the top           1.8 min    n/a
==================================================  =========  ========

3. Verdict Lines
----------------

The partition's release run (12.7 min, six jobs)::

   SIGNOFF PASS mrc_channel: 32 passed; not applicable: frozen, levels
   figures: bench_sample_cycles=7 bench_frame_epochs=32 synth_cells=22141 die_area_um2=1.1509e+06
     core_area_um2=1.1322e+06 cell_area_um2=4.8274e+05 wire_length_um=1.2103e+06 power_mw=36.462
     period_ns=8.695 setup_slack_ns=0.64717 hold_slack_ns=0.084786 timed_endpoints=25452
     exceptions=4 excepted_endpoints=0

The top's release run (22.0 min, ten jobs)::

   SIGNOFF PASS mrc_top: 33 passed; not applicable: frozen
   figures: bench_sample_cycles=7 bench_frame_epochs=32 synth_cells=46029 die_area_um2=7.6895e+06
     core_area_um2=7.5821e+06 cell_area_um2=1.0179e+06 wire_length_um=4.0382e+06 power_mw=205.45
     period_ns=8.695 setup_slack_ns=0.16125 hold_slack_ns=0.058544 timed_endpoints=34032
     exceptions=17 excepted_endpoints=98 max_delays_ns=8.695

Three notes of these runs bear on what was checked:

- ``drc`` at both levels: "the kit's extra rules were not run: this is a
  release of over 10,000 cells", and "density was not checked". The whole
  runs before this release ran the extra rules on the same layouts, which
  is why the top's ``drc`` took 81 min there and 18.4 min here. A
  ``signoff run --only drc`` on the release build's databases, with
  ``--out`` of its own, ran them again, 862 KLayout rules against the
  release runs' 590, and passed at both levels (``PASS drc 3 of 3 items``;
  partition 10.1 min at four jobs, top 74.1 min at eight, beside the top's
  scan shift simulation). Density was not checked in any of these runs.
- ``mutants`` at the top: "set aside by rule, without proof, and redrawn:
  13, 29". Mutant 29 (``rtl/mrc_finger.sv``, a finger's running sum never
  reset) was a survivor in the whole run of ``top14_eco_closing``. Here the
  tool set it aside, so the top caught 28 of 30 (93.3%), against 27 of 30
  (90%) before. Survivors 8 and 16, and control survivor 104, are the same
  as before, as is the partition's control survivor 91.
- ``drc`` at the top treats the partition and the frame memories as black
  boxes; the partition's own run checked its layout.

Both runs compared the committed LEF and Liberty views with the ones that
the build had just written (``rebuilt``, 4 of 4 items at each level), and
their main figures with ``runs/signoff.csv`` (``record``). ``levels`` is
not applicable at the partition, which holds no hardened block; at the top
it read the partition's release run.

The project's own checks on the build, each line the last of its log::

   XSTATE PASS                                     (make xstate)
   RESET ASSERT PASS                               (make check-reset-assert)
   check_placed.tcl: 0 failures                    (make check-channel, make check-top)
   check_floorplan.tcl: mrc_channel, 0 failures    (placed and floorplan databases)
   check_floorplan.tcl: mrc_top, 0 failures
   check_scan_shift.tcl: mrc_channel, 0 failures   (4 chains, 4,167 flops)
   check_scan_shift.tcl: mrc_top, 0 failures       (6 chains, 24,153 flops)
   check_trunk.tcl: 0 failures                     (partition: 3 segments; top: 29 trunk nets)
   check_flat_timing.tcl: mrc_top, 0 failures      (78 items passed)
   check_views: 43 passed, 0 failed                (make check-views)

Flat timing read the top's netlist and extraction from the parasitics-only
run that the views read, since it ran beside the top's release run; the
partition's came from its release run. After both had ended, the top's
three SPEF files (without their date lines) and its netlist from that run
were compared with the release run's and found identical.

4. README Figures Against the Rebuild
-------------------------------------

Before this release the README gave the figures of runs
``be14_trunk_repeat`` (partition) and ``top14_eco_closing`` (top), built
stage by stage. The rebuild gave the same layouts:

- Partition: the netlists of the routed database and of the closing stage,
  and the abstract LEF and three Liberty views that the top reads, are
  byte-identical to ``be14_trunk_repeat``'s; the hand-off LEF and Liberty
  views equal the committed ones byte for byte. The closing stage again found nothing to fix.
- Top: the routed DEF (without its header lines) and the netlist are
  identical to ``top14_eco_closing``'s; the closing stage again resized four
  cells and added one buffer, and its netlist is identical too. The top's
  LEF and three Liberty views equal the committed ones byte for byte.
- ``top14_eco_closing`` was placed with a repeated ``set_max_transition``
  line in the top's SDCs, since removed (run record Top 03, section 2). The
  rebuild, without the line, gave the same placement, as that record
  expected.

The figures of the README, set against the rebuild's, are listed in the
following table.

======================================  ==========================  ==========================
README figure                           before (be14, top14)        release 1.0 build
======================================  ==========================  ==========================
setup slack, slow corner                +0.647 / +0.161 ns          +0.647 / +0.161 ns
hold slack, all corners and modes       +0.085 / +0.059 ns          +0.085 / +0.059 ns
flat setup, hold                        +0.161, +0.042 ns           +0.161, +0.042 ns
clock insertion, skew (whole)           2.729 ns, 0.326 ns          2.729 ns, 0.326 ns
clock trunk                             3 segments / 29 nets        3 segments / 29 nets
starting utilization                    51.87% / 51.92%             51.87% / 51.92%
channel between partitions              40.00 um                    40.00 um
static IR drop                          0.20% / 0.09%               0.20% / 0.09%
power, workload, typical corner         36.46 / 205.45 mW           36.46 / 205.45 mW
DRC, LVS, routing                       clean                       clean, extra rules too
synthesized cells                       22,141 / 46,029             22,141 / 46,029
sample rate, frame rate                 7.00, 32                    7.00, 32
mutants                                 100% / 90%                  100% / 93.3% (mutant 29)
coverage, lines and branches            98.5%, 98.4% / passed       98.5%, 98.4% / 99.3%, 99.2%
scan shift                              4 / 6 chains pass           4 / 6 chains pass
hand-off views                          43 items                    43 items; rebuilt 4 of 4
======================================  ==========================  ==========================

Figures are given as partition / top. The only differences are the top's
mutant score, explained in section 3, and the top's coverage, which the
README gave before as "passed" and now gives as figures. The pictures of
both levels, drawn again from the release build (``make pictures-channel``,
``make pictures-top``), are pixel for pixel the same as the ones before
(ImageMagick ``compare -metric AE``: 0 pixels differ in each), and the
committed pictures are now the release build's.

5. Open
-------

Nothing is open at either level: ``signoff/pending`` is empty and both
release runs passed. The weaknesses that the README lists under "Open, and
weaknesses found" stand as before; this build changed none of them.
