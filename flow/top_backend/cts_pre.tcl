# ==============================================================================
# cts_pre.tcl : clk trunk of the top and its sink regions
# ==============================================================================

source $::env(MRC_ROOT)/flow/common/setup.tcl
source $::env(MRC_ROOT)/flow/common/clock_gates.tcl

# The flow sources this hook inside a procedure
global block dbu db trunk_cell repeat_um trunk_y row_height end_points

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

set partition_master mrc_channel
set trunk_cell   sg13g2_buf_16
set region_cell  sg13g2_buf_16
set repeat_um    500.0

proc trunk_error {message} {
  error "cts_pre.tcl: $message"
}

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Partitions, memories and the logic band
# ------------------------------------------------------------------------------
set partitions {}
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $partition_master} {
    lappend partitions $inst
  } elseif {[$master isBlock]} {
    lappend memories $inst
  }
}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
if {[llength $partitions] != 4} {
  trunk_error "expected 4 partitions, found [llength $partitions]"
}
set band_low 0
foreach memory $memories {
  set band_low [expr {max($band_low, [[$memory getBBox] yMax])}]
}
set band_high [[[lindex $partitions 0] getBBox] yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set trunk_y [expr {(($band_low + $band_high) / 2 / $row_height) * $row_height}]

# ------------------------------------------------------------------------------
# Buffer and net helpers
# ------------------------------------------------------------------------------
set ::mrc_trunk_nets {}
set ::mrc_trunk_buffers {}

proc new_buffer {cell name x y input_net} {
  set master [$::db findMaster $cell]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm X] getNet]
}

# Repeaters along a path of points, from a net at its first point. The net
# that reaches the last point is returned.
proc repeat_path {name points net} {
  set length 0.0
  set segments {}
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set step [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    lappend segments [list $from $to $step]
    set length [expr {$length + $step}]
  }
  set count [expr {max(1, int(ceil($length / [um $::repeat_um])))}]
  for {set index 0} {$index < $count} {incr index} {
    set distance [expr {$length * $index / $count}]
    foreach segment $segments {
      lassign $segment from to step
      if {$distance <= $step} {
        set fraction [expr {$step > 0 ? $distance / $step : 0.0}]
        set x [expr {round([lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0]))}]
        set y [expr {round([lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1]))}]
        break
      }
      set distance [expr {$distance - $step}]
    }
    set inst [new_buffer $::trunk_cell ${name}_$index $x $y $net]
    lappend ::mrc_trunk_buffers $inst
    lappend ::mrc_trunk_nets $net
    set net [output_net $inst]
  }
  return $net
}

# ------------------------------------------------------------------------------
# Sinks of the clk net
# ------------------------------------------------------------------------------
# Every load of the port net is sorted before the trunk replaces it. The
# memories and the AXI clock gate are set aside and joined after the tree. A
# functional clock gate joins its region as a register does, and the tree
# below it grows from its output.
set port [$block findBTerm clk]
set clock_net [$port getNet]
set port_point [box_centre [$port getBBox]]

set partition_pins [dict create]
set lockup_latches {}
set register_pins {}
set ::mrc_memory_clocks {}
set ::mrc_clock_gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master getName] eq $partition_master && $pin eq "clk"} {
    dict set partition_pins [$inst getName] $iterm
  } elseif {[$master isBlock] && $pin eq "A_CLK"} {
    lappend ::mrc_memory_clocks [$inst getName]
  } elseif {[mrc_is_functional_gate $inst] && $pin eq "CLK"} {
    lappend register_pins $iterm
  } elseif {[mrc_is_clock_gate $inst]} {
    lappend ::mrc_clock_gates [$inst getName]
  } elseif {[string match sg13g2_dllrq_* [$master getName]]} {
    lappend lockup_latches $inst
  } elseif {[string match sg13g2_*df* [$master getName]] && $pin eq "CLK"} {
    lappend register_pins $iterm
  } else {
    trunk_error "unexpected load [$inst getName]/$pin on the clk net"
  }
}
foreach name $::mrc_memory_clocks {
  [[$block findInst $name] findITerm A_CLK] disconnect
}
foreach name $::mrc_clock_gates {
  [[$block findInst $name] findITerm CLK] disconnect
}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------
# From the pin north into the logic band and east along its middle, then a
# balanced binary tree over the partition clock pins: the centre of the
# strip, the quarter points, and one end node below each partition. Each
# tree node starts one buffered branch toward each of its children.
lassign $port_point port_x port_y
set entry_x [expr {$port_x + [um 10.0]}]
lappend ::mrc_trunk_nets $clock_net

proc pin_x {partition} {
  return [lindex [box_centre [[$partition findITerm clk] getBBox]] 0]
}

proc node_x {partitions} {
  set sum 0
  foreach partition $partitions {
    incr sum [pin_x $partition]
  }
  return [expr {$sum / [llength $partitions]}]
}

# Branch from a net at (x, trunk_y) to the node over the given partitions.
# Returns {partition end_net} pairs.
proc build_branch {name from_x net partitions} {
  set to_x [node_x $partitions]
  set net [repeat_path $name [list [list $from_x $::trunk_y] [list $to_x $::trunk_y]] $net]
  if {[llength $partitions] == 1} {
    return [list [lindex $partitions 0] $net]
  }
  set half [expr {[llength $partitions] / 2}]
  set ends {}
  lappend ends {*}[build_branch ${name}w $to_x $net [lrange $partitions 0 $half-1]]
  lappend ends {*}[build_branch ${name}e $to_x $net [lrange $partitions $half end]]
  return $ends
}

set centre_x [node_x $partitions]
set net [repeat_path clktrunk_entry [list [list $entry_x $port_y] [list $entry_x $trunk_y] \
  [list $centre_x $trunk_y]] $clock_net]
set half [expr {[llength $partitions] / 2}]
set ends [concat [build_branch clktrunk_w $centre_x $net [lrange $partitions 0 $half-1]] \
  [build_branch clktrunk_e $centre_x $net [lrange $partitions $half end]]]

# ------------------------------------------------------------------------------
# End nodes
# ------------------------------------------------------------------------------
# Each end node drives its partition's clock pin and the first-level buffer
# of the top's registers in the region around it. The region buffers feed the
# tree builder.
set ::mrc_end_nets [dict create]
set ::mrc_region_buffers [dict create]
set region_nets {}
set index 0
foreach {partition end_net} $ends {
  set name [$partition getName]
  set x [pin_x $partition]
  lappend ::mrc_trunk_nets $end_net
  dict set ::mrc_end_nets $name [$end_net getName]

  # The router keeps a net that drives a register clock pin, as the partition
  # pin counts, on the signal layers. A buffer two rows below the pin ends the
  # trunk's run on Metal4, so only its last few microns are such a net.
  set pin_y [expr {$band_high - 2 * $::row_height}]
  set up_net [repeat_path clktrunk_up_$index [list [list $x $trunk_y] [list $x $pin_y]] $end_net]
  set pin_buffer [new_buffer $trunk_cell clktrunk_pin_$index $x $pin_y $up_net]
  lappend ::mrc_trunk_buffers $pin_buffer
  lappend ::mrc_trunk_nets $up_net
  set pin_net [output_net $pin_buffer]
  lappend ::mrc_trunk_nets $pin_net
  [dict get $partition_pins $name] disconnect
  [dict get $partition_pins $name] connect $pin_net

  set region_buffer [new_buffer $region_cell clkbuf_region_$index $x [expr {$trunk_y + $::row_height}] $end_net]
  dict set ::mrc_region_buffers $name [$region_buffer getName]
  lappend region_nets [output_net $region_buffer]
  incr index
}

# ------------------------------------------------------------------------------
# Regions of the top's registers
# ------------------------------------------------------------------------------
# Each register, functional clock gate and lockup latch joins the region of
# the nearest end node. A
# latch launched by a partition stands beside that partition's scan output,
# so it is clocked with the partition's registers, which its region is
# balanced to. One launched by a top register is clocked like the top's
# registers.
set end_points {}
foreach {partition end_net} $ends {
  lappend end_points [pin_x $partition]
}
proc nearest_region {x} {
  set best 0
  for {set index 1} {$index < [llength $::end_points]} {incr index} {
    if {abs($x - [lindex $::end_points $index]) < abs($x - [lindex $::end_points $best])} {
      set best $index
    }
  }
  return $best
}

set region_counts [lrepeat [llength $region_nets] 0]
set ::mrc_lockup_latches {}
foreach latch $lockup_latches {
  lappend register_pins [$latch findITerm GATE_N]
  lappend ::mrc_lockup_latches [$latch getName]
}
foreach iterm $register_pins {
  set region [nearest_region [lindex [box_centre [[$iterm getInst] getBBox]] 0]]
  $iterm disconnect
  $iterm connect [lindex $region_nets $region]
  lset region_counts $region [expr {[lindex $region_counts $region] + 1}]
}

# Register or partition that launches a chain net, behind any repair buffers
proc chain_source {net} {
  while {1} {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "" || ![string match sg13g2_buf_* [[$source getMaster] getName]]} {
      return $source
    }
    set net [[$source findITerm A] getNet]
  }
}
if {[llength [$clock_net getITerms]] != 1} {
  trunk_error "[expr {[llength [$clock_net getITerms]] - 1}] loads left on the port net besides the root buffer"
}

# ------------------------------------------------------------------------------
# Tree builder on the regions and the other clocks
# ------------------------------------------------------------------------------
# The builder grows a tree below each region buffer, every clock gate and
# the sample clock, and leaves the trunk as it is.
set tree_nets {}
foreach net $region_nets {
  lappend tree_nets [$net getName]
}
set functional_gates 0
foreach gate [mrc_clock_gates] {
  set net [[$gate findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    lappend tree_nets [$net getName]
  }
  incr functional_gates [mrc_is_functional_gate $gate]
}
lappend tree_nets [[[$block findBTerm smp_clk] getNet] getName]
# The builder splits the list at spaces and looks each name up as written, so
# the names go as one plain string: a gate's net name such as
# u_fft.g_pending\[0\].queue_clk, quoted as a list element, was not found
# (CTS-0056).
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "]]]

puts [format "cts_pre.tcl: trunk of %d buffers at y %.2f um, regions of %s registers, %d lockup latches, %d memories and %d clock gates set aside, %d functional clock gates" \
  [llength $::mrc_trunk_buffers] [expr {$trunk_y / double($dbu)}] $region_counts [llength $::mrc_lockup_latches] \
  [llength $::mrc_memory_clocks] [llength $::mrc_clock_gates] $functional_gates]
puts "cts_pre.tcl: tree nets $tree_nets"
