# ==============================================================================
# corner_check.tcl : slack of a stage's database at one corner
# ==============================================================================
# Run with CORNERS naming one corner and MRC_STAGE naming the database stem.
# With two corners in one session the timer mixes them in the source latency
# of the gated AXI clock, so the flow's own reports of paths into aclk
# registers are wrong at both corners. This session holds one corner.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(MRC_ROOT)/flow/common/report.tcl
source $::env(MRC_ROOT)/flow/top_backend/clock_figures.tcl

set stage  $::env(MRC_STAGE)
set corner [lindex $::env(CORNERS) 0]
load_design $stage.odb $stage.sdc
set ::clock_tree_built 1
read_sdc $::env(MRC_TOP_SDC)
# Routed databases are extracted, the others estimated from placement
if {[string match 6_* $stage] || $stage eq "5_route"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}

set file [file join $::env(REPORTS_DIR) ${stage}_${corner}_corner.rpt]
set out [open $file w]
puts $out "stage $stage, corner $corner alone"
puts $out [format "%-12s %s" wns [mrc_figure [sta::worst_slack -max]]]
puts $out [format "%-12s %s" tns [mrc_figure [sta::total_negative_slack -max]]]
puts $out [format "%-12s %s" hold [mrc_figure [sta::worst_slack -min]]]
puts $out [format "%-12s %s" hold_tns [mrc_figure [sta::total_negative_slack -min]]]
close $out
report_checks -path_delay max -group_path_count 5 -format end >> $file
report_checks -path_delay min -group_path_count 5 -format end >> $file
report_checks -path_delay max -digits 3 >> $file
report_checks -path_delay min -digits 3 >> $file
mrc_report_hierarchy_clock ${stage}_$corner [dict get {slow slow fast fast typ typ} $corner]
puts "corner_check.tcl: $stage at $corner: setup [mrc_figure [sta::worst_slack -max]] ns, hold [mrc_figure [sta::worst_slack -min]] ns, figures in $file"
