# ==============================================================================
# mrc_blocks.tcl : late derate of the hardened blocks' views
# ==============================================================================
# Each timing view of a hardened block gives the late derate of its delay arcs
# in its header (flow/common/timing_model.tcl), which replaces the session's
# late cell derate on that view's cell. With several corners loaded, the block
# takes the largest. A view without timing groups (sign-off's stand-in ahead
# of the partition's layout) has none and is left as it is.

set ::mrc_blocks {mrc_channel}

proc mrc_block_view_derates {} {
  array unset ::mrc_block_derates
  array set ::mrc_block_derates {}
  foreach block $::mrc_blocks {
    set factors {}
    foreach cell [get_lib_cells -quiet */$block] {
      set file [get_property [get_property $cell library] filename]
      set channel [open $file r]
      set text [read $channel]
      close $channel
      if {[regexp -line {^\s*late_delay_derate\s+([0-9.]+)\s*$} $text -> factor]} {
        lappend factors $factor
      } elseif {[string first "timing" $text] >= 0} {
        error "mrc_blocks.tcl: $file gives no late_delay_derate for $block"
      }
    }
    if {[llength $factors]} {
      set ::mrc_block_derates($block) [tcl::mathfunc::max {*}$factors]
      set_timing_derate -late -cell_delay $::mrc_block_derates($block) [get_lib_cells */$block]
      puts "mrc_blocks.tcl: late derate of ${block}'s delay arcs $::mrc_block_derates($block)"
    }
  }
}
