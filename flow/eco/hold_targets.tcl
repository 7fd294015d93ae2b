# ==============================================================================
# hold_targets.tcl : hold misses of one mode at one corner
# ==============================================================================
# The closing stage repairs hold in the functional mode at the fast corner.
# This session reads the routed database, one corner's sign-off parasitics
# and one mode's SDC, and lists each endpoint that misses hold there, for
# eco.tcl, as sign-off times that scene alone.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(MRC_ROOT)/flow/eco/figures.tcl
read_db $::env(MRC_ECO_SOURCE)
read_spef [file join $::env(MRC_ECO_PARASITICS) [dict get $::mrc_eco_corners $::env(MRC_ECO_HOLD_CORNER)].spef]

# As read by sign-off
set ::clock_tree_built 1
set flow_markers {}
foreach name {SCRIPTS_DIR PLATFORM_DIR} {
  lappend flow_markers $name $::env($name)
  unset ::env($name)
}
read_sdc $::env(MRC_ECO_MODE_SDC)
array set ::env $flow_markers
set_propagated_clock [all_clocks]

# Endpoints below the margin
set channel [open $::env(MRC_ECO_HOLD_TARGETS) w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(MRC_ECO_HOLD_MARGIN)] {
  puts $channel [format "%s\t%.4f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  incr count
}
close $channel
puts "hold_targets.tcl: $count endpoints below $::env(MRC_ECO_HOLD_MARGIN) ns in [file tail $::env(MRC_ECO_MODE_SDC)] at the $::env(MRC_ECO_HOLD_CORNER) corner"
