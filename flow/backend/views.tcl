# ==============================================================================
# views.tcl : hand-off views of the routed partition, one corner
# ==============================================================================
# Run once for each corner with CORNERS naming that corner alone. With several
# corners loaded, every timing view would get the slow clock-to-output.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(MRC_ROOT)/flow/backend/clock_report.tcl

set corner [lindex $::env(CORNERS) 0]
set views  $::env(MRC_VIEWS)
set name   $::env(DESIGN_NAME)
file mkdir $views
# The closing stage's database (flow/eco.mk)
read_db $::env(MRC_VIEWS_SOURCE)

# ------------------------------------------------------------------------------
# Parasitics of the corner
# ------------------------------------------------------------------------------
# The kit's extraction rules are nominal. The slow corner takes 12% more
# capacitance and the fast corner 12% less, which brackets the rules' spread.
set capacitance [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor $capacitance -gndc_factor $capacitance
write_spef $views/${name}_$corner.spef
read_spef $views/${name}_$corner.spef

# ------------------------------------------------------------------------------
# Constraints without port drivers and loads
# ------------------------------------------------------------------------------
# write_timing_model counts a port's driving cell into every arc from it, and
# the SDC's output load into every output's table on top of the top's own
# load, so the SDC's port environment is skipped while it is read.
rename set_driving_cell mrc_set_driving_cell
rename set_load mrc_set_load
proc set_driving_cell {args} {}
proc set_load {args} {}
set ::clock_tree_built 1
read_sdc $::env(MRC_BACKEND_SDC)
rename set_driving_cell ""
rename set_load ""
rename mrc_set_driving_cell set_driving_cell
rename mrc_set_load set_load
write_sdc -no_timestamp $views/${name}_$corner.sdc

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------
# The view counts from the partition's clock pin. Its delay arcs are nominal
# and its timing checks derated (flow/common/timing_model.tcl).
source $::env(MRC_ROOT)/flow/common/timing_model.tcl
set_clock_latency -source 0 [all_clocks]
mrc_write_timing_model ${name}_$corner $name $views/${name}_$corner.lib

# Figures of the corner
set figures [open $views/${name}_$corner.rpt w]
puts $figures "corner $corner"
puts $figures [format "%-18s %.3f" setup_ns [sta::worst_slack -max]]
puts $figures [format "%-18s %.3f" setup_tns_ns [sta::total_negative_slack -max]]
puts $figures [format "%-18s %.3f" hold_ns [sta::worst_slack -min]]
puts $figures [format "%-18s %.3f" hold_tns_ns [sta::total_negative_slack -min]]
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin is_register_clock]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts $figures [format "%-18s %.3f" latency_min_ns [lindex $arrivals 0]]
puts $figures [format "%-18s %.3f" latency_mean_ns $mean]
puts $figures [format "%-18s %.3f" latency_max_ns [lindex $arrivals end]]
foreach memory [mrc_memories] {
  set memory_arrival [mrc_pin_arrival $memory A_CLK]
  foreach register [mrc_read_registers $memory] {
    set skew [expr {abs($memory_arrival - [mrc_pin_arrival $register CLK])}]
    if {![info exists local] || $skew > $local} {
      set local $skew
    }
  }
}
puts $figures [format "%-18s %.3f" memory_local_skew_ns $local]
close $figures
report_checks -path_delay max -group_path_count 3 -digits 3 >> $views/${name}_$corner.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 >> $views/${name}_$corner.rpt

# ------------------------------------------------------------------------------
# Abstract and netlist, once
# ------------------------------------------------------------------------------
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  source $::env(MRC_ROOT)/flow/common/antenna_lef.tcl
  mrc_antenna_lef $views/$name.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/$name.v
}
puts "views.tcl: $corner views of $name in $views"
