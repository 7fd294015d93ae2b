# ==============================================================================
# pdn_post.tcl : no supply via stacks at the buffer memories' pin edges
# ==============================================================================
# Sourced after the power grid is built (POST_PDN_TCL). The row boundary
# nearest each buffer memory's pin edge stands 0.60 um from it (macros.tcl),
# and the grid can stack vias from its rail to TopMetal1 under each
# TopMetal1 strap that crosses the memory. Their pads on Metal2 to Metal5
# stand across the columns in which the wires of the memory's pins come
# down: with the memory 0.84 um off, detailed routing left 19 shorts and
# spacing faults on Metal2 against them. Every supply via within 1.5 um of
# a pin edge, across the memory's width, is removed, and so is every supply
# shape that lies wholly in that band, the stacks' Metal5 pads, which would
# float. That takes the stacks of the nearest rail only (the next one is
# 4.38 um from the edge); the rail itself and the TopMetal1 straps reach
# beyond the band and stay, and the rail is fed through its stacks beyond
# the memory's west edge.

set memory_master RM_IHPSG13_1P_512x32_c2_bm_bist
set band_um       1.5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band  [expr {round($band_um * $dbu)}]

# Band of each memory along its pin edge: {x0 y0 x1 y1}. Unmirrored the pins
# face south, mirrored (MX) north.
set bands {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $memory_master} {
    continue
  }
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 { lappend bands [list [$box xMin] [expr {[$box yMin] - $band}] [$box xMax] [$box yMin]] }
    MX { lappend bands [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $band}]] }
    default { error "pdn_post.tcl: [$inst getName] is [$inst getOrient], expected R0 or MX" }
  }
}
if {[llength $bands] != 2} {
  error "pdn_post.tcl: expected two $memory_master instances, found [llength $bands]"
}

array set removed {0 0 1 0}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set via [$sbox isVia]
      foreach area $bands {
        lassign $area x0 y0 x1 y1
        if {$via} {
          set hit [expr {[$sbox xMax] > $x0 && [$sbox xMin] < $x1 && [$sbox yMax] > $y0 && [$sbox yMin] < $y1}]
        } else {
          set hit [expr {[$sbox xMin] >= $x0 && [$sbox xMax] <= $x1 && [$sbox yMin] >= $y0 && [$sbox yMax] <= $y1}]
        }
        if {$hit} {
          odb::dbSBox_destroy $sbox
          incr removed($via)
          break
        }
      }
    }
  }
}
puts "pdn_post.tcl: removed $removed(1) supply vias and $removed(0) pads within $band_um um of the buffer memories' pin edges"

# Every supply shape must still reach the grid; the power grid check stops
# the stage otherwise (PSM-0069)
check_power_grid -net VDD
check_power_grid -net VSS
