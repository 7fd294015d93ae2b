==========================================
Siracusa-MRC Integration Notes
==========================================

Siracusa-MRC is delivered as one hard block, ``mrc_top``, that contains four
copies of the hardened partition ``mrc_channel``. These notes give what chip
integration needs beyond the Siracusa-MRC Interface to place the block,
connect it and close timing around it.

The figures below come from the hand-off views that ``make views`` wrote
in run ``mend03_close`` (run record Mends 03, section 8), from the closing
stage's databases, unless another source or run is named. Positions are in
um from the block's lower left corner, in the orientation R0.

1 Outline and Pins
==================

The block is 3825.60 um wide and 1912.80 um tall. Every signal pin is a
rectangle of 1.20 x 0.40 um on the west or east edge, on Metal3, except
``clk``, which is on Metal5. The pins are listed in the following table,
from south to north on each edge. The position is the pin centre's y
coordinate, from bit 0 to the highest bit for a bus. The full table, one
row a pin, is ``build/views/mrc_top/mrc_top_pins.csv``.

======================  ======  ====  ======  ===================
Port                    Dir     Side  Layer   y (um)
======================  ======  ====  ======  ===================
``clk``                 in      west  Metal5  209.16
``rst_n``               in      west  Metal3  225.96
``smp_clk``             in      west  Metal3  242.76
``smp_rst_n``           in      west  Metal3  259.56
``smp_data[7:0]``       in      west  Metal3  276.36 to 393.96
``epoch_ms``            in      west  Metal3  410.76
``test_mode``           in      west  Metal3  427.56
``scan_en``             in      west  Metal3  444.36
``scan_in[5:0]``        in      west  Metal3  461.16 to 545.16
``scan_out[5:0]``       out     west  Metal3  561.96 to 645.96
``aclk_phase``          in      east  Metal3  209.16
``aresetn``             in      east  Metal3  211.26
``s_axi_awaddr[15:0]``  in      east  Metal3  213.36 to 244.86
``s_axi_awprot[2:0]``   in      east  Metal3  246.96 to 251.16
``s_axi_awready``       out     east  Metal3  253.26
``s_axi_awvalid``       in      east  Metal3  255.36
``s_axi_wdata[31:0]``   in      east  Metal3  257.46 to 322.56
``s_axi_wready``        out     east  Metal3  324.66
``s_axi_wstrb[3:0]``    in      east  Metal3  326.76 to 333.06
``s_axi_wvalid``        in      east  Metal3  335.16
``s_axi_bready``        in      east  Metal3  337.26
``s_axi_bresp[1:0]``    out     east  Metal3  339.36 to 341.46
``s_axi_bvalid``        out     east  Metal3  343.56
``s_axi_araddr[15:0]``  in      east  Metal3  345.66 to 377.16
``s_axi_arprot[2:0]``   in      east  Metal3  379.26 to 383.46
``s_axi_arready``       out     east  Metal3  385.56
``s_axi_arvalid``       in      east  Metal3  387.66
``s_axi_rdata[31:0]``   out     east  Metal3  389.76 to 454.86
``s_axi_rready``        in      east  Metal3  456.96
``s_axi_rresp[1:0]``    out     east  Metal3  459.06 to 461.16
``s_axi_rvalid``        out     east  Metal3  463.26
``m_axis_tdata[63:0]``  out     east  Metal3  465.36 to 597.66
``m_axis_tlast``        out     east  Metal3  599.76
``m_axis_tready``       in      east  Metal3  601.86
``m_axis_tvalid``       out     east  Metal3  603.96
======================  ======  ====  ======  ===================

West pins lie at x = 0.60 and east pins at x = 3825.00. The abstract LEF
gives each signal pin its antenna figures (section 7.1).

2 Keep-Outs and Blocked Layers
==============================

The abstract blocks Metal1 to TopMetal2 over the full width of the block,
from y = 7.56 to 1901.34 um, and leaves only the pins open. The chip may
therefore route nothing across the block. The two bands along the south edge
(7.56 um) and the north edge (11.46 um) are not blocked in the abstract, but
they lie inside the outline, and the GDS holds nothing there except the
outline itself. The chip's placement and routing should keep out of them,
so that nothing is placed or routed against the block's edge.

The partitions, their 40 um channels and the memories are inside the block
and need no keep-out of their own at the chip level.

3 Clocks
========

``clk`` comes from the chip clock generator and enters on the west edge,
209.16 um above the southwest corner. The generator also drives
``aclk_phase``, high in each ``clk`` cycle that ends on a rising edge of the
fabric's 57.5 MHz AXI clock, and low in the cycles between. The fabric clock
and ``clk`` must come from the same source with a fixed phase, since the
AXI4-Lite port budgets are timed against the block's own ``aclk``, which
rises on exactly the ``clk`` edges on which the fabric's clock rises.
``aclk_phase`` has the epoch's budget of 4.3 ns against ``clk``, must
alternate from before ``aresetn`` rises, and must never stop while
``aresetn`` is high. ``smp_clk`` is asynchronous to both.

The port budgets count from the mean clock arrival at the block's registers.
The chip's clock tree must therefore deliver the clock of the fabric's
AXI4-Lite master, the stream's receiver and the timebase that long after the
block's ``clk`` pin, and the sample source's clock that long after the
``smp_clk`` pin. In the chip's tree, the ``clk`` pin is a sink with this
insertion delay of its own. The mean arrivals are listed in the following
table, in ns from an edge at the pin with the transition that a
``sg13g2_buf_4`` gives it, as the views' timing sessions report them
(``build/views/mrc_top/mrc_top_CORNER.rpt``). The last row adds the
driver's own delay, as sign-off counts it.

=================================  ======  =======  ======
Clock, registers                   Slow    Typical  Fast
=================================  ======  =======  ======
``clk``, core registers            3.054   1.902    1.333
``aclk``, AXI4-Lite registers      2.888   1.805    1.266
``smp_clk``, sample FIFO           0.508   0.318    0.218
``clk`` with a buf_4 driver        3.076   1.916    1.343
=================================  ======  =======  ======

The views' ``aclk`` figure counts only the registers that buffers alone
join to the AXI clock gate, and leaves out those behind the clock gates of
the AXI4-Lite banks. Sign-off counts the AXI4-Lite budgets from the mean
over all 104 registers at those ports, with the buf_4 driver, which was
3.075 ns at the slow corner, 1.920 ns at the typical and 1.346 ns at the
fast in run ``mend03_close`` (the ``clocks`` check of the top's release
run).

The insertion delay stays within the specification's 5.1 ns, and the
registers on port paths lie within 0.3 ns of the mean, as the specification
requires.

4 Resets
========

The three resets are asynchronous and may be asserted and released in any
order. Each must be held low for at least 300 ns while its clocks run.
``rst_n`` and ``aresetn`` act inside the block on the second edge of their
clocks, while the handshake outputs of their ports fall at once. ``clk``
must therefore run while either is asserted. ``smp_rst_n`` acts at once,
since ``smp_clk`` may stop. The outcome of each reset alone is given in the
Siracusa-MRC Specification, section 2.4.

In test mode the reset synchronizers pass their ports straight through, so
all three resets must be held high during scan shift.

5 Power
=======

The block has one supply, ``VDD`` and ``VSS``, at 1.2 V nominal and 1.08 V
at the slow corner. Its supply pins are horizontal TopMetal2 straps, 4.0 um
wide, that run from x = 9.60 to 3816.00 um. There are 25 ``VDD`` straps at
y = 64.26 + 75.6 k um and 25 ``VSS`` straps at y = 26.46 + 75.6 k um. There
is no core ring, and TopMetal2 is the kit's top layer, so the chip joins
each strap at its ends, on TopMetal2.

The rail currents and static drops are listed in the following table. They
come from the IR analysis of the release runs of both levels in run
``mend03_close``
(``ir/VDD.log`` and ``ir/VSS.log`` under ``build/signoff/LEVEL``), with the
power of the testbench's workload at 1.2 V, fed from every strap at the
supply voltage. The block's current includes its four partitions.

==================  ==========  =========  ===============  ===============
Level               Power       Current    ``VDD`` drop     ``VSS`` drop
==================  ==========  =========  ===============  ===============
``mrc_top``         87.0 mW     72.5 mA    0.566 mV, 0.05%  0.550 mV, 0.05%
``mrc_channel``     15.1 mW     12.6 mA    3.00 mV, 0.25%   0.807 mV, 0.07%
==================  ==========  =========  ===============  ===============

The specification's static drop limit of 3% a rail is shared out between the
block's two levels, 1.5% inside the partition and 1.5% at the top, counted
from the straps. None of it is left to the chip, so the drop of the chip's
grid up to the straps comes on top of it and must be budgeted by the chip.
The two levels' drops add up to 0.30% on ``VDD`` and 0.12% on ``VSS``, which
leaves 2.70% and 2.88% of the block's limit unused.

6 Scan
======

Every flip-flop is on one of six chains, and no chain crosses clock domains.
The chains are listed in the following table with the lengths that the
shift simulation of the routed top measured in run ``mend03_close`` (``make
check-scan-top``). Each ``clk`` chain runs through the top's own part and
then through the matching chain of every partition, with a lockup latch at
each partition's scan input, which adds no shift.

=====  ================================  ===========  ======
Chain  Ports                             Domain       Length
=====  ================================  ===========  ======
0      ``scan_in[0]``, ``scan_out[0]``   ``clk``      6094
1      ``scan_in[1]``, ``scan_out[1]``   ``clk``      6098
2      ``scan_in[2]``, ``scan_out[2]``   ``clk``      6098
3      ``scan_in[3]``, ``scan_out[3]``   ``clk``      6098
4      ``scan_in[4]``, ``scan_out[4]``   ``aclk``     230
5      ``scan_in[5]``, ``scan_out[5]``   ``smp_clk``  82
=====  ================================  ===========  ======

In test mode the AXI clock gate is held open, so chain 4 shifts on
``clk``. Every other clock gate takes ``scan_en`` as its test enable, so
the gated registers shift on every rising clock edge. To shift, the tester
holds ``test_mode`` and ``scan_en`` at 1 and the three resets at 1, and
drives ``clk`` and ``smp_clk`` at 25 MHz (40 ns). ``scan_in`` is sampled on the
rising edge and ``scan_out`` changes after it, each with a budget of 10 ns
against the mean clock arrival. Only shift is timed and simulated. Capture
with ``scan_en`` at 0 in test mode was not timed.

7 Hand-Off Views
================

``make views`` writes the views of each level into ``build/views/LEVEL``
from the closing stage's database (``flow/eco.mk``) and its extraction by a
parasitics-only run of the level's sign-off configuration, which ``make
views-extraction`` writes into ``build/views/extraction/LEVEL``. The level's
whole sign-off run extracts the same database again. The top's folder also
holds the partition's netlists and extraction, so it stands alone. The LEF and
Liberty views of both levels are committed under ``views/`` by ``make
views-update``, and each level's sign-off run compares them with the rebuilt
ones (``[[rebuilt]]``; Liberty figures within 1% or 0.5 ps). ``make
check-views`` checks that the whole set is present, that every view names
exactly the ports of its level's RTL, and that each timing view times as its
level's netlist does (section 7.4). The views are listed in the following
table.

==========  ===========================  ========================================  ========================================
View        Files                        How it is made                            What is checked
==========  ===========================  ========================================  ========================================
GDS         ``LEVEL.gds``                stream-out of the routed database, with   one top cell, pin labels, a layout for
                                         the partition and memory layouts merged   every cell of the netlists, and DRC and
                                                                                   LVS by sign-off
LEF         ``LEVEL.lef``                ``write_abstract_lef`` with every used    pins, ``VDD`` and ``VSS``,
                                         layer blocked, and the antenna figures    obstructions, antenna figures on every
                                         of each signal pin (section 7.1)          signal pin
Liberty     ``LEVEL_CORNER.lib``,        ``write_timing_model``, one mode and      pin names, and each port's slack
            ``LEVEL_shift_CORNER.lib``   corner a session, sign-off extraction     against the netlist (section 7.4)
                                         (section 7.2)
SDC         ``LEVEL_func.sdc``,          the mode's constraints as sign-off        every port pattern matches a port, and
            ``LEVEL_shift.sdc``          reads them, written out plain (section    the netlist times as at sign-off
                                         7.3)                                      (section 7.3)
Netlist     ``LEVEL.v``                  routed database, with scan, every         ports, the four partition instances,
                                         instance with a signal pin (antenna       the power netlist's instances of those
                                         diodes included), no supply pins          masters, and the instances that each
                                                                                   SPEF names
PG netlist  ``LEVEL_power.v``,           routed database, every instance (fill     ports with ``VDD`` and ``VSS``, every
            ``LEVEL_instances.tsv``      and diodes included) with its supply      instance on both, and the count of each
                                         pins, and the database's count of         master against the database's
                                         instances by master
SPEF        ``LEVEL_CORNER.spef``        sign-off extraction of each corner        design name and ports
Limits      ``LEVEL.limits.toml``        the frozen limits of the level            read as TOML
==========  ===========================  ========================================  ========================================

7.1 Antenna Figures
-------------------

Each signal pin of both abstracts carries the antenna figures of what lies
behind it inside the level, from the routed database and the kit's cell LEF
(``flow/common/antenna_lef.tcl``). An input states the gate area that its net
reaches (``ANTENNAGATEAREA``), an output the diffusion area of its driver
(``ANTENNADIFFAREA``), both on the pin's layer, and every pin the partial
metal area of its net on the pin's layer and each layer below, counted only
where that metal reaches the pin through those layers. An input that reaches
no cell inside (the partition's ``test_mode`` and the top's unused AXI4-Lite
address, protection and strobe bits) states the metal of its pin alone. The
ranges are listed in the following table, from the views of run
``mend03_close``. The partial metal is summed over the layers of each pin.

=================  =====  ================  ================  ====================
Pins               Count  Gate area (um2)   Diffusion (um2)   Partial metal (um2)
=================  =====  ================  ================  ====================
top inputs         103    0.109 to 1.451    2.015 on three    0.48 to 44.1
top outputs        113    none              0.299 to 0.709    2.10 to 53.3
partition inputs   78     0.109 to 1.451    none              0.48 to 10.5
partition outputs  138    none              0.707 to 0.709    1.38 to 14.8
=================  =====  ================  ================  ====================

Three inputs of the top, ``s_axi_wdata[2]``, ``s_axi_wdata[8]`` and
``s_axi_wdata[9]``, carry a diffusion area of 2.015 um2 on Metal3 in this
layout, and no other input of either level carries one; what on their nets
gives it was not traced. The largest partial metal is that of
``s_axi_wdata[17]`` (44.1 um2) among the inputs and of ``m_axis_tlast``
(53.3 um2) among the outputs; their routes were not traced.

The partial metal area is for the chip's antenna checker. OpenROAD's checker
reads only the gate and diffusion areas of a block pin.

7.2 Timing Views and Derates
----------------------------

Each level has a Liberty view for each mode and corner. The functional view
is written from the functional SDC, the shift view from the scan shift SDC,
each in a session of its own. The cell keeps the level's name in both, and
the library is named as the file, so the chip swaps libraries by mode. The
model is written without the SDC's port driving cells and output loads, and
each input is held at the transition that its driving cell (``sg13g2_buf_4``)
gives, since the model's timing checks hold no table of input transition.

``write_timing_model`` sets the session's derates aside, so every arc comes
out nominal. The views therefore follow one convention, which the header of
every view states, and which a reader that loads one Liberty file a corner
can follow (the project's own top and its sign-off among them):

- The delay arcs (clock to output and combinational) are the nominal delays
  of the corner.
- The reader derates them early with its own early cell derate (0.95 in this
  grade). Every early derate inside the block is 0.95 as well, so this gives
  the early delays exactly.
- The reader derates them late by the view's own factor, given in its header
  as ``late_delay_derate``, in place of its own late cell derate, on the
  view's library cell alone
  (``set_timing_derate -late -cell_delay FACTOR [get_lib_cells LIB/LEVEL]``).
- The timing checks (setup, hold, recovery and removal) already carry the
  grade's derates of the paths inside the block. The reader applies no
  ``cell_check`` derate to the block.

The timing checks come from a second model, written with every arc annotated
at its derated delay. The annotated session must reproduce the derated worst
slack to 0.1 ps (``flow/common/timing_model.tcl``). The late factor is the
one that brings each nominal delay arc closest to its annotated one, the
largest difference being least (``scripts/liberty_checks.py``). A single
factor is needed because the block derates clock and data, cells and wires
apart (for example 1.113 on slow cells, 1.05 on wires, and 1.092 on the fast
corner's clock path), while a Liberty arc takes one derate. The factors of
run ``mend03_close`` are listed in the following table, with the largest
difference that remains between an annotated arc and its factored nominal
arc.

=================  ====================  ====================  ====================
Level, mode        Slow                  Typical               Fast
=================  ====================  ====================  ====================
partition, func    1.1102 (6.4 ps)       1.0504 (0.9 ps)       1.0757 (6.7 ps)
partition, shift   1.1102 (6.4 ps)       1.0503 (0.9 ps)       1.0757 (6.7 ps)
top, functional    1.1108 (16.8 ps)      1.0510 (3.2 ps)       1.0759 (19.0 ps)
top, scan shift    1.1108 (16.8 ps)      1.0510 (3.2 ps)       1.0799 (13.1 ps)
=================  ====================  ====================  ====================

The project's top reads the partition's functional views in both modes, since
the partition's views of the two modes hold the same arcs. Its SDC sets each
partition view's factor on the view's cell (``flow/constraints/mrc_blocks.tcl``),
and its hand-off SDC holds the factor of each corner as a plain number.

``write_timing_model`` relates arcs only to a clock on a port. The top's
``aclk`` is generated inside, so its registers are taken on ``clk`` through
the clock gate while the top's views are written, and the views relate the
AXI4-Lite ports' arcs to ``clk``. ``aclk`` rises on every second rising edge
of ``clk`` (section 3), so the chip times those ports against its fabric
clock with a multicycle path of 2 for setup and 1 for hold, on the end
clock's edges for the inputs (fabric clock to ``clk``) and on the start
clock's edges for the outputs (``clk`` to fabric clock). The header of each
top view states the same.

7.3 Constraints
---------------

The hand-off folder of each level holds one SDC for each mode,
``LEVEL_func.sdc`` and ``LEVEL_shift.sdc``, which a plain OpenSTA session
reads with nothing but the kit's and the memories' Liberty and the folder
itself. ``make handoff-sdc``, part of each level's views step, writes them
from the project's constraints as sign-off reads them on the closing stage's
database, one session a corner, and assembles one file a mode
(``flow/handoff/constraints.tcl``, ``scripts/handoff_sdc.py``). Each file
holds the clocks and the generated ``aclk``, the uncertainty, the case
analysis of the mode, every exception under the reason that the project's SDC
gives it, and then one block for each corner with the derates, the
capacitance limits at 80% of each used cell's Liberty limit, and the port
budgets. The reader sets ``mrc_corner`` to ``slow``, ``typ`` or ``fast``
before reading the file, which stops with an error otherwise. The
capacitance limits are set on each library cell through OpenSTA's ``cell``
method (``[[get_lib_cells */NAME] cell]``), since OpenSTA ignores a limit on
a pin; another timer needs its own form of these lines.

The port budgets count from the mean clock arrival at the registers. The
files give each as a plain number, the budget plus the late arrival of the
reference register for ``-max`` and its early arrival for ``-min``, with the
arrival and the database that it was measured on in a comment beside it.
They are therefore true only of this layout.

OpenSTA credits each path between a port delay on a generated clock and a
register with the spread of that clock's arrivals at its source pin, as if
the port were clocked there. For ``aclk`` that pin is the clock gate's
output, and the credit is 0.2927 ns at the slow corner, 0.1209 ns at the
typical and 0.1197 ns at the fast. Sign-off takes it too, and each corner
block states it as ``mrc_reconvergence_credit(aclk)`` for a timer that reads
``aclk`` as a virtual clock. The output budgets on ``aclk`` give it back:
sign-off counts them from a reference arrival that passes the gate on its
early delay for ``-max`` and its late delay for ``-min``, which the credit
makes whole, while the plain number holds the whole arrival already. The
input budgets keep it, as sign-off does.

The credit is the timer's and not the chip's, since a fabric clock shares no
clock path with the block's registers. The inputs on ``aclk`` therefore read
better at sign-off than the chip will find them, by the credit, in setup and
hold alike. Their least margin in the plain sessions of run ``mend02`` is
the fast corner's hold, 0.111 ns at ``s_axi_araddr[6]``, with the credit.
That is less than the fast corner's credit of 0.1197 ns, so the margin
without the credit may be below zero. It was measured on release 1.0.3
(0.058 ns at ``s_axi_wdata[5]``, where the plain session read 0.173 ns) and
not on run ``mend02``. The timing views carry no credit, so a chip that times
these ports from the top's view finds the margin without it.

``make check-handoff`` times each level from its hand-off folder alone, in
one ``sta`` session a mode and corner, and compares the worst setup and hold
slack, and the worst slack at every port, with the level's sign-off run. The
figures of run ``mend03_close`` are listed in the following table, in ns.

===========  =====  =======  ============  ============  ===========  ===========
Level        Mode   Corner   Setup, plain  Setup,        Hold, plain  Hold,
                                           sign-off                   sign-off
===========  =====  =======  ============  ============  ===========  ===========
partition    func   slow     0.646         0.646         0.170        0.170
partition    func   typ      2.305         2.305         0.148        0.148
partition    func   fast     2.917         2.917         0.053        0.053
partition    shift  slow     26.574        26.574        0.170        0.170
partition    shift  typ      27.910        27.910        0.148        0.148
partition    shift  fast     28.522        28.522        0.053        0.053
top          func   slow     0.060         0.060         0.201        0.201
top          func   typ      2.397         1.171         0.178        0.178
top          func   fast     2.598         1.355         0.066        0.066
top          shift  slow     6.123         6.123         0.183        0.183
top          shift  typ      7.173         7.173         0.178        0.178
top          shift  fast     7.684         7.684         0.044        0.044
===========  =====  =======  ============  ============  ===========  ===========

Every figure agrees within 0.1 ps but the top's functional setup at the
typical and fast corners, where the plain session reads 1.226 ns and
1.243 ns more. Sign-off's worst path there runs from ``aresetn`` to
``s_axi_bvalid`` under the resets' ``set_max_delay``, and OpenSTA leaves the
clock arrival at an output delay's reference pin out of such a path, while
the plain number keeps it. The same cause moves the ports of the resets and
the AXI4-Lite handshake outputs. These rows are explained in
``flow/handoff/differences.tsv``, which the check reads. In functional mode
at the top, ``check_setup`` warns of the three resets, which have no input
delay and are bounded by ``set_max_delay`` alone, and of the first stages of
the three synchronizers that ``rst_n`` and ``aresetn`` feed. A copy of the
partition's folder with one budget line dropped (``rst_n``) fails the check.

7.4 Timing Views Against the Netlist
------------------------------------

``make check-view-timing``, part of ``make check-views``, times one instance
of each Liberty view under the hand-off SDC's clocks, port budgets and the
exceptions that name only ports and clocks, with the SDC's early derate and
the view's own late derate on the view's delay arcs, and compares the worst
setup and hold slack at every port with the plain session of the same
level, mode and corner. ``aclk`` is a virtual clock of the generated
waveform there, with the reconvergence credit of section 7.3 as its network
latency, and the AXI4-Lite ports are timed with the multicycle paths of
section 7.2. The check fails where a port differs by more than 20 ps. The
largest differences of run ``mend03_close`` are listed in the following
table, in ps, view minus netlist, with the number of port checks beyond
20 ps.

===========  =====  ======  =================  =================  =================
Level        Mode   Ports   Slow               Typical            Fast
===========  =====  ======  =================  =================  =================
partition    func   213     -7.6 setup, 0      -2.2 setup, 0      -8.6 setup, 0
partition    shift  213     -7.6 setup, 0      -2.0 setup, 0      -8.6 setup, 0
top          func   209     -18.0 setup, 0     -7.0 setup, 0      +15.2 setup, 0
top          shift  212     -18.0 setup, 0     -7.0 setup, 0      -14.4 setup, 0
===========  =====  ======  =================  =================  =================

Every port is within 20 ps. The views read most ports a few picoseconds
apart from the netlist in the same direction (inputs better in setup and
worse in hold, outputs worse in setup and better in hold), since a view's
``clk`` pin is one lumped capacitance where the netlist's driver sees the
resistance of the first wire behind the pin, and the view's single late
derate leaves up to 16.8 ps on single arcs at the slow corner and 19.0 ps
at the fast (section 7.2). At the fast corner most outputs of both levels
read better in setup in the view than in the netlist. The partition's ``clk`` pin
drives a ``sg13g2_buf_16`` just inside the core, which drives the trunk, so
the view gives the pin that buffer's input (18.9 fF at the slow corner).
Before it, the pin drove 529 um of trunk (80 fF), and every port of the
partition's view read the clock about 11 ps late, up to -23.9 ps at
``buf_rdata`` (run record Release 1.0.3, section 5). The top's ``clk`` pin
drives the first buffer of its trunk, a ``sg13g2_buf_16``, over 21.5 um of
Metal5 (18.4 fF). The closest to the limit is ``scan_out[1]``, at
-18.0 ps in setup at the slow corner in both modes, and then the stream
outputs in functional mode at the fast corner, up to +15.2 ps in setup at
``m_axis_tdata[25]``.

8 Fill and Density
==================

The layouts of both levels hold no fill shapes. The kit's density rules
failed on both levels of release 1.0.1 (run record Release 1.0.1, section
6), and density was not checked on release 1.1 (run record Release 1.1,
section 7). The global densities of release 1.0.1 are listed in the
following table, in percent, against the kit's minimum.

===========  =====  ======  ======  ======  ======  ======  =========  =========
Level        Activ  Metal1  Metal2  Metal3  Metal4  Metal5  TopMetal1  TopMetal2
===========  =====  ======  ======  ======  ======  ======  =========  =========
minimum      35     35      35      35      35      35      25         25
partition    34.48  27.66   12.66   14.20   12.00   8.01    5.78       0.00
top          32.87  26.56   12.78   15.50   12.12   10.53   7.84       10.35
===========  =====  ======  ======  ======  ======  ======  =========  =========

The chip's fill step fills both levels. It runs on the chip's merged GDS,
after the block's layout is placed in it, and fills inside the block's
outline as it does elsewhere, so one fill meets the density rules of the
chip's windows across the block's edge. The block's abstract blocks every
layer, which keeps the chip's routing out; the fill step must read the GDS,
not the abstract. Fill may be placed as follows:

=====================  ==========================================================
Layers                 Inside the block
=====================  ==========================================================
Activ, GatPoly         between cells only where the kit's fill cells
                       (``sg13g2_fill_1`` to ``sg13g2_fill_8``) stand, and in the
                       channels between the partitions
Metal1                 wherever the cells and rails leave room
Metal2 to Metal5       anywhere outside the keep-outs below
TopMetal1, TopMetal2   between the supply straps, outside the keep-outs below
=====================  ==========================================================

The keep-outs are the following:

- The ``clk`` trunk of both levels, on Metal4 and Metal5 at twice the
  minimum width (every net with the trunk rule, from the ``clk`` pin to each
  partition's ``clk`` pin and to the first buffers in each partition): no
  fill on Metal3 to TopMetal1 within 2.0 um of a trunk wire, so that the
  trunk's capacitance and the skew between the partitions stay as timed.
- The memories (the four frame memories at the top and two buffer memories
  in each partition): no fill over a memory's outline on any layer up to
  Metal4, since its layout is complete.
- The signal pins on the block's west and east edges and the partitions'
  pins inside the top: no fill within 2.0 um of a pin on its own layer.

Fill adds capacitance to every wire near it, and so takes timing margin.
This was estimated from the hand-off folders of release 1.0.1, in plain
``sta`` sessions (``flow/handoff/plain.tcl``) with every capacitance of the
sign-off extraction raised by 10% and by 5%, which stands in for floating
fill on every routed layer. No fill was drawn, extracted or timed. The worst
slacks are listed in the following table, in ns.

===================================  =========  =======  =======
Level, check                         Extracted  +5%      +10%
===================================  =========  =======  =======
partition, setup, slow               0.647      0.536    0.424
partition, hold, fast                0.085      0.082    0.079
top, setup, slow                     0.206      0.044    -0.117
top, hold, fast (scan shift)         0.044      0.033    0.022
===================================  =========  =======  =======

On release 1.0.1 the top's setup at the slow corner is the first to fail,
and its margin covers about 6% of added wire capacitance. The top of run
``mend03_close`` has +0.060 ns of setup at the slow corner, against +0.206 ns
for release 1.0.1, and its margin against fill was not measured. The chip's fill
must therefore be sparse near the block's signal wires (for example with a
spacing of at least twice the minimum from any signal wire), and the block
must be timed again with the fill's extraction before the chip is signed
off.

9 Release 1.1 and Runs mend02 and mend03_close
===============================================

Release 1.1 gates the clock of the register banks that idle (Siracusa-MRC
Specification, section 9.1). Nothing changes at the ports. Their names,
functions and budgets and the cycle timing at every port stay as in
release 1.0.4. The outline is smaller, and the pins on the west edge other
than ``clk`` lie lower (section 1). The gates' test enable is ``scan_en``,
so scan shift is as before (section 6).

Release 1.1 also mends three faults that release 1.0.4 has (run record
Mends 01, sections 1 to 3). The top holds the FFT back from a frame whose
frame memory slot holds the channel's spectrum packet, waiting or being
sent, so a spectrum packet always carries the bins of the frame in its
header, and the partition counts the frames that it then drops in
FRAME_DROP (Siracusa-MRC Specification, section 5.1, and Siracusa-MRC
Interface, section 5). An epoch of one or two samples, which ``smp_rst_n``
alone or a stopped ``smp_clk`` can make, writes every prompt word in its own
slot, and every finger takes that epoch's carrier word.

Run ``mend02`` is the layout of the frame index mend of run record Mends 02.
The mend changes no port of the block, no port budget and no cycle timing at
a port. The partition's ``buf_full``, which now falls for one cycle between
two full frames, is a port of the partition inside the block. The mend adds
68 flip-flops at the top, 17 on each ``clk`` chain (section 6). The outlines
changed again (Siracusa-MRC Specification, section 8.3), so every east pin
moved 7.68 um west with the east edge, and the supply straps now run from
x = 9.60 to 3816.00 um (section 5). The west pins, and the y positions of
every pin and strap, are those of release 1.1.

Run ``mend03_close`` is the layout of the Metal1 space mend of run record
Mends 03, whose partition stands its buffer memories 0.60 um off their row
boundaries, with the closing stage that sizes drivers on the sign-off
extraction of each pass. It changes no port, pin, strap or outline, and
the block of run ``mend03_close`` holds that partition. Both
levels passed their release runs of the sign-off tool and every own check
of the project, so the block is signed off.

Both outlines are derived again at 52% (Siracusa-MRC Specification, section
8.3). The outlines, the load and latency of the ``clk`` pins and the
workload power of release 1.1 and runs ``mend02`` and ``mend03_close`` are set against release
1.0.4 and the first candidate of release 1.1, run ``gate03`` (run record
Gating 02), in the following table. Release 1.1's layouts are those of run
``mend01`` (run record Mends 01, section 6).

=============================================  ===================  ===================  ===================  ===================  ===================
Figure                                         Release 1.0.4        Run gate03           Release 1.1          Run mend02           Run mend03_close
=============================================  ===================  ===================  ===================  ===================  ===================
block outline                                  3921.60 x 1960.80    3788.16 x 1894.08    3833.28 x 1916.64    3825.60 x 1912.80    3825.60 x 1912.80
partition outline                              945.60 x 1217.16     912.00 x 1168.02     916.80 x 1194.48     921.60 x 1186.92     921.60 x 1186.92
partition ``clk`` pin load, slow               17.7 fF              18.4 fF              18.0 fF              18.9 fF              18.9 fF
partition ``clk`` pin latency, slow            1.16 ns              1.63 ns              1.68 ns              1.58 ns              1.85 ns
block ``clk`` pin load, slow                   18.4 fF              18.4 fF              19.5 fF              18.4 fF              18.4 fF
block ``clk`` tree path in the view, slow      1.40 to 2.66 ns      1.31 to 1.50 ns      2.76 to 3.32 ns      1.35 to 3.16 ns      1.35 to 1.52 ns
block clock insertion, flat, slow              2.943 ns             3.443 ns             3.568 ns             3.428 ns             3.725 ns
block clock skew, flat, slow                   0.386 ns             0.458 ns             0.489 ns             0.489 ns             0.672 ns
partition workload power, typical              36.45 mW             14.66 mW             15.21 mW             14.87 mW             15.10 mW
block workload power, typical                  205.18 mW            84.10 mW             87.21 mW             85.74 mW             87.00 mW
=============================================  ===================  ===================  ===================  ===================  ===================

The partition's tree is longer than in release 1.0.4, since each gated
branch runs through its gate and the delay cells that balance it against the
free branches. The view's clock tree path is nominal. With the view's late
derate at the slow corner (1.1099) its largest figure, 3.32 ns, becomes
3.69 ns, the latest register that the flat check of run ``release_1_1``
finds (3.692 ns, on ``aclk`` in functional mode and on ``clk`` in scan
shift mode, and 3.568 ns on ``clk`` in functional mode). In run ``mend02``
the largest figure, 3.16 ns, becomes 3.51 ns with the late derate (1.1102),
0.08 ns above the latest register that the flat check finds (3.429 ns, on
``aclk`` in functional mode and on ``clk`` in scan shift mode, and 3.428 ns
on ``clk`` in functional mode). Its least figure, 1.35 ns, lies far below
the flat check's earliest register (2.940 ns). The view of run ``gate03``
gave at most 1.50 ns where the flat check found registers up to 3.443 ns,
and that view is no longer the hand-off. The view of run ``mend03_close``
gives 1.35 to 1.52 ns (1.50 to 1.69 ns with its late derate of 1.1108),
well below the mean ``clk`` arrival of 3.054 ns that its own timing
session reports (section 3), as in run ``gate03``, and the flat check of
run ``mend03_close`` finds the block's ``clk`` registers from 3.053 to
3.725 ns. No cause was traced.
