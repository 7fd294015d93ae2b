Release 1.0.2
=============

This record covers the release 1.0.2 build (run ``release_1_0_2``) of
commit 5d4f6f2: one ``make signoff SIGNOFF_FLAGS=--release`` on a clean
clone of that commit, with ``build/`` a link to an empty folder and the
environment cleared but for ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``,
``PYTHON_EXE`` and an empty ``HOME``. The make call rebuilt both levels from
the RTL to GDS with their closing stages, wrote the hand-off views, the
standalone SDC and the two netlists of both levels and checked them, ran
the release run of ``signoff`` at each level, and ran the project's own
checks. It ran on this machine's 15 cores from 00:13:53 to 03:34:22 UTC,
3 h 20 min in all (12,029 s), and ended with ``signoff.sh: FAIL in
check-views top-signoff handoff top``, make exiting with status 2. The
partition's release run passed; the top's failed ``rebuilt`` alone
(section 2); ``check-views`` failed on its listed check of each timing view
against its netlist (section 5); and ``top`` (its checks) and ``handoff``
failed for a race inside ``make signoff`` and passed when run again after
the build (section 3).

Release 1.0.2 changes the hand-off set of release 1.0.1 (commit 250fd3f)
and what the top reads, as run record Hand-Off 02 describes; the RTL is the
same. In short:

- Each timing view states one late derate in its header, which the reader
  sets on the view's cell, and carries the derated timing checks
  (Siracusa-MRC Integration Notes, section 7.2). The top's views give the
  AXI4-Lite ports arcs on ``clk``.
- Each level's hand-off folder holds a timing netlist with the antenna
  diodes and a power netlist with every instance and its supply pins.
- The top's flow and sign-off read the partition's hand-off views, and the
  top was placed and routed again on them.
- ``make report-antenna-margin`` names each marker's net from the layout.
- The integration notes give the fill plan (section 8).
- The top's closing stage also mends hold in scan shift mode at the fast
  corner, and the trunk router puts the middle of a pin's range on the
  manufacturing grid (section 6).
- The project's own checks that fail stand in ``signoff/pending`` under
  keys without a colon, and ``make signoff`` lists them (section 4).

1. Wall Time of Each Step
-------------------------

``flow/signoff.sh`` ran the steps in four phases, each step's wall time
taken from ``build/logs/signoff/steps.txt``.

=====  ================================================  =========  ==============
Phase  Step (make targets)                               Wall time  Threads
=====  ================================================  =========  ==============
1      synthesis (``synth-channel synth-top``)           29 s       2
1      RTL checks (``xstate check-reset-assert``)        35 s       1
1      channel to GDS, closing stage, extraction, views  39.8 min   8, then 4
       and hand-off SDC (``backend``)
1      channel extraction and views (nothing to do)      2.2 min    1
2      top to GDS and closing stage (``top-backend``,    65.8 min   8, then 4
       ``eco-top``)
2      channel release run (``signoff-channel``)         12.2 min   6 jobs
2      channel checks (``check-channel``, scan,          1.6 min    1
       trunk)
2      channel strict antenna check                      4.6 min    1
3      top extraction, views, hand-off SDC               27.7 min   2
3      ``check-views``                                   1.5 min    5 sessions
4      top release run (``signoff-top``)                 23.0 min   10 jobs
4      top checks (``check-top``, trunk; stopped)        1.9 min    1
4      flat timing (``check-flat``)                      9.6 min    1 to 2
4      top scan shift (``check-scan-top``)               51.6 min   1
4      top strict antenna check                          19.2 min   1
4      plain sessions (``check-handoff``)                1.0 min    5 sessions
=====  ================================================  =========  ==============

The partition's extraction, views and hand-off SDC are now written inside
``make backend``, so the step that follows it found them up to date and
spent its 2.2 min on the checksums of its inputs. The machine was
not idle: until 01:45 the sign-off run of run ``hand03`` (section 6), with
the kit's extra DRC rules, ran beside the build, and from 02:19 to 02:39 one KLayout
thread of ``make report-antenna-margin`` (section 7).

2. Verdict Lines
----------------

The partition's release run (12.2 min, six jobs)::

   SIGNOFF PASS mrc_channel: 32 passed; not applicable: frozen, levels
   figures: bench_sample_cycles=7 bench_frame_epochs=32 synth_cells=22141 die_area_um2=1.1509e+06
     core_area_um2=1.1322e+06 cell_area_um2=4.8275e+05 wire_length_um=1.2101e+06 power_mw=36.462
     period_ns=8.695 setup_slack_ns=0.64717 hold_slack_ns=0.084779 timed_endpoints=25452
     exceptions=4 excepted_endpoints=0

The top's release run (23.0 min, ten jobs)::

   SIGNOFF FAIL mrc_top (not signed off): 32 passed; failed: rebuilt; not applicable: frozen
   figures: bench_sample_cycles=7 bench_frame_epochs=32 synth_cells=46029 die_area_um2=7.6895e+06
     core_area_um2=7.5821e+06 cell_area_um2=1.0205e+06 wire_length_um=4.0306e+06 power_mw=205.42
     period_ns=8.695 setup_slack_ns=0.41459 hold_slack_ns=0.00634 timed_endpoints=34032
     exceptions=17 excepted_endpoints=98 max_delays_ns=8.695

The partition is signed off. The top is not: ``rebuilt`` failed all 7
items, since the committed LEF and Liberty views of the top are run
``hand03``'s, and this build placed the top otherwise (section 6). The LEF
differs in the partial metal areas of a few pins, and the Liberty views in
82 to 109 entries each beyond the tool's tolerance (for example the setup
constraint of ``aresetn`` at the slow corner, -0.64140 against -0.62664 ns).
Every other check of the top passed, ``record`` among them (17 items within
2% of ``runs/signoff.csv``), and ``levels`` found the partition's GDS judged
by the partition's run of this build. The notes of these runs that bear on
what was checked:

- ``drc`` at both levels: "the kit's extra rules were not run: this is a
  release of over 10,000 cells", and "density was not checked". The kit's
  extra rules ran on run ``hand03``'s top (section 6); not on this build.
- ``rtl`` at the top: "not a full proof: 172 of 24054 compare points rest
  on 20000 random cycles", the partial products of the shared FFT's complex
  multiplier (``mrc_fft``, ``part_a_high`` to ``part_d_low``), as in release
  1.0.1.
- ``mutants``: the same survivors as release 1.0.1 (partition control
  survivor 91; top survivors 8 and 16 and control survivor 104), 100% at the
  partition and 93.3% at the top. Mutants 13 and 29 were set aside by rule
  without proof and redrawn; in release 1.0.1's run the tool had proved 29
  equivalent.
- ``power`` at the top counts each partition with the 36.46 mW of the
  partition's own run of this build.
- ``drc`` and ``lvs`` at the top treat the partition and the frame
  memories as black boxes; the partition's own run checked its layout.

``runs/signoff.csv`` held run ``hand03``'s figures of the top. After the
build, ``signoff run signoff/mrc_top.toml --record --only bench,size,
placement,routing,power,slack,sdc,constrained,exceptions,levels`` (not a
release run, its own ``--out``) on this build's databases wrote this
build's figures into it, the same as the release run's above. The
partition's figures were unchanged.

3. The Project's Own Checks
---------------------------

Each line is the last of its log, or the line that gives the check's
figures::

   XSTATE PASS                                      (make xstate)
   RESET ASSERT PASS                                (make check-reset-assert)
   check_placed.tcl: 0 failures                     (make check-channel; make check-top, rerun)
   check_floorplan.tcl: mrc_channel, 0 failures     (placed and floorplan databases)
   check_floorplan.tcl: mrc_top, 0 failures         (rerun)
   check_scan_shift.tcl: mrc_channel, 0 failures    (4 chains, 4,167 flops)
   check_scan_shift.tcl: mrc_top, 0 failures        (6 chains, 24,153 flops)
   check_trunk.tcl: 0 failures                      (partition: 3 segments; top: 28 trunk nets, rerun)
   check_flat_timing.tcl: mrc_top, 0 failures       (make check-flat)
   check_views: 70 passed, 0 failed                 (make check-views, first part)
   handoff_views.py: 5 passed, 7 failed             (make check-views, second part: listed miss)
   handoff_timing.py: 6 passed, 6 failed            (make check-handoff; 12 passed, rerun)
   strict antenna check: 0 markers on 0 nets        (make check-antenna, both levels)

Two steps failed for a fault of ``make signoff`` itself, not of the design.
``signoff.sh`` runs the top's checks, its release run, flat timing and the
strict antenna check side by side, and each make process brings the
partition's view stamps up to date first. Two of them wrote the same
temporary file of the stamp ``build/views/stamps/mrc_channel.inputs``: one
removed it while the other was about to rename it, so ``top-checks``
stopped before its checks ran (``mv: cannot stat ...inputs.new``), and the
other found the stamp changed and wrote the partition's views again, at
02:31, into a folder emptied first. That dropped the partition's hand-off
SDC, which the views step does not write, so the plain sessions of the
partition in ``check-handoff`` found no SDC and failed (6 of 12). The
rewritten views equal the committed ones, the GDS is a copy of the same
file, and the top's release run, which started at the same moment, passed
``levels`` and ``lvs`` against the partition.

After the build, with nothing else running in it, ``make check-top
check-trunk-top`` passed (lines marked rerun), ``make handoff-sdc-channel``
wrote the partition's SDC again, equal byte for byte to that of run
``hand03``, and ``make check-handoff`` passed 12 of 12 (section 5). Main now
writes each temporary stamp file under the name of its own make process,
and ``scripts/stage_key.tcl`` writes a key file under a temporary name and
renames it, which has not yet run inside ``make signoff``.

Flat timing read the top's netlist and extraction from the parasitics-only
run that the views read. Its figures: setup +0.415 ns (functional, slow),
hold +0.014 ns (shift, fast), clock insertion 2.999 ns at the latest
register and skew 0.556 ns (functional and shift, slow).

4. Pending List and Exit Status
-------------------------------

``signoff/pending`` holds one row at this commit, under the key
``check-view-timing``, with its figures and cause (section 5); main adds
``mrc_top:rebuilt`` after the build (section 10). ``signoff``
takes a row whose key has no colon as the project's own and skips it, in a
release run too: neither release run listed it, and neither treated it as
open. The two rows of the top's ``routing`` and ``drc`` checks that run
``hand02`` left were removed before this build, since run ``hand03``
found nothing under them (section 6); ``signoff`` fails a row under which
nothing fails.

``make signoff`` runs every step, lists the steps that failed and the
rows without a colon, and exits 1 when a step fails, which make reports as
status 2. This build ended so, with four failed steps: ``check-views`` (the listed
row), the top's checks and ``handoff`` (section 3) and ``top-signoff``
(section 2). The README states the exit status and the row that
causes it.

5. Hand-Off Set
---------------

The partition's committed LEF and Liberty views equal the ones that this
build wrote (``rebuilt``, 7 of 7); the top's do not (section 2). The
committed top views are now this build's, copied from its
``build/views/mrc_top`` after the build.

Netlists (item 3 of the release's scope). ``scripts/check_views.py`` in
``make check-views`` passed 70 of 70 checks. The counts, the same as run
``hand02``'s:

=========  ========  ==============  =============  ==============
Level      Database  Timing netlist  Power netlist  SPEF instances
=========  ========  ==============  =============  ==============
partition  76,568    27,344          76,568         27,344
top        171,219   64,696          171,219        64,696
=========  ========  ==============  =============  ==============

The timing netlists hold the antenna diodes, and
``flow/handoff/differences.tsv`` has no row for them. The power netlists
hold every instance of the database with ``VDD`` and ``VSS``, and the top's
names the partitions (``u_chan0`` to ``u_chan3``) and memories as
instances. The check's failure on a copy with one cell dropped was seen on
run ``hand02`` (run record Hand-Off 02, section 2), not on this build.

Plain sessions. ``make check-handoff`` read each level's hand-off folder
alone, one ``sta`` session a mode and corner. Worst slacks in ns, release
1.0.1, then release 1.0.2 (after the partition's SDC was written again,
section 3), with sign-off's figure of this build:

===========  =====  =======  ===============  ========  ===============  ========
Level        Mode   Corner   Setup, plain     Setup,    Hold, plain      Hold,
                             1.0.1 / 1.0.2    sign-off  1.0.1 / 1.0.2    sign-off
===========  =====  =======  ===============  ========  ===============  ========
partition    func   slow     0.647 / 0.647    0.647     0.307 / 0.307    0.307
partition    func   typ      2.498 / 2.498    2.498     0.196 / 0.196    0.196
partition    func   fast     3.067 / 3.067    3.067     0.085 / 0.085    0.085
partition    shift  slow     26.904 / 26.904  26.905    0.307 / 0.307    0.307
partition    shift  typ      28.103 / 28.103  28.103    0.196 / 0.196    0.196
partition    shift  fast     28.672 / 28.672  28.672    0.085 / 0.085    0.085
top          func   slow     0.206 / 0.415    0.415     0.256 / 0.287    0.287
top          func   typ      2.400 / 2.416    1.202     0.198 / 0.210    0.210
top          func   fast     2.372 / 2.460    1.389     0.086 / 0.086    0.086
top          shift  slow     6.702 / 6.507    6.507     0.171 / 0.142    0.142
top          shift  typ      7.547 / 7.434    7.434     0.152 / 0.122    0.122
top          shift  fast     7.958 / 7.890    7.890     0.044 / 0.006    0.006
===========  =====  =======  ===============  ========  ===============  ========

All twelve sessions passed. The top's functional setup at the typical and
fast corners reads 1.214 and 1.071 ns better in the plain session, both
explained in ``flow/handoff/differences.tsv``: sign-off's worst path there
runs under the resets' ``set_max_delay``, where OpenSTA leaves out the clock
arrival at the output delay's reference pin (Siracusa-MRC Integration
Notes, section 7.3). Every other port agreed within 5 ps, the diodes' ports
among them, with no row for the diodes.

Timing views against their netlists. ``make check-view-timing`` timed one
instance of each Liberty view under the hand-off SDC, with the view's own
late derate from its header and the multicycle paths that the top's header
states for the AXI4-Lite ports, and compared each port's worst setup and
hold slack with the plain session. Largest difference, view minus netlist
in ps, and the number of port checks beyond 20 ps, release 1.0.1, then
release 1.0.2:

===========  =====  =======================  =======================  =======================
Level        Mode   Slow                     Typical                  Fast
===========  =====  =======================  =======================  =======================
partition    func   -27.5, 31 / -22.8, 10    -12.5, 0 / -12.2, 0      +9.9, 0 / -15.6, 0
partition    shift  -27.5, 31 / -22.8, 10    -12.5, 0 / -12.2, 0      +9.9, 0 / -15.6, 0
top          func   -28.4, 5 / +5585, 222    -14.2, 0 / +6686, 212    +43.9, 70 / +7195, 213
top          shift  -28.4, 6 / -21.5, 10     -14.2, 0 / -19.4, 0      +43.9, 110 / -23.2, 1
===========  =====  =======================  =======================  =======================

Release 1.0.1's top view had no arc at the 106 AXI4-Lite ports, and its
functional rows left 212 checks timed on one side only, which its figures
do not count. Release 1.0.2's views time them against ``clk``: none is
timed on one side only. Outside those ports, the top's functional rows read
as its shift rows. The check fails at 7 of its 12 sessions and stands in
``signoff/pending``. Its causes, as in run record Hand-Off 02, section 5:

- every port moves by about 11 ps one way, since the view's ``clk`` pin is
  one lumped capacitance where the netlist's driver sees it behind the
  trunk's first wire;
- the one late derate of each view leaves up to 11 ps (partition) and
  14 ps (top) on single arcs at the slow corner, and with the clock pin's
  11 ps the partition's ``buf_rdata`` and the top's ``scan_out[5]`` reach
  21 to 23 ps;
- the AXI4-Lite ports other than the handshake outputs read 279 to 286 ps
  pessimistic at the slow corner and 98 to 119 ps at the others, since the hand-off budgets on ``aclk``
  carry back the netlist's credit for the spread of ``aclk``'s arrivals at
  the clock gate, which the view has no common path for;
- the handshake outputs read up to 7.2 ns apart in setup, since the
  netlist's worst path there is the reset's ``set_max_delay`` path from
  ``aresetn``, which the view has no arc for.

6. The Top on the Partition's Hand-Off Views, and the Trunk on the Grid
-----------------------------------------------------------------------

The top's flow and its sign-off read the partition's hand-off folder
``build/views/mrc_channel`` (LEF, GDS, Liberty, netlist and reports), which
the partition's ``[[rebuilt]]`` compares with ``views/``. The partition's
views were written, and the partition signed off, before the top's back
end began. Run record Hand-Off 02, section 4, describes the change and the
first top built on those views (run ``hand02``), whose sign-off failed
``routing`` and ``drc`` on one drop of ``clktrunk_we_0_net`` off the 5 nm
grid.

The trunk router took the middle of a pin's range as an access point, and
that middle was not on the manufacturing grid. ``flow/common/trunk_route.tcl``
now rounds it onto the grid. Run ``hand03`` continued the ``hand02`` build
with that change, one stage at a time: the partition's global route stage
ran again and gave the same layout (its views equal the committed ones),
and the top ran again from global route. Its trunk retry moved
``clktrunk_up_1_0`` twice and ``clkbuf_region_1`` by 0.48 um, and drew 28
trunk nets; this build's top took the same three retries. No coordinate of
either top's routed DEF lies off the 5 nm grid (a scan of every wire and
via point of the DEF's nets, not part of the flow), and this build's
``routing`` and ``drc`` passed. The top's sign-off run
of ``hand03`` (``--record``, without ``--release``) found nothing under the
two rows of ``routing`` and ``drc``, which were then removed before this
build. That run started before the partition's run on the rewritten
partition views, so the top did not find the partition's GDS judged:
``levels`` failed, ``lvs`` stopped on the partition, ``power`` counted the
partitions at nothing (59.6 mW in place of 205.4), and ``drc`` read the
partition's layout flat, where the kit's 512x32 memory inside it has
Metal1 pin shapes 1 nm off the 5 nm grid (``metal1_pin_Offgrid``, 4,096
markers over the four partitions; the shapes under the markers that were
looked at lie in the memory's cell ``RM_IHPSG13_1P_BLDRV``); a memory is a
black box only at the level that places it. The kit's extra rules, which this run also ran
(the check ended 7,208 s into the run, of eight jobs), marked nothing.
The recorded power was set back
to 205.431 mW, and the partition's run was repeated and passed. This build
signed off the partition first, and its top run found the partition's GDS
judged (section 2).

This build did not make run ``hand03``'s top. Every stage of the top up to
detailed placement gave the same database as the ``hand02`` build that
``hand03`` continued, but the last placement step (``3_6_place_repair``,
``flow/common/place_repair.tcl``) did not: its ``optimize_mirroring``
mirrored 24,752 instances here and 24,751 there. Run again on this
build's ``3_5_place_dp.odb``, the step gave 24,751 each time in a shell
with the session's environment and 24,752 each time with the cleared
environment of this build, and 24,752 in the session's environment when
the step also wrote two DEF files and read one more variable. The two results differ in one cell,
``_73808_`` at (2016.000, 412.020) um, ``MX`` in one and ``R180`` in the
other, and the pass reports 3,574,858.3 um of wire length after it
against 3,574,854.3 um. The pass thus gives two answers from one input,
depending on the process's environment alone, which points to an order
that follows the memory layout; the cause inside the placer was not
traced. From there the top's clock tree, routing and
closing stage differ, and so do the top's hand-off LEF (partial metal
areas on a few pins) and views. The partition's layout and views came out
the same as ``hand03``'s, as they did in release 1.0.1.

The top's figures, against run ``hand03`` (same code, the other
orientation of ``_73808_``) and release 1.0.1:

=====================================  ===============  ===============  ===============
Figure                                 Release 1.0.1    ``hand03``       Release 1.0.2
=====================================  ===============  ===============  ===============
top setup slack, slow                  0.206 ns         0.380 ns         0.415 ns
top hold slack (shift, fast)           0.044 ns         0.0003 ns        0.006 ns
top power, typical                     205.3 mW         see above        205.4 mW
top wire length                        4.028 m          4.031 m          4.031 m
hold cells of the closing stage,       none             34               38
shift mode
flat setup, slow                       0.206 ns         not run          0.415 ns
flat hold (shift, fast)                0.027 ns         not run          0.014 ns
clock insertion, latest register       2.705 ns         not run          2.999 ns
clock skew, whole hierarchy            0.375 ns         not run          0.556 ns
clock trunk nets at the top            29               28               28
=====================================  ===============  ===============  ===============

The closing stage found 38 hold misses in scan shift mode at the fast
corner (34 in ``hand03``), all at AXI4-Lite address and write data
registers, and gave
each a delay cell. The hold slack left is 6 ps, since the stage repairs to
a margin of 0 ns.

7. Antenna Margin Report
------------------------

``make report-antenna-margin`` is not part of ``make signoff``. It ran on
this build after the top's GDS was written, at one thread, for the top
(``make report-antenna-margin-mrc_top``, 19 min beside the build); the
partition's layout is run ``hand03``'s, where it ran at both levels. It
writes the kit's antenna deck with the limits without a diode halved, names
each marker's net from the layout, and holds every net to the kit's limits.
It passed at both levels and named the net of every marker. The worst ratio
of each net kind is listed in the following table.

===========  =======  ==========  ==========  ==========  =======================  ======
Level        Markers  Trunk       Partition   Partition   Other                    Memory
             (nets)               inputs      outputs
===========  =======  ==========  ==========  ==========  =======================  ======
partition    818      147.35      142.72      none        190.46, ``net402``       122.02
             (60)
top          3,517    146.72      135.64      135.49      190.07, ``net36175``     122.02
             (271)                                        (own); 190.46
                                                          (``net402``, 4
                                                          instances)
===========  =======  ==========  ==========  ==========  =======================  ======

Run ``hand03``'s top gave 3,628 markers on 281 nets with the same worst
ratios. The report was seen to fail with the kit's metal limit given as
150, on 16 nets of the partition and 86 of the top, on release 1.0.1's
reports (run record Hand-Off 02, section 3); that was not repeated on this
build. The strict check at the kit's limits, ``make check-antenna``, ran
inside the build and marked nothing (section 3).

8. Fill
-------

The flow draws no fill, and this build ran no density rules; run record
Release 1.0.1, section 6, gives the density figures of layouts that differ
from these only in the top's placement and routing. The integration notes,
section 8, state who fills each level and how: the layers that the chip's
fill may place inside each level, the keep-outs over the trunk, the
memories and the pins, and an estimate of the timing that fill
capacitance would take, made with every extracted capacitance raised by 5%
and 10% on release 1.0.1's hand-off folders. No fill was drawn or
extracted, and the estimate was not made again on this build.

9. README Figures Against Release 1.0.1
---------------------------------------

The figures of the README, set against release 1.0.1's, are listed in the
following table, as partition / top.

======================================  ============================  ============================
README figure                           release 1.0.1                 release 1.0.2
======================================  ============================  ============================
sign-off verdict                        PASS / PASS                   PASS / FAIL (``rebuilt``)
setup slack, slow corner                +0.647 / +0.206 ns            +0.647 / +0.415 ns
hold slack, all corners and modes       +0.085 / +0.044 ns            +0.085 / +0.006 ns
flat setup, hold                        +0.206, +0.027 ns             +0.415, +0.014 ns
clock insertion, skew (whole)           2.705 ns, 0.375 ns            2.999 ns, 0.556 ns
clock trunk                             3 segments / 29 nets          3 segments / 28 nets
starting utilization                    51.87% / 51.92%               51.87% / 51.92%
channel between partitions              40.00 um                      40.00 um
static IR drop                          0.20% / 0.09%                 0.20% / 0.09%
power, workload, typical corner         36.46 / 205.30 mW             36.46 / 205.42 mW
DRC, LVS, routing                       clean                         clean
strict antenna check                    no marker at either level     no marker at either level
synthesized cells                       22,141 / 46,029               22,141 / 46,029
sample rate, frame rate                 7.00, 32                      7.00, 32
mutants                                 100% / 93.3%                  100% / 93.3%
coverage, lines and branches            98.5%, 98.4% / 99.3%, 99.2%   98.5%, 98.4% / 99.3%, 99.2%
scan shift                              4 / 6 chains pass             4 / 6 chains pass
hand-off views                          51 items; rebuilt 7 / 7       70 items; rebuilt 7 / 0
hand-off SDC, plain sessions            12 of 12 pass                 12 of 12 pass (rerun)
views against netlists                  7 of 12 sessions fail         7 of 12 sessions fail
======================================  ============================  ============================

The partition is release 1.0.1's layout, and its figures are the same to
the tenth of a picosecond. The top was placed and routed again on the
partition's hand-off views (run record Hand-Off 02, section 4), with the
closing stage's hold repair in scan shift mode and the trunk's drops on the
grid. Its setup rose by 209 ps; the worst path is now ``rc_shift[2]`` to
``rc_steps[3]`` of the ray tracker (30 cells). The placement and the tree
changed throughout, and no single cause was looked for. Its hold
fell by 38 ps, to 6 ps, at the AXI4-Lite registers in scan shift mode at
the fast corner, where the closing stage now repairs to a margin of 0 ns
(release 1.0.1 had 44 ps there without repair). The clock's latest register
is 294 ps later and the skew 181 ps larger, within the specification's
5.1 ns and 0.7 ns: the top's tree was built again, and the partitions'
registers now arrive up to 2.999 ns after the ``clk`` pin. Power rose by
0.12 mW. The views against their netlists fail at the same 7 sessions,
with smaller misses outside the AXI4-Lite ports and the AXI4-Lite ports
now timed (section 5).

The top's pictures (``runs/mrc_top_clock.png``, ``runs/mrc_top_path.png``)
were drawn again from this build (``make pictures-top``, after the build);
``compare -metric AE`` counts 591 and 6,939 pixels that differ from run
``hand02``'s. The partition's pictures are release 1.0.1's, whose partition
layout this is.

10. Open
--------

The partition is signed off by its release run. The top is not, and
``signoff/pending`` holds a row for its ``rebuilt`` check (below). Open,
and listed in the README:

- The top's placement is not repeatable: the placer's mirroring pass
  orients one cell by the process's environment alone, so the same commit
  can give two tops (section 6). The committed top views are now this
  build's; a build in another environment may give the other top, and
  ``rebuilt`` then fails again. A fix (for example leaving out the second
  mirroring pass, which gains 1.3% of wire length at the top and 1.8% at
  the partition) changes the layout of both levels and needs a new
  release.
- ``make signoff`` ran its side-by-side steps into a race on a shared stamp
  file, which stopped the top's own checks and removed the partition's
  hand-off SDC (section 3). The fix in main has not run in a whole build.
- ``make check-views`` fails on its check of each timing view against the
  netlist (section 5), listed in ``signoff/pending``.
- Density: no fill is drawn, and the kit's density rules fail at both
  levels (run record Release 1.0.1, section 6, on layouts of that
  release); the integration notes, section 8, give the fill plan.
- The top's hold in scan shift mode at the fast corner is 6 ps, since the
  closing stage repairs to a margin of 0 ns.
- The top's ``rtl`` check rests on random cycles at 172 points of
  ``mrc_fft`` (section 2), and mutant 29 was set aside without proof in
  this build's run.
- The kit's extra DRC rules did not run on this build's top; they ran on
  run ``hand03``'s, which differs in its placement and routing (section 6).

11. Check Lines of the Release Runs
-----------------------------------

The partition's run, as printed without its notes (section 2 gives those that bear on what was checked)::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  placement    3 of 3 items passed, 9 s
   PASS  structure    7 of 7 items passed, 12 s
   PASS  antenna      1 of 1 items passed, 21 s
   PASS  equiv        6 of 6 items passed, 31 s
   PASS  crossings    2 of 2 items passed, 46 s
   PASS  grid         7 of 7 items passed, 123 s
   PASS  macros       7 of 7 items passed, 157 s
   PASS  routing      6 of 6 items passed, 197 s
   PASS  rtl          6 of 6 items passed, 197 s
   PASS  lvs          10 of 10 items passed, 248 s
   PASS  bench        15 of 15 items passed, 282 s
   PASS  parasitics   3 of 3 items passed, 320 s
   PASS  electrical   19 of 19 items passed, 320 s
   PASS  corners      12 of 12 items passed, 321 s
   PASS  slack        42 of 42 items passed, 321 s
   PASS  power        3 of 3 items passed, 360 s
   PASS  drc          3 of 3 items passed, 363 s
   PASS  coverage     3 of 3 items passed, 366 s
   PASS  exceptions   3 of 3 items passed, 393 s
   PASS  constrained  19 of 19 items passed, 393 s
   PASS  clocks       10 of 10 items passed, 393 s
   PASS  sdc          22 of 22 items passed, 394 s
   PASS  ir           2 of 2 items passed, 415 s
   PASS  gatesim      24 of 24 items passed, 452 s
   PASS  mutants      2 of 2 items passed, 498 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       5 of 5 items passed, 105 s
   PASS  record       16 of 16 items passed, 0 s

The top's run, without its notes::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   FAIL  rebuilt      0 of 7 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  placement    3 of 3 items passed, 20 s
   PASS  antenna      1 of 1 items passed, 50 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  grid         7 of 7 items passed, 105 s
   PASS  crossings    6 of 6 items passed, 118 s
   PASS  bench        16 of 16 items passed, 131 s
   PASS  equiv        6 of 6 items passed, 147 s
   PASS  parasitics   3 of 3 items passed, 169 s
   PASS  electrical   19 of 19 items passed, 172 s
   PASS  macros       11 of 11 items passed, 181 s
   PASS  slack        36 of 36 items passed, 182 s
   PASS  corners      12 of 12 items passed, 183 s
   PASS  coverage     3 of 3 items passed, 187 s
   PASS  constrained  19 of 19 items passed, 401 s
   PASS  clocks       19 of 19 items passed, 402 s
   PASS  exceptions   3 of 3 items passed, 432 s
   PASS  sdc          23 of 23 items passed, 437 s
   PASS  power        4 of 4 items passed, 438 s
   PASS  gatesim      24 of 24 items passed, 488 s
   PASS  ir           2 of 2 items passed, 563 s
   PASS  routing      6 of 6 items passed, 572 s
   PASS  lvs          11 of 11 items passed, 828 s
   PASS  mutants      2 of 2 items passed, 847 s
   PASS  drc          3 of 3 items passed, 869 s
   PASS  rtl          7 of 7 items passed, 870 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       5 of 5 items passed, 130 s
   PASS  record       17 of 17 items passed, 0 s
