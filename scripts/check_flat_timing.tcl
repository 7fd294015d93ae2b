#!/usr/bin/env tclsh
# ==============================================================================
# check_flat_timing.tcl : timing and clock arrival across the hierarchy
# ==============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]

# Options and their defaults
set options [dict create -top "" -netlist "" -spef "" -partition "" -partition_spef "" \
  -partition_module mrc_channel -partitions 4 -partition_report "" -routed 1 -out "" \
  -sdc_func "" -sdc_shift "" -pending [file join $root signoff pending] -jobs 2 -timeout 3600 -paths 5]
foreach {name value} $argv {
  if {![dict exists $options $name]} {
    puts "FAIL flat_timing.arguments unknown option $name"
    exit 1
  }
  dict set options $name $value
}
set top [dict get $options -top]
set out [dict get $options -out]
if {$out eq ""} {
  set out [file join $root build checks flat $top]
}
file mkdir $out

# Limits of the specification, section 9
set insertion_ns 5.1
set skew_ns 0.7

# ------------------------------------------------------------------------------
# Items and pending rows
# ------------------------------------------------------------------------------
# A row of the pending file without a colon covers an item when its key is
# the item's name, a prefix of it up to a dot, or a pattern that matches it.
# Rows of this check start with flat_timing, clock_insertion or clock_skew,
# and such a row that covers nothing that fails is a failure of its own. The
# rows stand for the routed hierarchy, so runs that only prove the script
# give an empty -pending and read none.
proc own_key {key} {
  if {[string first : $key] >= 0} {
    return 0
  }
  foreach name {flat_timing clock_insertion clock_skew} {
    if {$key eq $name || [string match $name.* $key]} {
      return 1
    }
  }
  return 0
}

set pending [dict create]
set pending_file [dict get $options -pending]
if {$pending_file ne "" && ![file isfile $pending_file]} {
  puts "FAIL flat_timing.arguments no pending file $pending_file"
  exit 1
}
if {$pending_file ne ""} {
  set channel [open $pending_file r]
  foreach line [split [read $channel] \n] {
    set key [lindex [string trim $line] 0]
    if {[own_key $key]} {
      dict set pending $key 0
    }
  }
  close $channel
}

set failures 0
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
  global failures pending top
  dict for {key used} $pending {
    if {!$used} {
      puts "FAIL pending_row $key covers nothing that fails"
      incr failures
    }
  }
  puts "check_flat_timing.tcl: $top, $failures failures"
  exit [expr {$failures ? 1 : 0}]
}

# A step that cannot run ends the check, and no pending row covers it
proc stop {name detail} {
  global failures
  puts "FAIL $name $detail"
  incr failures
  finish
}

proc broken {name detail} {
  global failures
  puts "FAIL $name $detail"
  incr failures
}

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------
# One corner a session, each mode at each corner. Every session times setup
# and hold and measures the clock arrival, so the clock figures come from the
# same parasitics and derates as the slack.
if {![info exists ::env(PDK_ROOT)]} {
  set ::env(PDK_ROOT) /opt/pdk
}
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set cell_libs   [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lib]
set memory_libs [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lib]
set corners        {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set memory_corners {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
set sessions {
  func  slow
  func  typ
  func  fast
  shift slow
  shift typ
  shift fast
}

foreach tool {sta timeout} {
  if {[auto_execok $tool] eq ""} {
    stop flat_timing.tools "$tool is not installed"
  }
}
if {$top eq ""} {
  stop flat_timing.arguments "no -top"
}
foreach mode {func shift} {
  if {[dict get $options -sdc_$mode] eq ""} {
    dict set options -sdc_$mode [file join $root flow constraints ${top}_$mode.sdc]
  }
}

# {role} and {corner} in a file name stand for slow and slow_1p08V_125C, and
# so on for each corner
proc expand {pattern role corner} {
  return [string map [list "{role}" $role "{corner}" $corner] $pattern]
}

# Command with a time limit, its output in a log. Returns the exit status.
proc run {seconds log args} {
  set status 0
  if {[catch {exec timeout $seconds {*}$args > $log 2>@1} message options]} {
    set code [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : -1}]
  }
  return $status
}
set netlist [dict get $options -netlist]
if {$netlist eq "" || ![file isfile $netlist]} {
  stop flat_timing.inputs "missing netlist {$netlist}"
}

# A database is written out as a netlist first
if {[file extension $netlist] eq ".odb"} {
  set written [file join $out [file rootname [file tail $netlist]].v]
  set script [file join $out write_netlist.tcl]
  set handle [open $script w]
  puts $handle "read_db $netlist"
  puts $handle "write_verilog $written"
  close $handle
  set status [run 900 [file join $out write_netlist.log] openroad -threads 1 -no_init -no_splash -exit $script]
  if {$status != 0 || ![file isfile $written]} {
    stop flat_timing.inputs "openroad could not write the netlist of $netlist (exit $status)"
  }
  set netlist $written
}

# ------------------------------------------------------------------------------
# Partition sign-off
# ------------------------------------------------------------------------------
# The partition's own sign-off gives its hold slack over all its paths in
# each mode and corner, which is printed beside the hold inside a partition.
set signoff_hold [dict create]
set stamps [dict create]
set partition_report [dict get $options -partition_report]
if {$partition_report ne ""} {
  if {![file isfile $partition_report]} {
    stop flat_timing.inputs "missing partition report $partition_report"
  }
  if {[catch {package require json}]} {
    stop flat_timing.tools "the json package of tcllib is not installed"
  }
  dict set stamps $partition_report [file mtime $partition_report]
  set handle [open $partition_report r]
  set text [read $handle]
  close $handle
  if {[catch {::json::json2dict $text} report]} {
    stop flat_timing.inputs "unreadable partition report $partition_report"
  }
  if {![dict exists $report top] || [dict get $report top] ne [dict get $options -partition_module]} {
    stop flat_timing.inputs "$partition_report is not a report of [dict get $options -partition_module]"
  }
  if {[dict exists $report verdict]} {
    puts "NOTE partition sign-off [dict get $report verdict] in $partition_report"
  }
  foreach {mode role} $sessions {
    set key hold_slack_${mode}_[dict get $corners $role]_ns
    if {![dict exists $report figures $key]} {
      stop flat_timing.inputs "no figure $key in $partition_report"
    }
    dict set signoff_hold $mode $role [dict get $report figures $key]
  }
}

# ------------------------------------------------------------------------------
# Session settings
# ------------------------------------------------------------------------------
# Every input is checked before the first session starts. Each flat session
# has a session of the partition alone beside it, on the same parasitics and
# with the partition's own SDC, for the hold between its own registers.
proc settings {name values} {
  global out
  set folder [file join $out $name]
  file mkdir $folder
  set file [file join $folder settings.tcl]
  dict set values results [file join $folder results.tsv]
  dict set values report [file join $folder paths.rpt]
  set handle [open $file w]
  puts $handle "# Generated by scripts/check_flat_timing.tcl"
  dict for {key value} $values {
    puts $handle [list set flat($key) $value]
  }
  close $handle
  file delete [file join $folder results.tsv]
  return [list $name $folder $file]
}

set queue {}
foreach {mode role} $sessions {
  set corner [dict get $corners $role]
  set memory_corner [dict get $memory_corners $role]
  set name ${mode}_$corner
  set libs [list [file join $cell_libs sg13g2_stdcell_$corner.lib] \
    [file join $memory_libs RM_IHPSG13_1P_512x32_c2_bm_bist_$memory_corner.lib] \
    [file join $memory_libs RM_IHPSG13_1P_512x64_c2_bm_bist_$memory_corner.lib]]
  set spef [expand [dict get $options -spef] $role $corner]
  set partition [expand [dict get $options -partition] $role $corner]
  set partition_spef [expand [dict get $options -partition_spef] $role $corner]
  if {[file extension $partition] eq ".lib"} {
    set partition_spef ""
  }
  set partition_module [dict get $options -partition_module]
  set partition_sdc [file join $root flow constraints ${partition_module}_$mode.sdc]
  if {[file extension $partition] ne ".v"} {
    set partition_sdc ""
  }
  foreach file [list {*}$libs $netlist $spef $partition $partition_spef [dict get $options -sdc_$mode] \
      $partition_sdc] {
    if {$file ne "" && ![file isfile $file]} {
      stop flat_timing.inputs "missing file $file for $name"
    }
    if {$file ne ""} {
      dict set stamps $file [file mtime $file]
    }
  }

  set values [dict create root $root top $top netlist $netlist spef $spef libs $libs \
    partition $partition partition_spef $partition_spef \
    partition_module $partition_module partitions [dict get $options -partitions] \
    sdc [dict get $options -sdc_$mode] mode $mode corner $corner routed [dict get $options -routed] \
    alone 0 paths [dict get $options -paths] insertion_ns $insertion_ns skew_ns $skew_ns]
  lappend queue [settings $name $values]

  if {$partition_sdc ne ""} {
    dict set values top $partition_module
    dict set values netlist $partition
    dict set values spef $partition_spef
    dict set values partition ""
    dict set values partition_spef ""
    dict set values sdc $partition_sdc
    dict set values alone 1
    lappend queue [settings alone_$name $values]
  }
}

# ------------------------------------------------------------------------------
# Run the sessions, a few at a time
# ------------------------------------------------------------------------------
set session_script [file join $root scripts check_flat_timing_sta.tcl]
set running 0
set status [dict create]
set elapsed [dict create]

proc start {entry} {
  global running options session_script started
  lassign $entry name folder settings
  set ::env(CHECK_FLAT_SETTINGS) $settings
  set command [list timeout [dict get $options -timeout] sta -no_init -no_splash -threads 1 -exit $session_script]
  set handle [open "|$command 2>@1" r]
  set log [open [file join $folder sta.log] w]
  fconfigure $handle -blocking 0
  fileevent $handle readable [list collect $handle $log $name]
  dict set started $name [clock seconds]
  incr running
}

proc collect {handle log name} {
  global running status started elapsed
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
  dict set status $name $code
  dict set elapsed $name [expr {[clock seconds] - [dict get $started $name]}]
  incr running -1
  set ::event done
}

set started [dict create]
set figures [dict create]
set failed [dict create]
set waiting $queue
while {[llength $waiting] || $running} {
  while {[llength $waiting] && $running < [dict get $options -jobs]} {
    set waiting [lassign $waiting entry]
    start $entry
  }
  vwait ::event
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
foreach entry $queue {
  lassign $entry name folder settings
  set code [dict get $status $name]
  set log [file join $folder sta.log]
  if {$code == 124} {
    broken flat_timing.session.$name "timed out after [dict get $options -timeout] s, see $log"
    dict set failed $name 1
    continue
  }
  if {$code != 0} {
    broken flat_timing.session.$name "sta exit $code, see $log"
    dict set failed $name 1
    continue
  }
  set file [file join $folder results.tsv]
  if {![file exists $file]} {
    broken flat_timing.session.$name "no results, see $log"
    dict set failed $name 1
    continue
  }
  set handle [open $file r]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  set ended 0
  foreach line $lines {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      ITEM {
        if {[llength $fields] != 4} {
          broken flat_timing.session.$name "unparsed line {$line}"
          continue
        }
        lassign $fields kind ok item detail
        item $ok $item $detail
      }
      NOTE {
        puts "NOTE [join [lrange $fields 1 end] { }]"
      }
      FIGURE {
        if {[llength $fields] != 4} {
          broken flat_timing.session.$name "unparsed line {$line}"
          continue
        }
        dict set figures $name [lindex $fields 1] [lrange $fields 2 3]
      }
      END {
        set ended 1
      }
      default {
        broken flat_timing.session.$name "unparsed line {$line}"
      }
    }
  }
  if {!$ended} {
    broken flat_timing.session.$name "results end early, see $log"
    dict set failed $name 1
  }

  # Warnings of the session by message number
  set handle [open $log r]
  set warnings [dict create]
  while {[gets $handle line] >= 0} {
    if {[regexp {^Warning:? (\d+)?} $line -> number]} {
      dict incr warnings [expr {$number eq "" ? "other" : $number}]
    }
  }
  close $handle
  set counts [lmap {number count} $warnings {string cat $number ":" $count}]
  puts "NOTE session $name took [dict get $elapsed $name] s, warnings by number {$counts}, paths in [file join $folder paths.rpt]"
}

# ------------------------------------------------------------------------------
# Hold inside a partition, flat and alone
# ------------------------------------------------------------------------------
# A session that failed has been counted already.
foreach {mode role} $sessions {
  set corner [dict get $corners $role]
  set name ${mode}_$corner
  if {![dict exists $status alone_$name] || [dict exists $failed $name] || [dict exists $failed alone_$name]} {
    continue
  }
  set label flat_timing.partition_hold.$mode.$corner
  if {![dict exists $figures $name partition_hold]} {
    broken $label "no path between the registers of a partition in the flat session"
    continue
  }
  if {![dict exists $figures alone_$name partition_hold]} {
    broken $label "no path between the registers of the partition alone"
    continue
  }
  lassign [dict get $figures $name partition_hold] slack path
  lassign [dict get $figures alone_$name partition_hold] alone_slack alone_path
  set detail [format "flat %.3f ns in %s, alone %.3f ns from %s, %+.3f ns in the hierarchy" \
    $slack $path $alone_slack $alone_path [expr {$slack - $alone_slack}]]
  if {[dict exists $signoff_hold $mode $role]} {
    append detail [format ", %.3f ns in the partition's sign-off over all its paths" \
      [dict get $signoff_hold $mode $role]]
  }
  item [expr {$slack >= 0}] $label $detail
}

# A sign-off or flow run that rewrites an input meanwhile leaves sessions
# that read different files
dict for {file stamp} $stamps {
  if {![file isfile $file] || [file mtime $file] != $stamp} {
    broken flat_timing.inputs "$file changed while the sessions ran"
  }
}
finish
