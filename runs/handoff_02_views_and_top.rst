Hand-Off 02: View Convention, Netlists and the Top on Hand-Off Views
====================================================================

This record covers the changes made after release 1.0.1 to the timing views,
the hand-off netlists, the antenna margin report and the top's inputs, and
the rebuild of the top that they caused (run ``hand02``). The run continued
from a copy of the release 1.0.1 build, each stage redone where the content
of its inputs had changed: the partition's layout was not touched, and the
top was placed, routed and closed again. The steps of ``make signoff`` were
then run one at a time on that build. It is not a release build.

1. Timing Views
---------------

Release 1.0.1's views had nominal delay arcs, which the chip derated as its
own cells. The check of each view against its netlist (Siracusa-MRC
Integration Notes, section 7.4) failed by up to 28 ps at the slow corner and
44 ps at the top's fast corner, because a Liberty arc takes one derate while
the block derates clock and data, cells and wires apart.

A setup view and a hold view for each mode and corner would give both
analyses their derates, but the top's own sign-off reads one Liberty file a
corner for a macro, for both modes, and ``read_liberty`` may not stand in an
SDC. The early derate is 0.95 on every cell and wire inside, so the reader's
own early derate gives the early delays exactly. The views therefore keep
nominal arcs and state one late derate each, ``late_delay_derate`` in the
header, which the reader sets on the view's cell in place of its own late
cell derate (``flow/constraints/mrc_blocks.tcl`` at the top).

The factor is chosen so that the largest difference between a nominal arc
times the factor and the same arc in the annotated model is least
(``scripts/liberty_checks.py``). A first version took every value of each
table and gave 1.0733 at the slow corner, which left the partition's view
98 ps optimistic: the annotated model adds the output driver's nominal
delay at every load but the session's own, so only the smallest load of each
table counts. The clock-tree-path arcs, which no path takes, are left out.

=================  ==========================  ==========================  ==========================
Level, mode        Slow                        Typical                     Fast
=================  ==========================  ==========================  ==========================
partition, both    1.1117, 1.1078 to 1.1196    1.0512, 1.0499 to 1.0537    1.0706, 1.0656 to 1.0807
top, functional    1.1108, 1.1078 to 1.1172    1.0510, 1.0500 to 1.0526    1.0720, 1.0501 to 1.0877
top, scan shift    1.1108, 1.1078 to 1.1157    1.0510, 1.0500 to 1.0526    1.0768, 1.0675 to 1.0877
=================  ==========================  ==========================  ==========================

Each cell gives the factor and the range of annotated over nominal delay on
the view's delay arcs.

``write_timing_model`` relates arcs only to a clock on a port. The top's
views are now written with ``aclk`` as a virtual clock of the generated
waveform, so its registers take ``clk`` through the clock gate and the 106
AXI4-Lite ports get arcs on ``clk``. Deleting the generated clock after the
SDC instead stopped the session on the next timing update (ORD-2018), and a
hierarchical search after the first model did the same, so the pins are
gathered ahead of it. The mean arrival of ``aclk`` in the views' report is
taken with the sign-off helper's measure of ``clk`` at the registers behind
the gate, which gave 1.003 ns at the fast corner on release 1.0.1's top,
the figure that the generated clock gives. ``flow/handoff/view.tcl`` reads
the factor from the header (a view without one fails, as release 1.0.1's
do) and times the ports of a generated clock with the multicycle paths that
the header states.

2. Netlists
-----------

Each level's timing netlist is now written from the closing stage's
database in the views step (``flow/views/netlists.tcl``), leaving out only
cells with no signal pin, so it holds the antenna diodes and equals the
netlist that sign-off times. A power netlist beside it holds every instance
with ``VDD`` and ``VSS``, and a table gives the database's count of each
master. ``scripts/check_views.py`` holds both netlists to the database, to
the RTL's ports and to every SPEF's instances (70 checks in place of 51).

=========  ========  ===============  =============  ==============
Level      Database  Timing netlist   Power netlist  SPEF instances
=========  ========  ===============  =============  ==============
partition  76,568    27,344 (27,328)  76,568         27,344
top        171,219   64,696           171,219        64,696
=========  ========  ===============  =============  ==============

The figures are run ``hand02``'s. The figure in brackets is release
1.0.1's partition netlist, without its 16 diodes (the top's had 944 fewer
than its SPEF named on release 1.0.1's layout). On
release 1.0.1's folders the plain sessions then agreed with their reference
within 0.05 ps at every port, and the row of ``flow/handoff/differences.tsv``
for the diodes was removed. On run ``hand02``, ``make check-handoff``
passed 12 of 12 sessions without it, and ``scripts/check_views.py`` passed
70 of 70. A copy of the partition's folder with one diode
dropped from the timing netlist failed 4 checks, and one with a fill cell
dropped from the power netlist failed 1.

3. Antenna Margin Report
------------------------

``scripts/antenna_report.py`` now names each marker's net from the layout.
A marker is the outline of one gate (or, for the diode rules, a diffusion
shape). The script traces each cell master's own layout in the GDS from gate
poly through the contacts and metals to the cell's pins, places the marker in
the master's coordinates by the instance's placement in the routed database,
and takes the net on the pin that the shape joins. On release 1.0.1's
reports it named every marker: 818 on 60 nets in the partition and 3,770 on
296 nets at the top, where 16 and 104 had no net before. Where the old
method named a net, the new one named the same. Both levels pass at the
kit's limits, and with the metal limit given as 150 the report fails on 16
and 86 nets. The worst ratios are unchanged: 190.46 in the partition and
190.12 among the top's own nets.

4. The Top on the Partition's Hand-Off Views
--------------------------------------------

The top's flow, its figures and its sign-off read the partition's folder
``build/views/mrc_channel`` (LEF, GDS, Liberty, netlist and reports), which
``make views`` writes and the partition's ``[[rebuilt]]`` compares with
``views/``. The back end's own views step is gone, and the partition's
extraction for the views now runs as a stage of its own, keyed on the
database and the sign-off configuration. The top's flow reads the
functional views in both modes, since the partition's two modes give the
same arcs.

The new views changed the top's floorplan inputs, so the top ran again from
synthesis. Its global route stopped at the trunk: ``clkbuf_region_1/A`` had
no free access point once ``clktrunk_we_0_net`` was drawn. The trunk's retry
moved only a net's driver for a free spine; it now also moves a cell that a
net drawn before it leaves without an access point. The rerun moved
``clktrunk_up_1_0`` twice and ``clkbuf_region_1`` by 0.48 um, and the trunk
was drawn with 28 nets.

The first sign-off run of the new top failed one check: hold in scan shift
at the fast corner, -0.036 ns at ``s_axi_awaddr[12]`` into
``u_axil.write_addr[12]``, 34 of 15,572 endpoints. Flat timing read the same
(-0.028 ns, 29 endpoints). The closing stage repairs hold in the functional
mode only, where these inputs count from ``aclk``. In scan shift they count
from ``clk``'s mean arrival, and their registers take the clock through the
AXI clock gate, later than the mean. Release 1.0.1's top had passed there by
0.044 ns. The closing stage now lists the hold misses of the scan shift mode
at the fast corner in a session of their own (``flow/eco/hold_targets.tcl``)
and gives each one a delay cell beside its pin, as it does for the
functional mode. The partition's closing stage takes no other mode and gave
the same database again.

The figures of run ``hand02`` are listed in the following table against
release 1.0.1. The top's sign-off run read the partition's hand-off views
and recorded its figures (``--record``); the partition's run, on its
unchanged layout, gave release 1.0.1's figures again.

=====================================  ===============  ===============
Figure                                 Release 1.0.1    ``hand02``
=====================================  ===============  ===============
top sign-off                           PASS, 33 checks  FAIL, 30 passed
top setup slack, slow                  0.206 ns         0.380 ns
top hold slack, all modes and corners  0.044 ns         0.0003 ns
top power, typical                     205.3 mW         205.4 mW
flat setup, slow                       0.206 ns         0.380 ns
flat hold (scan shift, fast)           0.027 ns         0.008 ns
clock insertion, latest register       2.705 ns         2.999 ns
clock skew, whole hierarchy            0.375 ns         0.556 ns
strict antenna check, top              0 markers        0 markers
scan shift, 6 chains                   24,153 flops     24,153 flops
clock trunk nets at the top            29               28
=====================================  ===============  ===============

The top's sign-off run failed two checks, ``routing`` and ``drc``, on one
drop of ``clktrunk_we_0_net`` at x = 1475.58 um, y = 466.84 to 478.16 um,
which lies off the kit's 5 nm grid on Metal2 to Metal5 and Via1 to Via4
(30 DRC markers, 4 routing items). That is where the first global route had
stopped: after the retry moved ``clkbuf_region_1``, the trunk router took
the middle of a pin's range as an access point, and that middle was not on
the manufacturing grid. ``flow/common/trunk_route.tcl`` now rounds such a
middle onto the grid (checked on the failing coordinate, 1475.577 to
1475.575 um). The top has not been routed again with it, so both checks
stand in ``signoff/pending``. Every other check of the run passed,
``slack`` among them.

The hold slack of the scan shift mode at the fast corner is left at
0.3 ps after the closing stage's repair, since its margin is 0 ns and
one ``sg13g2_dlygate4sd1_1`` gives about 40 ps there. The clock skew of the
hierarchy rose from 0.375 ns to 0.556 ns, within the specification's
0.7 ns. The top's tree was built again on the new placement, and the
partitions' registers now arrive up to 2.999 ns after the ``clk`` pin.

5. Check of Each View Against Its Netlist
-----------------------------------------

``make check-view-timing`` ran on the views of run ``hand02``, after the
shift hold repair. The largest difference of each level, mode and corner is
listed in the following table, in ps, view minus netlist, with the number
of port checks beyond 20 ps, against release 1.0.1.

===========  =====  =======================  =======================  =======================
Level        Mode   Slow                     Typical                  Fast
===========  =====  =======================  =======================  =======================
partition    func   -27.5, 31 / -22.8, 10    -12.5, 0 / -12.2, 0      +9.9, 0 / -15.6, 0
partition    shift  -27.5, 31 / -22.8, 10    -12.5, 0 / -12.2, 0      +9.9, 0 / -15.6, 0
top          func   -28.4, 5 / +5577, 222    -14.2, 0 / +6682, 212    +43.9, 70 / +7195, 213
top          shift  -28.4, 6 / -21.7, 10     -14.2, 0 / -19.4, 0      +43.9, 110 / -23.3, 1
===========  =====  =======================  =======================  =======================

Each cell gives release 1.0.1, then ``hand02``. Release 1.0.1's top view
had no arc at the AXI4-Lite ports, so its functional rows left 212 checks
timed on one side only, which the figures above do not count; ``hand02``
has none. Outside those ports the top's functional rows read as its shift
rows: the fast corner's 43.9 ps went to 20.4 ps.

What is left:

- Every port moves by about 11 ps in one direction (inputs better in setup,
  worse in hold; outputs the other way). The view's ``clk`` pin is one
  lumped capacitance (74 fF on the partition), where the netlist's driver
  sees it behind the resistance of the trunk's first wire. At the slow
  corner this alone takes half of the 20 ps.
- The one late derate leaves up to 11.2 ps (partition) and 14.4 ps (top)
  between an annotated arc and its factored nominal arc at the slow corner.
  With the clock pin's 11 ps, the partition's memory read data
  (``buf_rdata``) and the top's ``scan_out[5]`` and ``smp_data`` reach
  21 to 23 ps.
- The 106 AXI4-Lite ports read 274 to 296 ps pessimistic at the slow corner
  and 113 to 120 ps at the others, in setup and hold alike. The hand-off
  budgets on ``aclk`` carry back the netlist's credit for the spread of
  ``aclk``'s arrivals at the clock gate (0.2798 ns at the slow corner, as the
  hand-off SDC states), and in the view there is no common clock path to
  earn it.
- The handshake outputs (``s_axi_arready``, ``s_axi_bvalid`` and the
  others) read 5.6 to 7.2 ns apart in setup: the netlist's worst path there
  is the reset's ``set_max_delay`` path from ``aresetn``, which the view has
  no arc for. Plain sessions explain the same paths against sign-off
  (``flow/handoff/differences.tsv``).

The check fails and stands in ``signoff/pending``.

6. Fill
-------

The fill plan is in the integration notes, section 8. Its timing estimate
comes from plain sessions of release 1.0.1's hand-off folders with every
capacitance of the sign-off extraction raised by 5% and 10%. The top's
setup at the slow corner fell from 0.206 ns to 0.044 ns and -0.117 ns, the
partition's from 0.647 ns to 0.536 ns and 0.424 ns, and the top's hold
(shift, fast) from 0.044 ns to 0.033 ns and 0.022 ns. No fill was drawn.

7. Not Run
----------

- ``make signoff`` as one command. Its steps ran one at a time, and some
  side by side, on the build that the run continued: the partition's
  views and sign-off run, the top's closing stage, extraction and views,
  ``make views-update``, the top's sign-off run (with ``--record``),
  ``make check-views``, ``make check-flat`` on the extraction of the views,
  ``make check-scan-top``, ``make check-top``, ``make check-trunk-top``,
  ``make check-antenna-top``, ``make report-antenna-margin`` and
  ``make pictures-top``. The partition's own checks, ``make xstate`` and
  ``make check-reset-assert`` ran on the same build before the top's hold
  repair, which does not touch them.
- A build from an empty ``build/``, and release 1.0.2.
- The kit's extra DRC rules and the density rules on run ``hand02``.
- The partition's pictures, since its layout did not change.
- A hold repair that reads both modes in one session: the scan shift mode's
  targets are listed on the routed database before the closing stage's own
  changes, and its slack after the repair is known only from the sign-off
  run and flat timing.
