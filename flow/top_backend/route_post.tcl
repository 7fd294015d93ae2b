# ==============================================================================
# route_post.tcl : figures of the globally routed top
# ==============================================================================

source $::env(MRC_ROOT)/flow/common/report.tcl
source $::env(MRC_ROOT)/flow/backend/clock_report.tcl
source $::env(MRC_ROOT)/flow/top_backend/clock_figures.tcl

# Memory clock pins back to the constraints' own hold uncertainty
unset_clock_uncertainty -hold $::mrc_memory_clock_pins

# Overflowing tiles, from the router's congestion reports of this stage
set overflow 0
foreach report [glob -nocomplain [file join $::env(REPORTS_DIR) congestion.rpt] \
    [file join $::env(REPORTS_DIR) congestion_post_*.rpt]] {
  set channel [open $report r]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" $line]} {
      incr overflow
    }
  }
  close $channel
}
set figures [open [file join $::env(REPORTS_DIR) 5_1_grt_overflow.rpt] w]
puts $figures "overflow_tiles $overflow"
close $figures

# Trunk layers and rule, from the routing guides of each net with the rule.
# The net from the buffer beside each partition clock pin to the pin is the
# only one that may leave Metal4, over the last two rows.
set block [ord::get_db_block]
set tile [$block getGCellTileSize]
set off_layer {}
set ruled 0
set pin_runs 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  incr ruled
  set partition_pin 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "mrc_channel"} {
      set partition_pin 1
    }
  }
  set limit [expr {$partition_pin ? 3 * $tile : 2 * $tile}]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[[$guide getLayer] getName] ni {Metal4 Metal5} && [$box dx] + [$box dy] > $limit} {
      lappend off_layer [$net getName]
      break
    }
  }
  incr pin_runs $partition_pin
}
puts "route_post.tcl: $overflow overflowing tiles, $ruled nets with the clock rule ($pin_runs into partition pins), [llength $off_layer] with a wire guide off Metal4 and Metal5 [lrange $off_layer 0 4]"

mrc_report_clock 5_1_grt
mrc_report_hierarchy_clock 5_1_grt slow
mrc_report_stage 5_1_grt
