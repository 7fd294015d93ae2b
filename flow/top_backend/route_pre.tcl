# ==============================================================================
# route_pre.tcl : trunk layers, antenna cells and memory hold for routing
# ==============================================================================

# ------------------------------------------------------------------------------
# Layers and reserves
# ------------------------------------------------------------------------------
# The project's reserves, then the clock layer range. The router applies it to
# clock nets that drive no register, which are the trunk nets with the rule.
source $::env(MRC_ROOT)/flow/common/fastroute.tcl
set_routing_layers -clock Metal4-Metal5

# ------------------------------------------------------------------------------
# Reports of an earlier run
# ------------------------------------------------------------------------------
# The router writes congestion reports only where it finds congestion.
file delete {*}[glob -nocomplain [file join $::env(REPORTS_DIR) congestion*.rpt]]

# ------------------------------------------------------------------------------
# Antenna cells at the partition edges
# ------------------------------------------------------------------------------
# The partition's abstract states no antenna areas, so the router cannot see
# the gates behind its inputs, nor the long wires that its outputs drive into
# the top's gates. Each partition input and each gate that a partition output
# drives gets an antenna diode beside its pin.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc add_diode {block master iterm index} {
  set box [$iterm getBBox]
  set inst [odb::dbInst_create $block $master antenna_partition_$index]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {[$box yMin] - [$master getHeight]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$iterm getNet]
}

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "mrc_channel"} {
    continue
  }
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      add_diode $block $diode_master $iterm $diodes
      incr diodes
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$inst eq $partition || ![$load isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      set box [$load getBBox]
      set diode [odb::dbInst_create $block $diode_master antenna_partition_$diodes]
      $diode setLocation [$box xMax] [[$inst getBBox] yMin]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr diodes
    }
  }
}
global_connect
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
puts "route_pre.tcl: $diodes antenna cells at partition inputs and at gates driven by partitions"

# ------------------------------------------------------------------------------
# Clock trunk
# ------------------------------------------------------------------------------
# Every net that carries the trunk rule, from the clock pin to the partition
# pins and the first-level buffers
source $::env(MRC_ROOT)/flow/common/setup.tcl
source $::env(MRC_ROOT)/flow/common/trunk_route.tcl
set rule [$block findNonDefaultRule $::mrc_grade(trunk_rule)]
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $rule} {
    lappend trunk_nets $net
  }
}
mrc_trunk_route $trunk_nets

# ------------------------------------------------------------------------------
# Memory input hold
# ------------------------------------------------------------------------------
# As in the partition, the routed parasitics at the fast corner read the
# memories' address hold worse than this step's estimate. The repair here
# sees 0.15 ns more hold uncertainty at the memory clock pins, which
# route_post.tcl removes again.
set ::mrc_memory_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend ::mrc_memory_clock_pins [get_pins "[get_full_name [get_cells [$inst getName]]]/A_CLK"]
  }
}
set_clock_uncertainty -hold [expr {0.05 + 0.15}] $::mrc_memory_clock_pins
