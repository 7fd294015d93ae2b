# ==============================================================================
# pictures.tcl : clock trunk and worst setup path pictures
# ==============================================================================
# Run in openroad -gui with the window offscreen (QT_QPA_PLATFORM=offscreen).
# The session holds the slow corner alone, timed on the sign-off parasitics.

# An error would leave the window open, so every step runs under catch
if {[catch {

  set odb_file   $::env(MRC_PICTURE_ODB)
  set sdc_file   $::env(MRC_PICTURE_SDC)
  set spef_file  $::env(MRC_PICTURE_SPEF)
  set lib_files  $::env(MRC_PICTURE_LIBS)
  set out_stem   $::env(MRC_PICTURE_STEM)
  set width      [expr {[info exists ::env(MRC_PICTURE_WIDTH)] ? $::env(MRC_PICTURE_WIDTH) : 2400}]

  # ------------------------------------------------------------------------------
  # Slow corner timing
  # ------------------------------------------------------------------------------
  foreach file [concat $lib_files [list $odb_file $sdc_file $spef_file]] {
    if {![file isfile $file]} {
      error "missing input $file"
    }
  }
  foreach file $lib_files {
    read_liberty $file
  }
  read_db $odb_file
  set ::clock_tree_built 1
  read_sdc $sdc_file
  read_spef $spef_file

  set block  [ord::get_db_block]
  set design [$block getName]
  set dbu    [$block getDbUnitsPerMicron]
  set die    [$block getDieArea]

  proc um {value} {
    return [expr {$value / double($::dbu)}]
  }

  # ------------------------------------------------------------------------------
  # Clock trunk
  # ------------------------------------------------------------------------------
  # The clock tree is followed from the port through buffers, inverters and
  # delay cells. Its nets that carry the trunk rule are drawn, with the cells
  # that drive them.
  source [file join [file dirname [file normalize [info script]]] setup.tcl]
  set trunk_nets  {}
  set trunk_cells {}
  set port [$block findBTerm clk]
  set queue [list [$port getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set rule [$net getNonDefaultRule]
    set ruled [expr {$rule ne "NULL" && [$rule getName] eq $::mrc_grade(trunk_rule)}]
    if {$ruled} {
      lappend trunk_nets $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        if {$ruled} {
          lappend trunk_cells $inst
        }
        continue
      }
      if {![regexp {^sg13g2_(buf_\d+|inv_\d+|dlygate\w+)$} $master]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  puts "pictures.tcl: [llength $trunk_nets] trunk nets, [llength $trunk_cells] trunk cells"

  # ------------------------------------------------------------------------------
  # Worst setup path
  # ------------------------------------------------------------------------------
  set path_end [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
  if {$path_end eq ""} {
    error "no constrained path"
  }
  set slack [get_property $path_end slack]

  # Pin centres, cells and nets of the path in order
  proc pin_centre {pin} {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || $db_pin eq ""} {
      set db_pin [[ord::get_db_block] findBTerm [get_full_name $pin]]
    }
    set box [$db_pin getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  set path_points {}
  set path_cells  {}
  set path_nets   {}
  set point_nets  {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    lappend path_points [pin_centre $pin]
    if {![$pin is_top_level_port]} {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {$inst ni $path_cells} {
        lappend path_cells $inst
      }
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    lappend point_nets $net
    if {$net ne "NULL" && $net ni $path_nets} {
      lappend path_nets $net
    }
  }
  set start_name [get_full_name [get_property $path_end startpoint]]
  set end_name   [get_full_name [get_property $path_end endpoint]]
  puts [format "pictures.tcl: worst setup path %.3f ns, %d cells, from %s to %s" \
    $slack [llength $path_cells] $start_name $end_name]

  # ------------------------------------------------------------------------------
  # Views
  # ------------------------------------------------------------------------------
  # Each view is saved twice. The placement layer holds the cells, the
  # memory and partition outlines and, in the clock picture, the grid. The
  # make target dims it when it joins the two. The overlay layer holds the outlines, highlights,
  # flight lines and labels, and is drawn over it at full brightness.
  set die_x0 [um [$die xMin]]
  set die_y0 [um [$die yMin]]
  set die_x1 [um [$die xMax]]
  set die_y1 [um [$die yMax]]
  set margin [expr {0.02 * ($die_x1 - $die_x0)}]
  set area [list [expr {$die_x0 - $margin}] [expr {$die_y0 - $margin}] \
    [expr {$die_x1 + $margin}] [expr {$die_y1 + 5 * $margin}]]
  set title_y  [expr {$die_y1 + 3.5 * $margin}]
  set note_y   [expr {$die_y1 + 1.8 * $margin}]
  set text_size [expr {max(12, $width / 70)}]

  # The path picture of a tall die holds its two views side by side, so each
  # is drawn narrower, with larger text.
  set path_width $width
  set path_text  $text_size
  if {$die_y1 - $die_y0 > $die_x1 - $die_x0} {
    set path_width [expr {$width * 7 / 12}]
    set path_text  [expr {max(12, $path_width / 48)}]
  }

  proc placement_view {grid} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible true
    gui::set_display_controls "Instances/Macro" visible true
    if {$grid} {
      gui::set_display_controls "Shape Types/Routing/*" visible true
      gui::set_display_controls "Nets/Power" visible true
      gui::set_display_controls "Nets/Ground" visible true
      foreach layer {Metal5 TopMetal1 TopMetal2} {
        gui::set_display_controls "Layers/$layer" visible true
      }
    }
  }

  proc overlay_view {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Labels" visible true
    gui::set_display_controls "Rulers" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
  }

  proc save_pair {name area width} {
    placement_view [string match *clock* $name]
    save_image -area $area -width $width ${::out_stem}_${name}_placement.png
    overlay_view
    save_image -area $area -width $width ${::out_stem}_${name}_overlay.png
  }

  gui::fit
  gui::set_display_controls "Layers/Metal5"    color "#a04040"
  gui::set_display_controls "Layers/TopMetal1" color "#4060c0"
  gui::set_display_controls "Layers/TopMetal2" color "#b09040"

  # ------------------------------------------------------------------------------
  # Clock trunk
  # ------------------------------------------------------------------------------
  foreach net $trunk_nets {
    gui::highlight_net [$net getName] 0
  }
  foreach inst $trunk_cells {
    gui::highlight_inst [$inst getName] 0
  }
  gui::add_label $die_x0 $title_y "$design: clock trunk, [llength $trunk_nets] nets with rule $::mrc_grade(trunk_rule)" \
    "left center" white $text_size
  set outlined "memories"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match RM_IHPSG13_* [$master getName]]} {
      set outlined "memories and partitions"
      break
    }
  }
  gui::add_label $die_x0 $note_y "$outlined outlined, power straps in colour" \
    "left center" "#c0c0c0" [expr {$text_size * 3 / 4}]
  save_pair clock $area $width

  # ------------------------------------------------------------------------------
  # Worst setup path
  # ------------------------------------------------------------------------------
  gui::clear_highlights -1
  gui::clear_labels
  foreach net $path_nets {
    gui::highlight_net [$net getName] 1
  }
  foreach inst $path_cells {
    gui::highlight_inst [$inst getName] 1
  }

  # Flight lines from each driver to its load on the path. Hops shorter than
  # 5 um are left to the highlighted wires, since their length labels would
  # cover the cells.
  set index 0
  for {set point 1} {$point < [llength $path_points]} {incr point} {
    if {[lindex $point_nets $point] ne [lindex $point_nets $point-1]} {
      continue
    }
    lassign [lindex $path_points $point-1] x0 y0
    lassign [lindex $path_points $point] x1 y1
    if {hypot($x1 - $x0, $y1 - $y0) >= 5.0} {
      gui::add_ruler $x0 $y0 $x1 $y1 "" flight[incr index] 1
    }
  }
  lassign [lindex $path_points 0] x y
  gui::add_label $x $y "start" "bottom right" "#60ff60" $path_text
  lassign [lindex $path_points end] x y
  gui::add_label $x $y "end" "top left" "#ff6060" $path_text

  gui::add_label $die_x0 $title_y [format "%s worst setup path, slack %.3f ns" $design $slack] \
    "left center" white $path_text
  gui::add_label $die_x0 $note_y "slow corner, $start_name to $end_name" "left center" "#c0c0c0" [expr {$path_text * 3 / 4}]
  save_pair path $area $path_width

  # Close view of the path, with the die's proportions
  set x0 [tcl::mathfunc::min {*}[lmap point $path_points {lindex $point 0}]]
  set x1 [tcl::mathfunc::max {*}[lmap point $path_points {lindex $point 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap point $path_points {lindex $point 1}]]
  set y1 [tcl::mathfunc::max {*}[lmap point $path_points {lindex $point 1}]]
  lassign $area area_x0 area_y0 area_x1 area_y1
  set aspect [expr {($area_y1 - $area_y0) / ($area_x1 - $area_x0)}]
  set half_x [expr {max(0.6 * ($x1 - $x0), 0.6 * ($y1 - $y0) / $aspect, 40.0)}]
  set half_y [expr {$half_x * $aspect}]
  set centre_x [expr {($x0 + $x1) / 2}]
  set centre_y [expr {($y0 + $y1) / 2}]
  set close [list [expr {$centre_x - $half_x}] [expr {$centre_y - $half_y}] \
    [expr {$centre_x + $half_x}] [expr {$centre_y + $half_y}]]
  gui::add_label [expr {[lindex $close 0] + 0.03 * $half_x}] [expr {[lindex $close 3] - 0.03 * $half_y}] \
    [format "close view, %.0f um wide" [expr {2 * $half_x}]] "top left" "#c0c0c0" $path_text
  save_pair close $close $path_width

  puts "pictures.tcl: pictures of $design under [file dirname $out_stem]"

} message]} {
  puts "pictures.tcl: $message"
  exit 1
}
exit
