# ==============================================================================
# route_pre.tcl : trunk layers, reserves and memory hold for routing
# ==============================================================================

# ------------------------------------------------------------------------------
# Trunk layers
# ------------------------------------------------------------------------------
# The router applies the clock layer range to clock nets that drive no
# register, which are exactly the trunk nets that carry the clock rule. The
# leaves keep every signal layer to reach the register pins.
set_routing_layers -clock Metal4-Metal5

# ------------------------------------------------------------------------------
# Reserves of the horizontal layers
# ------------------------------------------------------------------------------
# The channel between the two buffer memories holds both memories' address,
# data and read registers, and every one of their nets enters it through its
# west mouth on the horizontal layers. In a 16-row channel, filled to 0.7 of
# its area, 54 tiles there overflowed with half of Metal3 reserved. Region adjustments can only
# lower capacity, so the Metal3 reserve is lowered everywhere, where the
# layer is 31% used.
set_global_routing_layer_adjustment Metal3 0.30

# The trunk nets that feed the channel's leaves pass the same mouth on
# Metal5. With 15% of Metal5 reserved, the router took the clock rule off four
# of them and moved parts onto Metal3. Metal5 is 5% used, so it keeps 5%.
set_global_routing_layer_adjustment Metal5 0.05

# ------------------------------------------------------------------------------
# Reports of an earlier run
# ------------------------------------------------------------------------------
# The router writes congestion reports only where it finds congestion, so the
# reports of an earlier run are removed before they can be read as this one's.
file delete {*}[glob -nocomplain [file join $::env(REPORTS_DIR) congestion*.rpt]]

# ------------------------------------------------------------------------------
# Clock buffers held in place
# ------------------------------------------------------------------------------
# Repair legalizes cells after routing and reroutes the nets of moved cells.
# The incremental router ignores the clock layer range, so a moved clock
# buffer put 400 um of its trunk net on Metal3. The tree's buffers are fixed
# for this step.
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
puts "route_pre.tcl: $fixed clock buffers fixed"

# ------------------------------------------------------------------------------
# Memory input hold
# ------------------------------------------------------------------------------
# The routed parasitics at the fast corner read the memories' address hold
# 0.16 ns worse than this step's estimate did. The repair here therefore sees
# 0.15 ns more hold uncertainty at the memory clock pins, which route_post.tcl
# removes again before the constraints are written.
set ::mrc_memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::mrc_memory_clock_pins [get_pins "[get_full_name [get_cells [$inst getName]]]/A_CLK"]
  }
}
set_clock_uncertainty -hold [expr {0.05 + 0.15}] $::mrc_memory_clock_pins

# ------------------------------------------------------------------------------
# Clock trunk
# ------------------------------------------------------------------------------
# The trunk of a partition is the net from the clock pin to the root buffer.
source $::env(MRC_ROOT)/flow/common/trunk_route.tcl
set clk_net [[[ord::get_db_block] findBTerm clk] getNet]
set entry_inst [lindex [lmap iterm [$clk_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  $iterm getInst
}] 0]
set entry_net [[$entry_inst findITerm X] getNet]
mrc_trunk_route [list $clk_net $entry_net]
