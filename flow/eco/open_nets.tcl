# ==============================================================================
# open_nets.tcl : nets that the closing stage's route left open
# ==============================================================================
# The router tears up nets near its work that no change touched, and finds pin
# access only for the cells of the nets that it was given, so it can leave
# such a net open. This session reads the written database and the flow's
# extraction of it and lists each net whose driver the extraction does not
# join to every load, for the next pass of eco.tcl to route again.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]

# Driver pins follow the heading of partly annotated drivers, one a line, each
# with its unreached loads indented below it. Unannotated drivers that are
# ports carry no wire of the block.
set names {}
set section ""
foreach line [split $report "\n"] {
  if {[regexp {^Found [0-9]+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {^Found [0-9]+ unannotated drivers} $line]} {
    set section none
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    if {$section eq "partial" || ($section eq "none" && [string first / $driver] >= 0)} {
      set net [get_nets -of_objects [get_pins $driver]]
      lappend names [get_full_name $net]
    }
  } elseif {[regexp {^  \S+$} $line] || [string trim $line] eq ""} {
    continue
  } else {
    error "open_nets.tcl: unparsed line of the annotation report: $line"
  }
}

set channel [open $::env(MRC_ECO_OPEN_NETS) w]
foreach name [lsort -unique $names] {
  puts $channel $name
}
close $channel
puts "open_nets.tcl: [llength [lsort -unique $names]] nets left open"
