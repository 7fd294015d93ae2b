# ==============================================================================
# route_detail_pre.tcl : antenna margin for the router's repair
# ==============================================================================

source $::env(MRC_ROOT)/flow/common/antenna_margin.tcl
mrc_antenna_margin_set
