# ==============================================================================
# timing_model.tcl : timing model with derated checks and arc derate
# ==============================================================================
# write_timing_model sets the session's derates aside while it builds a model,
# so every arc comes out nominal. The model is therefore written twice, once
# as it is and once with every arc annotated at its derated delay. The delay
# arcs are taken from the first and the timing checks from the second, so that
# the checks carry the derates of the block's internal paths, which no chip
# derate can reach. The early derate is the same on every arc inside, so the
# reader's own early derate gives the early delay arcs exactly. The late one
# is not: it is given as one factor for the view, the one that brings the
# nominal arcs closest to the late arcs (scripts/liberty_checks.py).

proc mrc_write_timing_model {library cell output} {
  set nominal $output.nominal
  set derated $output.derated

  # Pins, and those of the hardened blocks, taken ahead of the first model,
  # after which a hierarchical search stops the session (ORD-2018) once a
  # generated clock is deleted. The blocks' pins are keyed by their handles.
  set pins   [concat [get_pins -hierarchical *] [lmap port [get_ports *] {sta::get_port_pin $port}]]
  set blocks [dict create]
  foreach master [array names ::mrc_block_derates] {
    foreach instance [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
      foreach pin [get_pins -of_objects $instance] {
        dict set blocks $pin $::mrc_block_derates($master)
      }
    }
  }

  write_timing_model -library_name $library -cell_name $cell $nominal

  # Derated delay of every arc
  # Arcs inside the clock network take the clock derates. A register's clock
  # to output arc launches data and takes the data derates, as in OpenSTA. A
  # hardened block's arcs take the factor that the SDC sets on its view.
  set derates $::mrc_derates
  set setup   [sta::worst_slack -max]
  set hold    [sta::worst_slack -min]
  set scene   [sta::cmd_scene]
  set checks  {setup hold recovery removal width period skew nochange}
  set arcs    0
  foreach pin $pins {
    set kind  [expr {[sta::is_clock $pin] ? "clock" : "data"}]
    set block [expr {[dict exists $blocks $pin] ? [dict get $blocks $pin] : ""}]
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        if {$role in $checks} {
          continue
        }
        set path [expr {$role in {"Reg Clk to Q" "Latch En to Q"} ? "data" : $kind}]
        if {$role ne "wire" && $block ne ""} {
          set late $block
        } else {
          set late [dict get $derates ${path}_[expr {$role eq "wire" ? "net" : "cell"}]]
        }
        foreach arc [$edge timing_arcs] {
          set max [$edge arc_delay $arc $scene max]
          set min [$edge arc_delay $arc $scene min]
          sta::set_arc_delay $edge $arc $scene max [expr {$max * $late}]
          sta::set_arc_delay $edge $arc $scene min [expr {$min * [dict get $derates early]}]
          incr arcs
        }
      }
      $edges finish
    }
  }
  puts "timing_model.tcl: $arcs arcs annotated at their derated delays"

  # The annotated arcs alone must give the derated slack, to 0.1 ps
  set_timing_derate -early 1.0
  set_timing_derate -late  1.0
  foreach block [array names ::mrc_block_derates] {
    set_timing_derate -late 1.0 [get_lib_cells */$block]
  }
  foreach {name before after} [list setup $setup [sta::worst_slack -max] hold $hold [sta::worst_slack -min]] {
    if {abs($after - $before) > 1e-4} {
      error [format "timing_model.tcl: annotated %s slack %.4f ns against %.4f ns derated" $name $after $before]
    }
  }
  write_timing_model -library_name $library -cell_name $cell $derated
  sta::remove_delay_slew_annotations
  mrc_set_derates [mrc_corner_roles]
  if {[llength [info commands mrc_block_view_derates]]} {
    mrc_block_view_derates
  }

  # Nominal delays, derated checks and the view's late derate
  set result [exec python3 $::env(MRC_ROOT)/scripts/liberty_checks.py $nominal $derated $output]
  puts $result
  if {![regexp -line {^late_delay_derate (\S+)$} $result -> factor]} {
    error "timing_model.tcl: liberty_checks.py gave no late delay derate"
  }
  file delete $nominal $derated
  return $factor
}
