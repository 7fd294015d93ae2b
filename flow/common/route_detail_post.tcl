# ==============================================================================
# route_detail_post.tcl : clock trunk and antenna ratios restored
# ==============================================================================

source $::env(MRC_ROOT)/flow/common/trunk_route.tcl
if {![mrc_trunk_restore]} {
  error "route_detail_post.tcl: no trunk net planned before routing"
}

# The kit's antenna ratios, before the final check and the database
mrc_antenna_margin_restore
