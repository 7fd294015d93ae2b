# ==============================================================================
# slew_drivers.tcl : drivers that the sign-off extraction finds too weak
# ==============================================================================
# eco.tcl repairs slew and capacitance on the sign-off parasitics of the
# source, but the nets that it changes carry no parasitics until they are
# routed again, so a pass can end with pins over the limits. This session
# reads a pass's written database, the sign-off extraction of it at the slow
# corner and the functional constraints as sign-off reads them. When a pin is
# over the slew or capacitance limit, it lists the driver of each pin over the
# limits less the slew margin, for the next pass of eco.tcl to size one step
# up; otherwise it writes an empty list. A driver that cannot be sized (a
# partition's pin, a cell of the clock trunk, a cell with no stronger size) is
# named in the log and not listed.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(MRC_ROOT)/flow/eco/figures.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(MRC_ECO_SLEW_PARASITICS)

# As read by sign-off
set ::clock_tree_built 1
set flow_markers {}
foreach name {SCRIPTS_DIR PLATFORM_DIR} {
  lappend flow_markers $name $::env($name)
  unset ::env($name)
}
read_sdc $::env(MRC_ECO_SDC)
array set ::env $flow_markers
set_propagated_clock [all_clocks]
mrc_set_derates slow

set over_slew [sta::max_slew_violation_count]
set over_cap  [sta::max_capacitance_violation_count]
puts "slew_drivers.tcl: $over_slew pins over the slew limit, $over_cap over the capacitance limit"

# Cells that the closing stage holds: those on the clock trunk
set block [ord::get_db_block]
set held {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq $::mrc_grade(trunk_rule)} {
    foreach iterm [$net getITerms] {
      dict set held [[$iterm getInst] getName] 1
    }
  }
}

set drivers {}
if {$over_slew || $over_cap} {
  # The limits less the margin, as repair_design works inside them
  set scale [expr {1.0 - $::env(MRC_ECO_SLEW_MARGIN) / 100.0}]
  set_max_transition [expr {$::mrc_grade(data_slew_ns) * $scale}] [current_design]
  set_max_transition -clock_path [expr {$::mrc_grade(clock_slew_ns) * $scale}] [all_clocks]
  set pins [mrc_eco_slew_violators slow]
  foreach row [mrc_eco_check_rows max_capacitance slow 1] {
    set pin [get_pins -quiet [lindex $row 0]]
    if {$pin eq ""} {
      error "slew_drivers.tcl: pin [lindex $row 0] of the capacitance report not found"
    }
    lappend pins $pin
  }
  puts "slew_drivers.tcl: [llength [lsort -unique $pins]] pins over the limits less $::env(MRC_ECO_SLEW_MARGIN)%"
  foreach pin [lsort -unique $pins] {
    set name [get_full_name $pin]
    set driver [mrc_eco_net_driver $pin]
    if {$driver eq ""} {
      puts "slew_drivers.tcl: $name has no cell driver to size"
      continue
    }
    if {[dict exists $held [$driver getName]]} {
      puts "slew_drivers.tcl: $name is driven by [$driver getName] of the clock trunk, not sized"
      continue
    }
    if {[mrc_eco_next_size $driver] eq ""} {
      puts "slew_drivers.tcl: $name is driven by [$driver getName] ([[$driver getMaster] getName]), which has no stronger size"
      continue
    }
    puts [format "slew_drivers.tcl: %s %.4f ns, driver %s (%s)" $name [get_property $pin slew_max] \
      [$driver getName] [[$driver getMaster] getName]]
    lappend drivers [$driver getName]
  }
}

set channel [open $::env(MRC_ECO_SLEW_FOUND) w]
foreach name [lsort -unique $drivers] {
  puts $channel $name
}
close $channel
puts "slew_drivers.tcl: [llength [lsort -unique $drivers]] drivers to size"
