# ==============================================================================
# ties.tcl : tie cells moved off macro edges
# ==============================================================================
# A tie cell placed against a memory's pin edge had its output's Metal1 reach
# 0.11 um into the memory, where it touched the memory's inner Metal1 (two LVS
# faults at the memory's edge). Each tie cell that abuts the top or bottom
# edge of a macro moves one row away from it, and the detailed placer then
# legalizes the moved cells.

proc mrc_move_ties_off_macros {} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    foreach macro $macros {
      if {[$box xMax] <= [$macro xMin] || [$box xMin] >= [$macro xMax]} {
        continue
      }
      if {[$box yMax] == [$macro yMin]} {
        $inst setLocation [$box xMin] [expr {[$box yMin] - $height}]
      } elseif {[$box yMin] == [$macro yMax]} {
        $inst setLocation [$box xMin] [expr {[$box yMin] + $height}]
      } else {
        continue
      }
      incr moved
      break
    }
  }
  if {$moved > 0} {
    detailed_placement
  }
  puts "ties.tcl: $moved tie cells moved off macro edges"
  return $moved
}
