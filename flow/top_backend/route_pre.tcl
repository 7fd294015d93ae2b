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
# The partition's abstract gives the gate area behind each input and the
# diffusion behind each output, but a top gate that a partition output drives
# over Metal2 or Metal3 reaches that diffusion only at the Metal4 pin. Each
# such gate gets an antenna diode beside its pin, and so does each partition
# input, which leaves margin for the partition's own wires behind it. The
# clock pin is left out: its net is part of the drawn trunk, 0.4 um of Metal4
# and Metal5 over two rows from a buffer, and has no room for a diode under
# its via stack.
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
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] ne "NULL"} {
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

# ------------------------------------------------------------------------------
# Trunk cells clear of the grid's via stacks
# ------------------------------------------------------------------------------
# The trunk is every net that carries the trunk rule, from the clock pin to
# the partition pins and the first-level buffers. The grid's via stacks from
# the rails to each TopMetal1 strap close every rail crossing to a Metal4
# drop within the strap. A trunk cell whose pins all lie there could not be
# reached from a spine in another row, so it moves along its row, a site at a
# time, until each of its trunk pins has a point with a free column of Metal4
# across the rails of its row. The straps run the full height, so such a
# column is free across every other rail too. The legalization below moves the other
# cells out of its way.
source $::env(MRC_ROOT)/flow/common/setup.tcl
source $::env(MRC_ROOT)/flow/common/trunk_route.tcl
set rule [$block findNonDefaultRule $::mrc_grade(trunk_rule)]
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $rule} {
    lappend trunk_nets $net
  }
}
set vias [mrc_trunk_vias]
mrc_trunk_obstacles

proc column_free {inst vias} {
  set column [mrc_trunk_um 4.0]
  set half [mrc_trunk_um 0.20]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    set free 0
    foreach point [mrc_trunk_access $iterm $vias] {
      lassign $point x y via1
      set shapes [list [list Metal4 [expr {$x - $half}] [expr {$y - $column}] [expr {$x + $half}] [expr {$y + $column}]]]
      foreach via [list $via1 trunk_via2 trunk_via3] {
        lappend shapes {*}[mrc_trunk_via_shapes [dict get $vias $via] $x $y]
      }
      if {[mrc_trunk_fits $shapes [list [$net getName]]]} {
        set free 1
        break
      }
    }
    if {!$free} {
      return 0
    }
  }
  return 1
}

proc blocked_site {inst} {
  set box [$inst getBBox]
  set inside 0
  foreach row [[ord::get_db_block] getRows] {
    set area [$row getBBox]
    if {[$area yMin] == [$box yMin] && [$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 1
  }
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] ne "FIRM" || [[$other getMaster] isBlock]} {
      continue
    }
    set area [$other getBBox]
    if {[$area xMin] < [$box xMax] && [$area xMax] > [$box xMin] &&
        [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
      return 1
    }
  }
  return 0
}

set shifted {}
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$inst getName] in $shifted || [column_free $inst $vias]} {
      continue
    }
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    set site [[lindex [$block getRows] 0] getSite]
    set found 0
    for {set step 1} {$step <= 40 && !$found} {incr step} {
      foreach sign {1 -1} {
        $inst setLocation [expr {$x + $sign * $step * [$site getWidth]}] $y
        if {![blocked_site $inst] && [column_free $inst $vias]} {
          set found 1
          break
        }
      }
    }
    if {!$found} {
      error "route_pre.tcl: no place within 40 sites clears the trunk pins of [$inst getName]"
    }
    $inst setPlacementStatus FIRM
    lappend shifted [$inst getName]
    puts [format "route_pre.tcl: %s moved %.2f um along its row, clear of the grid's via stacks" \
      [$inst getName] [expr {([lindex [$inst getLocation] 0] - $x) / double($dbu)}]]
  }
}

# Two drops of a net keep two tracks apart (trunk_route.tcl). Where two cells
# of one trunk net leave no such pair of columns, as two buffers stacked at
# one x do, the cell that finds none moves along its row until the whole net
# has its columns.
foreach net $trunk_nets {
  for {set attempt 0} {$attempt < 8} {incr attempt} {
    if {![catch {mrc_trunk_terminals $net $vias} message]} {
      break
    }
    if {![regexp {no free access point on ([^ /]+)/} $message -> name]} {
      error $message
    }
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    set site [[lindex [$block getRows] 0] getSite]
    set found 0
    for {set step 1} {$step <= 40 && !$found} {incr step} {
      foreach sign {1 -1} {
        $inst setLocation [expr {$x + $sign * $step * [$site getWidth]}] $y
        if {![blocked_site $inst] && [column_free $inst $vias] \
            && ![catch {mrc_trunk_terminals $net $vias}]} {
          set found 1
          break
        }
      }
    }
    if {!$found} {
      error "route_pre.tcl: no place within 40 sites gives $name drop columns two tracks apart"
    }
    $inst setPlacementStatus FIRM
    puts [format "route_pre.tcl: %s moved %.2f um along its row, clear of the drops of %s" \
      $name [expr {([lindex [$inst getLocation] 0] - $x) / double($dbu)}] [$net getName]]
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
# Where legalization has set a trunk driver so that no spine reaches its
# drops past the grid and the nets drawn before it, the driver moves along its
# row, a site at a time in both directions, and the whole trunk is drawn again.
# A trunk cell whose pin a net drawn before it leaves without an access point
# moves in the same way.
proc clear_trunk {nets} {
  foreach net $nets {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    set property [odb::dbStringProperty_find $net mrc_trunk_plan]
    if {$property ne "NULL"} {
      odb::dbProperty_destroy $property
    }
    $net clearSpecial
    foreach iterm [$net getITerms] {
      $iterm clearSpecial
    }
  }
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set offsets {}
for {set step 1} {$step <= 20} {incr step} {
  lappend offsets $step [expr {-$step}]
}
set tried [dict create]
while {[catch {mrc_trunk_route $trunk_nets} message]} {
  set driver ""
  if {[regexp {no free spine within .* of (\S+), last blocked} $message -> name]} {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  } elseif {[regexp {no free access point on ([^ /]+)/\S+ of (\S+), last blocked} $message -> cell name]} {
    set net [$block findNet $name]
    set driver [$block findInst $cell]
  } else {
    error $message
  }
  if {$driver eq "" || $driver eq "NULL" || [[$driver getMaster] isBlock]} {
    error "route_pre.tcl: $name has no cell to move: $message"
  }
  clear_trunk $trunk_nets
  mrc_trunk_obstacles

  set driver_name [$driver getName]
  if {![dict exists $tried $driver_name]} {
    dict set tried $driver_name [list [lindex [$driver getLocation] 0] 0]
  }
  lassign [dict get $tried $driver_name] x0 index
  lassign [$driver getLocation] x y
  $driver setPlacementStatus PLACED
  set found 0
  while {$index < [llength $offsets] && !$found} {
    $driver setLocation [expr {$x0 + [lindex $offsets $index] * $site_width}] $y
    incr index
    if {![blocked_site $driver] && [column_free $driver $vias] && ![catch {mrc_trunk_terminals $net $vias}]} {
      set found 1
    }
  }
  if {!$found} {
    error "route_pre.tcl: no place within 20 sites gives $name a spine: $message"
  }
  dict set tried $driver_name [list $x0 $index]
  $driver setPlacementStatus FIRM
  puts [format "route_pre.tcl: %s moved %.2f um along its row, for a spine or access point of %s" \
    $driver_name [expr {([lindex [$driver getLocation] 0] - $x0) / double($dbu)}] $name]
  detailed_placement
  check_placement -verbose
}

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
