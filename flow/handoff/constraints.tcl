# ==============================================================================
# constraints.tcl : mode constraints of one level and corner, as read
# ==============================================================================
# Run by flow/handoff.mk in openroad, once for each level, mode and corner.
# The session reads the closing stage's database, the hand-off parasitics and
# the mode's SDC in the way of a sign-off session, and writes what the timer
# holds: write_sdc, the facts that write_sdc leaves out, and the worst slack
# at each port.

set level  $::env(HANDOFF_LEVEL)
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_OUTPUT)

set ::env(SIGNOFF_CORNER) [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set ::env(SIGNOFF_ROLE)   [dict get {slow slow typ typical fast fast} $corner]
set ::env(SIGNOFF_MODE)   $mode
set ::env(MRC_ROOT)       [pwd]
unset -nocomplain ::env(SCRIPTS_DIR) ::env(PLATFORM_DIR)

# ------------------------------------------------------------------------------
# Libraries, database and parasitics
# ------------------------------------------------------------------------------
suppress_message STA 1212
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)

set spef $::env(HANDOFF_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# ------------------------------------------------------------------------------
# Limits and cell derates as set
# ------------------------------------------------------------------------------
# write_sdc keeps neither the capacitance limits on cells nor a derate of
# exactly 1 on a library cell, so both are noted as the SDC sets them.
set facts [open $output.facts w]

rename set_max_capacitance handoff_set_max_capacitance
proc set_max_capacitance {limit objects} {
  foreach object $objects {
    if {[sta::object_type $object] ne "Cell"} {
      error "constraints.tcl: capacitance limit on [sta::object_type $object] [get_full_name $object]"
    }
    puts $::facts "capacitance\t[get_name $object]\t$limit"
  }
  handoff_set_max_capacitance $limit $objects
}

rename set_timing_derate handoff_set_timing_derate
proc set_timing_derate {args} {
  set objects [lindex $args end]
  if {[llength $objects] && [sta::object_type [lindex $objects 0]] eq "LibertyCell"} {
    set flags [lrange $args 0 end-2]
    set factor [lindex $args end-1]
    foreach object $objects {
      puts $::facts "cell_derate\t[get_name $object]\t$flags\t$factor"
    }
  }
  handoff_set_timing_derate {*}$args
}

# ------------------------------------------------------------------------------
# Mode constraints
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
uplevel #0 [list source flow/constraints/${level}_$mode.sdc]

rename set_max_capacitance ""
rename handoff_set_max_capacitance set_max_capacitance
rename set_timing_derate ""
rename handoff_set_timing_derate set_timing_derate

# Routed clocks, on-chip variation, and the parasitics read again, since the
# SDC's arrivals keep each net's reduced model from before its loads
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# ------------------------------------------------------------------------------
# Constraints as held
# ------------------------------------------------------------------------------
write_sdc -no_timestamp -digits 6 $output.sdc

# Clock arrival at each reference pin of a port delay, late and early, from
# the clock's edge: the time that the port delay is counted from
set channel [open $output.sdc r]
set written [read $channel]
close $channel
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $written]]
foreach reference $references {
  regexp {\{([^\}]+)\}} $reference -> name
  set pin [get_pins $name]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "constraints.tcl: reference pin $name is reached by [llength $clocks] clocks"
  }
  set clock [lindex $clocks 0]
  set edge  [sta::time_sta_ui [$clock time rise]]
  set late  [expr {[get_property $pin arrival_max_rise] - $edge}]
  set early [expr {[get_property $pin arrival_min_rise] - $edge}]
  puts $facts [format "reference\t%s\t%s\t%d\t%.6f\t%.6f" $name [get_name $clock] \
    [$clock is_generated] $late $early]
}

# An output delay on a generated clock gets a reconvergence credit for the
# clock's path up to its source pin, unless the delay has a reference pin.
# The spread of that path's arrivals is the credit.
foreach clock [all_clocks] {
  if {[$clock is_generated]} {
    set source [lindex [$clock sources] 0]
    set spread [expr {[get_property $source arrival_max_rise] - [get_property $source arrival_min_rise]}]
    puts $facts [format "generated\t%s\t%.6f" [get_name $clock] $spread]
  }
}

foreach port [get_ports *] {
  puts $facts "port\t[get_full_name $port]\t[get_property $port direction]"
}

puts $facts [format "slack\tsetup\t%.6f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $facts [format "slack\thold\t%.6f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $facts

# Worst slack at each port, for the plain sessions to be compared with
source [file join [file dirname [info script]] figures.tcl]
set report [open $output.ports w]
report_worst $report
report_ports $report {}
puts $report "end"
close $report
puts "constraints.tcl: $output.sdc"
