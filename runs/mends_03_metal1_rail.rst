Mends 03: Metal1 Space at the Buffer Memories' Pin Edges
========================================================

The partition's layout broke the kit's rule M1.e at both buffer memories'
pin edges, and the sign-off run did not report it. The memories now stand
0.60 um off their row boundaries, the supply via stacks at their pin edges
are left out, and an own check holds both levels to M1.e and the rules
written like it (run ``mend03``). Run ``mend03_close`` built both levels
again from an empty build folder with a closing stage that reads each
pass's sign-off extraction for transition, and signed both off
(section 8).

1. Rule and Places
------------------

Rule M1.e of the kit: the space between Metal1 lines, where at least one is
wider than 0.3 um and their parallel run is more than 1.0 um, is at least
0.22 um. Each buffer memory's Metal1 along its pin edge is wider than
0.3 um over almost the memory's whole width, and so is the 0.44 um Metal1
rail on the row boundary next to it, which reaches 0.22 um past the
boundary. With the memory one track (0.42 um) off the boundary, the rail
stood 0.20 um from the memory, over a run of 413.74 um, at both pin edges:

==========================  ============================  ========  =========
Place, centre (um)          Between                       Space     Run
==========================  ============================  ========  =========
(708.48, 990.68)            rail and upper memory         0.20 um   413.74 um
(708.48, 914.44)            rail and lower memory         0.20 um   413.74 um
==========================  ============================  ========  =========

These are the figures of the check of section 4 on the closing-stage GDS of
the partition of commit aadccf4, built again from an empty folder.

2. Why the Sign-Off Run Did Not Report It
-----------------------------------------

The kit's deck checks M1.e as the separation between Metal1 and the part of
Metal1 wider than 0.3 um. A pair in which both lines are wide lies in both
layers, and the deck reports no such pair. On the test layout of section 4
the kit's main deck, run on its Metal1 and Metaln tables in flat and in
deep mode, reported ``wide_narrow`` and ``wide_partly`` (M1.e), and none of
``wide_wide`` and ``wide_wide_run`` (M1.e), ``wide_10um`` (M1.f) and
``metal2_wide_wide`` (M2.e). On the partition of commit aadccf4 it reported no M1.e
marker. The sign-off run's ``drc`` check runs that deck, so it passed.

3. Mend
-------

Three rules bind where the row on a boundary faces a memory's pin edge with
its Metal1 rail and its n-well:

- M1.e: the rail reaches 0.22 um past the boundary, so the memory's edge
  must stand at least 0.44 um off.
- NW.b1 (1.8 um of p-well between n-wells): the memory's n-well reaches
  0.225 um past its pin edge and the row's 0.39 um past the boundary, so
  the two merge only while the edge stands at most 0.615 um off.
- The memory's Metal2 pins reach 0.26 um in from its edge, and hold a
  routing track (a multiple of 0.42 um from the boundary) only at offsets
  of 0.42 um, or of 0.58 to 0.84 um.

``flow/mrc_channel/macros.tcl`` places each buffer memory 0.60 um off its
row boundary: the rail stands 0.38 um from the memory, the n-wells overlap
by 0.015 um, and the pins hold the track at 0.84 um. The register channel
grows from 76.44 to 76.80 um (Siracusa-MRC Specification, section 8.4).

``flow/mrc_channel/pdn_post.tcl`` removes every supply via within 1.5 um of
a pin edge across the memory's width, and the supply shapes wholly in that
band, and ends with the power grid check of both nets. The rail is fed
through its stacks west of the memories. With the memory one track off, the
grid had placed no via stack on that rail under the memories.

Two runs led to these settings, both of the partition alone, with the
memories two tracks (0.84 um) off:

- ``mend03a``: the grid stacked vias from the rail nearest each pin edge to
  TopMetal1 under the six TopMetal1 straps that cross each memory. Their
  pads on Metal2 to Metal5 stood across the columns of the memories' pin
  wires, and detailed routing stalled at 19 to 20 Metal2 shorts and
  spacing faults at both pin edges from its 30th to its 46th iteration, for
  example a ``VDD`` stack against ``net13`` at (510.0, 990.4) um. It was
  stopped there.
- ``mend03b``: with the stacks removed (60 vias and 12 Metal5 pads),
  detailed routing ended with no violation, the closing stage found nothing
  to repair, and the check of section 4 passed all ten items. The whole
  sign-off run (``--record``) failed only ``drc``, on rule NW.b1 at
  (707.71, 990.86) and (707.71, 914.26): the n-wells stood 0.225 um apart.

4. Own Check
------------

The kit's rules M1.f (0.6 um beside a Metal1 line wider than 10 um over a
run of more than 10 um), Mn.e (0.24 um beside a line of Metal2 to Metal5
wider than 0.39 um over more than 1.0 um) and Mn.f (as M1.f on Metal2 to
Metal5) are written in the deck as M1.e is, and have the same blind spot.
``scripts/check_wide_space.py`` reads a level's GDS flat, memories and
partitions included, and for each of the four rules on each metal it
reports every space under the limit with a parallel run over the rule's
run length in which an edge runs along the wide part of the metal over
more than that length facing the other edge. It takes the rules' values
from the kit's technology file. ``make check-wide-space`` runs it on each
level's closing-stage GDS, and ``make signoff`` runs it among the routed
checks of each level.

``tests/wide_space/run.sh`` (``make test-check-wide-space``, a step of
continuous integration) writes a layout of nine cases and holds the check
to them:

=======================  ==============================================  ======  =======
Case                     Lines                                           Item    Broken
=======================  ==============================================  ======  =======
``wide_wide``            0.44 and 0.44 um, 0.20 um apart, run 5 um       m1_e    yes
``wide_narrow``          0.44 and 0.16 um, 0.20 um apart, run 5 um       m1_e    yes
``wide_wide_spaced``     0.44 and 0.44 um, 0.24 um apart                 m1_e    no
``narrow_narrow``        0.16 and 0.16 um, 0.20 um apart                 m1_e    no
``short_run``            0.44 and 0.16 um, 0.20 um apart, run 0.8 um     m1_e    no
``wide_wide_run``        0.44 and 0.44 um, 0.20 um apart, run 1.2 um     m1_e    yes
``wide_partly``          0.44 um against a line wide for 0.9 um only     m1_e    yes
``wide_10um``            11 and 11 um, 0.50 um apart, run 12 um          m1_f    yes
``metal2_wide_wide``     Metal2, 0.50 and 0.50 um, 0.22 um apart         m2_e    yes
=======================  ==============================================  ======  =======

Each broken case must give one pair of its item, the others none, and no
other pair may be reported. The test also asks exit status 2, unable to
run, for a missing GDS and a missing cell. The check passed all twelve
items. With the space limits lowered by 20 nm, or with a pair reported only
when both edges run along wide parts, the test failed. On the partition of
commit aadccf4 the check failed ``m1_e`` with the two places of section 1
and passed the other nine items, in 2 min 10 s.

5. Layout Run ``mend03``
------------------------

Run ``mend03`` is the partition of commit bd5bb1a, built by ``make backend``
and ``make views-extraction-channel views-channel`` with the environment
cleared but for ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``HOME``. Its
build folder began empty with the synthesis of both levels and the
partition of commit aadccf4 (section 1), and runs ``mend03a`` and
``mend03b`` ran in it before. The netlists did not change, and the stage
keys reran the partition from its floorplan.

The memories stand at y = 990.96 um (``R0``) and 722.82 um (``MX``), and
the register channel is 76.80 um. The power grid step removed 60 supply
vias and 12 Metal5 pads, and its check found every shape of ``VDD`` and
``VSS`` connected. Detailed routing ended with no violation. The closing
stage read +0.646 ns of setup at the slow corner and +0.053 ns of hold at
the fast corner on the sign-off extraction, and found nothing to repair.

A whole ``signoff run signoff/mrc_channel.toml --record`` (without
``--release``) on the closing stage's database, with the views of this run
copied into ``views/``, ended in ``SIGNOFF PASS mrc_channel: 31 passed``;
``frozen``, ``levels`` and ``record`` (which wrote the figures) are not
applicable. ``drc`` passed its three items, NW.b1 among the rules, and
``rebuilt`` its seven. The figures against run ``mend02`` are listed in the
following table.

============================  ============  ============
Figure                        ``mend02``    ``mend03``
============================  ============  ============
synthesized cells             16,690        16,690
cell area (um2)               491,619       492,274
setup slack, slow (ns)        +0.624        +0.646
hold slack (ns)               +0.047        +0.053
workload power (mW)           14.87         15.10
static IR drop, ``VDD``       0.32%         0.25%
wire length (um)              1,261,050     1,253,640
mutants, all                  93.3%         93.3%
mutants, control              95.0%         95.0%
coverage, lines / branches    99.1 / 99.0%  99.1 / 99.0%
============================  ============  ============

The check of section 4 passed all ten items on the closing stage's GDS.
The views, the recorded figures and the pictures of the partition were
committed from this run.

6. Sign-Off of the Partition
----------------------------

With run ``mend03``'s views and recorded figures committed (commit
696b3f0), the partition's release run, ``signoff run
signoff/mrc_channel.toml --release`` on the closing stage's database, as
``make signoff-channel SIGNOFF_FLAGS=--release`` runs it, ended in 1,451 s
with::

   SIGNOFF PASS mrc_channel: 32 passed; not applicable: frozen, levels

``rebuilt`` passed 7 items, ``record`` 16 and ``drc`` 3; as at every
release run of a design of over 10,000 cells, ``drc`` left out the kit's
extra rules, which the run of section 5 ran. The partition's own checks of
``make signoff`` ran on the same database and passed:

- floorplan and placement (``make check-channel``), 0 failures;
- scan shift simulation, 4 chains of 1,070, 1,071, 1,071 and 1,071 flops,
  0 mismatches;
- clock trunk, 0 failures;
- clock transition, worst 0.320 ns at a clock gate's output (limit
  0.35 ns), in both modes;
- space beside wide lines (section 4), all ten items;
- strict antenna, no marker.

Section 7 builds both levels again from an empty build folder, the top
on this partition.

7. Both Levels from an Empty Build Folder
-----------------------------------------

Run ``mend03_full`` is ``make signoff SIGNOFF_FLAGS=--release`` of commit
76d9fe3, on a clean clone with an empty build folder and the environment
cleared but for ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``HOME``, started
at 20:26:59 UTC. The machine was slower than that of run ``mend03``: the
partition to GDS with its closing stage, extraction and views took
69.0 min, against 40.4 min in release 1.1.

The partition repeated run ``mend03`` byte for byte: its abstract and its
six timing views equal the committed ones, and its release run ended in
2,260 s with::

   SIGNOFF PASS mrc_channel: 32 passed; not applicable: frozen, levels

with run ``mend03``'s figures (section 6), and its own checks passed as in
section 6.

The top was laid out on this partition's views. Its back end and closing
stage took 161.0 min (9,658 s). Before the closing stage the sign-off
extraction read -0.013 ns of setup at the slow corner (-0.020 ns total)
and 225 slew misses there; the stage added 70 cells, resized 83 and routed
392 nets again, and left no hold miss. Its views, the hand-off SDC and the
check of every view (``make check-views``) passed.

The top's own checks of run ``mend03_full`` that had ended when this was
written ran on its closing stage's database and passed:

- floorplan and placement (``make check-top``), 0 failures, starting
  utilization 51.82%;
- scan shift simulation, 6 chains of 6,094, 6,098, 6,098, 6,098, 230 and
  82 flops (24,700), 0 mismatches;
- clock trunk, 31 nets, 0 failures;
- clock transition, worst 0.222 ns at a tree buffer's input (limit
  0.35 ns), in both modes;
- space beside wide lines (section 4), all ten items on the top's GDS read
  flat with its four partitions, M1.e among them; this is a run of
  ``scripts/check_wide_space.py`` with the arguments of ``make
  check-wide-space-top``, started by hand on the closing stage's GDS, since
  the run's own step had not ended;
- strict antenna, no marker;
- the check of every view, 70 items, and of the timing views against their
  netlists, 12 sessions, largest -18.0 ps at the top's ``scan_out[1]`` at
  the slow corner.

The plain sessions of the hand-off folders (``make check-handoff``) passed
12 of 12, and the make step of the wide-space check passed as well. The
top's flat timing (``make check-flat``) had not ended when this was
written, and no figure of it is given here. The top's release run of this
build ended in ``SIGNOFF FAIL mrc_top (not signed off): 31 passed; failed:
electrical, rebuilt; not applicable: frozen``.

The top's release run of run ``mend03_full`` read the views of run
``mend02`` that commit 76d9fe3 holds. When this was written it had failed
two checks and passed the rest that had ended, ``drc`` (the kit's deck
without its extra rules), ``lvs``, ``ir``, ``mutants`` and ``levels``
among them::

   FAIL  rebuilt      0 of 7 items passed
   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 9 pins over; worst _39393_/A2 0.9924 ns (at most 0.8), _39372_/A1 0.9895 ns (at most 0.8)
           fail slew/shift/slow_1p08V_125C: 9 pins over; worst _39393_/A2 0.9924 ns (at most 0.8), _39372_/A1 0.9895 ns (at most 0.8)

``rebuilt`` failed because the committed top views were run ``mend02``'s.
``electrical`` failed on two nets at the slow corner, in both modes: the
output of the ``sg13g2_inv_1`` ``_39370_`` (``u_fft.butterfly[4]``
inverted) at its two loads and ``_39370_/Y`` itself, up to 0.992 ns, and
the register ``rc_step[2]`` at its output and five loads, up to 0.952 ns.
The closing stage had read nine slew misses at the slow corner on the
flow's extraction after its repair, the worst 0.891 ns at ``_39393_/A2``
(225 on the sign-off extraction before it), sized no driver for slew, and
left them. The top was not closed again.

The top's views of run ``mend03_full`` and the figures of a ``signoff run
signoff/mrc_top.toml --record`` of the figure checks on its closing stage's
database were committed (commit 4a2f6e8). The record run read +0.063 ns of
setup at the slow corner (from the FFT's first product sum to a word of
its butterfly bank), +0.044 ns of hold at the fast corner in scan shift
mode (at ``s_axi_araddr[2]``; +0.066 ns in functional mode) and 87.00 mW of
workload power, against +0.113 ns, +0.053 ns and 85.74 mW of run
``mend02``.

Run ``mend03_release`` is the top's release run, ``signoff run
signoff/mrc_top.toml --release``, on a clean clone of commit 4a2f6e8 over
run ``mend03_full``'s build folder, with its own output folder, since run
``mend03_full`` was still writing its own. The layout and the partition's
run that it reads are run ``mend03_full``'s. It
had not ended when this was written. ``rebuilt`` passed its 7 items, and
of the checks that had ended, ``electrical`` alone failed, on the same nine
pins. The head's top is therefore not signed off.

8. Both Levels Signed Off: Run ``mend03_close``
-----------------------------------------------

Section 7's closing stage sized the top's drivers on the parasitics of the
database before its own reroute, where the nets that it changed carry no
wire, and nothing read the routed result again. The stage now extracts
each pass that leaves no net open as the sign-off run does, reads that
extraction at the slow corner with the functional constraints, and, while
a pin is over the transition or capacitance limit, repeats the pass from
its source with the drivers of every pin over the limits less the slew
margin (10%) sized one step up, for at most four passes
(``flow/eco/slew_drivers.tcl``, commit 74f9b27). The stage runs on eight
threads, so its key changed at both levels.

Run ``mend03_close`` is ``make signoff SIGNOFF_FLAGS=--release`` of commit
74f9b27, on a clean clone with an empty build folder and the environment
cleared but for ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and
``HOME``, started at 14:44:54 UTC. The partition to GDS with its closing
stage took 42.2 min, its extraction and views 1.9 min, and the top's back
end and closing stage 110.0 min, of which the closing stage took 39 min.

The partition's closing stage found nothing to repair, and its abstract
and six timing views equal run ``mend03``'s, which the clone holds. Its
release run ended in 1,913 s with::

   SIGNOFF PASS mrc_channel: 31 passed; not applicable: lock, frozen, levels

since the clone's folder has no locked limits beside it. The same release
run, repeated with its own output folder once the locked limits stood
beside the clone, ended in ``SIGNOFF PASS mrc_channel: 32 passed; not
applicable: frozen, levels``, with ``lock`` passing its three items. Its
figures are run ``mend03``'s (section 5). The partition's own checks of
the build passed as in section 6: floorplan and placement with 0 failures,
4 scan chains of 1,070, 1,071, 1,071 and 1,071 flops with 0 mismatches,
the clock trunk with 0 failures, the clock transition at 0.320 ns at most
in both modes, the space beside wide lines on all ten items, and the
strict antenna deck with no marker.

The top was laid out on that partition's views, as in section 7, and its
sign-off extraction read -0.013 ns of setup at the slow corner (-0.020 ns
total) and 225 slew misses before the closing stage. The stage ran two
passes:

========================================  ==========  ==========
Figure                                    Pass 1      Pass 2
========================================  ==========  ==========
cells added, resized                      70, 83      70, 88
nets routed again                         392         403
pins over 0.8 ns, sign-off extraction     9           0
pins over 0.72 ns, sign-off extraction    28          not listed
drivers sized for the next pass           5           none
========================================  ==========  ==========

The nine pins after pass 1 are those of section 7, on the output of
``_39370_`` (up to 0.992 ns) and of ``rc_step[2]`` (up to 0.955 ns). The
five drivers listed were ``_39370_`` (``sg13g2_inv_1`` to ``inv_2``),
``rc_step[2]`` (``sg13g2_sdfrbpq_1`` to ``sdfrbpq_2``) and the buffers
``place20624``, ``place20737`` and ``place25053`` (``sg13g2_buf_2`` to
``buf_4``). Of the other pins in the list, six had one of three drivers
with no stronger size and three had no standard cell as driver, and none
of them was over 0.8 ns. After pass 2 the flow's extraction read its
worst slew at 0.713 ns (``wire26214/A``) and the sign-off extraction found
no pin over a limit. A ``signoff run --record`` of the figure checks on the
closing stage's database read +0.060 ns of setup at the slow corner,
+0.044 ns of hold at the fast corner in scan shift mode (+0.066 ns in
functional mode) and 87.00 mW of workload power, and wrote the top's rows
of the recorded figures.

The top's views, written by the build, and those figures were copied into
the clone after the views step and committed there (commit 0b48e37)
before the top's release run, which therefore compared them. Its release
run ended in 1,998 s with::

   PASS  lock         3 of 3 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  placement    3 of 3 items passed, 27 s
   PASS  antenna      1 of 1 items passed, 59 s
   PASS  structure    7 of 7 items passed, 105 s
   PASS  crossings    6 of 6 items passed, 117 s
   PASS  grid         7 of 7 items passed, 153 s
   PASS  equiv        6 of 6 items passed, 161 s
   PASS  parasitics   3 of 3 items passed, 250 s
   PASS  electrical   19 of 19 items passed, 250 s
   PASS  slack        36 of 36 items passed, 253 s
   PASS  corners      12 of 12 items passed, 300 s
   PASS  bench        14 of 14 items passed, 300 s
   PASS  coverage     3 of 3 items passed, 305 s
   PASS  macros       11 of 11 items passed, 368 s
   PASS  constrained  19 of 19 items passed, 607 s
   PASS  clocks       19 of 19 items passed, 608 s
   PASS  exceptions   3 of 3 items passed, 609 s
   PASS  sdc          23 of 23 items passed, 612 s
   PASS  gatesim      20 of 20 items passed, 668 s
   PASS  routing      6 of 6 items passed, 673 s
   PASS  power        4 of 4 items passed, 691 s
   PASS  ir           2 of 2 items passed, 803 s
   PASS  lvs          11 of 11 items passed, 967 s
   PASS  drc          3 of 3 items passed, 1073 s
   PASS  rtl          7 of 7 items passed, 1270 s
   PASS  mutants      2 of 2 items passed, 1416 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 417 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mrc_top: 33 passed; not applicable: frozen

``rebuilt`` passed its 7 items, ``record`` 17, ``lock`` 3 and
``electrical`` 19: the worst transition is 0.792 ns at ``wire26214/A`` at
the slow corner in both modes, a buffer behind ``u_chan0``'s output
``dmp_data[39]``, and no pin is over a limit. ``drc`` (the kit's deck
without its extra rules), ``lvs``, ``ir`` (0.05%), ``mutants`` (96.7%,
90% control, survivors 17, 107 and 110 as in run ``mend02``) and
``levels`` passed.

The top's own checks of the build passed:

- floorplan and placement (``make check-top``), 0 failures, starting
  utilization 51.82%;
- scan shift simulation, 6 chains of 6,094, 6,098, 6,098, 6,098, 230 and
  82 flops (24,700), 0 mismatches, in 73 min;
- clock trunk, 31 nets, 0 failures;
- clock transition, worst 0.222 ns at a tree buffer's input (limit
  0.35 ns), in both modes;
- space beside wide lines, all ten items on the top's GDS read flat with
  its four partitions, M1.e among them (no space under 0.22 um beside a
  wide Metal1 line);
- strict antenna, no marker;
- the check of every view, 70 items, and of the timing views against
  their netlists, 12 sessions, largest -18.0 ps at the top's
  ``scan_out[1]`` at the slow corner;
- the plain sessions of the hand-off folders, 12 of 12;
- flat timing of the whole hierarchy: setup +0.060 ns at the slow corner,
  hold +0.037 ns at the fast corner in scan shift mode (+0.053 ns in
  functional mode), clock insertion at most 3.725 ns on ``clk`` and
  3.574 ns on ``aclk``, and clock skew 0.672 ns on ``clk`` at the slow
  corner in both modes (limit 0.7 ns) and 0.448 ns on ``aclk``.

The flat skew on ``clk`` runs from a register of ``u_chan3`` at 3.053 ns
to one of ``u_chan0`` at 3.725 ns, 28 ps inside the limit. It was
0.489 ns on run ``mend02``, whose partition stood its memories one track
off their row boundaries; its branches were not traced here.

``make signoff`` ended with every step passed, exit status 0, in 13,707 s
(3 h 48 min). The head, commit 74f9b27 with the views and figures of
commit 0b48e37, is signed off at both levels. The pictures of the top
(``make pictures-top``) were drawn on this build's closing-stage database
and the extraction of its record run.
