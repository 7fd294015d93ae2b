# ==============================================================================
# trunk_route.tcl : clock trunk drawn on Metal4 and Metal5
# ==============================================================================
# The detailed router reaches cell pins on whatever layer is free, so it left
# trunk wires on Metal2 and Metal3 at buffer pins however the guides ran. The
# trunk is therefore drawn here before global routing: one Metal5 spine per
# net, a Metal4 drop at each pin, and a straight via stack from Metal4 onto a
# cell pin, with landing pads of the layers' minimum area. The nets are held
# as special nets while the routers run, which leaves them untouched, and are
# turned back into ordinary wiring with the clock rule after detailed routing.

proc mrc_trunk_um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc mrc_trunk_text {value} {
  return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# ------------------------------------------------------------------------------
# Vias with landing pads
# ------------------------------------------------------------------------------
# Pads are squares of at least the minimum area of Metal2 and Metal3 (0.144
# um2), and as wide as the trunk on Metal4 and Metal5. Via1 has two forms, as
# its Metal1 end cap must lie inside the pin.
proc mrc_trunk_vias {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set vias [dict create]
  set cut [mrc_trunk_um 0.095]
  set pad [mrc_trunk_um 0.19]
  set wide [mrc_trunk_um 0.20]
  set long [mrc_trunk_um 0.145]
  set short [mrc_trunk_um 0.105]
  set shapes [dict create \
    trunk_via1_h [list Metal1 $long $short Via1 $cut $cut Metal2 $pad $pad] \
    trunk_via1_v [list Metal1 $short $long Via1 $cut $cut Metal2 $pad $pad] \
    trunk_via2   [list Metal2 $pad $pad Via2 $cut $cut Metal3 $pad $pad] \
    trunk_via3   [list Metal3 $pad $pad Via3 $cut $cut Metal4 $wide $wide] \
    trunk_via4   [list Metal4 $wide $wide Via4 $cut $cut Metal5 $wide $wide]]
  dict for {name layers} $shapes {
    set via [$block findVia $name]
    if {$via eq "NULL"} {
      set via [odb::dbVia_create $block $name]
      foreach {layer half_x half_y} $layers {
        odb::dbBox_create $via [$tech findLayer $layer] -$half_x -$half_y $half_x $half_y
      }
    }
    dict set vias $name $via
  }
  return $vias
}

# Shapes of a via at a point, as {layer x1 y1 x2 y2}
proc mrc_trunk_via_shapes {via x y} {
  set shapes {}
  foreach box [$via getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {[string match Via* $layer]} {
      continue
    }
    lappend shapes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $shapes
}

# ------------------------------------------------------------------------------
# Obstacles
# ------------------------------------------------------------------------------
# Shapes on Metal2 to Metal5 that a trunk wire must keep clear of, in bins of
# 20 um: the supply grid, block outlines, other pins and trunk wires already
# drawn. A via of the grid counts with its whole outline on both its layers.
set ::mrc_trunk_bin [expr {20 * 1000}]
set ::mrc_trunk_layers {Metal2 Metal3 Metal4 Metal5}
set ::mrc_trunk_blocker ""


proc mrc_trunk_add {layer x1 y1 x2 y2 owner} {
  set bin $::mrc_trunk_bin
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      dict lappend ::mrc_trunk_obstacles "$layer,$bx,$by" [list $x1 $y1 $x2 $y2 $owner]
    }
  }
}

proc mrc_trunk_obstacles {} {
  set block [ord::get_db_block]
  set ::mrc_trunk_obstacles [dict create]
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$sbox getTechLayer] getName]]
        }
        foreach layer $layers {
          if {$layer in $::mrc_trunk_layers} {
            mrc_trunk_add $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$net getName]
            incr count
          }
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      foreach layer $::mrc_trunk_layers {
        mrc_trunk_add $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]
        incr count
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer in $::mrc_trunk_layers} {
          mrc_trunk_add $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]
          incr count
        }
      }
    }
  }
  return $count
}

# A shape is free when no obstacle of another owner lies within the spacing.
# Owners in the list given, such as the pin or block that a drop ends on, do
# not count.
proc mrc_trunk_free {layer x1 y1 x2 y2 owners} {
  set space [mrc_trunk_um 0.24]
  set bin $::mrc_trunk_bin
  set a1 [expr {$x1 - $space}]
  set b1 [expr {$y1 - $space}]
  set a2 [expr {$x2 + $space}]
  set b2 [expr {$y2 + $space}]
  for {set bx [expr {$a1 / $bin}]} {$bx <= $a2 / $bin} {incr bx} {
    for {set by [expr {$b1 / $bin}]} {$by <= $b2 / $bin} {incr by} {
      if {![dict exists $::mrc_trunk_obstacles "$layer,$bx,$by"]} {
        continue
      }
      foreach shape [dict get $::mrc_trunk_obstacles "$layer,$bx,$by"] {
        lassign $shape o1 p1 o2 p2 owner
        if {$owner in $owners} {
          continue
        }
        if {$o1 < $a2 && $o2 > $a1 && $p1 < $b2 && $p2 > $b1} {
          set ::mrc_trunk_blocker "$layer $owner at ([mrc_trunk_text $o1] [mrc_trunk_text $p1]) ([mrc_trunk_text $o2] [mrc_trunk_text $p2])"
          return 0
        }
      }
    }
  }
  return 1
}

# ------------------------------------------------------------------------------
# Pin access points
# ------------------------------------------------------------------------------
# Metal1 rectangles of a cell pin in placed coordinates
proc mrc_trunk_pin_rects {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [$inst getLocation] x0 y0
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set rects {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "Metal1"} {
        continue
      }
      set x1 [$box xMin]
      set x2 [$box xMax]
      set y1 [$box yMin]
      set y2 [$box yMax]
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
      }
      if {$orient ni {R0 MX MY R180}} {
        error "trunk_route.tcl: [$inst getName] has orientation $orient"
      }
      lappend rects [list [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
    }
  }
  return $rects
}

# The middle of a range on the manufacturing grid, or none if the range
# holds no grid point. An off-grid middle left a drop of the top's trunk off
# the 5 nm grid, which both DRC and the router's checker mark.
proc mrc_trunk_middle {low high} {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {$grid <= 0} {
    set grid 1
  }
  set middle [expr {(($low + $high) / 2) / $grid * $grid}]
  if {$middle < $low} {
    incr middle $grid
  }
  if {$middle > $high} {
    return {}
  }
  return [list $middle]
}

# Points where a via stack fits on a cell pin, nearest the pin's centre and
# on the routing grid where the pin allows, as {x y via1}
proc mrc_trunk_access {iterm vias} {
  set rects [mrc_trunk_pin_rects $iterm]
  set sum_x 0
  set sum_y 0
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    incr sum_x [expr {($x1 + $x2) / 2}]
    incr sum_y [expr {($y1 + $y2) / 2}]
  }
  set centre_x [expr {$sum_x / max(1, [llength $rects])}]
  set centre_y [expr {$sum_y / max(1, [llength $rects])}]
  set pitch_x [mrc_trunk_um 0.48]
  set pitch_y [mrc_trunk_um 0.42]
  set points {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    foreach name {trunk_via1_h trunk_via1_v} {
      foreach shape [mrc_trunk_via_shapes [dict get $vias $name] 0 0] {
        if {[lindex $shape 0] eq "Metal1"} {
          lassign $shape layer e1 f1 e2 f2
        }
      }
      set low_x [expr {$x1 - $e1}]
      set high_x [expr {$x2 - $e2}]
      set low_y [expr {$y1 - $f1}]
      set high_y [expr {$y2 - $f2}]
      if {$low_x > $high_x || $low_y > $high_y} {
        continue
      }
      set xs [mrc_trunk_middle $low_x $high_x]
      for {set x [expr {(($low_x + $pitch_x - 1) / $pitch_x) * $pitch_x}]} {$x <= $high_x} {incr x $pitch_x} {
        lappend xs $x
      }
      set ys [mrc_trunk_middle $low_y $high_y]
      for {set y [expr {(($low_y + $pitch_y - 1) / $pitch_y) * $pitch_y}]} {$y <= $high_y} {incr y $pitch_y} {
        lappend ys $y
      }
      foreach x $xs {
        foreach y $ys {
          set on_grid [expr {($x % $pitch_x == 0 ? 0 : 1) + ($y % $pitch_y == 0 ? 0 : 1)}]
          set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
          lappend points [list $x $y $name [expr {$on_grid * 100000 + $distance}]]
        }
      }
    }
  }
  return [lsort -integer -index 3 $points]
}

# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------
# Each terminal is {kind name pin layer x y via1}: a cell pin on Metal1, a
# partition pin or port on Metal4, or a port on Metal5.
proc mrc_trunk_stack {terminal} {
  lassign $terminal kind name pin layer x y via1
  switch $layer {
    Metal1  { return [list $via1 trunk_via2 trunk_via3] }
    Metal4  { return {} }
    Metal5  { return {} }
  }
  error "trunk_route.tcl: terminal on $layer"
}

# Shapes of one net for a spine at y, as {layer x1 y1 x2 y2}
proc mrc_trunk_shapes {terminals spine_y vias} {
  set half [mrc_trunk_um 0.20]
  set shapes {}
  set xs {}
  foreach terminal $terminals {
    lassign $terminal kind name pin layer x y
    lappend xs $x
    foreach via [mrc_trunk_stack $terminal] {
      lappend shapes {*}[mrc_trunk_via_shapes [dict get $vias $via] $x $y]
    }
    if {$layer ne "Metal5"} {
      lappend shapes [list Metal4 [expr {$x - $half}] [expr {min($y, $spine_y) - $half}] \
        [expr {$x + $half}] [expr {max($y, $spine_y) + $half}]]
      lappend shapes {*}[mrc_trunk_via_shapes [dict get $vias trunk_via4] $x $spine_y]
    }
  }
  lappend shapes [list Metal5 [expr {[tcl::mathfunc::min {*}$xs] - $half}] [expr {$spine_y - $half}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $half}] [expr {$spine_y + $half}]]
  return $shapes
}

# Owners that a terminal's own shapes may touch
proc mrc_trunk_owners {net terminals} {
  set owners [list [$net getName]]
  foreach terminal $terminals {
    lassign $terminal kind name pin
    if {$kind ne "cell"} {
      lappend owners $name
    }
  }
  return $owners
}

proc mrc_trunk_fits {shapes owners} {
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    if {$layer in $::mrc_trunk_layers && ![mrc_trunk_free $layer $x1 $y1 $x2 $y2 $owners]} {
      return 0
    }
  }
  return 1
}

# Terminals of a net, with an access point for each cell pin that is clear
# of the trunk wires drawn so far
proc mrc_trunk_terminals {net vias} {
  set terminals {}
  set owners [list [$net getName]]
  set columns {}
  set separation [mrc_trunk_um 0.96]
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set layer ""
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        set layer [[$shape getTechLayer] getName]
      }
    }
    if {$layer ni {Metal4 Metal5}} {
      error "trunk_route.tcl: port [$bterm getName] is on $layer, not on a trunk layer"
    }
    lappend terminals [list port [$bterm getName] "" $layer [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] ""]
    lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      set layer ""
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [[$shape getTechLayer] getName]
        }
      }
      if {$layer ne "Metal4"} {
        error "trunk_route.tcl: [$inst getName]/$pin is on $layer, not on Metal4"
      }
      # The drop ends a pad short of the block edge inside the pin
      lappend terminals [list block [$inst getName] $pin Metal4 [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] ""]
      lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
      continue
    }
    # A point with room for a Metal4 drop across the rows on either side
    # comes first, since the grid's via stacks close the rails under its
    # straps. Two drops of a net keep two tracks apart: in one column both
    # would start with a Via4 at the same point of the spine (a cut short),
    # and one track apart their 0.40 um wires break the Metal4 spacing.
    set found ""
    set column [mrc_trunk_um 8.0]
    set half [mrc_trunk_um 0.20]
    foreach need_column {1 0} {
      foreach point [mrc_trunk_access $iterm $vias] {
        lassign $point x y via1
        set shared 0
        foreach column $columns {
          if {abs($x - $column) < $separation} {
            set shared 1
          }
        }
        if {$shared} {
          continue
        }
        set terminal [list cell [$inst getName] $pin Metal1 $x $y $via1]
        set shapes {}
        foreach via [mrc_trunk_stack $terminal] {
          lappend shapes {*}[mrc_trunk_via_shapes [dict get $vias $via] $x $y]
        }
        if {$need_column} {
          lappend shapes [list Metal4 [expr {$x - $half}] [expr {$y - $column}] [expr {$x + $half}] [expr {$y + $column}]]
        }
        if {[mrc_trunk_fits $shapes $owners]} {
          set found $terminal
          break
        }
      }
      if {$found ne ""} {
        break
      }
    }
    if {$found eq ""} {
      error "trunk_route.tcl: no free access point on [$inst getName]/$pin of [$net getName], last blocked by $::mrc_trunk_blocker"
    }
    lappend terminals $found
    lappend columns [lindex $found 4]
  }
  return $terminals
}

# A spine track for a net: the port's own row for a net with a port on
# Metal5, else the free track, on every second track around the terminals,
# with the least length of drops
proc mrc_trunk_spine {net terminals vias} {
  set owners [mrc_trunk_owners $net $terminals]
  set levels {}
  foreach terminal $terminals {
    lassign $terminal kind name pin layer x y
    if {$layer eq "Metal5"} {
      set shapes [mrc_trunk_shapes $terminals $y $vias]
      if {![mrc_trunk_fits $shapes $owners]} {
        error "trunk_route.tcl: [$net getName] has no free spine on its port's row, blocked by $::mrc_trunk_blocker"
      }
      return $y
    }
    lappend levels $y
  }
  set step [mrc_trunk_um 0.84]
  set grid [mrc_trunk_um 0.42]
  set die [[ord::get_db_block] getDieArea]
  set edge [mrc_trunk_um 0.5]
  set candidates [dict create]
  foreach level $levels {
    set base [expr {round($level / double($grid)) * $grid}]
    for {set index -200} {$index <= 200} {incr index} {
      set spine_y [expr {$base + $index * $step}]
      if {$spine_y < [$die yMin] + $edge || $spine_y > [$die yMax] - $edge} {
        continue
      }
      set cost 0
      foreach other $levels {
        incr cost [expr {abs($other - $spine_y)}]
      }
      dict set candidates $spine_y $cost
    }
  }
  foreach {spine_y cost} [lsort -integer -index 1 -stride 2 $candidates] {
    if {[mrc_trunk_fits [mrc_trunk_shapes $terminals $spine_y $vias] $owners]} {
      return $spine_y
    }
  }
  error "trunk_route.tcl: no free spine within 170 um of a terminal of [$net getName], last blocked by $::mrc_trunk_blocker"
}

# Special wiring of one net, and its plan kept on the net for the rebuild
proc mrc_trunk_draw {net terminals spine_y vias} {
  set tech [[ord::get_db] getTech]
  set swire [odb::dbSWire_create $net ROUTED]
  set half [mrc_trunk_um 0.20]
  set xs {}
  foreach terminal $terminals {
    lassign $terminal kind name pin layer x y
    lappend xs $x
    foreach via [mrc_trunk_stack $terminal] {
      odb::dbSBox_create $swire [dict get $vias $via] $x $y NONE
    }
    if {$layer ne "Metal5"} {
      if {$y != $spine_y} {
        odb::dbSBox_create $swire [$tech findLayer Metal4] [expr {$x - $half}] [expr {min($y, $spine_y) - $half}] \
          [expr {$x + $half}] [expr {max($y, $spine_y) + $half}] STRIPE
      }
      odb::dbSBox_create $swire [dict get $vias trunk_via4] $x $spine_y NONE
    }
  }
  odb::dbSBox_create $swire [$tech findLayer Metal5] [expr {[tcl::mathfunc::min {*}$xs] - $half}] \
    [expr {$spine_y - $half}] [expr {[tcl::mathfunc::max {*}$xs] + $half}] [expr {$spine_y + $half}] STRIPE
  foreach shape [mrc_trunk_shapes $terminals $spine_y $vias] {
    lassign $shape layer x1 y1 x2 y2
    if {$layer in $::mrc_trunk_layers} {
      mrc_trunk_add $layer $x1 $y1 $x2 $y2 [$net getName]
    }
  }
  set property [odb::dbStringProperty_find $net mrc_trunk_plan]
  if {$property ne "NULL"} {
    odb::dbProperty_destroy $property
  }
  odb::dbStringProperty_create $net mrc_trunk_plan [list $spine_y $terminals]
  $net setSpecial
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }

  # Cells under a via stack stay where they are, at their size
  foreach terminal $terminals {
    lassign $terminal kind name
    if {$kind eq "cell"} {
      set inst [[ord::get_db_block] findInst $name]
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
    }
  }
}

# ------------------------------------------------------------------------------
# Entry points
# ------------------------------------------------------------------------------
# Draws the given nets, longest first, and holds them as special nets
proc mrc_trunk_route {nets} {
  set vias [mrc_trunk_vias]
  set count [mrc_trunk_obstacles]
  puts "trunk_route.tcl: $count obstacle shapes on [join $::mrc_trunk_layers {, }]"
  set order {}
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set box [$net getTermBBox]
    lappend order [list $net [expr {[$box dx] + [$box dy]}]]
  }
  set length 0
  foreach entry [lsort -integer -decreasing -index 1 $order] {
    set net [lindex $entry 0]
    set terminals [mrc_trunk_terminals $net $vias]
    set spine_y [mrc_trunk_spine $net $terminals $vias]
    mrc_trunk_draw $net $terminals $spine_y $vias
    foreach shape [mrc_trunk_shapes $terminals $spine_y $vias] {
      lassign $shape layer x1 y1 x2 y2
      if {$layer in {Metal4 Metal5}} {
        incr length [expr {max($x2 - $x1, $y2 - $y1)}]
      }
    }
  }
  puts [format "trunk_route.tcl: %d trunk nets drawn, %.1f um on Metal4 and Metal5" [llength $nets] \
    [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Turns the special wiring of every planned net into ordinary wiring with the
# net's rule, terminal by terminal from the spine, and clears the special flag
proc mrc_trunk_restore {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set vias [mrc_trunk_vias]
  set restored 0
  foreach net [$block getNets] {
    set property [odb::dbStringProperty_find $net mrc_trunk_plan]
    if {$property eq "NULL"} {
      continue
    }
    lassign [$property getValue] spine_y terminals
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach iterm [$net getITerms] {
      $iterm clearSpecial
    }
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
      error "trunk_route.tcl: [$net getName] has lost its clock rule"
    }
    set m4_rule [$rule getLayerRule [$tech findLayer Metal4]]
    set m5_rule [$rule getLayerRule [$tech findLayer Metal5]]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire

    # Spine, west to east, with a junction at each terminal
    set columns [lsort -integer -unique [lmap terminal $terminals {lindex $terminal 4}]]
    if {[llength $columns] < 2} {
      error "trunk_route.tcl: [$net getName] has all terminals in one column"
    }
    $encoder newPath [$tech findLayer Metal5] ROUTED $m5_rule
    set junctions [dict create]
    foreach x $columns {
      dict set junctions $x [$encoder addPoint $x $spine_y]
      foreach terminal $terminals {
        lassign $terminal kind name pin layer tx ty
        if {$layer eq "Metal5" && $tx == $x} {
          $encoder addBTerm [$block findBTerm $name]
        }
      }
    }

    # Drops from the spine
    foreach terminal $terminals {
      lassign $terminal kind name pin layer x y via1
      if {$layer eq "Metal5"} {
        continue
      }
      $encoder newPath [dict get $junctions $x] ROUTED $m5_rule
      $encoder addVia [dict get $vias trunk_via4]
      if {$y != $spine_y} {
        $encoder addPoint $x $y
      }
      foreach via [lreverse [mrc_trunk_stack $terminal]] {
        $encoder addVia [dict get $vias $via]
      }
      switch $kind {
        port  { $encoder addBTerm [$block findBTerm $name] }
        block { $encoder addITerm [[$block findInst $name] findITerm $pin] }
        cell  { $encoder addITerm [[$block findInst $name] findITerm $pin] }
      }
    }
    $encoder end
    odb::dbProperty_destroy $property
    incr restored
  }
  puts "trunk_route.tcl: $restored trunk nets turned back into ordinary wiring"
  return $restored
}
