Outlines at 52% Starting Utilization
====================================

The outlines below come from ``flow/common/outline.tcl`` on the frozen
RTL's synthesized netlists (``make synth``, then the outline stage). Utilization
is the standard-cell area of the netlist that the floorplan reads, tie cells
after fanout repair included, plus macro area, over the placeable core area.
At the top, the placeable area is the strip below the partition row.

The figures of each level are listed in the following table, in um.

=====================  ==================  ==================================
Item                   mrc_channel         mrc_top
=====================  ==================  ==================================
die                    945.60 x 1217.16    3921.60 x 1960.80
core (lower left)      4.80, 3.78          9.60, 7.56
core (upper right)     940.80, 1213.38     3912.00, 1950.48
placeable area         core (51.88%)       strip 3902.40 x 725.76 (51.92%)
partition channel      n/a                 40.00
=====================  ==================  ==================================

These outlines can stand as the goals ``die_width_um`` and ``die_height_um``
(or ``die_area_um2``) of each level. The partition's die area is
1,150,946 um2, and the top's 7,689,473 um2.
