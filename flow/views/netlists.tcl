# ==============================================================================
# netlists.tcl : timing and power netlists of one level
# ==============================================================================
# Run by flow/views.mk once for each level, on the closing stage's database.

set design $::env(VIEWS_DESIGN)
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "netlists.tcl: the database holds [$block getName], not $design"
}

# ------------------------------------------------------------------------------
# Instances by master
# ------------------------------------------------------------------------------
# A master without a signal pin (fill, tap or decap cell) has no timing arc
# and no net that the extraction names.
set counts      {}
set classes     {}
set unconnected {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  dict incr counts $name
  if {![dict exists $classes $name]} {
    set signals 0
    foreach pin [$master getMTerms] {
      incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    dict set classes $name [list [$master getType] [expr {$signals ? "yes" : "no"}]]
  }
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  error "netlists.tcl: [llength $unconnected] supply pins without a net, first [lrange $unconnected 0 5]"
}

set physical [lsort [lmap name [dict keys $classes] {
  if {[lindex [dict get $classes $name] 1] eq "yes"} continue
  set name
}]]

# ------------------------------------------------------------------------------
# Timing netlist
# ------------------------------------------------------------------------------
# The antenna diodes stay, since the extraction names their pins and their
# input capacitance loads the nets they sit on. Sign-off's own netlist leaves
# out the same cells, so this is the netlist that sign-off times.
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)

# ------------------------------------------------------------------------------
# Power netlist
# ------------------------------------------------------------------------------
# Every instance with its supply pins
write_verilog -include_pwr_gnd $::env(VIEWS_POWER_NETLIST)

# ------------------------------------------------------------------------------
# Instance table
# ------------------------------------------------------------------------------
# One line a master: its class, whether the timing netlist holds it, and its
# instances in the database, for the check of both netlists.
set channel [open $::env(VIEWS_INSTANCES) w]
puts $channel "master\tclass\ttiming\tinstances"
foreach name [lsort [dict keys $counts]] {
  puts $channel [join [list $name {*}[dict get $classes $name] [dict get $counts $name]] \t]
}
close $channel

puts "netlists.tcl: [llength [$block getInsts]] instances of $design,\
  [llength $physical] masters left out of the timing netlist ([join $physical {, }])"
