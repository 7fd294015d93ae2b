# ==============================================================================
# detail_place_post.tcl : clock gates released, supply pins connected
# ==============================================================================
# gate_place.tcl held each clock gate on its site while the other cells were
# legalized. The gates are released here, so that later stages may move them
# as they move any cell, and the cells that the stage added are connected to
# the supplies by the rules of the power grid script.

source $::env(MRC_ROOT)/flow/common/clock_gates.tcl

set released 0
foreach gate [mrc_clock_gates] {
  if {[$gate getPlacementStatus] eq "FIRM"} {
    $gate setPlacementStatus PLACED
    incr released
  }
}
puts "detail_place_post.tcl: $released clock gates released"

global_connect
