#!/usr/bin/env tclsh
# ==============================================================================
# check_clock_slew.tcl : clock network transition against the clock limit
# ==============================================================================
# Run by tclsh, it starts one openroad session of this same file for each mode
# and judges their results. OpenSTA holds a clock's -clock_path transition
# limit only on the pins of an ideal clock, which its slew check skips, so
# with propagated clocks no timer check applies the clock limit.

set root [file normalize [file join [file dirname [info script]] ..]]
set script [file normalize [info script]]

# Slow corner names of the cells, the memories and sign-off
set corner        slow_1p08V_125C
set memory_corner slow_1p08V_125C

# ==============================================================================
# Session: one mode at the slow corner
# ==============================================================================
# Settings come from the environment (CHECK_CLOCK_SLEW_*), results go to a
# table that the driver reads. Every clock network pin is found by walking
# each clock from its sources through the pins that the timer marks as clock.
if {[info commands ord::get_db_block] ne ""} {
  set results [open $::env(CHECK_CLOCK_SLEW_RESULTS) w]
  proc emit {args} {
    puts $::results [join $args \t]
    flush $::results
  }

  set mode $::env(CHECK_CLOCK_SLEW_MODE)
  set ::env(SIGNOFF_MODE)   $mode
  set ::env(SIGNOFF_CORNER) $corner
  set ::env(SIGNOFF_ROLE)   slow
  unset -nocomplain ::env(SCRIPTS_DIR) ::env(PLATFORM_DIR)

  # Libraries, database and parasitics
  suppress_message STA 1212
  foreach library $::env(CHECK_CLOCK_SLEW_LIBS) {
    read_liberty $library
  }
  read_db $::env(CHECK_CLOCK_SLEW_ODB)
  set block [ord::get_db_block]
  emit DESIGN [$block getName]

  set missing {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
      continue
    }
    if {[get_lib_cells -quiet [$master getName]] eq ""} {
      lappend missing [$master getName]
    }
  }
  if {[llength $missing]} {
    emit BROKEN "no Liberty view of [lsort -unique $missing]"
  }

  set parasitics $::env(CHECK_CLOCK_SLEW_PARASITICS)
  if {$parasitics in {placement global_routing}} {
    source [file join $::env(FLOW_HOME) platforms ihp-sg13g2 setRC.tcl]
    estimate_parasitics -$parasitics
    emit NOTE "parasitics estimated from $parasitics"
  } else {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $parasitics] 1]
    read_spef $parasitics
    sta::set_path_divider /
  }

  set ::clock_tree_built 1
  read_sdc $::env(CHECK_CLOCK_SLEW_SDC)
  set_propagated_clock [all_clocks]
  emit NOTE "mode $mode: clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"

  # ----------------------------------------------------------------------------
  # Clock network pins
  # ----------------------------------------------------------------------------
  # Drivers are walked net by net. A load pin that the timer marks as clock is
  # a clock network pin, and so is each output of its instance that the timer
  # marks as clock, which is walked in turn.
  proc pin_class {pin} {
    if {[$pin is_top_level_port]} {
      return port
    }
    set cell [get_property [$pin instance] ref_name]
    set output [expr {[get_property $pin direction] eq "output"}]
    if {[string match RM_IHPSG13_* $cell]} {
      return memory
    }
    if {[string match mrc_* $cell]} {
      return partition
    }
    if {[string match sg13g2_*lgcp_* $cell]} {
      return [expr {$output ? "gate_out" : "gate_in"}]
    }
    if {[regexp {^sg13g2_(buf_\d+|inv_\d+|dlygate\w+)$} $cell]} {
      return [expr {$output ? "buffer_out" : "buffer_in"}]
    }
    if {[get_property $pin is_register_clock]} {
      return register
    }
    return other
  }

  proc net_of {pin} {
    if {[$pin is_top_level_port]} {
      set net [[$pin term] net]
      return [expr {$net eq "NULL" ? "" : $net}]
    }
    return [get_nets -quiet -of_objects $pin]
  }

  set seen [dict create]
  set queue {}
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      set name [get_full_name $source]
      if {![dict exists $seen $name]} {
        dict set seen $name $source
        lappend queue $source
      }
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    set net [net_of $driver]
    if {$net eq ""} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction != output"]
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      lappend loads [sta::get_port_pin $port]
    }
    foreach load $loads {
      set name [get_full_name $load]
      if {[dict exists $seen $name] || ![sta::is_clock $load]} {
        continue
      }
      dict set seen $name $load
      if {[$load is_top_level_port]} {
        continue
      }
      foreach output [get_pins -quiet -of_objects [$load instance] -filter "direction == output"] {
        set output_name [get_full_name $output]
        if {![dict exists $seen $output_name] && [sta::is_clock $output]} {
          dict set seen $output_name $output
          lappend queue $output
        }
      }
    }
  }

  # Extracted parasitics on every clock net
  set clock_drivers [dict create]
  dict for {name pin} $seen {
    if {[get_property $pin direction] eq "output" || [$pin is_top_level_port]} {
      dict set clock_drivers $name 1
    }
  }
  emit NOTE "[dict size $clock_drivers] clock net drivers"
  if {$parasitics ni {placement global_routing}} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set unannotated {}
    foreach line [split $annotation \n] {
      set name [string trim $line]
      if {[dict exists $clock_drivers $name]} {
        lappend unannotated $name
      }
    }
    if {[llength $unannotated]} {
      emit BROKEN "[llength $unannotated] clock nets without parasitics, driven by [lrange $unannotated 0 4]"
    }
  }

  # ----------------------------------------------------------------------------
  # Transition of every clock network pin
  # ----------------------------------------------------------------------------
  # The worst of rise and fall at the slow corner, and for a load pin the
  # driver of its net.
  dict for {name pin} $seen {
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    set class [pin_class $pin]
    set cell [expr {[$pin is_top_level_port] ? "port" : [get_property [$pin instance] ref_name]}]
    set driver ""
    set direction [get_property $pin direction]
    if {[$pin is_top_level_port] ? $direction eq "output" : $direction ne "output"} {
      set net [net_of $pin]
      if {$net ne ""} {
        foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
          set driver "[get_full_name $candidate] [get_property [$candidate instance] ref_name]"
        }
      }
    }
    emit PIN $class [format %.4f [expr {max($rise, $fall)}]] [expr {$rise >= $fall ? "rise" : "fall"}] \
      $name $cell $driver
  }
  emit END
  close $results
  exit 0
}

# ==============================================================================
# Driver
# ==============================================================================

# Options and their defaults. -spef names the slow corner's extraction, or
# placement or global_routing for the flow's estimate ahead of routing.
set options [dict create -level "" -odb "" -spef "" -modes {func shift} \
  -partition_lib "" -limit 0.35 -pending [file join $root signoff pending] \
  -out "" -jobs 2 -timeout 1800 -worst 10]
foreach {name value} $argv {
  if {![dict exists $options $name]} {
    puts "FAIL check_clock_slew.arguments unknown option $name"
    exit 1
  }
  dict set options $name $value
}
set level [dict get $options -level]
set limit [dict get $options -limit]
set out [dict get $options -out]
if {$out eq ""} {
  set out [file join $root build checks clock_slew $level]
}

# ------------------------------------------------------------------------------
# Items and pending rows
# ------------------------------------------------------------------------------
# Items are check_clock_slew.LEVEL.MODE.CLASS. A row of the pending file
# without a colon covers an item when its key is the item's name, a prefix of
# it up to a dot, or a pattern that matches it. Rows of this check whose
# second word names another level are left to that level's run, and a row of
# this run that covers nothing that fails is a failure of its own. Runs on
# databases ahead of routing give an empty -pending and read none.
set failures 0
set pending [dict create]

proc item {ok name detail} {
  global failures pending
  set covered ""
  dict for {key used} $pending {
    if {$name eq $key || [string match $key.* $name] || [string match $key $name]} {
      set covered $key
    }
  }
  if {$ok} {
    puts "PASS $name $detail"
  } elseif {$covered ne ""} {
    puts "PENDING $name $detail ($covered)"
    dict set pending $covered 1
  } else {
    puts "FAIL $name $detail"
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
  puts "check_clock_slew.tcl: $level, $failures failures"
  exit [expr {$failures ? 1 : 0}]
}

# A step that cannot run fails, and no pending row covers it
proc broken {name detail} {
  global failures
  puts "FAIL $name $detail"
  incr failures
}

proc stop {name detail} {
  broken $name $detail
  finish
}

if {$level eq ""} {
  stop check_clock_slew.arguments "no -level"
}
set pending_file [dict get $options -pending]
if {$pending_file ne ""} {
  if {![file isfile $pending_file]} {
    stop check_clock_slew.$level.inputs "no pending file $pending_file"
  }
  set channel [open $pending_file r]
  foreach line [split [read $channel] \n] {
    set key [lindex [string trim $line] 0]
    set words [split $key .]
    if {[lindex $words 0] ne "check_clock_slew" || [string first : $key] >= 0} {
      continue
    }
    if {[llength $words] < 2 || [string match [lindex $words 1] $level]} {
      dict set pending $key 0
    }
  }
  close $channel
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
if {![info exists ::env(PDK_ROOT)]} {
  set ::env(PDK_ROOT) /opt/pdk
}
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
foreach tool {openroad timeout} {
  if {[auto_execok $tool] eq ""} {
    stop check_clock_slew.$level.inputs "$tool is not installed"
  }
}
set memory_libs [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lib]
set libs [list [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lib sg13g2_stdcell_$corner.lib] \
  [file join $memory_libs RM_IHPSG13_1P_512x32_c2_bm_bist_$memory_corner.lib] \
  [file join $memory_libs RM_IHPSG13_1P_512x64_c2_bm_bist_$memory_corner.lib]]
set odb [dict get $options -odb]
set spef [dict get $options -spef]
set modes [dict get $options -modes]
if {![llength $modes]} {
  stop check_clock_slew.$level.inputs "no mode"
}
set inputs [list $odb]
if {$spef ni {placement global_routing}} {
  lappend inputs $spef
}
# The partition's functional timing view serves both modes, as in sign-off
if {[dict get $options -partition_lib] ne ""} {
  lappend libs [dict get $options -partition_lib]
}
foreach mode $modes {
  lappend inputs [file join $root flow constraints ${level}_$mode.sdc]
}
lappend inputs {*}$libs
foreach file $inputs {
  if {$file eq "" || ![file isfile $file]} {
    stop check_clock_slew.$level.inputs "missing file {$file}"
  }
}
if {$spef in {placement global_routing}} {
  puts "NOTE parasitics estimated from $spef, not extracted"
}

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------
file mkdir $out
set running 0
set status [dict create]

proc start {mode} {
  global running options script out libs odb spef root level
  set folder [file join $out $mode]
  file mkdir $folder
  file delete [file join $folder results.tsv]
  set ::env(CHECK_CLOCK_SLEW_MODE) $mode
  set ::env(CHECK_CLOCK_SLEW_LIBS) $libs
  set ::env(CHECK_CLOCK_SLEW_ODB) $odb
  set ::env(CHECK_CLOCK_SLEW_PARASITICS) $spef
  set ::env(CHECK_CLOCK_SLEW_SDC) [file join $root flow constraints ${level}_$mode.sdc]
  set ::env(CHECK_CLOCK_SLEW_RESULTS) [file join $folder results.tsv]
  set ::env(MRC_ROOT) $root
  set command [list timeout [dict get $options -timeout] openroad -threads 1 -no_init -no_splash -exit $script]
  set handle [open "|$command 2>@1" r]
  set log [open [file join $folder openroad.log] w]
  fconfigure $handle -blocking 0
  fileevent $handle readable [list collect $handle $log $mode]
  incr running
}

proc collect {handle log mode} {
  global running status
  puts -nonewline $log [read $handle]
  if {![eof $handle]} {
    return
  }
  close $log
  fconfigure $handle -blocking 1
  set code 0
  if {[catch {close $handle} message options]} {
    set error [dict get $options -errorcode]
    set code [expr {[lindex $error 0] eq "CHILDSTATUS" ? [lindex $error 2] : -1}]
  }
  dict set status $mode $code
  incr running -1
  set ::event done
}

set waiting $modes
while {[llength $waiting] || $running} {
  while {[llength $waiting] && $running < [dict get $options -jobs]} {
    set waiting [lassign $waiting mode]
    start $mode
  }
  vwait ::event
}

# ------------------------------------------------------------------------------
# Results by mode and pin class
# ------------------------------------------------------------------------------
set classes {port buffer_in buffer_out gate_in gate_out register memory partition other}
foreach mode $modes {
  set folder [file join $out $mode]
  set log [file join $folder openroad.log]
  set file [file join $folder results.tsv]
  set label check_clock_slew.$level.$mode
  set code [dict get $status $mode]
  if {$code == 124} {
    broken $label.session "timed out after [dict get $options -timeout] s, see $log"
    continue
  }
  if {$code != 0 || ![file isfile $file]} {
    broken $label.session "openroad exit $code, see $log"
    continue
  }
  set handle [open $file r]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle

  set ended 0
  set design ""
  set pins {}
  foreach line $lines {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      DESIGN {
        set design [lindex $fields 1]
      }
      NOTE {
        puts "NOTE $mode: [lindex $fields 1]"
      }
      BROKEN {
        broken $label.inputs [lindex $fields 1]
      }
      PIN {
        lappend pins [lrange $fields 1 end]
      }
      END {
        set ended 1
      }
      default {
        broken $label.session "unparsed line {$line}"
      }
    }
  }
  if {!$ended} {
    broken $label.session "results end early, see $log"
    continue
  }
  if {$design ne $level} {
    broken $label.inputs "the database holds $design, not $level"
    continue
  }

  # Timer errors that leave pins without a figure
  set channel [open $log r]
  set errors [regexp -all -line {^\[ERROR} [read $channel]]
  close $channel
  if {$errors} {
    broken $label.session "$errors errors in $log"
  }

  if {![llength $pins]} {
    broken $label.pins "no clock network pin found"
    continue
  }
  set pins [lsort -real -decreasing -index 1 $pins]
  foreach class $classes {
    set members [lsearch -all -inline -exact -index 0 $pins $class]
    if {![llength $members]} {
      continue
    }
    set over [llength [lmap entry $members {expr {[lindex $entry 1] > $limit ? 1 : [continue]}}]]
    lassign [lindex $members 0] class slew edge name cell driver
    set detail [format "%d pins, worst %.3f ns (%s) at %s (%s)" [llength $members] $slew $edge $name $cell]
    if {$driver ne ""} {
      append detail ", driven by [lindex $driver 0] ([lindex $driver 1])"
    }
    append detail [format ", %d over %.2f ns" $over $limit]
    item [expr {$over == 0}] $label.$class $detail
  }
  set over [llength [lmap entry $pins {expr {[lindex $entry 1] > $limit ? 1 : [continue]}}]]
  puts [format "NOTE %s: %d clock network pins, %d over %.2f ns; the worst %d:" $mode [llength $pins] $over $limit \
    [dict get $options -worst]]
  foreach entry [lrange $pins 0 [expr {[dict get $options -worst] - 1}]] {
    lassign $entry class slew edge name cell driver
    puts [format "  %-10s %.3f ns %-4s %s (%s)%s" $class $slew $edge $name $cell \
      [expr {$driver eq "" ? "" : " from [lindex $driver 0] ([lindex $driver 1])"}]]
  }
  set handle [open [file join $folder pins.tsv] w]
  puts $handle "class\tslew_ns\tedge\tpin\tcell\tdriver"
  foreach entry $pins {
    puts $handle [join $entry \t]
  }
  close $handle
}
finish
