# ==============================================================================
# macros.tcl : buffer memory stack at the channel's north edge
# ==============================================================================
# The two buffer memories stand in the north-east corner of the core, the
# buf_ read port being toward the east. The upper one is in R0 with its pins
# facing south, the lower one mirrored (MX) with its pins facing north, so both
# pin rows face a shared channel of whole rows that holds their address, data
# and read registers. The sides without pins get a halo of two rows as
# placement blockage. Memory pins are not on a common pitch, so the origins are
# put on the site and row grid.

set memory_master   RM_IHPSG13_1P_512x32_c2_bm_bist
set site_um         0.48
set row_um          3.78
# The shared channel takes 20 rows (75.6 um), more than the plan's 60 um. Its
# west mouth carries every net of both memories, and with 16 rows the trial
# global route overflowed there (117 edges on Metal2, Metal3 and Metal5).
set channel_rows    20
set halo_um         [expr {2 * $row_um}]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Memories by master, in name order
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $memory_master} {
    lappend memories $inst
  }
}
set memories [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $memories]
if {[llength $memories] != 2} {
  error "macros.tcl: expected two $memory_master instances, found [llength $memories]"
}
lassign $memories upper lower
set master [$upper getMaster]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# East edge flush with the core on the site grid
set x [expr {$core_x0 + floor(($core_x1 - $core_x0 - $width) / $site_um) * $site_um}]

# Upper memory below the north edge, its south edge 0.60 um above a row
# boundary; the lower memory's north edge stands 0.60 um below one likewise.
# Three rules bind at the pin edge, where the row on the boundary faces the
# memory with its Metal1 rail and its n-well:
# - The rail reaches 0.22 um past the boundary and is 0.44 um wide, and the
#   memory's Metal1 along its pin edge is wider than 0.3 um too, so rule M1.e
#   asks 0.22 um between them: the edge stands at least 0.44 um off. On the
#   boundary itself the rail touched the memory's inner Metal1 (two LVS
#   faults at each memory's pin edge).
# - The memory's n-well reaches 0.225 um past its pin edge and the row's
#   0.39 um past the boundary. Up to 0.615 um off they merge; further off,
#   rule NW.b1 asks 1.8 um of p-well between them, which 0.84 um broke.
# - The memory's Metal2 pins reach 0.26 um in from the edge. At 0.60 um they
#   hold the routing track two tracks (0.84 um) above the boundary.
# 0.60 um leaves the rail 0.38 um clear of the memory and the n-wells
# 0.015 um of overlap.
set rail_clear_um   0.60
set upper_row [expr {$core_y0 + floor(($core_y1 - $core_y0 - $height - $rail_clear_um) / $row_um) * $row_um}]
set upper_y [expr {$upper_row + $rail_clear_um}]
set channel_um [expr {$channel_rows * $row_um + 2 * $rail_clear_um}]
set lower_top [expr {$upper_y - $channel_um}]
set lower_y [expr {$lower_top - $height}]

place_macro -macro_name [$upper getName] -location [list $x $upper_y] -orientation R0 -exact
place_macro -macro_name [$lower getName] -location [list $x $lower_y] -orientation MX -exact
foreach inst $memories {
  $inst setPlacementStatus FIRM
}

# Halos on the sides without pins
proc blockage {block dbu x0 y0 x1 y1} {
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
set west_x [expr {$x - $halo_um}]
blockage $block $dbu $west_x $upper_y $x $core_y1
blockage $block $dbu $west_x [expr {$lower_y - $halo_um}] $x $lower_top
blockage $block $dbu $west_x [expr {$lower_y - $halo_um}] $core_x1 $lower_y

puts [format "macros.tcl: %s R0 at (%.2f %.2f), %s MX at (%.2f %.2f), channel %.2f um" \
  [$upper getName] $x $upper_y [$lower getName] $x $lower_y $channel_um]
