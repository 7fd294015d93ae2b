# ==============================================================================
# gate_place.tcl : clock gates at the centre of their registers
# ==============================================================================
# Sourced after global placement, ahead of legalization. Each gate moves to
# the centre of the clock pins that it drives, so the tree below it starts
# among its registers. Gates that drive gates move last, once those stand in
# place. Each gate then takes the legal site nearest that centre that no gate
# placed before it holds, and stays there (FIRM) while the other cells are
# legalized around it; detail_place_post.tcl releases it. Left to the
# legalizer with the rest, a gate in a full region moved up to 31.1 um from
# its registers' centre (run gate03).
#
# A gate whose nearest row lies more than a few rows away, or whose site
# overlaps a macro or a hard blockage, is left at the centre for the
# legalizer, and counted.

source $::env(MRC_ROOT)/flow/common/clock_gates.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc deeper_first {a b} {
  return [expr {[mrc_gate_depth $b] - [mrc_gate_depth $a]}]
}
set gates [lsort -command deeper_first [mrc_clock_gates]]

# Obstacles: macros and hard blockages. The hooks are sourced inside a
# procedure, so what legal_site reads is kept in the global namespace.
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend obstacles [$blockage getBBox]
  }
}
proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ::mrc_gate_obstacles [lmap box $obstacles {box_list $box}]
set ::mrc_gate_held_boxes {}

# Legal site for a gate of the given master nearest a centre point: the
# rows by distance of their centre line, the sites of each row by distance,
# the first free one. Returns {x y orient} or nothing.
proc legal_site {master x y} {
  set block  [ord::get_db_block]
  set width  [$master getWidth]
  set height [$master getHeight]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[$box xMin] > $x + 40 * $height || [$box xMax] < $x - 40 * $height} {
      continue
    }
    lappend rows [list [expr {abs($row_y - $y)}] $row]
  }
  foreach entry [lrange [lsort -real -index 0 $rows] 0 11] {
    set row [lindex $entry 1]
    if {[lindex $entry 0] > 6 * $height} {
      break
    }
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set first [expr {int(ceil(double([$box xMin] - $origin) / $site))}]
    set last  [expr {int(floor(double([$box xMax] - $width - $origin) / $site))}]
    set centre [expr {round(($x - $width / 2.0 - $origin) / double($site))}]
    for {set step 0} {$step < 200} {incr step} {
      foreach index [list [expr {$centre + $step}] [expr {$centre - $step}]] {
        if {$index < $first || $index > $last} {
          continue
        }
        set x0 [expr {$origin + $index * $site}]
        set candidate [list $x0 [$box yMin] [expr {$x0 + $width}] [expr {[$box yMin] + $height}]]
        set free 1
        foreach other [concat $::mrc_gate_held_boxes $::mrc_gate_obstacles] {
          if {[boxes_overlap $candidate $other]} {
            set free 0
            break
          }
        }
        if {$free} {
          return [list $x0 [$box yMin] [$row getOrient]]
        }
      }
    }
  }
  return {}
}

set report [open [file join $::env(REPORTS_DIR) 3_3_clock_gates.rpt] w]
puts $report [format "%-64s %6s %10s %10s %9s" gate sinks x_um y_um moved_um]
set moved_total 0.0
set held 0
set unheld 0
foreach gate $gates {
  set sinks [mrc_gate_sinks $gate]
  if {![llength $sinks]} {
    error "gate_place.tcl: clock gate [$gate getName] drives no clock pin"
  }
  lassign [mrc_sinks_centre $sinks] x y
  lassign [mrc_inst_centre $gate] old_x old_y
  set master [$gate getMaster]
  set site [legal_site $master $x $y]
  if {[llength $site]} {
    lassign $site site_x site_y orient
    $gate setOrient $orient
    $gate setLocation $site_x $site_y
    $gate setPlacementStatus FIRM
    lappend ::mrc_gate_held_boxes [box_list [$gate getBBox]]
    incr held
  } else {
    $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
    incr unheld
  }
  set moved [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
  set moved_total [expr {$moved_total + $moved}]
  puts $report [format "%-64s %6d %10.2f %10.2f %9.1f" [$gate getName] [llength $sinks] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $moved]
}
close $report
puts [format "gate_place.tcl: %d clock gates at the centre of their clock pins, moved %.1f um on average, %d held on a legal site, %d left to the legalizer" \
  [llength $gates] [expr {[llength $gates] ? $moved_total / [llength $gates] : 0.0}] $held $unheld]
