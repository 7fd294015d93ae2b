# ==============================================================================
# check_trunk.tcl : clock trunk layers and widths of a routed block
# ==============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]

# Inputs from the environment and their defaults
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : ""}]
set clock_port [expr {[info exists ::env(CHECK_CLOCK)] ? $::env(CHECK_CLOCK) : "clk"}]
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : [file join $root signoff pending]}]
set trunk_nets [expr {[info exists ::env(CHECK_TRUNK_NETS)] ? $::env(CHECK_TRUNK_NETS) : "path"}]

# Trunk figures of the grade
source [file join $root flow common setup.tcl]
set trunk_layers $::mrc_grade(trunk_layers)
set trunk_multiple $::mrc_grade(trunk_multiple)

# ------------------------------------------------------------------------------
# Items and pending rows
# ------------------------------------------------------------------------------
# A row of the pending file without a colon covers an item when its key is
# the item's name, a prefix of it up to a dot, or a pattern that matches it.
# Rows of this check start with clock_trunk, and those whose second word
# names another design are left to that design's run. A row of this run that
# covers nothing that fails is a failure of its own. The rows are read once
# the database names the design.
proc read_pending {file design} {
  set rows [dict create]
  if {$file eq ""} {
    return $rows
  }
  if {![file isfile $file]} {
    stop clock_trunk.inputs "no pending file $file"
  }
  set channel [open $file r]
  foreach line [split [read $channel] \n] {
    set key [lindex [string trim $line] 0]
    set words [split $key .]
    if {[lindex $words 0] ne "clock_trunk" || [string first : $key] >= 0} {
      continue
    }
    if {[llength $words] < 2 || [string match [lindex $words 1] $design]} {
      dict set rows $key 0
    }
  }
  close $channel
  return $rows
}
set pending [dict create]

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

# An input that cannot be read ends the check, and no pending row covers it
proc stop {name detail} {
  global failures
  puts "FAIL $name $detail"
  incr failures
  finish
}

proc finish {} {
  global failures pending
  dict for {key used} $pending {
    if {!$used} {
      puts "FAIL pending_row $key covers nothing that fails"
      incr failures
    }
  }
  puts "check_trunk.tcl: $failures failures"
  exit [expr {$failures ? 1 : 0}]
}

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------
if {$odb_file eq "" || ![file isfile $odb_file]} {
  stop clock_trunk.inputs "missing database {$odb_file}"
}
read_db $odb_file
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set design [$block getName]
set pending [read_pending $pending_file $design]

set port [$block findBTerm $clock_port]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  stop clock_trunk.$design.inputs "$design has no connected port $clock_port"
}

# A block instance that is not a memory is a partition
proc is_partition {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] && ![string match RM_IHPSG13_* [$master getName]]}]
}

# ------------------------------------------------------------------------------
# Clock tree from the port
# ------------------------------------------------------------------------------
# Buffers, inverters and delay cells are followed. Clock gates, latches,
# registers, memories and partitions end a branch. Each net keeps the net
# that drives its buffer.
set parent [dict create]
set children [dict create]
set partition_pins {}
set partitions 0
foreach inst [$block getInsts] {
  if {[is_partition $inst]} {
    incr partitions
  }
}
set root_net [$port getNet]
dict set parent [$root_net getName] ""
set nets [dict create [$root_net getName] $root_net]
set queue [list $root_net]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_partition $inst]} {
      lappend partition_pins [list $iterm $net]
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf_\d+|inv_\d+|dlygate\w+)$} $master]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set next [$output getNet]
        if {![dict exists $parent [$next getName]]} {
          dict set parent [$next getName] [$net getName]
          dict set nets [$next getName] $next
          dict lappend children [$net getName] [$next getName]
          lappend queue $next
        }
      }
    }
  }
}

# The trunk is the port net and every net on a path from it to a partition
# clock pin. The top's first-level buffers hang on those nets, some behind
# delay cells.
set trunk [dict create [$root_net getName] 1]
foreach entry $partition_pins {
  set name [[lindex $entry 1] getName]
  while {$name ne ""} {
    dict set trunk $name 1
    set name [dict get $parent $name]
  }
}

# At a level with partitions the flow gives the trunk rule to every net down
# to the first-level buffers, so the ruled nets that hang on the trunk are
# trunk too. A partition's own tree below its pin's net is no trunk, though
# the flow gives it the rule.
set rule_name $::mrc_grade(trunk_rule)
proc has_rule {net} {
  set rule [$net getNonDefaultRule]
  return [expr {$rule ne "NULL" && [$rule getName] eq $::rule_name}]
}
if {$partitions > 0} {
  set queue [dict keys $trunk]
  while {[llength $queue]} {
    set queue [lassign $queue name]
    foreach child [expr {[dict exists $children $name] ? [dict get $children $name] : {}}] {
      if {![dict exists $trunk $child] && [has_rule [dict get $nets $child]]} {
        dict set trunk $child 1
        lappend queue $child
      }
    }
  }
}
if {$trunk_nets eq "ruled"} {
  dict for {name net} $nets {
    if {[has_rule $net]} {
      dict set trunk $name 1
    }
  }
} elseif {$trunk_nets ne "path"} {
  stop clock_trunk.$design.inputs "CHECK_TRUNK_NETS is path or ruled, not $trunk_nets"
}
set reached [llength $partition_pins]
item [expr {$reached == $partitions}] clock_trunk.$design.partition_pins \
  "$reached of $partitions partition clock pins on the $clock_port tree, [dict size $nets] tree nets"

# ------------------------------------------------------------------------------
# Wire segments of each trunk net
# ------------------------------------------------------------------------------
# Every segment, vias aside, lies on a trunk layer at the rule's multiple of
# the layer's minimum width. Width is the smaller side of the segment.
proc um {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

set iterator   [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

proc offending_segments {net} {
  global trunk_layers trunk_multiple iterator path path_shape
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list -1 {}]
  }
  $iterator begin $wire
  set count 0
  set found {}
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        continue
      }
      incr count
      set layer [$shape getTechLayer]
      set name [$layer getName]
      set box [$shape getBox]
      set width [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
      set length [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
      set needed [expr {$trunk_multiple * [$layer getMinWidth]}]
      if {$name ni $trunk_layers || $width < $needed} {
        lappend found [format "%s width %s um length %s um at (%s %s) (%s %s)" $name [um $width] [um $length] \
          [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }
  return [list $count $found]
}

foreach name [lsort [dict keys $trunk]] {
  set net [dict get $nets $name]
  lassign [offending_segments $net] count found
  set rule [$net getNonDefaultRule]
  set rule_text [expr {$rule eq "NULL" ? "no rule" : "rule [$rule getName]"}]
  if {$count < 0} {
    item 0 clock_trunk.$design.$name "not routed, $rule_text"
    continue
  }
  item [expr {$count > 0 && ![llength $found]}] clock_trunk.$design.$name \
    "$count segments, [llength $found] off $trunk_layers at ${trunk_multiple}x width, $rule_text"
  foreach segment $found {
    puts "  offending $name $segment"
  }
}

# ------------------------------------------------------------------------------
# Other nets with the trunk rule
# ------------------------------------------------------------------------------
# In a partition the flow gives the rule to every net of the tree above the
# leaves. Those beyond the trunk are counted here, and not judged.
set ruled 0
set ruled_segments 0
set ruled_offending 0
dict for {name net} $nets {
  set rule [$net getNonDefaultRule]
  if {[dict exists $trunk $name] || $rule eq "NULL" || [$rule getName] ne $rule_name} {
    continue
  }
  incr ruled
  lassign [offending_segments $net] count found
  incr ruled_segments [expr {max($count, 0)}]
  incr ruled_offending [llength $found]
}
puts "NOTE $ruled further tree nets carry $rule_name: $ruled_segments segments, $ruled_offending off $trunk_layers at ${trunk_multiple}x width"
finish
