# ==============================================================================
# gate_balance.tcl : gated and free registers of the top brought together
# ==============================================================================
# Sourced by the top's post-tree hook ahead of the balance of the hierarchy.
# The builder grows the region trees on named nets, and balances gated
# against free branches only coarsely there: after the first gated tree the
# free registers arrived at 3.23 to 3.62 ns and the gated ones at 3.50 to
# 4.19 ns (slow corner), and the hierarchy's skew was 0.96 ns. The big gates'
# subtrees cannot be made faster, so everything else is delayed to the latest
# gated bank's mean: each earlier gate gets delay cells ahead of its clock
# pin, and each free leaf net gets them ahead of the buffer that drives it.
# A delay cell drives one pin only: one that drove a leaf's registers and
# memory gave them up to 322.8 ps of clock slew at the typical corner against
# 150 ps, and a frame memory's clock pin 0.717 ns against its 0.595 ns limit
# at the slow corner (run gate02). The balance of the hierarchy then brings
# the partitions to the regions.

source $::env(MRC_ROOT)/flow/backend/gate_balance.tcl

# A delay cell ahead of the given load pins, the largest that fits the delay
# still needed, placed at their centre
proc mrc_pad_loads {net_name pins location need step name} {
  set cell [lindex $::mrc_gate_pad_cells end-1]
  foreach {candidate delay} $::mrc_gate_pad_cells {
    if {$delay <= $need + $step / 2.0} {
      set cell $candidate
      break
    }
  }
  return [insert_buffer -buffer_cell $cell -net [get_nets $net_name] -load_pins $pins -location $location \
    -buffer_name $name -net_name ${name}_net]
}

# Delay ahead of a free leaf net. Where a buffer drives the leaf, the delay
# cell goes ahead of that buffer's input, beside it. Otherwise the delay cell
# goes ahead of the loads, at their centre, and a clock buffer after it
# drives them.
proc mrc_pad_leaf {net pins sinks need step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]
      && [$driver getName] ni [dict values $::mrc_region_buffers]} {
    lassign [mrc_inst_centre $driver] x y
    set input [$driver findITerm A]
    mrc_pad_loads [[$input getNet] getName] [list [get_pins "[get_full_name [get_cells [$driver getName]]]/A"]] \
      [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] $need $step clkpad_leaf
    return
  }
  lassign [mrc_sinks_centre $sinks] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set pad [$block findInst [get_full_name [mrc_pad_loads [$net getName] $pins $location $need $step clkpad_leaf]]]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [[[$pad findITerm X] getNet] getName]] -load_pins $pins \
    -location $location -buffer_name clkbuf_pad -net_name clknet_pad
  incr ::mrc_leaf_pad_buffers
}
set ::mrc_leaf_pad_buffers 0

# Latest mean of a functional gate's registers on the core clock, where no
# gate stands above the gate
proc mrc_gated_target {} {
  set target 0.0
  dict for {name values} [mrc_arrivals_by_gate] {
    if {$name eq ""} {
      continue
    }
    set gate [[ord::get_db_block] findInst $name]
    if {[mrc_is_functional_gate $gate] && [mrc_gate_depth $gate] == 0} {
      set target [expr {max($target, [mrc_mean_of $values])}]
    }
  }
  return $target
}

# Returns the number of delay cells added
proc mrc_balance_top_gates {target step passes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set padded 0

    # Earlier gates
    dict for {name values} [mrc_arrivals_by_gate] {
      if {$name eq ""} {
        continue
      }
      set gate [$block findInst $name]
      if {![mrc_is_functional_gate $gate] || [mrc_gate_depth $gate] > 0} {
        continue
      }
      set need [expr {$target - [mrc_mean_of $values]}]
      if {$need <= $step} {
        continue
      }
      set pin [$gate findITerm CLK]
      lassign [mrc_inst_centre $gate] x y
      mrc_pad_loads [[$pin getNet] getName] [list [get_pins "[get_full_name [get_cells $name]]/CLK"]] \
        [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] $need $step clkpad_gate
      incr padded
    }

    # Free leaf nets, with the memories on them
    lassign [mrc_clock_tree clk] nets buffers
    foreach entry $nets {
      lassign $entry net level kind loads gate
      if {$kind ne "leaf" || $gate ne ""} {
        continue
      }
      set arrivals {}
      set pins {}
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin_name [[$iterm getMTerm] getName]
        lappend pins [get_pins "[get_full_name [get_cells [$inst getName]]]/$pin_name"]
        lappend sinks [list $inst $pin_name]
        if {[mrc_is_sink $iterm] && ![[$inst getMaster] isBlock]} {
          lappend arrivals [mrc_pin_arrival $inst $pin_name]
        }
      }
      if {![llength $arrivals]} {
        continue
      }
      set need [expr {$target - [mrc_mean_of $arrivals]}]
      if {$need <= $step} {
        continue
      }
      mrc_pad_leaf $net $pins $sinks $need $step
      incr padded
    }

    incr added $padded
    puts [format "gate_balance.tcl: pass %d, target %.3f ns, %d gates and leaf nets delayed, %d leaves given a buffer after the delay cell" \
      $pass $target $padded $::mrc_leaf_pad_buffers]
    if {!$padded} {
      break
    }
    estimate_parasitics -placement
  }
  return $added
}
