# ==============================================================================
# macros.tcl : partition row and frame memory row of the top
# ==============================================================================
# The four partitions stand in a row along the north edge of the core, u_chan0
# at the west, 40 um apart. Each frame memory lies below its partition, flush
# with the south edge, mirrored (MX) so that its pins face north into the
# logic band. The channels between partitions hold no cells, and the memory
# row keeps no cells beside the memories either: its gaps are 201 um wide
# with no pins on their edges, so cells there would sit away from every pin
# that they serve. Both are hard placement blockages.

set partition_master mrc_channel
set memory_master    RM_IHPSG13_1P_512x64_c2_bm_bist
set site_um          0.48
set channel_um       $::env(PARTITION_CHANNEL)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc instances_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc blockage {block dbu x0 y0 x1 y1} {
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

set partitions [instances_of $block $partition_master]
set memories   [instances_of $block $memory_master]
if {[llength $partitions] != 4 || [llength $memories] != 4} {
  error "macros.tcl: expected 4 partitions and 4 frame memories, found [llength $partitions] and [llength $memories]"
}

# Partition row along the north edge
set part_width  [expr {[[[lindex $partitions 0] getMaster] getWidth] / double($dbu)}]
set part_height [expr {[[[lindex $partitions 0] getMaster] getHeight] / double($dbu)}]
set part_y [expr {$core_y1 - $part_height}]
set index 0
foreach inst $partitions {
  set x [expr {$core_x0 + $index * ($part_width + $channel_um)}]
  place_macro -macro_name [$inst getName] -location [list $x $part_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  if {$index > 0} {
    blockage $block $dbu [expr {$x - $channel_um}] $part_y $x $core_y1
  }
  incr index
}

# Frame memories below their partitions, pins facing north
set memory_width  [expr {[[[lindex $memories 0] getMaster] getWidth] / double($dbu)}]
set memory_height [expr {[[[lindex $memories 0] getMaster] getHeight] / double($dbu)}]
set index 0
foreach inst $memories {
  set part_x [expr {$core_x0 + $index * ($part_width + $channel_um)}]
  set x [expr {$core_x0 + round(($part_x - $core_x0 + ($part_width - $memory_width) / 2) / $site_um) * $site_um}]
  place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation MX -exact
  $inst setPlacementStatus FIRM
  incr index
}
set row_um 3.78
set band_top [expr {$core_y0 + ceil($memory_height / $row_um) * $row_um}]
blockage $block $dbu $core_x0 $core_y0 $core_x1 $band_top

# ------------------------------------------------------------------------------
# Rows along the memory pin edges
# ------------------------------------------------------------------------------
# A mirrored row faces its n-well down. Above a frame memory, whose n-well
# reaches 0.225 um past its north edge, that left 0.825 um of p-well against
# the 1.8 um of rule NW.b1. The first row above each memory is cut back to
# clear the memory by 5 sites on either side, when it is mirrored, and the
# memory's registers take the rows above it.
set clearance [expr {round(5 * $site_um * $dbu)}]
set cut_rows 0
foreach inst $memories {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row getOrient] ne "MX" || [$row_box yMin] < [$box yMax] ||
        [$row_box yMin] >= [$box yMax] + round($row_um * $dbu) ||
        [$row_box xMax] <= [$box xMin] - $clearance || [$row_box xMin] >= [$box xMax] + $clearance} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set last_x [expr {$origin_x + [$row getSiteCount] * $site_width}]
    set orient [$row getOrient]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    set left_sites [expr {([$box xMin] - $clearance - $origin_x) / $site_width}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient $direction $left_sites $site_width
    }
    set right_x [expr {$origin_x + (([$box xMax] + $clearance - $origin_x + $site_width - 1) / $site_width) * $site_width}]
    set right_sites [expr {($last_x - $right_x) / $site_width}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $right_x $origin_y $orient $direction $right_sites $site_width
    }
    incr cut_rows
  }
}
if {$cut_rows != [llength $memories]} {
  error "macros.tcl: cut $cut_rows rows above [llength $memories] frame memories"
}

puts [format "macros.tcl: partitions %.2f x %.2f at y %.2f, memories at y %.2f, gaps %.2f um" \
  $part_width $part_height $part_y $core_y0 [expr {$part_width + $channel_um - $memory_width}]]
