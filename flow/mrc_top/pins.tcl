# ==============================================================================
# pins.tcl : top pins on the west and east edges of the logic band
# ==============================================================================
# The partitions' abstracts block Metal1 to TopMetal1, so every pin faces the
# strip's logic band, above the frame memory row. The clock enters on the west
# edge just above that row, near the southwest corner, followed northward by
# the resets, samples, epoch and test ports. The east edge carries the
# AXI4-Lite port, its reset and clock phase, and the output stream.

set pin_layer  Metal3
set pin_size   {1.20 0.40}
set track      0.42
set memory_master RM_IHPSG13_1P_512x64_c2_bm_bist
set clock_gap  10.08
set west_groups {rst_n smp_clk smp_rst_n smp_data* epoch_ms test_mode scan_en scan_in* scan_out*}
set east_groups {aclk_phase aresetn s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r* m_axis_*}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Logic band: from the memory row's top to the partition row's bottom
set memory_height [expr {[[[ord::get_db] findMaster $memory_master] getHeight] / double($dbu)}]
set band_bottom [expr {[$core yMin] / double($dbu) + $memory_height}]
set partition_height [lindex $::env(PARTITION_SIZE) 1]
set band_top [expr {[$core yMax] / double($dbu) - $partition_height}]

proc pin_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    return $index
  }
  return -1
}

proc pin_base {name} {
  regsub {\[\d+\]$} $name "" base
  return $base
}

proc ordered_pins {block groups taken_name} {
  upvar $taken_name taken
  set ordered {}
  foreach pattern $groups {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[dict exists $taken $name] || ![string match $pattern [pin_base $name]]} {
        continue
      }
      lappend matched [list [pin_base $name] [pin_index $name] $name]
    }
    if {![llength $matched]} {
      error "pins.tcl: no pin matches $pattern"
    }
    foreach entry [lsort -index 0 [lsort -integer -index 1 $matched]] {
      dict set taken [lindex $entry 2] 1
      lappend ordered [lindex $entry 2]
    }
  }
  return $ordered
}

set taken [dict create clk 1]
set west [ordered_pins $block $west_groups taken]
set east [ordered_pins $block $east_groups taken]
foreach bterm [$block getBTerms] {
  if {![dict exists $taken [$bterm getName]]} {
    error "pins.tcl: pin [$bterm getName] has no place in the pin order"
  }
}

# One pitch per edge, in whole tracks, filling most of the band
proc edge_pitch {count low high track} {
  set pitch [expr {floor(0.9 * ($high - $low) / ($count + 1) / $track) * $track}]
  if {$pitch < 2 * $track} {
    error "pins.tcl: $count pins need a pitch of $pitch um, below two tracks"
  }
  return $pitch
}

set west_x [expr {[$die xMin] / double($dbu)}]
set east_x [expr {[$die xMax] / double($dbu)}]

# Clock, then the west group. The clock pin is on Metal5 at the trunk's
# width, so that the trunk starts on its own layer.
set clock_y [expr {ceil(($band_bottom + $clock_gap) / $track) * $track}]
place_pin -pin_name clk -layer Metal5 -location [list $west_x $clock_y] -pin_size $pin_size -force_to_die_boundary
set pitch [edge_pitch [llength $west] $clock_y $band_top $track]
set y $clock_y
foreach name $west {
  set y [expr {$y + $pitch}]
  place_pin -pin_name $name -layer $pin_layer -location [list $west_x $y] -pin_size $pin_size -force_to_die_boundary
}
puts "pins.tcl: clk at y $clock_y um, [llength $west] west pins at a pitch of $pitch um"

# East group
set start [expr {ceil(($band_bottom + $clock_gap) / $track) * $track}]
set pitch [edge_pitch [llength $east] $start $band_top $track]
set y $start
foreach name $east {
  place_pin -pin_name $name -layer $pin_layer -location [list $east_x $y] -pin_size $pin_size -force_to_die_boundary
  set y [expr {$y + $pitch}]
}
puts "pins.tcl: [llength $east] east pins at a pitch of $pitch um"
