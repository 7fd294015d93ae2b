# ==============================================================================
# antenna_lef.tcl : antenna figures on the pins of an abstract
# ==============================================================================
# Sourced by the views sessions after write_abstract_lef, with the level's
# routed database loaded. A pin whose net reaches no gate and no diffusion
# stops the session, unless it is listed below as left unconnected.

# ------------------------------------------------------------------------------
# Inputs that drive nothing inside their level
# ------------------------------------------------------------------------------
# The partition's test_mode, and the address bits below the word, the
# protection bits and the write strobes of the AXI4-Lite slave. A listed pin
# gets the partial metal area of its own shape alone, and stops the session if
# its net reaches a cell.
set ::mrc_antenna_unconnected {
  mrc_channel {test_mode}
  mrc_top     {s_axi_awaddr[0] s_axi_awaddr[1] s_axi_araddr[0] s_axi_araddr[1]
               s_axi_awprot[0] s_axi_awprot[1] s_axi_awprot[2]
               s_axi_arprot[0] s_axi_arprot[1] s_axi_arprot[2]
               s_axi_wstrb[0] s_axi_wstrb[1] s_axi_wstrb[2] s_axi_wstrb[3]}
}

# ------------------------------------------------------------------------------
# Gate and diffusion areas of each cell pin in a LEF file
# ------------------------------------------------------------------------------
# A pin with figures on several layers keeps the largest, as check_antennas
# counts it.
proc mrc_antenna_figures {file} {
  set figures [dict create]
  set channel [open $file r]
  set macro ""
  set pin ""
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO {
        set macro [lindex $words 1]
      }
      PIN {
        set pin [lindex $words 1]
      }
      END {
        if {[lindex $words 1] eq $pin} {
          set pin ""
        }
      }
      ANTENNAGATEAREA -
      ANTENNADIFFAREA {
        if {$macro eq "" || $pin eq ""} {
          continue
        }
        set kind [dict get {ANTENNAGATEAREA gate ANTENNADIFFAREA diff} [lindex $words 0]]
        set value [lindex $words 1]
        set key $macro/$pin
        if {![dict exists $figures $key $kind] || $value > [dict get $figures $key $kind]} {
          dict set figures $key $kind $value
        }
      }
    }
  }
  close $channel
  return $figures
}

# ------------------------------------------------------------------------------
# Area of a union of rectangles, in dbu squared
# ------------------------------------------------------------------------------
proc mrc_antenna_union {boxes} {
  set edges {}
  foreach box $boxes {
    lappend edges [lindex $box 0] [lindex $box 2]
  }
  set edges [lsort -integer -unique $edges]
  set area 0
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set left  [lindex $edges $index]
    set right [lindex $edges $index+1]
    set spans {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x1 <= $left && $x2 >= $right} {
        lappend spans [list $y1 $y2]
      }
    }
    set top ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y1 y2
      if {$top eq "" || $y1 > $top} {
        set top $y2
        incr area [expr {($right - $left) * ($y2 - $y1)}]
      } elseif {$y2 > $top} {
        incr area [expr {($right - $left) * ($y2 - $top)}]
        set top $y2
      }
    }
  }
  return $area
}

# ------------------------------------------------------------------------------
# Metal of a net, as rectangles
# ------------------------------------------------------------------------------
# One item {layer x1 y1 x2 y2 via} a wire segment or metal end of a via, where
# via numbers the via that joins its two ends and is empty for a segment. Cut
# layers are left out.
proc mrc_antenna_metal {net} {
  set items {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $items
  }
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set step  [odb::dbWirePathShape]
  set vias  0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {![$shape isVia]} {
        lappend items [list [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] {}]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set point [$step cget -point]
      set x [$point getX]
      set y [$point getY]
      incr vias
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
          lappend items [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $vias]
        }
      }
    }
  }
  return $items
}

# ------------------------------------------------------------------------------
# Metal that reaches the pin through the given layers, by layer
# ------------------------------------------------------------------------------
# Shapes on one layer join where they touch, the two ends of a via join, and
# shapes on other layers are left out. A piece of the net that joins the pin
# only through a higher layer is therefore not counted, as the antenna rules
# count it.
proc mrc_antenna_reach {items pin_items layers} {
  set items [concat $pin_items [lsearch -all -inline -regexp $items "^([join $layers |]) "]]
  set count [llength $items]
  set parent {}
  for {set index 0} {$index < $count} {incr index} {
    lappend parent $index
  }
  set root {{parent index} {
    while {[lindex $parent $index] != $index} {
      set index [lindex $parent $index]
    }
    return $index
  }}
  for {set first 0} {$first < $count} {incr first} {
    lassign [lindex $items $first] layer x1 y1 x2 y2 via
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
      lassign [lindex $items $second] other u1 v1 u2 v2 other_via
      if {($via ne "" && $via eq $other_via) ||
          ($layer eq $other && $x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2)} {
        set first_root  [apply $root $parent $first]
        set second_root [apply $root $parent $second]
        if {$first_root != $second_root} {
          lset parent $first_root $second_root
        }
      }
    }
  }
  set seeds {}
  for {set index 0} {$index < [llength $pin_items]} {incr index} {
    lappend seeds [apply $root $parent $index]
  }
  set shapes [dict create]
  for {set index 0} {$index < $count} {incr index} {
    if {[apply $root $parent $index] in $seeds} {
      set item [lindex $items $index]
      dict lappend shapes [lindex $item 0] [lrange $item 1 4]
    }
  }
  set areas {}
  foreach layer $layers {
    if {[dict exists $shapes $layer]} {
      lappend areas $layer [mrc_antenna_union [dict get $shapes $layer]]
    }
  }
  return $areas
}

# ------------------------------------------------------------------------------
# Figures of every signal pin, written into the LEF
# ------------------------------------------------------------------------------
# The cell figures come from the libraries as the database holds them. A hard
# block among them carries none, so its own hand-off LEF, named in hand_off,
# gives them. table, if named, receives one line a pin.
proc mrc_antenna_lef {lef {hand_off {}} {table {}}} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set unconnected {}
  if {[dict exists $::mrc_antenna_unconnected [$block getName]]} {
    set unconnected [dict get $::mrc_antenna_unconnected [$block getName]]
  }
  set tech  [$db getTech]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set um2   [expr {$scale * $scale}]

  # Figures of the libraries and hand-off views
  set figures [dict create]
  set dump [file rootname $lef].library
  foreach library [$db getLibs] {
    odb::write_lef $library $dump
    set figures [dict merge $figures [mrc_antenna_figures $dump]]
  }
  file delete $dump
  foreach file $hand_off {
    set figures [dict merge $figures [mrc_antenna_figures $file]]
  }

  # Routing layers from the bottom
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend layers [$layer getName]
    }
  }

  # Pin figures
  set pins [dict create]
  set errors {}
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      lappend errors "$name: no net"
      continue
    }
    set layer ""
    set pin_items {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        lappend pin_items [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] {}]
      }
    }
    if {$layer eq ""} {
      lappend errors "$name: no pin shape"
      continue
    }
    set gate 0.0
    set diff 0.0
    set gates 0
    set drivers 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set key [$master getName]/[[$iterm getMTerm] getName]
      if {![dict exists $figures $key]} {
        if {[$master isBlock]} {
          lappend errors "$name: $key carries no antenna figures"
        }
        continue
      }
      if {[dict exists $figures $key gate]} {
        set gate [expr {$gate + [dict get $figures $key gate]}]
        incr gates
      }
      if {[dict exists $figures $key diff]} {
        set diff [expr {$diff + [dict get $figures $key diff]}]
        incr drivers
      }
    }
    set through [expr {[llength [$net getBTerms]] > 1}]
    if {$name in $unconnected} {
      if {[llength [$net getITerms]] || $through} {
        lappend errors "$name: listed as unconnected, but its net [$net getName] reaches [llength [$net getITerms]] cell pins"
        continue
      }
      puts "antenna_lef.tcl: $name is unconnected inside the level and gets its pin metal only"
    } elseif {![llength [$net getITerms]] && !$through} {
      lappend errors "$name: its net [$net getName] reaches nothing"
      continue
    }
    if {$name ni $unconnected && $gate == 0 && $diff == 0} {
      lappend errors "$name: its net [$net getName] reaches no gate and no diffusion"
      continue
    }
    if {$name ni $unconnected && !$through && $direction eq "input" && $gate == 0} {
      lappend errors "$name: input whose net [$net getName] reaches no gate"
      continue
    }
    if {!$through && $direction eq "output" && $diff == 0} {
      lappend errors "$name: output whose net [$net getName] has no driver"
      continue
    }

    # Metal inside the level that reaches the pin on its layer and below
    set metal {}
    foreach {routing area} [mrc_antenna_reach [mrc_antenna_metal $net] $pin_items \
        [lrange $layers 0 [lsearch $layers $layer]]] {
      lappend metal $routing [expr {$area / $um2}]
    }
    dict set pins $name [dict create direction $direction layer $layer gate $gate diff $diff \
      gates $gates drivers $drivers metal $metal]
  }
  if {[llength $errors]} {
    error "antenna_lef.tcl: [llength $errors] pins without antenna figures\n  [join $errors "\n  "]"
  }

  # Statements ahead of each pin's first port
  set channel [open $lef r]
  set lines [split [read $channel] \n]
  close $channel
  set output {}
  set pin ""
  set written {}
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "PIN"} {
      set pin [lindex $words 1]
      set indent ""
    } elseif {$pin ne "" && $indent eq ""} {
      regexp {^\s*} $line indent
    }
    if {[lindex $words 0] eq "PORT" && [dict exists $pins $pin] && $pin ni $written} {
      set figure [dict get $pins $pin]
      set layer [dict get $figure layer]
      foreach {routing area} [dict get $figure metal] {
        lappend output [format "%sANTENNAPARTIALMETALAREA %.4f LAYER %s ;" $indent $area $routing]
      }
      if {[dict get $figure diff] > 0} {
        lappend output [format "%sANTENNADIFFAREA %.4f LAYER %s ;" $indent [dict get $figure diff] $layer]
      }
      if {[dict get $figure gate] > 0} {
        lappend output "${indent}ANTENNAMODEL OXIDE1 ;"
        lappend output [format "%s  ANTENNAGATEAREA %.4f LAYER %s ;" $indent [dict get $figure gate] $layer]
      }
      lappend written $pin
    }
    lappend output $line
  }
  set missing {}
  foreach name [dict keys $pins] {
    if {$name ni $written} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "antenna_lef.tcl: [llength $missing] signal pins not found in $lef: [lrange $missing 0 9]"
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $output \n]
  close $channel

  # Summary by direction, and the table
  foreach direction {input output inout} {
    set selected [dict filter $pins script {name figure} {expr {[dict get $figure direction] eq $direction}}]
    if {![dict size $selected]} {
      continue
    }
    set gate {}
    set diff {}
    dict for {name figure} $selected {
      if {[dict get $figure gate] > 0} {
        lappend gate [dict get $figure gate]
      }
      if {[dict get $figure diff] > 0} {
        lappend diff [dict get $figure diff]
      }
    }
    set gate [lsort -real $gate]
    set diff [lsort -real $diff]
    puts [format "antenna_lef.tcl: %-6s %4d pins, gate area %4d pins %s, diffusion %4d pins %s" \
      $direction [dict size $selected] \
      [llength $gate] [expr {[llength $gate] ? [format "%.4f to %.4f um2" [lindex $gate 0] [lindex $gate end]] : "none"}] \
      [llength $diff] [expr {[llength $diff] ? [format "%.4f to %.4f um2" [lindex $diff 0] [lindex $diff end]] : "none"}]]
  }
  if {$table ne ""} {
    set channel [open $table w]
    puts $channel "pin,direction,layer,gate_um2,diffusion_um2,gates,diffusions,metal_pin_layer_um2,metal_below_um2"
    dict for {name figure} $pins {
      set own 0.0
      set below 0.0
      foreach {routing area} [dict get $figure metal] {
        if {$routing eq [dict get $figure layer]} {
          set own $area
        } else {
          set below [expr {$below + $area}]
        }
      }
      puts $channel [format "%s,%s,%s,%.4f,%.4f,%d,%d,%.4f,%.4f" $name [dict get $figure direction] \
        [dict get $figure layer] [dict get $figure gate] [dict get $figure diff] \
        [dict get $figure gates] [dict get $figure drivers] $own $below]
    }
    close $channel
  }
  puts "antenna_lef.tcl: antenna figures on [dict size $pins] signal pins of $lef"
}
