# ==============================================================================
# route_detail_post.tcl : clock trunk back to ordinary wiring
# ==============================================================================

source $::env(MRC_ROOT)/flow/common/trunk_route.tcl
if {![mrc_trunk_restore]} {
  error "route_detail_post.tcl: no trunk net planned before routing"
}
