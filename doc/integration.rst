==========================================
Siracusa-MRC Integration Notes
==========================================

Siracusa-MRC is delivered as one hard block, ``mrc_top``, that contains four
copies of the hardened partition ``mrc_channel``. These notes give what chip
integration needs beyond the Siracusa-MRC Interface to place the block,
connect it and close timing around it.

The figures below come from the hand-off views that ``make views`` wrote
in the release 1.0 build (run ``release_1_0``), from the closing stage's
databases, unless another source is named. Those databases are identical
to the ones of runs ``be14_trunk_repeat`` (partition) and
``top14_eco_closing`` (top), which the figures were first read from.
Positions are in um from the block's lower left corner, in the orientation
R0.

1 Outline and Pins
==================

The block is 3921.60 um wide and 1960.80 um tall. Every signal pin is a
rectangle of 1.20 x 0.40 um on the west or east edge, on Metal3, except
``clk``, which is on Metal5. The pins are listed in the following table,
from south to north on each edge. The position is the pin centre's y
coordinate, from bit 0 to the highest bit for a bus. The full table, one
row a pin, is ``build/views/mrc_top/mrc_top_pins.csv``.

======================  ======  ====  ======  ===================
Port                    Dir     Side  Layer   y (um)
======================  ======  ====  ======  ===================
``clk``                 in      west  Metal5  209.16
``rst_n``               in      west  Metal3  226.38
``smp_clk``             in      west  Metal3  243.60
``smp_rst_n``           in      west  Metal3  260.82
``smp_data[7:0]``       in      west  Metal3  278.04 to 398.58
``epoch_ms``            in      west  Metal3  415.80
``test_mode``           in      west  Metal3  433.02
``scan_en``             in      west  Metal3  450.24
``scan_in[5:0]``        in      west  Metal3  467.46 to 553.56
``scan_out[5:0]``       out     west  Metal3  570.78 to 656.88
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

West pins lie at x = 0.60 and east pins at x = 3921.00. The abstract LEF
carries no antenna figures, so the chip's antenna check does not see the
gates behind the block's inputs.

2 Keep-Outs and Blocked Layers
==============================

The abstract blocks Metal1 to TopMetal2 over the full width of the block,
from y = 7.56 to 1950.48 um, and leaves only the pins open. The chip may
therefore route nothing across the block. The two bands along the south edge
(7.56 um) and the north edge (10.32 um) are not blocked in the abstract, but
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
table, in ns from an ideal edge at the pin, as the views' timing sessions
report them (``build/views/mrc_top/mrc_top_CORNER.rpt``). The last row
drives ``clk`` from a ``sg13g2_buf_4``, as sign-off does.

=================================  ======  =======  ======
Clock, registers                   Slow    Typical  Fast
=================================  ======  =======  ======
``clk``, core registers            2.339   1.462    1.034
``aclk``, AXI4-Lite registers      2.202   1.383    0.975
``smp_clk``, sample FIFO           0.492   0.318    0.227
``clk`` with a buf_4 driver        2.393   1.494    1.053
=================================  ======  =======  ======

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
wide, that run from x = 9.60 to 3912.00 um. There are 25 ``VDD`` straps at
y = 64.26 + 75.6 k um and 26 ``VSS`` straps at y = 26.46 + 75.6 k um. There
is no core ring, and TopMetal2 is the kit's top layer, so the chip joins
each strap at its ends, on TopMetal2.

The rail currents and static drops are listed in the following table. They
come from the IR analysis of the sign-off runs of both levels
(``ir/VDD.log`` and ``ir/VSS.log`` under ``build/signoff/LEVEL``), with the
power of the testbench's workload at 1.2 V, fed from every strap at the
supply voltage. The block's current includes its four partitions.

==================  ==========  =========  ==============  ==============
Level               Power       Current    ``VDD`` drop    ``VSS`` drop
==================  ==========  =========  ==============  ==============
``mrc_top``         205 mW      171 mA     1.11 mV, 0.09%  1.12 mV, 0.09%
``mrc_channel``     36.5 mW     30.4 mA    2.37 mV, 0.20%  1.14 mV, 0.09%
==================  ==========  =========  ==============  ==============

The specification's static drop limit of 3% a rail is shared out between the
block's two levels, 1.5% inside the partition and 1.5% at the top, counted
from the straps. None of it is left to the chip, so the drop of the chip's
grid up to the straps comes on top of it and must be budgeted by the chip.
The two levels' drops add up to 0.29% on ``VDD`` and 0.18% on ``VSS``, which
leaves 2.71% and 2.82% of the block's limit unused.

6 Scan
======

Every flip-flop is on one of six chains, and no chain crosses clock domains.
The chains are listed in the following table with the lengths that the
shift simulation of the routed top measured in the release 1.0 build
(``make check-scan-top``), the same as on run ``top14_eco_closing`` and in
run record Checks 01: Scan Shift, Flat Timing and Clock Trunk, section 1.
Each ``clk`` chain runs through the top's own part and then through the
matching chain of every partition, with a lockup latch at each partition's
scan input, which adds no shift.

=====  ================================  ===========  ======
Chain  Ports                             Domain       Length
=====  ================================  ===========  ======
0      ``scan_in[0]``, ``scan_out[0]``   ``clk``      5957
1      ``scan_in[1]``, ``scan_out[1]``   ``clk``      5961
2      ``scan_in[2]``, ``scan_out[2]``   ``clk``      5961
3      ``scan_in[3]``, ``scan_out[3]``   ``clk``      5962
4      ``scan_in[4]``, ``scan_out[4]``   ``aclk``     230
5      ``scan_in[5]``, ``scan_out[5]``   ``smp_clk``  82
=====  ================================  ===========  ======

In test mode the AXI clock gate is held open, so chain 4 shifts on ``clk``. To shift, the tester holds
``test_mode`` and ``scan_en`` at 1 and the three resets at 1, and drives
``clk`` and ``smp_clk`` at 25 MHz (40 ns). ``scan_in`` is sampled on the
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
holds the partition's netlist and extraction, so it stands alone. The LEF and Liberty views of both levels are committed
under ``views/`` by ``make views-update``, and each level's sign-off run
compares them with the rebuilt ones (``[[rebuilt]]``; Liberty figures within
1% or 0.5 ps). ``make check-views`` checks that the whole set is present
and that every view names exactly the ports of its level's RTL. The views
are listed in the following table.

==========  =========================  ==========================================  ==========================================
View        Files                      How it is made                              What is checked
==========  =========================  ==========================================  ==========================================
GDS         ``LEVEL.gds``              stream-out of the routed database, with     one top cell, pin labels, a layout for
                                       the partition and memory layouts merged     every cell of the netlists, and DRC and
                                                                                   LVS by sign-off
LEF         ``LEVEL.lef``              ``write_abstract_lef`` with every used      pins, ``VDD`` and ``VSS``, obstructions;
                                       layer blocked                               no antenna figures
Liberty     ``LEVEL_CORNER.lib``       ``write_timing_model``, one corner a        pin names; not checked against the layout
                                       session, sign-off extraction, functional
                                       SDC without ``set_driving_cell``
Netlist     ``LEVEL.v``                routed database, with scan                  ports and the four partition instances
SPEF        ``LEVEL_CORNER.spef``      sign-off extraction of each corner          design name and ports
SDC         ``constraints/``           mode SDC files with the files they source   every port name matches a port
Limits      ``LEVEL.limits.toml``      the frozen limits of the level              read as TOML
==========  =========================  ==========================================  ==========================================

The Liberty arcs include each corner's derates from the SDC (5% OCV, 6% late
on cells at the slow corner, 4% late on capture clocks at the fast corner),
so the chip should not derate the block again. The shift mode is not
modelled, since the functional SDC holds ``test_mode`` and ``scan_en`` at 0.
The supply pins appear in the Liberty as plain pins with no timing. The SDC
files read the port budgets against the mean clock arrival through sign-off's
``/opt/signoff/sdc.tcl``, so they read as signed off only with that file in
place and ``MRC_ROOT`` set to the ``constraints`` folder.

On the databases of these notes, the whole sign-off run of each level is
recorded in run record Top 03, sections 1 and 5.
