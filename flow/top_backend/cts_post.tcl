# ==============================================================================
# cts_post.tcl : balance, trunk rule and repair after the top's tree
# ==============================================================================

source $::env(MRC_ROOT)/flow/common/setup.tcl
source $::env(MRC_ROOT)/flow/common/report.tcl
source $::env(MRC_ROOT)/flow/backend/clock_report.tcl
source $::env(MRC_ROOT)/flow/top_backend/clock_figures.tcl

# The flow sources this hook inside a procedure
global block dbu latency pad_cells pads target step_ns

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit $::mrc_grade(fanout)

proc post_error {message} {
  error "cts_post.tcl: $message"
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# ------------------------------------------------------------------------------
# Registers on tree nets
# ------------------------------------------------------------------------------
# As in the partition, a register that the builder hung on a net that also
# feeds tree buffers gets a leaf buffer of its own. Clock gates beside it
# stay.
lassign [mrc_clock_tree clk] tree_nets tree_buffers
set split 0
foreach entry $tree_nets {
  lassign $entry net level kind loads
  set sinks {}
  set buffers 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[mrc_is_tree_buffer [$iterm getInst]]} {
      incr buffers
      continue
    }
    if {![mrc_is_sink $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    lappend sinks [mrc_sta_pin $inst [[$iterm getMTerm] getName]]
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $sinks] || !$buffers} {
    continue
  }
  set location [list [expr {$sum_x / [llength $sinks] / double($dbu)}] [expr {$sum_y / [llength $sinks] / double($dbu)}]]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -load_pins $sinks \
    -location $location -buffer_name clkbuf_split -net_name clknet_split
  incr split
}
puts "cts_post.tcl: $split tree nets freed of registers"

# ------------------------------------------------------------------------------
# Clock nets over the fanout limit
# ------------------------------------------------------------------------------
# The builder can give a tree's first buffer more loads than the Liberty
# fanout limit (16 on the sample clock's root). The loads of such a net are
# split, by position, behind buffers of their own, so each keeps one more
# stage alike.
proc tree_nets_below {net} {
  set nets {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return $nets
}

set roots [list [[$block findBTerm clk] getNet] [[$block findBTerm smp_clk] getNet]]
foreach gate [mrc_clock_gates] {
  lappend roots [[$gate findITerm GCLK] getNet]
}
set fanout_splits 0
foreach root $roots {
  foreach net [tree_nets_below $root] {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [list [lindex [inst_centre [$iterm getInst]] 0] $iterm]
      }
    }
    if {[llength $loads] <= $fanout_limit} {
      continue
    }
    set groups [expr {int(ceil([llength $loads] / double($fanout_limit)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    set loads [lsort -real -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach entry [lrange $loads $first [expr {$first + $size - 1}]] {
        set iterm [lindex $entry 1]
        lappend pins [mrc_sta_pin [$iterm getInst] [[$iterm getMTerm] getName]]
        lassign [inst_centre [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -load_pins $pins \
        -location [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]] \
        -buffer_name clkbuf_fanout -net_name clknet_fanout
      incr fanout_splits
    }
    puts "cts_post.tcl: [llength $loads] loads of [$net getName] split behind $groups buffers"
  }
}

# ------------------------------------------------------------------------------
# Clock gates of several loads
# ------------------------------------------------------------------------------
# A gate's one-fold output keeps its clock slew only when it drives one pin
# beside it. The builder gave the AXI clock gate the root of its tree 132 um
# away and a delay buffer of its own, and the gate's output then read 0.357 ns
# at the slow corner by placement estimate, over the specification's 0.35 ns
# clock limit. Each gate with more than one load drives a buffer beside it,
# which drives those loads.
set gate_buffers 0
foreach gate [mrc_clock_gates] {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend pins [mrc_sta_pin [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  if {[llength $pins] < 2} {
    continue
  }
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -load_pins $pins \
    -location [inst_centre $gate] -buffer_name clkbuf_gate -net_name clknet_gate
  puts "cts_post.tcl: [llength $pins] loads of clock gate [$gate getName] behind a buffer beside it"
  incr gate_buffers
}
puts "cts_post.tcl: $gate_buffers clock gates given a buffer for their loads"

# ------------------------------------------------------------------------------
# Memory clock pins on ungated leaves
# ------------------------------------------------------------------------------
# Each memory joins the leaf net, among those of its read registers, that has
# room below the fanout limit and lies nearest its clock pin. A leaf behind a
# clock gate stops with its gate, and a memory on it would miss its writes.
# Where every read register is gated, as the frame memories' read registers
# are, the memory joins the ungated leaf nearest its clock pin instead, and
# the clock report sets its arrival against the read registers'.
lassign [mrc_clock_tree clk] tree_nets tree_buffers
set ungated_leaves {}
foreach entry $tree_nets {
  lassign $entry net level kind loads gate
  if {$kind eq "leaf" && $gate eq "" && $loads < $fanout_limit} {
    lappend ungated_leaves $net
  }
}

# Net of a list whose nearest register lies nearest a point, and that distance
proc nearest_leaf {nets x y} {
  set best ""
  set best_distance ""
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [mrc_inst_centre [$iterm getInst]] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return [list $best $best_distance]
}

foreach name $::mrc_memory_clocks {
  set memory [$block findInst $name]
  set clock_pin [$memory findITerm A_CLK]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set register_leaves {}
  foreach register [mrc_read_registers $memory] {
    set net [[$register findITerm CLK] getNet]
    if {$net in $ungated_leaves && $net ni $register_leaves} {
      lappend register_leaves $net
    }
  }
  set kind "read register leaf"
  if {![llength $register_leaves]} {
    set register_leaves $ungated_leaves
    set kind "ungated leaf, its read registers gated"
  }
  lassign [nearest_leaf $register_leaves $pin_x $pin_y] best best_distance
  if {$best eq ""} {
    post_error "no ungated leaf below the fanout limit for $name"
  }
  $clock_pin connect $best
  set ungated_leaves [lsearch -all -inline -not -exact $ungated_leaves $best]
  puts [format "cts_post.tcl: %s clock on %s %s, nearest register %.1f um from its pin" \
    $name $kind [$best getName] [expr {$best_distance / double($dbu)}]]
}

# ------------------------------------------------------------------------------
# Constraints against the built tree
# ------------------------------------------------------------------------------
proc reread_constraints {} {
  set ::clock_tree_built 1
  uplevel #0 [list read_sdc $::env(MRC_TOP_SDC)]
  estimate_parasitics -placement
}

# The AXI clock gate joins its region's first-level net for a first timing
proc region_of {inst} {
  lassign [inst_centre $inst] x
  set best ""
  dict for {partition buffer} $::mrc_region_buffers {
    set bx [lindex [inst_centre [$::block findInst $buffer]] 0]
    if {$best eq "" || abs($bx - $x) < $best_distance} {
      set best $partition
      set best_distance [expr {abs($bx - $x)}]
    }
  }
  return $best
}
foreach name $::mrc_clock_gates {
  set gate [$block findInst $name]
  set region_buffer [$block findInst [dict get $::mrc_region_buffers [region_of $gate]]]
  [$gate findITerm CLK] connect [[$region_buffer findITerm X] getNet]
}
reread_constraints

# ------------------------------------------------------------------------------
# Gated and free registers
# ------------------------------------------------------------------------------
source $::env(MRC_ROOT)/flow/top_backend/gate_balance.tcl
set gated_target [mrc_gated_target]
set gate_pads [mrc_balance_top_gates $gated_target 0.04 4]
puts [format "cts_post.tcl: %d delay cells bring gated and free registers to %.3f ns" $gate_pads $gated_target]
reread_constraints

# ------------------------------------------------------------------------------
# Balance of the hierarchy
# ------------------------------------------------------------------------------
# The partitions' registers are clocked the view's mean latency after their
# clock pin. Every region of the top's registers and every partition pin is
# delayed by buffers ahead of its first-level buffer, or ahead of the pin,
# until its registers' mean arrival meets the latest one at the slow corner.
set latency [dict get [mrc_partition_latency slow] mean]

proc region_mean {partition} {
  set buffer [$::block findInst [dict get $::mrc_region_buffers $partition]]
  set arrivals {}
  foreach sink [mrc_sinks_below [[$buffer findITerm X] getNet]] {
    lassign $sink inst pin
    lappend arrivals [mrc_arrival $inst $pin]
  }
  return [mrc_mean $arrivals]
}

proc partition_mean {partition} {
  return [expr {[mrc_arrival [$::block findInst $partition] clk] + $::latency}]
}

proc clock_gate_mean {gate} {
  set arrivals {}
  foreach sink [mrc_sinks_below [[$gate findITerm GCLK] getNet]] {
    lassign $sink inst pin
    lappend arrivals [mrc_arrival $inst $pin]
  }
  return [mrc_mean $arrivals]
}

# One delay cell ahead of a load pin, beside the pin: the largest whose
# delay, as measured in place at the slow corner with the derate, fits the
# delay still needed. A cell that overshoots the target by more than the
# step is swapped for the next smaller one.
set pad_cells {
  sg13g2_dlygate4sd3_1 0.75
  sg13g2_dlygate4sd2_1 0.42
  sg13g2_dlygate4sd1_1 0.30
  sg13g2_buf_2         0.10
}
proc pad_pin {inst pin name mean_command} {
  set need [expr {$::target - [{*}$mean_command]}]
  set choice [expr {[llength $::pad_cells] - 2}]
  for {set index 0} {$index < [llength $::pad_cells]} {incr index 2} {
    if {[lindex $::pad_cells $index+1] <= $need + $::step_ns} {
      set choice $index
      break
    }
  }
  set box [[$inst findITerm $pin] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  set buffer [insert_buffer -buffer_cell [lindex $::pad_cells $choice] -load_pins [mrc_sta_pin $inst $pin] \
    -location $location -buffer_name $name -net_name ${name}_net]
  estimate_parasitics -placement
  set pad [$::block findInst [get_full_name $buffer]]
  while {[{*}$mean_command] - $::target > $::step_ns && $choice < [llength $::pad_cells] - 2} {
    incr choice 2
    $pad swapMaster [[ord::get_db] findMaster [lindex $::pad_cells $choice]]
    estimate_parasitics -placement
  }
  incr ::pads
  if {$::pads > 40} {
    post_error "more than 40 delay cells for balance"
  }
}

set target 0.0
dict for {partition buffer} $::mrc_region_buffers {
  set region_before($partition) [region_mean $partition]
  set partition_before($partition) [partition_mean $partition]
  set target [expr {max($target, $region_before($partition), $partition_before($partition))}]
}

set step_ns 0.04
set pads 0
dict for {partition buffer} $::mrc_region_buffers {
  set region_buffer [$block findInst $buffer]
  while {$target - [region_mean $partition] > $step_ns} {
    pad_pin $region_buffer A clkpad_region_${pads} [list region_mean $partition]
  }
  set partition_inst [$block findInst $partition]
  while {$target - [partition_mean $partition] > $step_ns} {
    pad_pin $partition_inst clk clkpad_partition_${pads} [list partition_mean $partition]
  }
  puts [format "cts_post.tcl: %s region %.3f -> %.3f ns, partition registers %.3f -> %.3f ns, target %.3f ns" \
    $partition $region_before($partition) [region_mean $partition] $partition_before($partition) \
    [partition_mean $partition] $target]
}

# The AXI clock gate moves to the end node's net or to the first-level net
# of its region, whichever brings the gated registers nearer the target.
# Further delay buffers follow if that point is too early. The delay cells
# between the two drive one pin each: the gate on a net that a one-fold delay
# cell drove read 0.50 ns of clock slew at the slow corner by placement
# estimate, against the specification's 0.35 ns.
foreach name $::mrc_clock_gates {
  set gate [$block findInst $name]
  set clock_pin [$gate findITerm CLK]
  set region_buffer [$block findInst [dict get $::mrc_region_buffers [region_of $gate]]]
  set chain [list [[$region_buffer findITerm X] getNet]]
  set inst $region_buffer
  while {1} {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clkpad_* [$driver getName]]} {
      lappend chain $net
      break
    }
    set inst $driver
  }
  set best ""
  foreach net $chain {
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    set error [expr {abs([clock_gate_mean $gate] - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  $clock_pin disconnect
  $clock_pin connect $best
  estimate_parasitics -placement
  while {$target - [clock_gate_mean $gate] > $step_ns} {
    pad_pin $gate CLK clkpad_gate_${pads} [list clock_gate_mean $gate]
  }
  puts [format "cts_post.tcl: %s on %s, gated registers %.3f ns, target %.3f ns" \
    $name [$best getName] [clock_gate_mean $gate] $target]
}
puts "cts_post.tcl: $pads delay buffers for balance"

# ------------------------------------------------------------------------------
# Trunk rule
# ------------------------------------------------------------------------------
# Every net from the clock pin to the partition clock pins and to the top's
# first-level buffers takes the clock rule: the nets of the tree down to the
# region buffers, whose outputs start the leaf trees.
mrc_define_clock_rule
set rule [$block findNonDefaultRule $::mrc_grade(trunk_rule)]
set first_level [dict values $::mrc_region_buffers]
set ::mrc_trunk_nets {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  lappend ::mrc_trunk_nets $net
  $net setNonDefaultRule $rule
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [$inst getName] in $first_level ||
        !([string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match clkpad_* [$inst getName]])} {
      continue
    }
    lappend queue [[$inst findITerm X] getNet]
  }
}
puts "cts_post.tcl: rule $::mrc_grade(trunk_rule) on [llength $::mrc_trunk_nets] trunk nets"

# The trunk's buffers and the first-level buffers stay where they are once
# the delay buffers are legalized
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
set fixed 0
foreach net $::mrc_trunk_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match clkpad_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
}
puts "cts_post.tcl: $fixed trunk and first-level buffers fixed"

# ------------------------------------------------------------------------------
# Figures of the tree, then setup and hold repair at both corners
# ------------------------------------------------------------------------------
reread_constraints
mrc_report_clock 4_1_tree
mrc_report_hierarchy_clock 4_1_tree slow
mrc_report_stage 4_1_tree

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

mrc_report_clock 4_cts
mrc_report_hierarchy_clock 4_cts slow
mrc_report_stage 4_cts

# ------------------------------------------------------------------------------
# Lockup latches against their launching side
# ------------------------------------------------------------------------------
# Each latch opens with the registers that launch into it, within the skew of
# the hierarchy.
set lockups [open [file join $::env(REPORTS_DIR) 4_cts_lockup.rpt] w]
foreach name $::mrc_lockup_latches {
  set latch [$block findInst $name]
  set source [chain_source [[$latch findITerm D] getNet]]
  if {[[$source getMaster] getName] eq "mrc_channel"} {
    set launch [partition_mean [$source getName]]
  } else {
    set launch [mrc_arrival $source CLK]
  }
  puts $lockups [format "%-34s from %-40s gate %.3f ns, launching registers %.3f ns" \
    $name [$source getName] [mrc_arrival $latch GATE_N] $launch]
}
close $lockups
puts "cts_post.tcl: [llength $::mrc_lockup_latches] lockup latches, figures in 4_cts_lockup.rpt"
