# ==============================================================================
# trunk_hold.tcl : drawn clock trunk held through an ECO route
# ==============================================================================
# The detailed router rewires any net near its work, the drawn trunk too, so
# an ECO holds the trunk as special wiring while it routes, as the flow does.
# The plan of each net is read back from its wiring: the Metal5 spine, the
# Via1 of each stack on a cell pin, and the block and port pins as the
# drawing script finds them.

source $::env(MRC_ROOT)/flow/common/trunk_route.tcl

proc mrc_trunk_plan_of {net} {
  set block [ord::get_db_block]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set spine_y ""
  set stacks {}
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [$shape getBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$shape isVia]} {
        set via [$shape getVia]
        if {$via ne "NULL" && [string match trunk_via1_* [$via getName]]} {
          lappend stacks [list $x $y [$via getName]]
        }
      } elseif {[[$shape getTechLayer] getName] eq "Metal5"} {
        set spine_y $y
      }
    }
  }
  if {$spine_y eq ""} {
    error "trunk_hold.tcl: [$net getName] has no Metal5 spine"
  }

  set terminals {}
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set layer ""
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        set layer [[$pin_box getTechLayer] getName]
      }
    }
    lappend terminals [list port [$bterm getName] "" $layer [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] ""]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      lappend terminals [list block [$inst getName] $pin Metal4 [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] ""]
      continue
    }
    set found ""
    foreach stack $stacks {
      lassign $stack x y via1
      foreach rect [mrc_trunk_pin_rects $iterm] {
        lassign $rect x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          set found [list cell [$inst getName] $pin Metal1 $x $y $via1]
        }
      }
    }
    if {$found eq ""} {
      error "trunk_hold.tcl: no via stack of [$net getName] on [$inst getName]/$pin"
    }
    lappend terminals $found
  }
  return [list $spine_y $terminals]
}

# Nets drawn by trunk_route.tcl, known by its Via1 on a cell pin
proc mrc_trunk_drawn {nets} {
  set drawn {}
  foreach net $nets {
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set found 0
    if {[$net getWire] eq "NULL"} {
      continue
    }
    $iterator begin [$net getWire]
    while {!$found && [$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia] && [$shape getVia] ne "NULL" \
            && [string match trunk_via1_* [[$shape getVia] getName]]} {
          set found 1
          break
        }
      }
    }
    if {$found} {
      lappend drawn $net
    }
  }
  return $drawn
}

# Every drawn net becomes special wiring again
proc mrc_trunk_hold {nets} {
  set vias [mrc_trunk_vias]
  set ::mrc_trunk_obstacles [dict create]
  foreach net $nets {
    lassign [mrc_trunk_plan_of $net] spine_y terminals
    odb::dbWire_destroy [$net getWire]
    mrc_trunk_draw $net $terminals $spine_y $vias
  }
  puts "trunk_hold.tcl: [llength $nets] trunk nets held as special wiring"
}
