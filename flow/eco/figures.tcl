# ==============================================================================
# figures.tcl : figures and helpers of the closing stage
# ==============================================================================

source $::env(MRC_ROOT)/flow/common/setup.tcl
source $::env(MRC_ROOT)/flow/common/report.tcl

# Flow corners, the names of their sign-off parasitics and their derate roles
set ::mrc_eco_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set ::mrc_eco_roles   {slow slow typ typical fast fast}

# ------------------------------------------------------------------------------
# Electrical checks
# ------------------------------------------------------------------------------
# Rows of report_check_types: pin, limit, value, slack, and VIOLATED on a miss.
# The fanout rows of a violator carry no slack.
proc mrc_eco_check_rows {kind corner violators} {
  set file [file join $::env(OBJECTS_DIR) eco_checks.rpt]
  if {$violators} {
    report_check_types -$kind -scenes $corner -violators -no_line_splits -digits 4 > $file
  } else {
    report_check_types -$kind -scenes $corner -no_line_splits -digits 4 > $file
  }
  set channel [open $file r]
  set rows {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)(?:\s+(-?[0-9.]+))?\s*(\(VIOLATED\))?} $line -> pin limit value slack flag]} {
      lappend rows [list $pin $limit $value $slack [expr {$flag ne ""}]]
    }
  }
  close $channel
  return $rows
}

proc mrc_eco_slew_violators {corner} {
  set pins {}
  foreach row [mrc_eco_check_rows max_slew $corner 1] {
    set pin [get_pins -quiet [lindex $row 0]]
    if {$pin eq ""} {
      error "figures.tcl: pin [lindex $row 0] of the slew report not found"
    }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# ------------------------------------------------------------------------------
# Driver sizing
# ------------------------------------------------------------------------------
proc mrc_eco_net_driver {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return ""
  }
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set inst [$other getInst]
      if {[[$inst getMaster] isBlock]} {
        return ""
      }
      return $inst
    }
  }
  return ""
}

# The next stronger cell of the same function: sg13g2_buf_1 -> sg13g2_buf_2
proc mrc_eco_next_size {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_)([0-9]+)$} $master -> stem strength]} {
    return ""
  }
  set best ""
  foreach candidate [[ord::get_db] getLibs] {
    foreach other [$candidate getMasters] {
      set name [$other getName]
      if {[regexp "^[string map {. \\.} $stem](\[0-9\]+)\$" $name -> size] && $size > $strength &&
          [lsearch -exact $::env(DONT_USE_CELLS) $name] < 0 &&
          ($best eq "" || $size < $best_size)} {
        set best $name
        set best_size $size
      }
    }
  }
  return $best
}

# ------------------------------------------------------------------------------
# Clock transition
# ------------------------------------------------------------------------------
# The timer holds no clock pin to the grade's clock limit once the clocks are
# propagated, so the stage reads it here: each clock buffer outside the trunk
# whose net has a pin over the given limit, with that pin and its slew, worst
# over the loaded corners.
proc mrc_eco_clock_slew_drivers {limit trunk_nets} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || $net in $trunk_nets || [[$inst findITerm A] getNet] in $trunk_nets} {
      continue
    }
    set output [get_pins "[get_full_name [get_cells [$inst getName]]]/X"]
    if {![sta::is_clock $output]} {
      continue
    }
    set worst_pin ""
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects $output]] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $pin
      }
    }
    if {$worst > $limit} {
      lappend found $inst $worst_pin $worst
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Figures at each corner
# ------------------------------------------------------------------------------
# Each corner is judged with its own derates, as sign-off judges it alone.
# The repairs' derates, the worse of slow and fast, are set again after.
proc mrc_eco_figures {stage} {
  set figures [dict create]
  foreach corner $::env(CORNERS) {
    mrc_set_derates [list [dict get $::mrc_eco_roles $corner]]
    dict set figures $corner setup [mrc_figure [sta::worst_slack -max -corner $corner]]
    dict set figures $corner tns   [mrc_figure [sta::total_negative_slack -max -corner $corner]]
    dict set figures $corner hold  [mrc_figure [sta::worst_slack -min -corner $corner]]
    foreach kind {max_slew max_capacitance max_fanout} {
      set rows [mrc_eco_check_rows $kind $corner 1]
      dict set figures $corner $kind [llength $rows]
    }
    set worst [lindex [mrc_eco_check_rows max_slew $corner 0] 0]
    dict set figures $corner worst_slew [format "%s %s/%s" [lindex $worst 0] [lindex $worst 2] [lindex $worst 1]]

    set file [file join $::env(REPORTS_DIR) 6_eco_${stage}_${corner}.rpt]
    report_check_types -max_slew -max_capacitance -max_fanout -scenes $corner -violators \
      -no_line_splits -digits 4 > $file
    report_checks -path_delay max -scenes $corner -group_path_count 3 -digits 3 >> $file
    report_checks -path_delay min -scenes $corner -group_path_count 3 -digits 3 >> $file
    report_checks -path_delay min -scenes $corner -digits 3 >> $file
  }
  mrc_set_derates [mrc_corner_roles]
  return $figures
}

# ------------------------------------------------------------------------------
# Flow extraction
# ------------------------------------------------------------------------------
# As the flow's final report extracts, typical RC
proc mrc_eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(OBJECTS_DIR) 6_eco_$name.spef]
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# ------------------------------------------------------------------------------
# Run record table
# ------------------------------------------------------------------------------
# One row a corner and stage
proc mrc_eco_write_table {channel stages} {
  puts $channel [format "%-7s %-11s %8s %9s %8s %5s %5s %7s  %s" \
    corner stage setup_ns tns_ns hold_ns slew cap fanout "worst slew pin ns/limit"]
  foreach corner $::env(CORNERS) {
    foreach {stage figures} $stages {
      if {$figures eq ""} {
        continue
      }
      set row [dict get $figures $corner]
      puts $channel [format "%-7s %-11s %8s %9s %8s %5s %5s %7s  %s" $corner $stage \
        [dict get $row setup] [dict get $row tns] [dict get $row hold] [dict get $row max_slew] \
        [dict get $row max_capacitance] [dict get $row max_fanout] [dict get $row worst_slew]]
    }
  }
}
