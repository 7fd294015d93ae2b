# ==============================================================================
# cts_pre.tcl : memory clock pins set aside before the tree
# ==============================================================================
# The tree builder would give the buffer memories a macro tree of their own,
# balanced only coarsely against the registers. Their clock pins are taken off
# the clock net here and joined to the leaves of their read registers once
# the register tree is built (cts_post.tcl).

set block [ord::get_db_block]
set ::mrc_memory_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "cts_pre.tcl: [$inst getName] has no clock net"
  }
  lappend ::mrc_memory_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
if {![llength $::mrc_memory_clocks]} {
  error "cts_pre.tcl: no buffer memory found"
}
puts "cts_pre.tcl: clock pins of [llength $::mrc_memory_clocks] memories set aside"
