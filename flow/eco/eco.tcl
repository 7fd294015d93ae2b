# ==============================================================================
# eco.tcl : closing repairs on a routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(MRC_ROOT)/flow/eco/figures.tcl

set block_start [clock seconds]
proc step_done {name} {
  set now [clock seconds]
  lappend ::step_times [list $name [expr {$now - $::step_time}]]
  set ::step_time $now
  puts "eco.tcl: $name done, [lindex $::step_times end 1] s"
}
set step_time $block_start
set step_times {}

# ------------------------------------------------------------------------------
# Routed database, constraints and sign-off parasitics
# ------------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MRC_ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file join $::env(MRC_ECO_PARASITICS) [dict get $::mrc_eco_corners $corner].spef]
}

# The constraints are read as sign-off reads them, with the mode held by case
# analysis and the capacitance limits on the cells, so the flow's markers are
# hidden while the SDC is read.
set ::clock_tree_built 1
set flow_markers {}
foreach name {SCRIPTS_DIR PLATFORM_DIR} {
  lappend flow_markers $name $::env($name)
  unset ::env($name)
}
read_sdc $::env(MRC_ECO_SDC)
array set ::env $flow_markers
set_propagated_clock [all_clocks]
step_done load

# ------------------------------------------------------------------------------
# Figures before
# ------------------------------------------------------------------------------
# On the sign-off parasitics, then on the flow's own extraction of the source,
# as the figures after read the flow's extraction. Extracting in this session
# ahead of detailed_route would leave the router with bent wires (DRT-1010),
# so the source's own SPEF is read.
set figures_before [mrc_eco_figures before]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(MRC_ECO_SOURCE_SPEF)
}
set figures_before_flow [mrc_eco_figures before_flow]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file join $::env(MRC_ECO_PARASITICS) [dict get $::mrc_eco_corners $corner].spef]
}
step_done figures_before

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------
# The clock trunk nets keep their wires and cells: no repair may buffer them
# or resize what they connect.
set trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq $::mrc_grade(trunk_rule)} {
    lappend trunk_nets $net
  }
}
foreach net $trunk_nets {
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
}
puts "eco.tcl: [llength $trunk_nets] trunk nets held"

# ------------------------------------------------------------------------------
# Repairs
# ------------------------------------------------------------------------------
# Cells before the repairs, to find what changed
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
step_done global_route_start

# Slew, capacitance and fanout. A level that the sign-off extraction finds
# within these limits is left as it is. Otherwise repair works inside the
# slew limits by the margin, since rerouting a changed net moves its load.
# Fanout counts no antenna diode, as sign-off counts it: the router's repair
# puts diodes on nets that already drive eight gates.
proc mrc_eco_fanout_violations {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        incr loads
      }
    }
    if {$loads > $::mrc_grade(fanout)} {
      incr count
    }
  }
  return $count
}

set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [mrc_eco_fanout_violations]}]
# The buffers that repair inserts here are timed on estimated wires until
# the router has drawn them: a sg13g2_buf_1 on a long net read 1.243 ns of
# slew against 0.8 ns once extracted (run gate02), so the two smallest
# buffers are not used by this repair.
if {$electrical} {
  set weak_buffers [get_lib_cells {*/sg13g2_buf_1 */sg13g2_buf_2}]
  set_dont_use $weak_buffers
  repair_design -slew_margin $::env(MRC_ECO_SLEW_MARGIN) -cap_margin 0 -verbose
  unset_dont_use $weak_buffers
  set_dont_use $::env(DONT_USE_CELLS)
} else {
  puts "eco.tcl: no slew, capacitance or fanout violation, repair_design not run"
}
step_done repair_design

# A pin still over its slew limit gets a stronger driver, one size a round
set driver_sizes {}
for {set round 0} {$round < 3} {incr round} {
  set resized 0
  foreach pin [mrc_eco_slew_violators slow] {
    set driver [mrc_eco_net_driver $pin]
    if {$driver eq ""} {
      continue
    }
    set stronger [mrc_eco_next_size $driver]
    if {$stronger eq ""} {
      continue
    }
    set old [[$driver getMaster] getName]
    $driver swapMaster [[ord::get_db] findMaster $stronger]
    lappend driver_sizes "[$driver getName] $old -> $stronger for [get_full_name $pin]"
    incr resized
  }
  if {!$resized} {
    break
  }
}

# A clock buffer outside the trunk whose net has a pin over the clock limit,
# less the slew margin, gets the next size, one a round
set clock_limit [expr {$::mrc_grade(clock_slew_ns) * (1.0 - $::env(MRC_ECO_SLEW_MARGIN) / 100.0)}]
for {set round 0} {$round < 3} {incr round} {
  set resized 0
  foreach {driver pin slew} [mrc_eco_clock_slew_drivers $clock_limit $trunk_nets] {
    set stronger [mrc_eco_next_size $driver]
    if {$stronger eq ""} {
      continue
    }
    set old [[$driver getMaster] getName]
    $driver swapMaster [[ord::get_db] findMaster $stronger]
    lappend driver_sizes [format "%s %s -> %s for clock pin %s at %.3f ns" [$driver getName] $old $stronger \
      [get_full_name $pin] $slew]
    incr resized
  }
  if {!$resized} {
    break
  }
}
step_done driver_sizing

# Setup by sizing alone, hold by delay buffers. Each is judged with the
# derates of the corner that binds it, as sign-off judges that corner alone,
# since the worse of both sets found hold misses that neither corner has.
mrc_set_derates slow
repair_timing -setup -setup_margin $::env(MRC_ECO_SETUP_MARGIN) -sequence sizeup,swap \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -verbose
step_done repair_setup
# repair_timing -hold would also mend the slow corner's hold misses, which in
# a session with several corners are false: the divided clock aclk takes its
# latency from one corner. Each endpoint that misses hold at the fast corner
# gets a delay cell beside its pin instead, one more a round.
mrc_set_derates fast
set hold_cells {}
set hold_left {}
set buffered {}
for {set round 0} {$round < 4} {incr round} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $::env(MRC_ECO_HOLD_MARGIN)] {
    lappend ends [get_property $path endpoint] [get_property $path slack]
  }
  if {![llength $ends]} {
    break
  }
  foreach {pin slack} $ends {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
      lappend hold_left "$name [format %.3f $slack] ns, a port"
      continue
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set cell [insert_buffer -buffer_cell $::env(MRC_ECO_HOLD_CELL) -load_pins [list $pin] \
      -location $location -buffer_name eco_hold -net_name eco_hold_net]
    lappend hold_cells "[get_full_name $cell] ahead of $name, [format %.3f $slack] ns"
    lappend buffered $name
  }
}

# Hold misses of the other scenes (hold_targets.tcl: other modes at the fast
# corner, and the top's slow corner), one delay cell each unless the rounds
# above gave the pin one
set channel [open $::env(MRC_ECO_HOLD_TARGETS) r]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] name slack
  if {$name in $buffered} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    lappend hold_left "$name $slack ns in another scene, a port"
    continue
  }
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set cell [insert_buffer -buffer_cell $::env(MRC_ECO_HOLD_CELL) -load_pins [list $pin] \
    -location $location -buffer_name eco_hold -net_name eco_hold_net]
  lappend hold_cells "[get_full_name $cell] ahead of $name, $slack ns in another scene"
  lappend buffered $name
}
close $channel
mrc_set_derates [mrc_corner_roles]
step_done repair_hold

# Drivers that the sign-off extraction of an earlier pass found too weak
# (flow/eco/slew_drivers.tcl), one step up for each time an earlier pass
# listed them. They are sized after every other repair: each pass repeats
# the one before it up to here, so every listed cell is found by its name.
set listed_sizes {}
if {[info exists ::env(MRC_ECO_SLEW_DRIVERS)] && [file exists $::env(MRC_ECO_SLEW_DRIVERS)]} {
  set channel [open $::env(MRC_ECO_SLEW_DRIVERS) r]
  foreach name [split [string trim [read $channel]] "\n"] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco.tcl: driver $name listed for sizing is not in the database"
    }
    set stronger [mrc_eco_next_size $inst]
    if {$stronger eq ""} {
      error "eco.tcl: driver $name listed for sizing has no stronger size"
    }
    set old [[$inst getMaster] getName]
    $inst swapMaster [[ord::get_db] findMaster $stronger]
    lappend listed_sizes "$name $old -> $stronger"
  }
  close $channel
}
step_done listed_sizes

# ------------------------------------------------------------------------------
# Changed cells
# ------------------------------------------------------------------------------
set added {}
set resized {}
set removed {}
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend added "$name [[$inst getMaster] getName]"
    lappend changed_insts $inst
  } elseif {[dict get $cells_before $name] ne [[$inst getMaster] getName]} {
    lappend resized "$name [dict get $cells_before $name] -> [[$inst getMaster] getName]"
    lappend changed_insts $inst
  }
}
set names_after [dict create]
foreach inst [$block getInsts] {
  dict set names_after [$inst getName] 1
}
dict for {name master} $cells_before {
  if {![dict exists $names_after $name]} {
    lappend removed "$name $master"
  }
}
puts "eco.tcl: [llength $added] cells added, [llength $resized] resized, [llength $removed] removed"

# ------------------------------------------------------------------------------
# Placement, routing and fill of the changed cells
# ------------------------------------------------------------------------------
set touched_nets {}
set route_figures {}
if {[llength $changed_insts] || [llength $removed]} {
  remove_fillers

  # Unchanged cells are locked, so only new and resized cells move
  set changed_names [lmap inst $changed_insts { $inst getName }]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $changed_names} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  step_done detailed_placement

  # Nets whose pins changed or moved lose their wires, the trunk never
  foreach inst $changed_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {$net in $trunk_nets} {
        error "eco.tcl: changed cell [$inst getName] is on trunk net [$net getName]"
      }
      if {$net ni $touched_nets} {
        lappend touched_nets $net
      }
    }
  }
  # Nets that an earlier pass of this stage left open (flow/eco/open_nets.tcl)
  # are routed again with the changed ones, so the router finds their pins
  if {[info exists ::env(MRC_ECO_REROUTE_NETS)] && [file exists $::env(MRC_ECO_REROUTE_NETS)]} {
    set channel [open $::env(MRC_ECO_REROUTE_NETS) r]
    foreach name [split [string trim [read $channel]] "\n"] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco.tcl: net $name to route again is not in the database"
      }
      if {$net in $trunk_nets && [$net isSpecial]} {
        error "eco.tcl: net $name to route again is a drawn trunk net"
      }
      if {$net ni $touched_nets} {
        lappend touched_nets $net
      }
    }
    close $channel
  }

  foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco.tcl: [llength $touched_nets] nets to route again"

  source $::env(FASTROUTE_TCL)
  set_routing_layers -clock Metal4-Metal5
  global_route -end_incremental
  step_done global_route_end

  # The drawn trunk is held as special wiring while the router runs. Nets
  # of the tree that carry the rule but were routed by the router are not.
  source $::env(MRC_ROOT)/flow/eco/trunk_hold.tcl
  mrc_trunk_hold [mrc_trunk_drawn $trunk_nets]

  # Tree nets that carry the clock rule, were routed by the router and are not
  # routed again lose the rule while the router runs, and get it back after. With the rule, the
  # partition's reroute of 2 nets tore up 27 such nets that no change touched
  # and left them open.
  set ruled_nets {}
  foreach net $trunk_nets {
    if {![$net isSpecial] && $net ni $touched_nets} {
      lappend ruled_nets $net [$net getNonDefaultRule]
      $net setNonDefaultRule NULL
    }
  }
  puts "eco.tcl: [expr {[llength $ruled_nets] / 2}] routed tree nets without their rule while routing"

  set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  step_done detailed_route

  # Rerouted long nets can break the antenna rule again
  source $::env(MRC_ROOT)/flow/common/antenna_margin.tcl
  mrc_antenna_margin_set
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
  mrc_antenna_margin_restore
  foreach {net rule} $ruled_nets {
    $net setNonDefaultRule $rule
  }
  mrc_trunk_restore
  check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.rpt
  step_done antennas

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  step_done fill
}

# ------------------------------------------------------------------------------
# Database of the closing stage
# ------------------------------------------------------------------------------
# Written as the flow's filled database, from which the flow's final report
# writes the DEF, netlist and SPEF, and the GDS follows. It is written ahead
# of the extraction below, since extract_parasitics rewrites each net's wire
# in its own order and drops the router's minimum-area patches: run
# top14_eco_closing, written after it, read 9,879 Min_Area markers at
# sign-off on nets that the stage never touched.
# The hold on the trunk belongs to this session only
foreach net $trunk_nets {
  unset_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      unset_dont_touch [get_cells [$inst getName]]
    }
  }
}
if {[llength $changed_insts] || [llength $removed]} {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
} else {
  file copy -force $::env(MRC_ECO_SOURCE) $::env(RESULTS_DIR)/6_1_fill.odb
}
file copy -force $::env(MRC_ECO_SOURCE_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
step_done write

# Figures after, on the flow's own extraction of the written result
if {[llength $changed_insts] || [llength $removed]} {
  mrc_eco_extract result
  set figures_after [mrc_eco_figures after]
  step_done figures_after
} else {
  set figures_after ""
}

# ------------------------------------------------------------------------------
# Run record
# ------------------------------------------------------------------------------
set record [open [file join $::env(REPORTS_DIR) 6_eco.rpt] w]
puts $record "closing stage of $::env(DESIGN_NAME)"
puts $record "source      $::env(MRC_ECO_SOURCE)"
puts $record "parasitics  $::env(MRC_ECO_PARASITICS)"
puts $record "constraints $::env(MRC_ECO_SDC)"
puts $record ""
if {![llength $changed_insts] && ![llength $removed]} {
  puts $record "Nothing needed fixing. The database is the source database, written again unchanged."
} else {
  puts $record "[llength $added] cells added, [llength $resized] resized, [llength $removed] removed,\
    [llength $touched_nets] nets routed again."
}
puts $record ""
mrc_eco_write_table $record [list before $figures_before before_flow $figures_before_flow after $figures_after]
puts $record ""
puts $record "Rows 'before' read the sign-off parasitics. Rows 'before_flow' and 'after' read the flow's"
puts $record "extraction of the source and the changed database, typical RC at every corner, so only"
puts $record "the sign-off run judges the result. Hold at the slow corner reads low in this session,"
puts $record "since aclk takes its latency from one corner, and is not repaired here."
foreach {title lines} [list "cells added" $added "cells resized" $resized "cells removed" $removed \
    "drivers sized for slew" $driver_sizes \
    "drivers sized for slew on the sign-off extraction of an earlier pass" $listed_sizes \
    "delay cells for hold at the fast corner" $hold_cells \
    "hold misses left" $hold_left] {
  puts $record "\n$title: [llength $lines]"
  foreach line $lines {
    puts $record "  $line"
  }
}
puts $record "\nnets routed again: [llength $touched_nets]"
foreach net $touched_nets {
  puts $record "  [$net getName]"
}
puts $record "\nwall time by step (s)"
foreach entry $step_times {
  puts $record [format "  %-22s %6d" {*}$entry]
}
puts $record [format "  %-22s %6d" total [expr {[clock seconds] - $block_start}]]
close $record
puts "eco.tcl: record in [file join $::env(REPORTS_DIR) 6_eco.rpt]"
