# ==============================================================================
# figures.tcl : worst slacks of a session, overall and by port
# ==============================================================================
# Sourced by constraints.tcl, plain.tcl and view.tcl.

proc handoff_ns {value} {
  if {abs($value) > 1e20} {
    return none
  }
  return [format %.6f $value]
}

# Worst slack of the paths from an input or to an output, or none
proc port_slack {port direction side} {
  set end [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path_end [sta::find_timing_paths $end [list $port] -path_delay $side \
                      -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.6f $worst]
}

# One line for each input and output: budgeted or not, setup and hold. A
# supply port is named only.
proc report_ports {report budgets} {
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    set name [get_full_name $port]
    if {$direction in {power ground}} {
      puts $report "supply\t$name"
      continue
    }
    if {$direction ni {input output}} {
      error "figures.tcl: port $name is $direction"
    }
    puts $report [format "port\t%s\t%s\t%d\t%s\t%s" $name $direction [dict exists $budgets $name] \
      [port_slack $port $direction max] [port_slack $port $direction min]]
  }
}

# Worst setup and hold slack of the session
proc report_worst {report} {
  puts $report "setup\t[handoff_ns [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  puts $report "hold\t[handoff_ns [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
}
