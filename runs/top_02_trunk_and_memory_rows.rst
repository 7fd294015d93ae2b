Top 02: Drawn Trunk, Frame Memory Rows and Input Registers
==========================================================

1. Causes
---------

Three misses of ``top10_signoff_fixes`` came from the floorplan and the
placement, not from the router.

- The trunk check found 61 segments off Metal4 and Metal5, starting with
  19.3 um of Metal3 from the ``clk`` pin, which ``pins.tcl`` put on Metal3
  with the other pins.
- DRC found rule NW.b1 at the pin edge of each frame memory. The first row
  above a memory is mirrored and faces the memory with its n-well, which
  left 0.825 um of p-well (y 199.125 to 199.95) against 1.8 um.
- ``A_DIN[19]`` of the third frame memory read 0.633 ns against the
  memory's Liberty limit of 0.595 ns. The memory's address and data
  registers had been placed with their sources, up to 1.7 mm from the
  pins, and a repair buffer 225 um away drove the pin.

::

   FAIL clock_trunk.mrc_top.clk 2 segments, 2 off Metal4 Metal5 at 2x width, rule CLOCK_TRUNK
   offending clk Metal3 width 0.20 um length 19.30 um at (0.96 209.06) (20.26 209.26)
   u_frame_store.g_memory[0].memory_addr[0]$_DFFE_PN0P_ at (1880, 328) um, its memory from x 90 to 875 um

2. Fixes
--------

- ``clk`` is placed on Metal5 at the trunk's width (0.40 by 1.20 um), and the
  trunk is drawn before routing (run record Back End 04). At
  the top, ``route_pre.tcl`` first moves any trunk cell whose pins lie under
  a TopMetal1 strap along its row, since the strap's via stacks close every
  rail crossing to a Metal4 drop there. Ten cells moved by 0.48 to 3.36 um.
  The partition clock pins get no antenna diode, because the drawn trunk
  reaches them from a buffer two rows away.
- ``macros.tcl`` cuts the mirrored row above each frame memory back to 2.4 um
  (5 sites) clear of the memory's sides, and the read registers take the
  next two rows.
- ``memory_registers.tcl`` fixes the 75 address, data, write and enable
  registers of each memory in the three rows beyond its read registers, in
  pin order, before global placement (300 registers in all).

3. Results
----------

The top was rebuilt from synthesis on the partition views of
``be12_trunk_drawn`` (run ``top12_trunk_drawn``). The flow's figures are
listed in the following table.

==============================  ===================  ===================
Figure                          top10_signoff_fixes  top12_trunk_drawn
==============================  ===================  ===================
trunk segments off the rule     61                   0
trunk nets drawn                n/a                  29, 7,758.8 um
global route overflow           0                    0
detailed route violations       0                    0
worst input driver distance     225 um (buffer)      56 um (hold delay)
memory inputs driven by buffer  66 of 75 (memory 0)  0 of 300
cells after routing             64,457               64,482 (grt)
global placement, wall time     n/a                  12 min 51 s
clock tree, wall time           n/a                  4 min 18 s
global route, wall time         n/a                  4 min 16 s
detailed route, wall time       n/a                  17 min 43 s
==============================  ===================  ===================

::

   trunk_route.tcl: 29 trunk nets drawn, 7758.8 um on Metal4 and Metal5
   route_post.tcl: 0 overflowing tiles, 29 nets with the clock rule (4 into partition pins), 0 with a wire guide off Metal4 and Metal5
   [INFO DRT-0199]   Number of violations = 0.
   trunk_route.tcl: 29 trunk nets turned back into ordinary wiring
   PASS clock_trunk.mrc_top.clk 2 segments, 0 off Metal4 Metal5 at 2x width, rule CLOCK_TRUNK
   check_trunk.tcl: 0 failures

The first three attempts of this run stopped in global route, each on a
case that the drawing script met for the first time: a spine blocked by the
grid's via stacks under a strap, a trunk cell that could not leave one, and
the antenna diode at a partition clock pin. Each fix above is the answer to
one of them.

4. Sign-Off of top12 and the Repeat top13
-----------------------------------------

The whole sign-off run of ``top12_trunk_drawn`` was started at once. Its
timing passed at every corner and mode (setup +0.161 ns at the slow corner,
hold +0.058 ns in shift mode at the fast corner, from the command's own
``sta.tsv``), and so did ``parasitics``, ``antenna`` and ``grid``. ``routing`` failed on two cuts.

::

   FAIL  routing      5 of 6 items passed, 706 s
           fail rules/Cut_Short/Via4: 2 in .../routing/violations.txt: clktrunk_e_1_net at 2951.040 462.840 um, clktrunk_w_1_net at 979.680 459.480 um

Both nets feed two buffers stacked in adjacent rows at the same x, so both
drops left the spine at the same point, each with its own Via4. The drawing
script now keeps the drops of a net at least a track (0.48 um) apart. The
partition's one trunk net is drawn exactly as before. ``top13_drop_columns``
repeats the top from global route with that revision.

``top13_drop_columns`` ran from the tree database of ``top12`` at six
threads in place of eight. Detailed routing ended with 0 violations after
one round of antenna repair (8 nets), and the trunk check passes, with the
two nets of the cut shorts now dropping in separate columns.

::

   PASS clock_trunk.mrc_top.clktrunk_e_1_net 4 segments, 0 off Metal4 Metal5 at 2x width, rule CLOCK_TRUNK
   PASS clock_trunk.mrc_top.clktrunk_w_1_net 3 segments, 0 off Metal4 Metal5 at 2x width, rule CLOCK_TRUNK
   check_trunk.tcl: 0 failures

A whole sign-off run of ``top13`` was not made. Only its ``routing`` check
was started, and its result is given below if it ended before this record
was committed.

::

   FAIL  routing      5 of 7 items passed, 242 s
           fail rules/Metal_Spacing/Metal4: 2 in .../routing/violations.txt: clktrunk_e_1_net at 2951.280 459.480 um, clktrunk_w_1_net at 979.920 459.480 um

The cut shorts are gone, but the two drops now stand one track apart, and
0.08 um between two 0.40 um wires of one net breaks the Metal4 spacing. The
drawing script now keeps a net's drops two tracks (0.96 um) apart. No run
has used that revision yet.
