# ==============================================================================
# view.tcl : one instance of a level's Liberty view, in sta
# ==============================================================================
# Run by flow/handoff.mk in sta, once for each level, mode and corner. The
# wrapper has the level's ports and one instance of its view, and is timed
# under the hand-off SDC's clocks, port budgets and port environment.

set level  $::env(HANDOFF_LEVEL)
set report [open $::env(HANDOFF_REPORT) w]

sta::suppress_msg 1212
foreach library [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_VIEW)] {
  read_liberty $library
}

# ------------------------------------------------------------------------------
# Wrapper netlist
# ------------------------------------------------------------------------------
set view [get_lib_cells */$level]
if {[llength $view] != 1} {
  error "view.tcl: [llength $view] library cells named $level"
}

set declarations {}
set connections {}
set ports [$view liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set name [$port name]
  set direction [sta::liberty_port_direction $port]
  if {$direction ni {input output}} {
    error "view.tcl: port $name of $level is $direction"
  }
  set range ""
  if {[$port is_bus]} {
    set indices {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      regexp {\[(\d+)\]$} [[$members next] name] -> index
      lappend indices $index
    }
    $members finish
    set indices [lsort -integer $indices]
    set range " \[[lindex $indices end]:[lindex $indices 0]\]"
  }
  lappend declarations "  $direction$range $name;"
  lappend connections ".$name\($name\)"
}
$ports finish

set wrapper $::env(HANDOFF_WRAPPER)
set channel [open $wrapper w]
puts $channel "// One instance of the $level timing view"
puts $channel "module ${level}_view ([join [lmap connection $connections {regsub {^\.(\S+)\(.*$} $connection {\1}}] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $level u_view ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $wrapper
link_design ${level}_view

# ------------------------------------------------------------------------------
# Clocks, budgets and port environment of the hand-off SDC
# ------------------------------------------------------------------------------
# The exceptions and limits of the SDC name the level's inside, which the
# view replaces, so they are left out here.
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path
                 set_disable_timing set_clock_groups set_max_capacitance
                 set_max_transition set_max_fanout} {
  rename $command view_$command
  proc $command {args} {}
}

# Ports with a budget, noted as the SDC sets them
set budgets {}
foreach command {set_input_delay set_output_delay} {
  rename $command view_$command
  proc $command {args} [format {
    foreach port [get_ports -quiet [lindex $args end]] {
      dict set ::budgets [get_full_name $port] 1
    }
    view_%s {*}$args
  } $command]
}

# write_timing_model ties each check and clock-to-output arc to the port pins
# of its clock. aclk is generated on the clock gate's output inside the top,
# so the top's view holds no arc for the ports on aclk. Here aclk becomes a
# virtual clock with the generated clock's waveform, so that its budgets
# read, and its ports have no path in the view.
rename create_generated_clock view_create_generated_clock
proc create_generated_clock {args} {
  sta::parse_key_args create_generated_clock args keys {-name -source -edges} flags {}
  if {![info exists keys(-edges)] || [llength $keys(-edges)] != 3} {
    error "view.tcl: generated clock $keys(-name) needs -edges of three"
  }
  set source [get_full_name $keys(-source)]
  set master ""
  foreach clock [all_clocks] {
    if {$source in [lmap pin [$clock sources] {get_full_name $pin}]} {
      set master $clock
    }
  }
  if {$master eq ""} {
    error "view.tcl: no clock at $source, the source of $keys(-name)"
  }
  set period [sta::time_sta_ui [$master period]]
  set waveform [lmap time [$master waveform] {sta::time_sta_ui $time}]
  set times {}
  foreach edge $keys(-edges) {
    lappend times [expr {($edge - 1) / 2 * $period + [lindex $waveform [expr {($edge - 1) % 2}]]}]
  }
  lassign $times rise fall next
  create_clock -name $keys(-name) -period [expr {$next - $rise}] -waveform [list $rise $fall]
}

rename set_propagated_clock view_set_propagated_clock
proc set_propagated_clock {objects} {
  foreach clock $objects {
    if {![$clock is_virtual]} {
      view_set_propagated_clock $clock
    }
  }
}

set mrc_corner $::env(HANDOFF_CORNER)
read_sdc $::env(HANDOFF_SDC)

# The SDC's derates apply to the view's delay arcs as to the kit's cells, and
# its timing checks carry the derates of the paths inside, by the views'
# convention
# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] figures.tcl]
report_worst $report
report_ports $report $budgets
puts $report "end"
close $report
