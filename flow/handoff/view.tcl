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
# Exceptions that name only ports and clocks hold at the view as at the
# netlist, and are kept (the resets' set_max_delay among them). Those that
# name the level's inside, and the limits, are left out, since the view
# replaces the inside. OpenSTA's exception commands stop with a list error
# when called from a procedure of their own name, so the kept ones are set
# after the SDC.
set exceptions {}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  rename $command view_$command
  proc $command {args} [format {
    set objects [regexp -all -inline {_[0-9a-f]+_p_[A-Za-z]+} $args]
    set kept [lsearch -all -inline -regexp $objects {_p_(Port|Clock)$}]
    if {[lsearch -exact $args {}] < 0 && [llength $objects] && [llength $kept] == [llength $objects]} {
      lappend ::exceptions [list %s {*}$args]
    }
  } $command]
}
foreach command {set_disable_timing set_clock_groups set_max_capacitance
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

# aclk is generated on the clock gate's output inside the top, which the view
# replaces. Here it becomes a virtual clock with the generated clock's
# waveform, so that its budgets read, and its ports are timed by the view's
# arcs on clk under the multicycle paths below.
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
  lappend ::generated $keys(-name) [get_name $master] [expr {round(($next - $rise) / $period)}]
}
set generated {}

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
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  rename $command ""
  rename view_$command $command
}
foreach exception $exceptions {
  {*}$exception
}
puts "view.tcl: [llength $exceptions] exceptions of the SDC on ports and clocks kept"

# ------------------------------------------------------------------------------
# Views' convention
# ------------------------------------------------------------------------------
# The SDC's early derate applies to the view's delay arcs as to the kit's
# cells, and the late derate that the view's header gives replaces the SDC's.
# Its timing checks carry the derates of the paths inside.
set channel [open $::env(HANDOFF_VIEW) r]
set header [read $channel 8192]
close $channel
if {![regexp -line {^\s*late_delay_derate\s+([0-9.]+)\s*$} $header -> late_derate]} {
  error "view.tcl: $::env(HANDOFF_VIEW) gives no late_delay_derate"
}
set_timing_derate -late -cell_delay $late_derate $view

# A clock generated inside is virtual here, and the view relates its ports'
# arcs to its master. The header's multicycle paths let the master's edges
# stand for the generated clock's.
foreach {name master divide} $generated {
  set_multicycle_path -setup -end $divide -from [get_clocks $name] -to [get_clocks $master]
  set_multicycle_path -hold -end [expr {$divide - 1}] -from [get_clocks $name] -to [get_clocks $master]
  set_multicycle_path -setup -start $divide -from [get_clocks $master] -to [get_clocks $name]
  set_multicycle_path -hold -start [expr {$divide - 1}] -from [get_clocks $master] -to [get_clocks $name]
}
if {[llength $generated] && [string first "generated inside" $header] < 0} {
  error "view.tcl: $::env(HANDOFF_VIEW) does not state how its generated clocks are timed"
}

# The virtual clock takes the SDC's reconvergence credit as network latency,
# early later and late earlier, since the netlist's timer credits port paths
# on a generated clock with the spread at its source pin. Paths that ignore
# clock latency get no credit, there as here.
foreach {name master divide} $generated {
  if {![info exists ::mrc_reconvergence_credit($name)]} {
    error "view.tcl: $::env(HANDOFF_SDC) gives no reconvergence credit for $name"
  }
  set credit $::mrc_reconvergence_credit($name)
  set_clock_latency -min $credit [get_clocks $name]
  set_clock_latency -max [expr {-$credit}] [get_clocks $name]
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] figures.tcl]
report_worst $report
report_ports $report $budgets
puts $report "end"
close $report
