Checks 01: Scan Shift, Flat Timing and Clock Trunk
===================================================

Three checks of the project's own cover what the sign-off command does not
judge: a shift simulation through every scan chain, timing across the
hierarchy with the partitions flat inside the top, and the layers and widths
of the clock trunk. Each prints PASS, FAIL or PENDING for every item and
exits with 1 on a failure. A missing input or tool, a crash, a time-out or
an output line that it cannot read is a failure that no pending row covers.
A pending row of a check that covers nothing that fails is a failure too.

The checks and their make targets (``flow/checks.mk``) are listed in the
following table. The scan check's bench is ``tests/scan/scan_shift_tb.sv``,
and the flat timing runs ``scripts/check_flat_timing_sta.tcl`` in each
OpenSTA session.

===============  ===================================  ======================================
Check            Script                               Targets
===============  ===================================  ======================================
scan shift       ``scripts/check_scan_shift.tcl``     ``check-scan-channel``,
                                                      ``check-scan-top``,
                                                      ``check-scan-placed``
flat timing      ``scripts/check_flat_timing.tcl``    ``check-flat``,
                                                      ``check-flat-channel``,
                                                      ``check-flat-placed``
clock trunk      ``scripts/check_trunk.tcl``          ``check-trunk-channel``,
                                                      ``check-trunk-top``
===============  ===================================  ======================================

The scripts were proven on the channel alone and on the placed top first,
and the top's routed database came out near the end of the work. It was
checked once, with the flow's own SPEF of the top (``6_final.spef``, nominal
extraction) at every corner in place of sign-off's extraction by corner,
which did not exist yet. The channel was routed three times during the
work. Its figures below are those of the last routing, and the earlier
databases are named where their results differ.

1 Scan Shift Simulation
-----------------------

The bench drives ``test_mode`` and ``scan_en`` high, all resets released,
and one 40 ns clock on ``clk`` and ``smp_clk``. It shifts zeros until every
``scan_out`` is known, then ones until each shows its first one, which gives
the chain's length, then pairs (0011), random bits and zeros again, each for
longer than the longest chain. Every bit seen after the chain's length must
equal the bit sent that many shifts earlier, with no X. The lengths must add
up to the scan flip-flops of the netlists. The zeros at the start also cover
finding R5 of the plan review, since a zero shifted into a reset
synchronizer would clear its domain and lose the ones that follow.

The cells are the kit's Verilog models in Icarus. These have no delay, so a
flip-flop behind more clock buffers than its neighbour would sample the
neighbour's new output. The script writes a copy of the models with 0.1 ns
on every flip-flop and latch output into the build folder. The memories use
the kit's models.

The results are listed in the following table. Each top run used the routed
channel netlist of its time for all four partitions.

===================================  ======  ===============================  =======  ========
Netlists                             Chains  Lengths                          Shifts   Time
===================================  ======  ===============================  =======  ========
routed channel                       4       1041, 1042, 1042, 1042           5,234    50 s
placed top, first placement          6       5957, 5961, 5961, 5962, 230, 82  29,834   4,394 s
placed top with lockup latches       6       5957, 5961, 5961, 5962, 230, 82  29,834   3,698 s
routed top                           6       5957, 5961, 5961, 5962, 230, 82  29,834   4,097 s
===================================  ======  ===============================  =======  ========

Every chain passed with no mismatch and no unknown bit, and the lengths add
up to the 4,167 scan flip-flops of the channel and the 24,153 of the top
with its partitions. The lockup latches at the partitions' scan inputs add
no shift, as they should. Each of the top's ``clk`` chains is its own part
(1,793 or 1,794 flip-flops) and the matching chain of the four partitions.
The ``aclk`` and ``smp_clk`` chains hold 230 and 82. The run on the channel
printed::

   PASS scan_shift_simulation.mrc_channel.chain_3 length 1042, 4193 shifts compared, 0 mismatches (0 unknown)
   PASS scan_shift_simulation.mrc_channel.flops 4167 flops on 4 chains, 4167 scan flops in the netlists
   FAIL pending_row scan_shift_simulation covers nothing that fails

The last line is the check's pending row, which now covers nothing. The
run on the routed top printed the same row after six passing chains.

Bad input. The scan input of ``u_dump.write_data[13]`` was moved onto its
functional input net in a copy of the channel netlist::

   sed '120026s/\.SCD(\\u_dump\.write_data\[12\] )/.SCD(_03626_)/' mrc_channel.v > mrc_channel_scd_on_d.v
   tclsh scripts/check_scan_shift.tcl -level mrc_channel -netlist mrc_channel_scd_on_d.v -pending ""

   NOTE zeros, 3 of 4 outputs known after 4175 shifts
   FAIL scan_shift_simulation.mrc_channel.chain_3 no one reached scan_out[3] within 4175 shifts
   FAIL scan_shift_simulation.mrc_channel.flops 3125 flops on 4 chains, 4167 scan flops in the netlists
   check_scan_shift.tcl: mrc_channel, 2 failures

With the present ``signoff/pending`` the same run prints both items as
PENDING and exits with 0, since the row ``scan_shift_simulation`` covers the
whole check. A limit of 5 s (``-timeout 5``) printed ``FAIL
scan_shift_simulation.mrc_channel.simulation timed out after 5 s``.

2 Flat Timing
-------------

The script runs one OpenSTA session for each mode and corner: the functional
and shift modes at the slow (1.08 V, 125 C) and the fast (1.32 V, -40 C)
corner, and the functional mode at the typical corner for the clock figures.
A session reads the corner's Liberty files and the top's and the partition's
netlists, links the top, and reads the top's SPEF and the partition's SPEF
once for each instance (``read_spef -path``). It then reads the mode's SDC
with the clock tree marked as built, and the parasitics once more, since a
port load that the SDC sets later is timed wrongly until they are read
again. The items are setup and hold WNS, the worst paths through the pins
of a partition (the clock pin aside), the annotation of every loaded driver,
and the latest arrival and the spread over every flip-flop clock pin of the
top and the partitions, by clock. The arrival is the late one, with the
session's derates, so it reads higher than a mean. Memory clock pins and
latch enables are listed apart.

The channel alone was timed with its own SDC files, its hand-off netlist and
its SPEF of each corner (``make check-flat-channel``). The results are listed
in the following table, with the figures of the partition's own timing views
beside them, which come from an SDC without a driver on the clock port.

==========================  ==========  ==========  ==========  ==========  ==============
Figure                      func slow   shift slow  func fast   shift fast  views, func
==========================  ==========  ==========  ==========  ==========  ==============
setup WNS                   +0.641 ns   +26.903 ns  +3.069 ns   +28.674 ns  +0.641, +3.075
hold WNS                    +0.307 ns   +0.307 ns   +0.085 ns   +0.085 ns   +0.327, +0.091
==========================  ==========  ==========  ==========  ==========  ==============

Register clock arrival ran from 1.048 to 1.205 ns at the slow corner (0.158
ns of spread) and from 0.622 to 0.725 ns at the typical corner (0.103 ns).

The placed top was timed with ideal clocks and the partitions as their
Liberty views (``make check-flat-placed``), and again with propagated clocks
and the four routed channel netlists with their SPEF. The top has no
parasitics yet, so both runs fail ``flat_timing.parasitics`` as they should,
and the placed top also fails the clock items, having no tree. The runs show
that the script links the hierarchy, reads a SPEF for each instance and
finds the paths across the boundary::

   PASS flat_timing.partitions.func.slow_1p08V_125C 4 instances of mrc_channel {u_chan0 u_chan1 u_chan2 u_chan3}, 4 expected
   PASS flat_timing.crossing_setup.func.slow_1p08V_125C worst 2.279 ns, u_chan3/clk to scan_out[3]
   FAIL clock_insertion.slow_1p08V_125C.clk ideal clock, no tree to measure (7193 pins, min 23.255 mean 23.255 max 23.255 ns)

The top's clock tree database, with the four routed channel netlists and
their SPEF, gives a first figure of the clock across the hierarchy. Its own
nets have no parasitics yet, so the trunk's wire delay is missing and the
figures are estimates.

===================================  ================  ================
Figure (clock tree database)         slow              typical
===================================  ================  ================
latest flip-flop clock arrival       2.226 ns          1.357 ns
spread over all flip-flops           0.327 ns          0.221 ns
top flip-flops                       1.899-2.054 ns    1.136-1.233 ns
partition flip-flops                 2.052-2.226 ns    1.227-1.357 ns
lockup latches                       1.029-1.949 ns    0.615-1.171 ns
===================================  ================  ================

The lockup latches at the partitions' scan inputs are clocked early on
purpose and stay out of the spread. Counted in, they gave 1.197 ns at the
slow corner in the first run, which is why latches are listed apart.

The routed top was timed with its nominal SPEF and the four channel
netlists with theirs. Its results are listed in the following table.

==========================  ==========  ==========  ==========  ==========
Figure                      func slow   shift slow  func fast   shift fast
==========================  ==========  ==========  ==========  ==========
setup WNS                   +0.532 ns   -7.008 ns   +1.429 ns   -3.710 ns
hold WNS                    +0.321 ns   +0.005 ns   +0.089 ns   -0.042 ns
worst setup across          +1.395 ns   +17.232 ns  +3.018 ns   +18.730 ns
worst hold across           +0.447 ns   +0.447 ns   +0.126 ns   +0.126 ns
==========================  ==========  ==========  ==========  ==========

Every loaded driver was annotated. The worst setup path across a boundary
runs from ``u_chan0/dmp_data[37]`` to ``u_stream.note_frame[12]``, and the
worst hold path from ``u_chan3/cfg_ready`` to ``u_axil.ready_seen[3]``. The
clock figures of the routed hierarchy are listed in the following table.

===================================  ================  ================
Figure (routed top)                  slow              typical
===================================  ================  ================
latest ``clk`` flip-flop arrival     2.629 ns          1.645 ns
spread over the ``clk`` flip-flops   0.235 ns          0.154 ns
top flip-flops                       2.443-2.629 ns    1.527-1.645 ns
partition flip-flops                 2.395-2.563 ns    1.491-1.599 ns
``aclk`` flip-flops                  2.428-2.684 ns    1.519-1.700 ns
memory clock pins                    2.499-2.598 ns    1.563-1.626 ns
===================================  ================  ================

Both limits of the specification, 5.1 ns of insertion and 0.7 ns of skew,
are met. Each SPEF read warns about the antenna cells that the netlists
leave out (8,982 warnings for the top's SPEF), and 93 drivers are partly
annotated for the same reason.

Two faults stand in the shift mode. First, 83 sample FIFO registers fail
setup, by 7.008 ns on the routed top at the slow corner and by 3.686 ns on
the placed top, whose report reads::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_smp_fifo.storage[4][4]$_DFFE_PP_
    8.695    8.695   max_delay
   -3.686   slack (VIOLATED)

The shift SDC gives ``rst_n`` an input delay of 10 ns on ``clk``, and the
bound of 8.695 ns from ``clk`` to ``smp_clk`` then applies to the path from
``rst_n`` into the ``smp_clk`` registers. Second, at the fast corner 41
``aclk`` registers fail hold by up to 42 ps from the AXI4-Lite inputs
(``s_axi_araddr[14]`` into ``u_axil.read_addr[14]``). The inputs' minimum
delay of 0 counts from the flip-flop nearest the mean arrival, which in the
flat hierarchy is a partition register at 0.987 ns, while the ``aclk`` tree
behind the clock gate reaches 1.177 ns. Both are faults of the shift
constraints or of the tree's balance, not of the check, and both stand
open.

Bad inputs. Each was run on the channel alone and exited with 1. SPEF names
that do not exist::

   FAIL flat_timing.inputs missing file .../mrc_channel_slow.spef_missing for func_slow_1p08V_125C

A functional SDC with a 6.0 ns period, a copy of
``flow/constraints/mrc_channel_func.sdc`` read through ``-sdc_func``::

   FAIL flat_timing.setup.func.slow_1p08V_125C WNS -2.109 ns, TNS -4063.133 ns, 4513 failing endpoints

The same, with a pending file that holds the rows ``flat_timing.setup.func``
and ``clock_skew.fast_1p32V_m40C``::

   PENDING flat_timing.setup.func.slow_1p08V_125C WNS -2.109 ns, ... (flat_timing.setup.func)
   FAIL pending_row clock_skew.fast_1p32V_m40C covers nothing that fails

A limit of 5 s on each session (``-timeout 5``)::

   FAIL flat_timing.session.func_slow_1p08V_125C timed out after 5 s, see .../sta.log

3 Clock Trunk
-------------

The trunk is the net of the clock pin and every net on a path from it to a
partition clock pin. At a level with partitions, the nets that hang on those
and carry the ``CLOCK_TRUNK`` rule are trunk too, since the flow gives the
rule to the nets down to the top's first-level buffers, some of them behind
delay cells. Every wire segment of a trunk net, vias aside, must lie on
Metal4 or Metal5 and be at least twice the layer's minimum width, and each
offending segment is printed. Other tree nets with the rule are counted in
a note, and ``CHECK_TRUNK_NETS=ruled`` judges them as well.

On the top the check found 29 trunk nets, the same that the flow gave the
rule to: the pin's net, 21 nets behind the trunk buffers that lead to the
four partition pins, and 7 behind the delay cells in front of the region
buffers. On the routed top 20 of them fail, with 73 offending segments: 46
on Metal2 and 19 on Metal3 at 0.2 um, and 8 on Metal4 at 0.2 um at the
partition clock pins. Most are a few microns long at a buffer's pin. The
longest is 19.3 um on Metal3 from the clock pin at the west edge::

   FAIL clock_trunk.mrc_top.clk 2 segments, 2 off Metal4 Metal5 at 2x width, rule CLOCK_TRUNK
     offending clk Metal3 width 0.20 um length 19.30 um at (0.96 209.06) (20.26 209.26)
     offending clk Metal2 width 0.20 um length 1.04 um at (20.06 209.06) (20.26 210.10)
   FAIL clock_trunk.mrc_top.clktrunk_pin_0_net 5 segments, 4 off Metal4 Metal5 at 2x width, rule CLOCK_TRUNK
     offending clktrunk_pin_0_net Metal4 width 0.20 um length 1.78 um at (482.30 731.96) (482.50 733.74)

On the last routed channel (``make check-trunk-channel``)::

   FAIL clock_trunk.mrc_channel.clk 4 segments, 1 off Metal4 Metal5 at 2x width, rule CLOCK_TRUNK
     offending clk Metal3 width 0.20 um length 0.68 um at (474.62 531.20) (475.30 531.40)
   NOTE 149 further tree nets carry CLOCK_TRUNK: 1944 segments, 516 off Metal4 Metal5 at 2x width

The channel's trunk is its clock pin's net, 530 um on Metal4 at 0.4 um. The
offending segment is a jog on Metal3 in the via stack down to the root
buffer's input (``clkbuf_0_clk``). The previous routing of the same net had
a plain stack and passed. Of the 149 other nets with the rule, which run
from the root buffer to the leaf buffers, 125 fail when judged as trunk,
with 516 segments on Metal2 and Metal3 at 0.2 um, most a few microns at a
buffer's pin and the longest 33 um.

Bad input. The wire of ``clknet_2_2_0_clk`` was moved onto the clock pin's
net in a copy of an earlier database (``odb::dbWire_destroy`` on the pin
net's wire, then ``detach`` and ``attach`` of the other wire)::

   FAIL clock_trunk.mrc_channel.clk 10 segments, 3 off Metal4 Metal5 at 2x width, rule CLOCK_TRUNK
     offending clk Metal3 width 0.20 um length 1.64 um at (281.18 655.52) (282.82 655.72)
     offending clk Metal3 width 0.20 um length 5.96 um at (281.18 758.00) (287.14 758.20)
     offending clk Metal3 width 0.20 um length 0.68 um at (286.94 758.00) (287.62 758.20)
   check_trunk.tcl: 1 failures

A missing database printed ``FAIL clock_trunk.inputs missing database``, and
a limit of 0.3 s on the session printed ``FAIL clock_trunk.run openroad exit
124``.

4 Open Items
------------

- The routed top was timed with the flow's nominal SPEF at every corner,
  not with sign-off's extraction by corner.
- The trunk fails on both levels: 20 of the top's 29 trunk nets, and the
  channel's pin net by a 0.68 um Metal3 jog at the root buffer.
- Shift mode: the paths from ``rst_n`` into the sample FIFO fail setup, and
  the AXI4-Lite inputs fail hold at the fast corner by 42 ps.
- The scan simulation of the top takes over an hour in Icarus (4,097 s on
  the routed top), most of it in the random pattern.
- The hand-off netlist of the channel leaves out the antenna diodes that its
  SPEF names, so each SPEF read warns 150 times (nets) and 30 to 36 times
  (instances), and the diodes' capacitance is lost.

Later runs on the routed top
----------------------------

On the routed top of run ``top10_signoff_fixes``, with the partition's
netlist of run ``be11_trunk_fanout``, the scan check passed every chain
(24,153 flip-flops on 6 chains, 29,834 shifts in 3,691 s). The flat timing
check, with the parasitics of that top's whole sign-off run, passed every
item: setup +0.134 ns and hold +0.052 ns over both modes and corners, clock
insertion 2.744 ns at the latest register and skew 0.305 ns at the slow
corner.
