# ==============================================================================
# timing.tcl : Liberty view of one level, mode and corner
# ==============================================================================
# Run by flow/views.mk once for each mode and corner, each in a session of its
# own. With several corners loaded, every view would get the slow
# clock-to-output.

set design $::env(VIEWS_DESIGN)
set mode   $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set output $::env(VIEWS_LIB)
set report $::env(VIEWS_REPORT)

# Sign-off's names of the mode and corner, which the SDC reads for its derates
set ::env(SIGNOFF_MODE)   $mode
set ::env(SIGNOFF_CORNER) [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set ::env(SIGNOFF_ROLE)   [dict get {slow slow typ typical fast fast} $corner]
set mode_name             [dict get {func functional shift "scan shift"} $mode]
unset -nocomplain ::env(SCRIPTS_DIR) ::env(PLATFORM_DIR)

# ------------------------------------------------------------------------------
# Libraries, database and sign-off parasitics
# ------------------------------------------------------------------------------
suppress_message STA 1212
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)

set spef $::env(VIEWS_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# ------------------------------------------------------------------------------
# Constraints of the mode without port drivers
# ------------------------------------------------------------------------------
# write_timing_model counts a port's driving cell into every arc from it, and
# the SDC's output load into every output's table on top of the chip's own
# load. The SDC's set_driving_cell and set_load are therefore skipped while it
# is read, and each input takes the transition that the driver gives instead
# (flow/views/port_slews.tcl), since the model's checks hold no table of input
# transition.
rename set_driving_cell views_set_driving_cell
rename set_load views_set_load
proc set_driving_cell {args} {}
proc set_load {args} {}
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
rename set_driving_cell ""
rename set_load ""
rename views_set_driving_cell set_driving_cell
rename views_set_load set_load

set channel [open $::env(VIEWS_SLEWS) r]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name max_rise max_fall min_rise min_fall
  set port [get_ports $name]
  set_input_transition -max -rise $max_rise $port
  set_input_transition -max -fall $max_fall $port
  set_input_transition -min -rise $min_rise $port
  set_input_transition -min -fall $min_fall $port
}
close $channel

# ------------------------------------------------------------------------------
# Figures of the mode and corner
# ------------------------------------------------------------------------------
# Slack without the port drivers and loads, and the mean clock arrival at the
# registers from an edge at the clock pin with the driver's transition
set figures [open $report w]
puts $figures "design $design"
puts $figures "mode $mode"
puts $figures "corner $::env(SIGNOFF_CORNER)"
puts $figures [format "%-28s %.3f" setup_ns [sta::worst_slack -max]]
puts $figures [format "%-28s %.3f" hold_ns [sta::worst_slack -min]]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach clock $clocks {
  puts $figures [format "%-28s %.3f" mean_arrival_${clock}_ns [mean_clock_arrival $clock]]
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------
# The model counts from the level's clock pin. The library is named as the
# file, after the mode and corner, and the cell keeps the level's name, so the
# chip swaps libraries by mode. Its delay arcs are nominal and its timing
# checks derated (flow/common/timing_model.tcl).
source $::env(MRC_ROOT)/flow/common/timing_model.tcl
set_clock_latency -source 0 [all_clocks]
set library_name [file rootname [file tail $output]]
set model [file rootname $output].model
mrc_write_timing_model $library_name $design $model

# ------------------------------------------------------------------------------
# Timing groups in a fixed order
# ------------------------------------------------------------------------------
# write_timing_model lists a pin's timing groups in the order of the clock
# edge objects in memory, which changes from run to run.
puts [exec python3 $::env(MRC_ROOT)/scripts/liberty_sort.py $model]

set channel [open $model r]
set body [read $channel]
close $channel
file delete $model

# Arrival with the sign-off port driver on clk, for comparison with sign-off
set_driving_cell -lib_cell $::mrc_port(driver) -pin $::mrc_port(driver_pin) [get_ports clk]
puts $figures [format "%-28s %.3f" mean_arrival_clk_driven_ns [mean_clock_arrival clk]]
close $figures

# ------------------------------------------------------------------------------
# Header
# ------------------------------------------------------------------------------
set channel [open $output w]
puts $channel "/* =============================================================================
   [file tail $output] : $design timing, $mode_name mode, $corner corner
   =============================================================================
   Generated by flow/views/timing.tcl with OpenROAD write_timing_model, from the
   routed database, the sign-off parasitics of $::env(SIGNOFF_CORNER) and the SDC of
   the mode without port driving cells and loads, each input at the transition
   that its driving cell gives. The timing checks are taken from a second
   model with every arc annotated at its derated delay (scripts/liberty_checks.py),
   and the timing groups of each pin are sorted (scripts/liberty_sort.py).
   Rebuilt by make views.

   Derates: the delay arcs are the nominal delays of the $corner corner, and the
   chip derates them with the grade's cell derates of that corner, as it derates
   its own cells. The timing checks (setup, hold, recovery, removal) already carry
   the grade's derates of the paths inside the block, so the chip applies no
   cell_check derate to the block. */"
puts -nonewline $channel $body
close $channel
puts "timing.tcl: $output"
