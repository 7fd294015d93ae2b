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

Release 1.1
-----------

Release 1.1's clock gating removed the feedback multiplexers of the gated
banks, and the partition's handling of epochs of one or two samples added 116
flip-flops, so both outlines were derived again by the same stage from the
release 1.1 netlists. Their figures are listed in the following table,
in um.

=====================  ==================  ==================================
Item                   mrc_channel         mrc_top
=====================  ==================  ==================================
die                    916.80 x 1194.48    3833.28 x 1916.64
core size              907.20 x 1186.92    3787.20 x 1901.34
placeable area         core (51.84%)       strip 3787.20 x 706.86 (51.95%)
partition channel      n/a                 40.00
=====================  ==================  ==================================

The partition's die area is 1,095,099 um2 and the top's 7,346,943 um2, the
goals ``die_area_um2`` of the project's sign-off configurations. Both lie
under the locked goals of the frozen outlines. The partition is 1.30 times
as tall as it is wide (1.287 in release 1.0.4, Siracusa-MRC Specification,
section 8.3). Runs ``gate03`` and ``gate04``, before the short-epoch
handling, had a partition of 912.00 x 1168.02 um and a top of 3788.16 x
1894.08 um.

Run ``mend02``
--------------

The frame index mend of run record Mends 02 added a gate to the partition and
68 flip-flops to the top. Synthesis of the mended RTL gave the partition 68
more cells and 339 um2 more area, and the top 132 fewer cells and 2,658 um2
more area, and the same stage derived both outlines again. The partition core
crossed a 4.80 um width step. The figures are listed in the following table,
in um.

=====================  ==================  ==================================
Item                   mrc_channel         mrc_top
=====================  ==================  ==================================
die                    921.60 x 1186.92    3825.60 x 1912.80
core size              912.00 x 1179.36    3806.40 x 1893.78
placeable area         core (51.93%)       strip 3806.40 x 706.86 (51.83%)
partition channel      n/a                 40.00
=====================  ==================  ==================================

The partition's die area is 1,093,865 um2 and the top's 7,317,608 um2, the
goals ``die_area_um2`` of the project's sign-off configurations, both under
release 1.1's. The partition is 1.29 times as tall as it is wide. The top
core is now 2.01 times as wide as it is tall (1.99 in release 1.1), and its
global placement uses 512 x 256 bins in place of 256 x 256 (run record
Mends 02, section 4).

