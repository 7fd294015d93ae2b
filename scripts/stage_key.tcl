#!/usr/bin/env tclsh
# ==============================================================================
# stage_key.tcl : content key of a flow stage's inputs
# ==============================================================================
# Usage: stage_key.tcl KEY_FILE INPUT...
# Each input is a file, whose content is hashed, or a word of the form
# name=value, taken as written. The key file is rewritten only when the key
# changes, so make reruns a stage when its inputs' content changes and never
# for a newer date alone. A missing input file is an error.

package require sha256

set key_file [lindex $argv 0]
set lines {}
foreach input [lrange $argv 1 end] {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_.]*=} $input]} {
    lappend lines "value $input"
  } elseif {[file isfile $input]} {
    lappend lines "file [file tail $input] [sha2::sha256 -hex -filename $input]"
  } else {
    puts stderr "stage_key.tcl: input $input does not exist"
    exit 1
  }
}
set key [sha2::sha256 -hex [join $lines \n]]

set old ""
if {[file exists $key_file]} {
  set channel [open $key_file r]
  set old [string trim [lindex [split [read $channel] \n] 0]]
  close $channel
}
if {$old ne $key} {
  file mkdir [file dirname $key_file]
  # Written under a name of this process and renamed, so that a make step
  # running beside it never reads a key file half written
  set temporary $key_file.[pid].new
  set channel [open $temporary w]
  puts $channel $key
  puts $channel [join $lines \n]
  close $channel
  file rename -force $temporary $key_file
  puts "stage_key.tcl: [file tail $key_file] changed"
}
