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
# Clocks generated inside
# write_timing_model relates arcs only to clocks on ports, so a clock generated
# inside (aclk behind the clock gate) would leave its ports without arcs. Each
# one becomes a virtual clock with the generated waveform, so that the SDC's
# budgets and exceptions still name it, and its registers take the master
# clock through the gate. Deleting the generated clock after the SDC instead
# stops the session on the next timing update (ORD-2018).
rename create_generated_clock views_create_generated_clock
proc create_generated_clock {args} {
  set name   [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
  set source [get_full_name [lindex $args [expr {[lsearch -exact $args -source] + 1}]]]
  set edges  [lindex $args [expr {[lsearch -exact $args -edges] + 1}]]
  if {[lsearch -exact $args -edges] < 0 || [llength $edges] != 3} {
    error "timing.tcl: generated clock $name needs -edges of three"
  }
  set master ""
  foreach clock [all_clocks] {
    if {$source in [lmap pin [$clock sources] {get_full_name $pin}]} {
      set master $clock
    }
  }
  if {$master eq ""} {
    error "timing.tcl: no clock at $source, the source of $name"
  }
  set period   [sta::time_sta_ui [$master period]]
  set waveform [lmap time [$master waveform] {sta::time_sta_ui $time}]
  set times {}
  foreach edge $edges {
    lappend times [expr {($edge - 1) / 2 * $period + [lindex $waveform [expr {($edge - 1) % 2}]]}]
  }
  lassign $times rise fall next
  create_clock -name $name -period [expr {$next - $rise}] -waveform [list $rise $fall]
  if {![llength [info commands views_sdc_at_mean_arrival]]} {
    rename at_mean_arrival views_sdc_at_mean_arrival
    rename views_at_mean_arrival at_mean_arrival
  }
  lappend ::generated [list $name [get_name $master] [expr {round(($next - $rise) / $period)}] [lindex $args end]]
}
set generated {}

# Port budgets on such a clock count from its ideal edge, since it has no
# registers of its own here. The model holds no budget.
proc views_at_mean_arrival {clock} {
  if {$clock in [lmap entry $::generated {lindex $entry 0}]} {
    return [list -clock $clock]
  }
  return [views_sdc_at_mean_arrival $clock]
}

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
rename set_driving_cell ""
rename set_load ""
rename create_generated_clock ""
rename views_set_driving_cell set_driving_cell
rename views_set_load set_load
rename views_create_generated_clock create_generated_clock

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
# Slack without the port drivers and loads, left out where a generated clock
# is virtual here, and the mean clock arrival at the registers from an edge at
# the clock pin with the driver's transition
set figures [open $report w]
puts $figures "design $design"
puts $figures "mode $mode"
puts $figures "corner $::env(SIGNOFF_CORNER)"
if {![llength $generated]} {
  puts $figures [format "%-28s %.3f" setup_ns [sta::worst_slack -max]]
  puts $figures [format "%-28s %.3f" hold_ns [sta::worst_slack -min]]
}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach clock $clocks {
  if {![[get_clocks $clock] is_virtual]} {
    puts $figures [format "%-28s %.3f" mean_arrival_${clock}_ns [mean_clock_arrival $clock]]
  }
}

# A generated clock's registers, now on the master behind the gate, found
# through the buffers of its tree. Each register's arrival is measured as the
# sign-off helper measures the master's, so the figure is the one that the
# port budgets count from.
foreach clock $generated {
  lassign $clock name master divide pin
  lassign [::clock_arrival::measure $master] measured times means
  set arrivals {}
  set nets [list [[sta::sta_to_db_pin $pin] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      set outputs [lmap other [$cell getITerms] {
        if {![$other isOutputSignal] || [$other getNet] eq "NULL"} continue
        set other
      }]
      set register [get_pins "[$cell getName]/[[$iterm getMTerm] getName]"]
      if {[dict exists $times $register]} {
        lappend arrivals {*}[dict values [dict get $times $register]]
      } elseif {[llength $outputs] == 1 && [string match sg13g2_buf* [[$cell getMaster] getName]]} {
        lappend nets [[lindex $outputs 0] getNet]
      }
    }
  }
  if {![llength $arrivals]} {
    error "timing.tcl: no registers behind $name"
  }
  set mean [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  puts $figures [format "%-28s %.3f" mean_arrival_${name}_ns $mean]
}

# Earliest, mean and latest late arrival at the registers of clk
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin is_register_clock]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set arrivals [lsort -real $arrivals]
puts $figures [format "%-28s %.3f" latency_min_ns [lindex $arrivals 0]]
puts $figures [format "%-28s %.3f" latency_mean_ns [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
puts $figures [format "%-28s %.3f" latency_max_ns [lindex $arrivals end]]

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------
# The model counts from the level's clock pin. The library is named as the
# file, after the mode and corner, and the cell keeps the level's name, so the
# chip swaps libraries by mode. Its delay arcs are nominal and its timing
# checks derated, and the late derate of its delay arcs is given in its header
# (flow/common/timing_model.tcl).
source $::env(MRC_ROOT)/flow/common/timing_model.tcl
set_clock_latency -source 0 [all_clocks]
set library_name [file rootname [file tail $output]]
set model [file rootname $output].model
set late_derate [mrc_write_timing_model $library_name $design $model]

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

   Derates: the delay arcs are the nominal delays of the $corner corner. The
   reader derates them early with its own early cell derate (0.95 in this
   grade), and late by the factor below in place of its own late cell derate,
   on the cell of this view alone:
     set_timing_derate -late -cell_delay FACTOR \[get_lib_cells $library_name/$design\]
   The timing checks (setup, hold, recovery, removal) already carry the grade's
   derates of the paths inside the block, so the reader applies no cell_check
   derate to the block."
if {[llength $generated]} {
  foreach clock $generated {
    lassign $clock name master divide pin
    puts $channel "
   Clock $name is generated inside from $master, dividing by $divide. Its
   registers' arcs relate to $master here, and the reader times its ports
   against $master with a multicycle path of $divide for setup (the end clock's
   edge for inputs, the start clock's for outputs) and [expr {$divide - 1}] for hold."
  }
}
puts $channel "
   late_delay_derate $late_derate
*/"
puts -nonewline $channel $body
close $channel
puts "timing.tcl: $output"
