# ==============================================================================
# pdn.tcl : top power grid
# ==============================================================================
# Metal1 followpins feed the strip's rows and TopMetal1 straps run north to
# south across the strip and through the channels between partitions.
# TopMetal2 straps run east to west over the whole die and are the block's
# supply pins, with no core ring. Over each frame memory a Metal5 grid crosses
# its upright Metal4 supply pins, as in the partition. Each partition's
# TopMetal1 pins are joined from the TopMetal2 straps above them.

# Rows along the partitions' south edges
# A row whose top edge meets a partition's south edge puts its Metal1 rail and
# its cells' rails 0.145 um into the partition's Metal1 obstruction, a short
# at sign-off. That row is removed before the grid is built.
set block [ord::get_db_block]
set halo [expr {round(0.42 * [$block getDbUnitsPerMicron])}]
set removed_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mrc_channel"} {
      continue
    }
    set edge [$inst getBBox]
    if {[$box yMax] > [$edge yMin] - $halo && [$box yMin] < [$edge yMin] &&
        [$box xMin] < [$edge xMax] && [$box xMax] > [$edge xMin]} {
      odb::dbRow_destroy $row
      incr removed_rows
      break
    }
  }
}
puts "pdn.tcl: $removed_rows rows along the partitions' south edges removed"

# Global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# TopMetal1 straps in pairs, one pair in each plain channel between the
# partitions. Only there do the TopMetal2 straps over the partition row meet
# the strip's grid, and with evenly spread straps one net had no strap in any
# channel (its partition grid was left unconnected, PSM-0069). The pitch is a
# twenty-sixth of the partition repeat, so the pairs of every channel line up.
# At a thirteenth, the Metal1 rails between straps dropped 3.2% at the slow
# corner at the west end of the strip, with the flow's default activity.
lassign $::env(PARTITION_SIZE) partition_width partition_height
set channel_width $::env(PARTITION_CHANNEL)
set strap_width 2.20
set strap_gap   10.0
set repeat      [expr {$partition_width + $channel_width}]
set pitch       [expr {round($repeat / 26.0 / 0.005) * 0.005}]
set pair_centre [expr {$partition_width + $channel_width / 2.0}]
set first       [expr {$pair_centre - ($strap_gap + $strap_width) / 2.0}]
set offset      [expr {round(fmod($first, $pitch) / 0.005) * 0.005}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_gap \
  -pitch $pitch -offset $offset -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal2 -width 4.00 -pitch 75.60 -offset 18.90
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Frame memories
define_pdn_grid -name memory -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist \
  -grid_over_boundary -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid memory -layer Metal5 -width 1.60 -pitch 15.12 -offset 3.78
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

# Partitions, joined from TopMetal2
define_pdn_grid -name partition -macro -cells mrc_channel -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
