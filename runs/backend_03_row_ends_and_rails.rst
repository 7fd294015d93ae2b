Back End 03: Row Ends and Rails at the Buffer Memories
======================================================

The whole sign-off run of the routed partition from run
``be08_route_wide_channel`` failed eight checks. Three of them came from the
layout, and two runs followed. Their figures are in ``runs/runs.csv`` as
``be09_row_halo`` and ``be10_rail_clearance``.

1. Fill Cells Against the Memory's Side
---------------------------------------

The kit's deck reported 162 markers of rule M1.b, all on one vertical line
at the west side of the upper buffer memory::

   rule/M1.b 162 of '5.16. M1.b: Min. Metal1 space or notch: 0.18um.' at (524.19, 1183.18) ...
   edge-pair: (524.22,1183.165;524.22,1183.375)|(524.16,1183.36;524.16,1182.995)

Rows were cut flush with the memory, and the filler cells in the halo
blockage stood 0.06 um from the memory's inner Metal1. The rows now stop
two sites (0.96 um) short of every macro's side (``flow/common/tapcell.tcl``).
In ``be09_row_halo`` the deck reported no marker.

2. Rails at the Memory's Pin Edge
---------------------------------

The layout-versus-schematic check reported two faults, one at the pin edge
of each memory::

   fail macro/RM_IHPSG13_1P_512x32_c2_bm_bist: 2 faults at the macro's edge:
   a wire touches its inner Metal1 at (732.48, 1020.71), a wire touches its inner Metal1 at (732.48, 944.89)

A tie cell stood against the memory at that place, and run ``be09_row_halo``
moved every tie cell off the memory edges before the clock tree. The fault
stayed at the same two places with a filler cell there, so the tie cells
were not the cause, and that step was taken out again. The routed DEF shows
the Metal1 followpin rail of the row boundary on which the memory stood::

   NEW Metal1 440 + SHAPE FOLLOWPIN ( 4800 1020600 ) ( 940800 1020600 )

The rail is 0.44 um wide and reaches 0.22 um into the memory, where the
memory has Metal1 near its edge at x = 732.48 um. Each memory now stands
one track (0.42 um) off the row boundary on its pin side
(``flow/mrc_channel/macros.tcl``), which leaves the rail 0.2 um clear. The
register channel becomes 76.44 um. The kit's frame memories at the top
stand 1.44 um below the next row boundary, so they are clear already.

3. Figures
----------

The figures of the two runs are listed in the following table. All come
from the whole sign-off run of each.

=========================  ================  ===================
Figure                     be09_row_halo     be10_rail_clearance
=========================  ================  ===================
setup, slow                +0.421 ns         +0.688 ns
hold, fast                 +0.080 ns         +0.048 ns
global route overflow      0                 0
DRC markers                0                 0
LVS faults at memories     2                 0
clock latency, slow        1.082 ns          1.064 ns
clock skew, slow           0.163 ns          0.216 ns
placed cells               27,281            27,213
checks failed              lvs               electrical
=========================  ================  ===================

Each run passed 28 checks. In ``be10_rail_clearance`` the tree builder
gave the eight buffers of its third level sixteen loads each, over the
Liberty fanout limit of 8, and two pins were over the 0.8 ns slew limit::

   fail fanout/func/slow_1p08V_125C: 8 pins over; worst clkbuf_3_0_0_clk/X 16 (at most 8)
   fail slew/func/slow_1p08V_125C: 2 pins over; worst _19408_/C 0.8307 ns (at most 0.8)

The step after the tree now clones each trunk buffer over the limit and
deals its loads to the copies along their longer spread
(``flow/backend/cts_post.tcl``). Every buffer of that level is cloned
alike, so the levels stay equal. The global route repair now keeps slew 50%
below the limit, in place of 40%. One trunk net of that run also left a
global route guide off Metal4 and Metal5 (``clknet_7_124_0_clk``).

With both changes, run ``be11_trunk_fanout`` kept eight loads at most on
every clock buffer, and its whole sign-off run passed every check
(run record Sign-Off Run of mrc_channel).
