# ==============================================================================
# memory_registers.tcl : frame memory registers fixed at their pins
# ==============================================================================

source $::env(MRC_ROOT)/flow/common/read_registers.tcl

# ------------------------------------------------------------------------------
# Input registers
# ------------------------------------------------------------------------------
# The address, write data, write and enable registers of each frame memory
# drive its pins directly. Left to the placer they gathered with their
# sources, up to 1.7 mm away, and a repair buffer 225 um from a data pin left
# its slew over the memory's own limit. They are dealt in pin order to the
# three rows beyond the read registers, and released with them after global
# placement.
proc mrc_input_registers {memory} {
  set registers {}
  foreach iterm [$memory getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^A_(DIN|ADDR|WEN|MEN)} $pin] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    foreach driver [[$iterm getNet] getITerms] {
      set inst [$driver getInst]
      if {[$driver isOutputSignal] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
        lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
      }
    }
  }
  return [lsort -integer -index 0 $registers]
}

# Free rows over a memory's pin edge, nearest first
proc mrc_pin_edge_rows {block memory} {
  set box [$memory getBBox]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax] || [$row_box yMin] < [$box yMax]} {
      continue
    }
    lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] $row]
  }
  return [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
}

set block [ord::get_db_block]
set placed 0
foreach memory [$block getInsts] {
  if {[[$memory getMaster] getName] ne $::env(FRAME_SRAM)} {
    continue
  }
  if {[$memory getOrient] ne "MX"} {
    error "memory_registers.tcl: [$memory getName] is not mirrored, so its pins do not face north"
  }
  set registers [mrc_input_registers $memory]
  if {[llength $registers] < 70} {
    error "memory_registers.tcl: only [llength $registers] input registers found at [$memory getName]"
  }
  set rows [lrange [mrc_pin_edge_rows $block $memory] 2 4]
  set ends [lmap row $rows {[$row getBBox] xMin}]
  set slot 0
  foreach entry $registers {
    lassign $entry pin_x inst
    set row [lindex $rows $slot]
    set site [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set width [[$inst getMaster] getWidth]
    set x [expr {max($pin_x - $width / 2, [lindex $ends $slot])}]
    set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
    if {$x + $width > [[$row getBBox] xMax]} {
      error "memory_registers.tcl: the input registers of [$memory getName] do not fit in three rows"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lset ends $slot [expr {$x + $width}]
    set slot [expr {($slot + 1) % [llength $rows]}]
    incr placed
  }
}
puts "memory_registers.tcl: $placed input registers fixed at the frame memory pins"
