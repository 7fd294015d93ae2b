# ==============================================================================
# setup.tcl : end-of-life grade added to the SG13G2 kit
# ==============================================================================
# Sourced by every SDC and by the flow hooks. It works in openroad and sta.

# Grade figures
set ::mrc_grade(ocv)              0.05
set ::mrc_grade(eol_cell_slow)    0.06
set ::mrc_grade(eol_clock_fast)   0.04
set ::mrc_grade(data_slew_ns)     0.8
set ::mrc_grade(clock_slew_ns)    0.35
set ::mrc_grade(cap_fraction)     0.8
set ::mrc_grade(fanout)           8
set ::mrc_grade(trunk_rule)       CLOCK_TRUNK
set ::mrc_grade(trunk_layers)     {Metal4 Metal5}
set ::mrc_grade(trunk_multiple)   2

# ------------------------------------------------------------------------------
# Corner roles of the session
# ------------------------------------------------------------------------------
# Sign-off names its corner in the environment. Elsewhere the roles come from
# the cell libraries that the session has loaded, so a flow session holding the
# slow and the fast corner gets both.
proc mrc_corner_roles {} {
  if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne ""} {
    return [list $::env(SIGNOFF_ROLE)]
  }
  set names {}
  if {[info exists ::env(SIGNOFF_CORNER)] && $::env(SIGNOFF_CORNER) ne ""} {
    lappend names $::env(SIGNOFF_CORNER)
  } else {
    foreach library [get_libs *] {
      lappend names [get_name $library]
    }
  }
  set roles {}
  foreach name $names {
    if {[string match -nocase *slow* $name]} {
      lappend roles slow
    } elseif {[string match -nocase *fast* $name]} {
      lappend roles fast
    } elseif {[string match -nocase *typ* $name]} {
      lappend roles typical
    }
  }
  set roles [lsort -unique $roles]
  if {![llength $roles]} {
    error "setup.tcl: no corner found in the environment or the loaded libraries"
  }
  return $roles
}

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
# OpenSTA keeps one derate set for all corners of a session. With both the slow
# and the fast corner loaded, each figure takes the larger of the two, which is
# never easier than either corner alone.
proc mrc_set_derates {roles} {
  set early [expr {1.0 - $::mrc_grade(ocv)}]
  set late  [expr {1.0 + $::mrc_grade(ocv)}]
  set cell_late       $late
  set clock_cell_late $late
  set clock_net_late  $late

  if {"slow" in $roles} {
    set cell_late       [expr {$late * (1.0 + $::mrc_grade(eol_cell_slow))}]
    set clock_cell_late $cell_late
  }
  if {"fast" in $roles} {
    set capture [expr {$late * (1.0 + $::mrc_grade(eol_clock_fast))}]
    set clock_cell_late [expr {max($clock_cell_late, $capture)}]
    set clock_net_late  [expr {max($clock_net_late, $capture)}]
  }

  set_timing_derate -early -cell_delay -net_delay $early
  set_timing_derate -late  -data  -cell_delay $cell_late
  set_timing_derate -late  -data  -net_delay  $late
  set_timing_derate -late  -clock -cell_delay $clock_cell_late
  set_timing_derate -late  -clock -net_delay  $clock_net_late
  set ::mrc_derates [dict create early $early data_cell $cell_late data_net $late \
    clock_cell $clock_cell_late clock_net $clock_net_late]
  puts "setup.tcl: corners $roles, late derates data cell $cell_late net $late, clock cell $clock_cell_late net $clock_net_late"
}

# ------------------------------------------------------------------------------
# Capacitance limits
# ------------------------------------------------------------------------------
# OpenSTA ignores a max capacitance on a pin but honours one on a cell. Each
# used cell gets the fraction of its smallest output limit in the Liberty files
# of the session. The flow repairs to the same fraction by CAP_MARGIN, and
# leaves this step out because write_sdc does not keep cell limits.
proc mrc_liberty_output_caps {file} {
  if {[info exists ::mrc_liberty_caps($file)]} {
    return $::mrc_liberty_caps($file)
  }
  set channel [open $file r]
  set default_cap ""
  set caps [dict create]
  set cell ""
  set direction ""
  set pin_cap ""

  # The pin just read ends at the next pin, bus or cell
  set finish {
    if {$cell ne "" && $direction eq "output"} {
      set limit [expr {$pin_cap ne "" ? $pin_cap : $default_cap}]
      if {$limit ne ""} {
        if {![dict exists $caps $cell] || $limit < [dict get $caps $cell]} {
          dict set caps $cell $limit
        }
      }
    }
    set direction ""
    set pin_cap ""
  }

  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*default_max_capacitance\s*:\s*"?([0-9.eE+-]+)} $line -> value]} {
      set default_cap $value
    } elseif {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
      eval $finish
      set cell $name
    } elseif {[regexp {^\s*(pin|bus)\s*\(} $line]} {
      eval $finish
    } elseif {[regexp {^\s*direction\s*:\s*"?(\w+)} $line -> value]} {
      set direction $value
    } elseif {[regexp {^\s*max_capacitance\s*:\s*"?([0-9.eE+-]+)} $line -> value]} {
      set pin_cap $value
    }
  }
  eval $finish
  close $channel
  set ::mrc_liberty_caps($file) $caps
  return $caps
}

proc mrc_set_cap_limits {} {
  set limits [dict create]
  foreach library [get_libs *] {
    set file [get_property $library filename]
    dict for {name cap} [mrc_liberty_output_caps $file] {
      if {![dict exists $limits $name] || $cap < [dict get $limits $name]} {
        dict set limits $name $cap
      }
    }
  }

  set done [dict create]
  foreach instance [get_cells -hierarchical *] {
    set cell [$instance cell]
    set name [get_name $cell]
    if {[dict exists $done $name] || ![dict exists $limits $name]} {
      continue
    }
    set limit [expr {$::mrc_grade(cap_fraction) * [dict get $limits $name]}]
    set_max_capacitance $limit $cell
    dict set done $name $limit
  }
  puts "setup.tcl: capacitance limited to $::mrc_grade(cap_fraction) of Liberty on [dict size $done] cells"
}

# ------------------------------------------------------------------------------
# Electrical limits and derates
# ------------------------------------------------------------------------------
# Called by each SDC once its clocks exist.
proc mrc_apply_grade {} {
  mrc_set_derates [mrc_corner_roles]

  set_max_transition $::mrc_grade(data_slew_ns) [current_design]
  set_max_transition -clock_path $::mrc_grade(clock_slew_ns) [all_clocks]
  set_max_fanout $::mrc_grade(fanout) [current_design]

  if {![mrc_in_flow]} {
    mrc_set_cap_limits
  }
}

# The flow scripts of OpenROAD-flow-scripts export SCRIPTS_DIR and PLATFORM_DIR
proc mrc_in_flow {} {
  return [expr {[info exists ::env(SCRIPTS_DIR)] && [info exists ::env(PLATFORM_DIR)]}]
}

# ------------------------------------------------------------------------------
# Clock trunk rule
# ------------------------------------------------------------------------------
# Twice the minimum width and spacing on the trunk layers. The flow assigns it
# to every trunk net once the trunk is built.
proc mrc_define_clock_rule {} {
  if {[info commands ::ord::get_db_block] eq "" || [ord::get_db_block] eq "NULL"} {
    return
  }
  set name $::mrc_grade(trunk_rule)
  if {[[ord::get_db_block] findNonDefaultRule $name] ne "NULL"} {
    return
  }
  set layers [join [list [lindex $::mrc_grade(trunk_layers) 0] [lindex $::mrc_grade(trunk_layers) end]] :]
  set multiple "*$::mrc_grade(trunk_multiple)"
  create_ndr -name $name -width [list $layers $multiple] -spacing [list $layers $multiple]
  puts "setup.tcl: non-default rule $name, $multiple width and spacing on $layers"
}
