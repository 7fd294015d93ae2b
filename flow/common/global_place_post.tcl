# ==============================================================================
# global_place_post.tcl : scan chains, clock gates and released registers
# ==============================================================================

source $::env(MRC_ROOT)/flow/common/scan_stitch.tcl

# The read registers were fixed at their memory pins for global placement.
# Resizing and legalization may now move them a few sites.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "global_place_post.tcl: $released fixed registers released"

# The clock gates, held on their sites until detailed placement is done
source $::env(MRC_ROOT)/flow/common/gate_place.tcl

global_connect
