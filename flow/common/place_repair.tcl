# ==============================================================================
# place_repair.tcl : setup repair of the placed design at both corners
# ==============================================================================
# Runs after detailed placement with both corners loaded, so each repair move
# is judged at the slow and the fast corner. Hold is repaired once the clock
# tree exists. The result is the placed database of the stage.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(MRC_ROOT)/flow/common/report.tcl
load_design 3_5_place_dp.odb 2_floorplan.sdc
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Before
mrc_report_stage 3_5_place_dp

# Repair
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin 0.05 \
  -match_cell_footprint -verbose
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
# No second mirroring pass here. The placer's mirroring pass, run on the
# repaired placement, chose MX or R180 for one cell of the top by the
# process's environment alone (run record Release 1.0.2, section 6), so two
# builds of one commit gave two tops. The placement legalized here keeps
# the orientations of the detailed placement step, whose mirroring pass
# gave the same result in every environment tried.
check_placement -verbose
global_connect
estimate_parasitics -placement

# After
mrc_report_stage 3_place
write_db $::env(RESULTS_DIR)/3_place.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/3_place.sdc
