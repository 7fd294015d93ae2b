Top 01: Routed Partition Views, Clock Trunk and Routing of the Top
==================================================================

The top was placed again on the routed partition's hand-off views, given
lockup latches at the partition scan inputs, and taken through its clock
tree, global and detailed routing, fill and GDS with the stages of
``flow/top_backend.mk``. Run ``top06`` used the views of the partition's
previous routed run, runs ``top07`` and ``top08`` the views of its run with
the new row halo. Every figure rests on the partition's timing views, whose
internal latency and paths are the partition's own, and none is flat.

Placement on the routed views
-----------------------------

The floorplan now reads the partition's abstract and its slow, typical and
fast Liberty from ``build/backend/views/mrc_channel``, and the top's GDS takes
the partition's GDS. The placed slack at the slow corner was +0.093 ns on the
previous views and +0.059 ns on the final ones, against +0.024 ns on the
placed partition's abstract (run ``top05``).

Lockup latches
--------------

Each of the four core chains runs through the top's registers and then the
matching chain of every partition, so it changes clock branch at each
partition scan input. The placement hook puts an ``sg13g2_dllrq_1`` there,
``RESET_B`` tied high and ``GATE_N`` on the launching side's clock, which
gives 16 latches::

   global_place_post.tcl: 16 lockup latches at the scan inputs of 4 partitions

A latch that follows a partition stands beside that partition's scan output,
and one that follows the top's registers beside the scan input of
``u_chan0``. Each joins the nearest region of the top's clock tree, which is
balanced to the partition beside it, so it opens with the registers that
launch into it. A first
version clocked the twelve latches that follow a partition from a buffer on
that partition's trunk end node, ahead of its registers by their latency.
Sign-off then read 210.7 ps of clock slew at their gates at the typical
corner (limit 150 ps), and the latches' early arrival stretched the top's own
clock skew to 1.05 ns.

The partition scan outputs into the chain ports keep no latch. A latch there
would launch on the falling edge, and the 3,400 um back to the west edge
would then miss the ports' functional budget of 4.3 ns.

Clock trunk
-----------

``cts_pre.tcl`` builds the ``clk`` trunk from the pin along the middle of the
logic band to the centre of the strip, and as a binary tree over the four
partition clock pins from there. Each end node, below a partition, drives
the partition's pin, through a buffer two rows below it, and the
first-level buffer of the top's registers nearest it. The tree builder grows a tree below each
first-level buffer only (``-clk_nets``), and below the AXI clock gate and the
sample clock. ``cts_post.tcl`` then hangs the memories on the leaves of their
read registers, delays each region and partition pin with delay cells until
the mean arrival of its registers meets the latest one, moves the AXI clock
gate to the point of its region's chain that balances the gated registers,
and puts the clock rule on every net from the pin to the partition pins and
the first-level buffers.

Repeaters every 300 um gave 2.4 ns from the pin to the partition pins, and
the clock's OCV on that length cost the long top paths about 0.45 ns
(``u_bcast.slot`` to ``epoch_count``, -0.418 ns before repair). Repeaters
every 500 um brought the partition pins to 2.0 ns and the whole insertion
from 3.57 to 3.22 ns at placement parasitics.

The first global route left the rising segment to each partition pin on
Metal2::

   route_post.tcl: 0 overflowing tiles, 23 nets with the clock rule, 4 with a wire guide off Metal4 and Metal5 clktrunk_up_3_0_net ...
     Metal2 482.4 460.8 489.6 734.4

The router counts the partition's clock pin as a register clock pin and
keeps such a net on the signal layers. A buffer two rows below each
partition pin now ends the trunk's Metal4 run there.

Timing with two corners in one session
--------------------------------------

The flow's sessions hold the slow and the fast corner. The timer then mixes
the two in the source latency of the gated ``aclk``, so paths into ``aclk``
registers read too little capture latency at the slow corner and too much at
the fast one::

   both corners   s_axi_rdata[10]$_DFFE_PN0P_/D   -0.17 (VIOLATED)   aclk source latency 1.228 min, 2.734 max
   slow alone     s_axi_rdata[10]$_DFFE_PN0P_/D    1.30 (MET)        aclk source latency 2.340 min, 2.719 max

The repairs therefore add hold delay on those paths that a one-corner
session, as at sign-off, does not ask for. Their figures are taken from
``corner_check.tcl``, one corner a session.

Routing of run top08
--------------------

With the buffer beside each partition pin, every net with the clock rule
kept its guides on Metal4 and Metal5, except the last two rows into the
partition pins::

   route_post.tcl: 0 overflowing tiles, 29 nets with the clock rule (4 into partition pins), 0 with a wire guide off Metal4 and Metal5

Global routing ended without overflow, and the antenna cells at the
partition edges (908) left 76 violations for the router's own repair, which
removed them in three rounds. Detailed routing reached no violation in 20
minutes on 8 threads, and its antenna check found none. Fill and GDS
followed (``6_final.gds``, 102 MB with the partitions' and memories' layout).

The flow's final report read a static drop of 2.55% on VDD at the slow
corner, with the flow's default activity, against the top's share of 1.5%.
All 279 nodes over 1.5% lay at the west end of the strip (x below 600 um),
worst at x 418 um, y 624 um, between two TopMetal1 straps 75.8 um apart. The
straps now come at half that pitch.

Run top09: first sign-off of the routed top
-------------------------------------------

Run ``top09`` repeated the whole top, placement included, on the partition
views of its latest routed run, with TopMetal1 straps at half the pitch. Its
final report's drop fell to 1.03% on VDD. The sign-off command was run on it
with its timing, layout and logic groups::

   signoff run build/top/so_config/mrc_top.toml --out build/top/so_top -j 8 --only timing,layout,logic
   SIGNOFF FAIL mrc_top (not signed off): 12 passed; failed: equiv, rtl, structure, crossings, routing, slack, clocks, electrical

Setup and hold held in the functional mode at every corner (setup +0.311 ns
slow, +1.284 ns typical, +1.435 ns fast, hold +0.092 ns fast). The static
drop at the workload's power (205.7 mW) was 0.11%. The misses that the back
end causes were the following, and each has a fix in run ``top10``:

- ``routing`` four shorts, VSS to each partition's Metal1 obstruction at its
  south edge. The row below each partition reached its south edge, so its
  rail and its cells' rails lay 0.145 um inside the partition. The power
  grid script now removes that row before the grid is built.
- ``electrical`` six pins over the 0.8 ns slew limit at the slow corner
  (0.897 ns), all on the chain nets from one partition's scan output across
  970 um to the next partition's latch. The latch now stands beside the
  launching partition's scan output, so the long run is driven by the latch
  and repaired with the top's cells.
- ``electrical`` one clock buffer with 16 loads (``clkbuf_0_smp_clk``). The
  tree builder's root of the sample clock exceeded the fanout limit of 8.
  ``cts_post.tcl`` now splits every clock net over the limit behind buffers
  of its own.
- ``clocks`` 210.7 ps of clock slew at the typical corner at the gates of the
  twelve latches clocked from the trunk end nodes (described above).

The other misses come from the sign-off configuration and the constraints:
``structure`` (two constant and 14 unread AXI4-Lite ports not listed),
``crossings`` (81 crossings with no entry), ``equiv`` and ``rtl`` (the 16
partition scan inputs behind the lockup latches differ from the synthesized
netlist, and ``rtl`` also names ``s_axi_rresp[1]``), and ``slack`` in the shift
mode only. There the constraints bound every ``clk`` to ``smp_clk`` path to
8.695 ns, and the reset port, timed on ``clk`` with a 10 ns input budget,
reaches the sample FIFO's ``smp_clk`` registers::

   fail setup/shift/slow_1p08V_125C: -7.2125 ns (at least 0), rst_n to u_smp_fifo.storage[2][5]$_DFFE_PP_/D; 65 of 15590 endpoints miss

Run top10: fixes of the first sign-off
--------------------------------------

Run ``top10`` repeated the top from the floorplan with the four fixes above,
on the same partition views. The floorplan removed one row along the
partitions' south edges, the sample clock's root was split behind two
buffers, and the lockup latches opened within 0.1 ns of the registers that
launch into them. Global routing ended without overflow, detailed routing
without violations, and the antenna check found none. The same sign-off
command then gave::

   SIGNOFF FAIL mrc_top (not signed off): 19 passed; failed: electrical
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_frame_store.g_memory[2].u_sram.u_macro/A_DIN[19] 0.6333 ns (at most 0.5952)

The one pin over is a frame memory data input, driven by an ``sg13g2_buf_1``
that the placement repair left 225 um west of the pin. Global route
estimated its slew within the repair's margin, and extraction read 0.633 ns
against the memory pin's own limit. It is open.

The sign-off figures of the two runs are listed in the following table.

=====================================  ==============  ==============
Figure                                 top09           top10
=====================================  ==============  ==============
setup WNS, slow corner, func           +0.311 ns       +0.134 ns
setup WNS, typical, func               +1.284 ns       +1.288 ns
setup WNS, fast corner, func           +1.435 ns       +1.438 ns
setup WNS, shift mode                  -7.213 ns       +6.196 ns
hold WNS, slow corner, func            +0.295 ns       +0.353 ns
hold WNS, fast corner, func            +0.092 ns       +0.116 ns
hold WNS, all modes and corners        +0.048 ns       +0.069 ns
mean clk arrival, slow corner          2.404 ns        2.414 ns
clock skew of the top's registers      1.053 ns        0.314 ns
register clock slew, typical           210.7 ps        38.6 ps
router violations                      0               0
static drop at 205 mW                  0.11%           0.09%
placed cells                           64,406          64,457
cell area                              1,015,895 um2   1,016,527 um2
=====================================  ==============  ==============

The shift mode's figure in ``top10`` follows the constraints' change, which
now holds the resets inactive while the chains shift.

The partitions' registers are not timed at this level. Their arrival is the
pin's arrival plus the view's latency, as ``clock_figures.tcl`` reports it.
At global route, on the flow's estimates at the slow corner, every register
of the hierarchy lay between 2.289 and 2.508 ns (skew 0.219 ns, of which the
partition's own spread is 0.23 ns). On the routed database the flow's own
extraction gave 1.848 to 2.155 ns (skew 0.306 ns) at the slow corner and
0.787 to 0.933 ns (0.146 ns) at the fast corner, with the top's registers
0.13 ns ahead of the partitions'. That extraction reads the top's mean
arrival 0.5 ns below sign-off's (1.909 against 2.414 ns) and a hold miss of
-0.228 ns that sign-off does not see, so these routed figures are not
confirmed. A flat timing run of both levels was not made.

Not run here: the sign-off groups ``function``, ``decks`` (drc, lvs) and
``project``, the stricter antenna deck on the GDS, and a scan shift
simulation through the chains with their lockup latches.

Checks seen failing
-------------------

The trunk layer check of ``route_post.tcl`` failed on run ``top07`` (four
trunk nets on Metal2, above). The load check of ``cts_pre.tcl`` was run on
the placed database with a buffer hung on the ``clk`` port net, and stopped
the step::

   bad input rejected: cts_pre.tcl: unexpected load bad_clock_load/A on the clk net

Run top11: slew margin at global route
--------------------------------------

The whole sign-off run of ``top10_signoff_fixes`` failed one item of
``electrical``, at one frame memory data input::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_frame_store.g_memory[2].u_sram.u_macro/A_DIN[19] 0.6333 ns (at most 0.5952)

The limit is the memory's own Liberty limit, below the 0.8 ns of the data
nets. An ``sg13g2_buf_1`` drives the pin from 225 um away. Run
``top11_slew_margin`` repeated the back end from the clock tree with 50% of
slew margin at global route in place of 40%. The pin then read 0.634 ns
(``signoff run --only electrical,slack,clocks,routing,antenna,placement``),
so the global route repair does not reach this net, and the margin went
back to 40%. Setup read +0.211 ns and hold +0.069 ns. The fix left is an
upsized driver on the routed database, by an ECO stage that is not written
yet.

Floorplan check through the lockup latches
------------------------------------------

The floorplan check traced each chain from its scan input through buffers
only, and stopped at the first lockup latch of the placed top::

   FAIL scan_chains 6 chains 0:1793+0p ... {scan_in[0]: 0 successors after 1793}

It now passes from a latch's D to its Q, and reads the chains of
``top10_signoff_fixes`` whole: four ``clk`` chains of 1,793 or 1,794 of the
top's flip-flops through four partitions each, and chains of 230 and 82.
