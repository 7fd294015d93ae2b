Back End 04: Clock Trunk Drawn Before Routing
=============================================

1. Cause
--------

The trunk check failed at both levels after the first full pass. Global
route kept every trunk guide on Metal4 and Metal5, but the detailed router
reached buffer pins on Metal2 and Metal3 wherever the access was easier.
The partition kept one jog, and the top 61 segments, among them 19.3 um of
Metal3 from the ``clk`` pin, which stood on Metal3.

::

   FAIL clock_trunk.mrc_channel.clk 4 segments, 1 off Metal4 Metal5 at 2x width, rule CLOCK_TRUNK
     offending clk Metal3 width 0.20 um length 0.68 um at (474.62 531.20) (475.30 531.40)
   FAIL clock_trunk.mrc_top.clk 2 segments, 2 off Metal4 Metal5 at 2x width, rule CLOCK_TRUNK
     offending clk Metal3 width 0.20 um length 19.30 um at (0.96 209.06) (20.26 209.26)

The partition's ``clk`` pin was already 0.40 um wide on Metal4, twice the
layer's minimum. The narrow Metal4 stubs at the top were the router's wires
into that pin.

2. Fix
------

The trunk is now drawn by ``flow/common/trunk_route.tcl`` ahead of global
routing, and the routers never touch it. Each trunk net gets one Metal5
spine at 0.40 um, a Metal4 drop at 0.40 um from the spine to each pin, and a
straight via stack from Metal4 onto each cell pin, with landing pads of the
minimum area on Metal2 and Metal3. The spine takes the free track with the
least drop length, and every shape keeps the spacing rule to the grid, to
block outlines, to pins and to the trunk nets drawn before it. The nets are
held as special nets through global and detailed routing, with their cells
fixed and marked do-not-touch, and ``flow/common/route_detail_post.tcl``
turns them back into ordinary wiring with the ``CLOCK_TRUNK`` rule after
detailed routing. Extraction, timing and the trunk check then read them as
any other routed net.

At the top the ``clk`` pin moved to Metal5 (0.40 by 1.20 um, west edge), and
a trunk cell whose pins lie under a TopMetal1 strap moves along its row
until a Metal4 drop clears the strap's via stacks (run ``top12``, section 3
of run record Top 02).

3. Results
----------

The partition was routed from the placement of the first full pass, in two
runs. ``be12_trunk_drawn`` started with an earlier revision of the drawing
script, whose only differences were diagnostics, the order in which spine
tracks are tried, and the do-not-touch marks. ``be13_trunk_repeat`` ran the
committed revision from the same placement. Their DEF, abstract LEF,
netlist and the three Liberty views are equal byte for byte, so the keys of
``be13`` were taken for ``be12``. The GDS files differ in their bytes, which
were not compared further. The sign-off run is on ``be12``, whose views the
top reads.

The figures of both runs are listed in the following table.

=============================  =================  ================
Figure                         be11_trunk_fanout  be12_trunk_drawn
=============================  =================  ================
trunk segments off the rule    1                  0
global route overflow          0                  0
detailed route violations      0                  0
antenna violations (flow)      0                  0
``clk`` net capacitance, SPEF  n/a                51.6 fF
setup slack, slow, sign-off    +0.641 ns          +0.647 ns
hold slack, fast, sign-off     +0.085 ns          +0.085 ns
global route, wall time        n/a                6 min 48 s
detailed route, wall time      n/a                14 min 23 s
sign-off verdict               PASS (29)          PASS (31)
=============================  =================  ================

::

   PASS clock_trunk.mrc_channel.clk 3 segments, 0 off Metal4 Metal5 at 2x width, rule CLOCK_TRUNK
   check_trunk.tcl: 0 failures
   SIGNOFF PASS mrc_channel: 31 passed; not applicable: frozen, rebuilt, levels

The wall times are those of ``be13``. The ``be12`` global route log was
overwritten by a rerun that was stopped, so its figures are taken from
``be13``, whose DEF is the same.
