#!/usr/bin/env tclsh
# ==============================================================================
# check_scan_shift.tcl : scan shift simulation of a routed level
# ==============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]

# Options and their defaults
set options [dict create -level "" -netlist "" -partition "" -out "" \
  -pending [file join $root signoff pending] -seed 1 -timeout 10800]
foreach {name value} $argv {
  if {![dict exists $options $name]} {
    puts "FAIL scan_shift_simulation.arguments unknown option $name"
    exit 1
  }
  dict set options $name $value
}
set level [dict get $options -level]
if {$level ni {mrc_channel mrc_top}} {
  puts "FAIL scan_shift_simulation.arguments -level must be mrc_channel or mrc_top, not {$level}"
  exit 1
}
set out [dict get $options -out]
if {$out eq ""} {
  set out [file join $root build checks scan $level]
}
file mkdir $out
set prefix scan_shift_simulation.$level

# ------------------------------------------------------------------------------
# Items and pending rows
# ------------------------------------------------------------------------------
# A row of the pending file without a colon covers an item when its key is
# the item's name, a prefix of it up to a dot, or a pattern that matches it.
# Rows of this check start with scan_shift_simulation, and those whose second
# word names another level are left to that level's run. A row of this run
# that covers nothing that fails is a failure of its own. An empty -pending
# reads no rows.
set pending [dict create]
set pending_file [dict get $options -pending]
if {$pending_file ne "" && ![file isfile $pending_file]} {
  puts "FAIL $prefix.arguments no pending file $pending_file"
  exit 1
}
if {$pending_file ne ""} {
  set channel [open $pending_file r]
  foreach line [split [read $channel] \n] {
    set key [lindex [string trim $line] 0]
    set words [split $key .]
    if {[lindex $words 0] ne "scan_shift_simulation" || [string first : $key] >= 0} {
      continue
    }
    if {[llength $words] < 2 || [string match [lindex $words 1] $level]} {
      dict set pending $key 0
    }
  }
  close $channel
}

set failures 0
proc item {ok name detail} {
  global failures pending prefix
  set full $prefix.$name
  set covered ""
  dict for {key used} $pending {
    if {$full eq $key || [string match $key.* $full] || [string match $key $full]} {
      set covered $key
    }
  }
  if {$ok} {
    puts "PASS $full $detail"
  } elseif {$covered ne ""} {
    puts "PENDING $full $detail ($covered)"
    dict set pending $covered 1
  } else {
    puts "FAIL $full $detail"
    incr failures
  }
}

proc finish {} {
  global failures pending level
  dict for {key used} $pending {
    if {!$used} {
      puts "FAIL pending_row $key covers nothing that fails"
      incr failures
    }
  }
  puts "check_scan_shift.tcl: $level, $failures failures"
  exit [expr {$failures ? 1 : 0}]
}

# A step that cannot run ends the check, and no pending row covers it
proc stop {name detail} {
  global failures prefix
  puts "FAIL $prefix.$name $detail"
  incr failures
  finish
}

# Command with a time limit, its output in a log. Returns the exit status.
proc run {seconds log args} {
  set status 0
  if {[catch {exec timeout $seconds {*}$args > $log 2>@1} message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} {
      set status [lindex $code 2]
    } else {
      set status -1
      set handle [open $log a]
      puts $handle $message
      close $handle
    }
  }
  return $status
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
foreach tool {iverilog vvp timeout} {
  if {[auto_execok $tool] eq ""} {
    stop tools "$tool is not installed"
  }
}
if {![info exists ::env(PDK_ROOT)]} {
  set ::env(PDK_ROOT) /opt/pdk
}
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set cell_model   [file join $kit sg13g2_stdcell verilog sg13g2_stdcell.v]
set primitives   [file join $kit sg13g2_stdcell verilog sg13g2_udp.v]
set memory_model [list \
  [file join $kit sg13g2_sram verilog RM_IHPSG13_1P_core_behavioral_bm_bist.v] \
  [file join $kit sg13g2_sram verilog RM_IHPSG13_1P_512x32_c2_bm_bist.v] \
  [file join $kit sg13g2_sram verilog RM_IHPSG13_1P_512x64_c2_bm_bist.v]]
set bench [file join $root tests scan scan_shift_tb.sv]

set netlist [dict get $options -netlist]
set partition [dict get $options -partition]
set inputs [list $netlist $cell_model $primitives $bench {*}$memory_model]
if {$level eq "mrc_top"} {
  lappend inputs $partition
}
foreach file $inputs {
  if {$file eq "" || ![file isfile $file]} {
    stop inputs "missing file {$file}"
  }
}

# A database is written out as a netlist first
if {[file extension $netlist] eq ".odb"} {
  if {[auto_execok openroad] eq ""} {
    stop tools "openroad is not installed, and the top is given as a database"
  }
  set written [file join $out [file rootname [file tail $netlist]].v]
  set script [file join $out write_netlist.tcl]
  set handle [open $script w]
  puts $handle "read_db $netlist"
  puts $handle "write_verilog $written"
  close $handle
  set status [run 900 [file join $out write_netlist.log] openroad -threads 1 -no_init -no_splash -exit $script]
  if {$status != 0 || ![file isfile $written]} {
    stop netlist "openroad could not write the netlist of $netlist (exit $status)"
  }
  set netlist $written
}

# ------------------------------------------------------------------------------
# Cell models with a clock-to-output delay
# ------------------------------------------------------------------------------
# The kit's models have no delay, so a flop behind more clock buffers than its
# neighbour samples the neighbour's new output, a few delta cycles late. Every
# flop and latch output gets 0.1 ns here, which puts every capture ahead of
# every change.
set handle [open $cell_model r]
set text [read $handle]
close $handle
set delayed [regsub -all -line {^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);} $text {\1buf #(0.1) (\2, \3);} text]
if {$delayed == 0} {
  stop cell_models "no flop output found in $cell_model"
}
set cells [file join $out sg13g2_stdcell_delayed.v]
set handle [open $cells w]
puts $handle "// Generated by scripts/check_scan_shift.tcl from $cell_model"
puts $handle "// with a 0.1 ns delay on $delayed flop and latch outputs"
puts -nonewline $handle $text
close $handle

# ------------------------------------------------------------------------------
# Scan flops in the netlists
# ------------------------------------------------------------------------------
proc count_lines {file pattern} {
  set handle [open $file r]
  set count 0
  while {[gets $handle line] >= 0} {
    if {[regexp $pattern $line]} {
      incr count
    }
  }
  close $handle
  return $count
}

proc scan_width {file module} {
  set handle [open $file r]
  set inside 0
  set width ""
  while {[gets $handle line] >= 0} {
    if {[regexp "^\\s*module\\s+$module\\M" $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*endmodule} $line]} {
      break
    } elseif {$inside && [regexp {^\s*input\s+\[(\d+):0\]\s+scan_in\s*;} $line -> high]} {
      set width [expr {$high + 1}]
      break
    }
  }
  close $handle
  return $width
}

set flop_pattern {^\s*sg13g2_sdf\w+\s+\S+\s*\(}
set flops [count_lines $netlist $flop_pattern]
set chains [expr {$level eq "mrc_top" ? 6 : 4}]
set width [scan_width $netlist $level]
if {$width ne $chains} {
  stop ports "$level in $netlist has {$width} scan_in ports, the bench drives $chains"
}
set partitions 0
set partition_flops 0
if {$level eq "mrc_top"} {
  set partitions [count_lines $netlist {^\s*mrc_channel\s+\S+\s*\(}]
  set partition_flops [count_lines $partition $flop_pattern]
  item [expr {$partitions == 4}] partitions "$partitions instances of mrc_channel, $partition_flops scan flops each"
  set flops [expr {$flops + $partitions * $partition_flops}]
}
if {$flops == 0} {
  stop netlist "no scan flop in $netlist"
}

# ------------------------------------------------------------------------------
# Compile and simulate
# ------------------------------------------------------------------------------
set defines [expr {$level eq "mrc_top" ? "-DLEVEL_TOP" : ""}]
set sources [list $bench $netlist]
if {$level eq "mrc_top"} {
  lappend sources $partition
}
lappend sources $cells $primitives {*}$memory_model
set image [file join $out scan_shift.vvp]
file delete $image
set status [run 1200 [file join $out compile.log] iverilog -g2012 -DFUNCTIONAL {*}$defines \
  -s scan_shift_tb -o $image {*}$sources]
if {$status != 0} {
  stop compile "iverilog exit $status, see [file join $out compile.log]"
}

# The bound on a chain's length is every scan flop of the level
set limit [expr {$flops + 8}]
set log [file join $out simulation.log]
set seconds [dict get $options -timeout]
set started [clock seconds]
set status [run $seconds $log vvp -n $image +limit=$limit +seed=[dict get $options -seed]]
set elapsed [expr {[clock seconds] - $started}]
if {$status == 124} {
  stop simulation "timed out after $seconds s, see $log"
}
if {$status != 0} {
  stop simulation "vvp exit $status, see $log"
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
set handle [open $log r]
set lines [split [string trimright [read $handle]] \n]
close $handle
set results [dict create]
set shifts ""
set done 0
set unparsed {}
foreach line $lines {
  if {[regexp {^SCAN CHAIN (\d+) LENGTH (\d+) KNOWN (\d+) COMPARED (\d+) MISMATCH (\d+) UNKNOWN (\d+) FIRST (\d+)$} \
      $line -> chain length known compared wrong unknown first]} {
    dict set results $chain [list $length $known $compared $wrong $unknown $first]
  } elseif {[regexp {^SCAN SHIFTS (\d+)$} $line -> shifts]} {
  } elseif {[regexp {^SCAN PHASE (.*)$} $line -> phase]} {
    puts "NOTE $phase"
  } elseif {[regexp {^SCAN ERROR (.*)$} $line -> error]} {
    stop simulation "the bench stopped: $error"
  } elseif {$line eq "SCAN DONE"} {
    set done 1
  } elseif {[regexp {: \$finish called at \d+} $line] || [string trim $line] eq ""} {
  } else {
    lappend unparsed $line
  }
}
if {[llength $unparsed]} {
  stop simulation_output "[llength $unparsed] unparsed lines, first {[lindex $unparsed 0]}"
}
if {!$done || $shifts eq ""} {
  stop simulation_output "no end of run in $log"
}

# A chain passes when its output repeats its input after its length, with no
# unknown bit, through zeros, ones, pairs, random bits and zeros again
set total 0
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![dict exists $results $chain]} {
    puts "FAIL $prefix.chain_$chain no result in $log"
    incr failures
    continue
  }
  lassign [dict get $results $chain] length known compared wrong unknown first
  incr total $length
  set ok [expr {$length > 0 && $known == $length && $wrong == 0 && $compared >= 3 * $length}]
  set detail "length $length, $compared shifts compared, $wrong mismatches ($unknown unknown)"
  if {$length == 0} {
    set detail "no one reached scan_out\[$chain\] within $limit shifts"
  } elseif {$known != $length} {
    append detail ", first known bit after $known shifts"
  }
  if {$wrong} {
    append detail ", first at shift $first"
  }
  item $ok chain_$chain $detail
}
item [expr {$total == $flops}] flops "$total flops on $chains chains, $flops scan flops in the netlists"
puts "NOTE $shifts shifts of 40 ns in $elapsed s"
finish
