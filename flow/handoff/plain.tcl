# ==============================================================================
# plain.tcl : one level from its hand-off folder alone, in sta
# ==============================================================================
# Run by flow/handoff.mk in sta, once for each level, mode and corner, with
# the kit's and the memories' Liberty, the partition's view at the top, and
# the level's netlist, parasitics and hand-off SDC.

set level  $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_FOLDER)
set report [open $::env(HANDOFF_REPORT) w]

sta::suppress_msg 1212
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $folder/$level.v
link_design $level

# ------------------------------------------------------------------------------
# Hand-off constraints
# ------------------------------------------------------------------------------
# Ports with a budget, noted as the SDC sets them
set budgets {}
foreach command {set_input_delay set_output_delay} {
  rename $command plain_$command
  proc $command {args} [format {
    foreach port [get_ports -quiet [lindex $args end]] {
      dict set ::budgets [get_full_name $port] 1
    }
    plain_%s {*}$args
  } $command]
}

set mrc_corner $::env(HANDOFF_CORNER)
read_sdc $::env(HANDOFF_SDC)

foreach command {set_input_delay set_output_delay} {
  rename $command ""
  rename plain_$command $command
}

set spef $folder/${level}_$mrc_corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] figures.tcl]
report_worst $report

# check_setup prints one warning for each kind of fault it finds
sta::redirect_string_begin
check_setup -verbose
set faults [string trim [sta::redirect_string_end]]
puts $report "check_setup\t[llength [lsearch -all -inline [split $faults \n] Warning*]]"
foreach line [split $faults \n] {
  if {[string trim $line] ne ""} {
    puts $report "check_line\t[string trim $line]"
  }
}

sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set unconstrained [string trim [sta::redirect_string_end]]
set count 0
if {$unconstrained ne "" && ![regexp {There (?:is|are) (\d+) unconstrained endpoint} $unconstrained -> count]} {
  error "plain.tcl: unread check_setup report: $unconstrained"
}
puts $report "unconstrained\t$count"

report_ports $report $budgets
puts $report "end"
close $report
