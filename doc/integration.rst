==========================================
Siracusa-MRC Integration Notes
==========================================

Siracusa-MRC is delivered as one hard block, ``mrc_top``, that contains four
copies of the hardened partition ``mrc_channel``. These notes give what chip
integration needs beyond the Siracusa-MRC Interface. They are completed with
the hand-off views.

1 Clocks
========

``clk`` comes from the chip clock generator and enters at the southwest corner
of the block. The generator also drives ``aclk_phase``, high in each ``clk``
cycle that ends on a rising edge of the fabric's 57.5 MHz AXI clock. The fabric
clock and ``clk`` must come from the same source with a fixed phase, since the
AXI4-Lite port budgets are timed against the block's own ``aclk``.
``smp_clk`` is asynchronous to both.

The port budgets count from the mean clock arrival at the block's registers.
The chip's clock tree must therefore deliver the clock of the fabric's AXI4-Lite
master, the stream's receiver and the timebase at the block's mean ``clk``
insertion delay. That figure is given here from the routed block with the
hand-off views, and is at most 5.1 ns.

2 Resets
========

The three resets are asynchronous and may be asserted in any order. Each must
be held low for at least 300 ns while its clocks run. ``rst_n`` and
``aresetn`` act inside the block on the second edge of their clocks, while the
handshake outputs of their ports fall at once. ``clk`` must therefore run
while either is asserted.

3 Hand-off Views
================

The partition's views (GDS, abstract LEF, netlist, and the Liberty, SPEF and
SDC of the slow, typical and fast corners) are written by ``make
backend-views`` into ``build/backend/views/mrc_channel``, each timing view in
a session with its corner alone. The top reads them for its placement,
routing and sign-off. Views of the whole block for chip integration are not
built yet.
