# ==============================================================================
# antenna_margin.tcl : antenna repair to a margin below the kit's ratios
# ==============================================================================
# OpenROAD's check leaves out the gate's own Metal1, which the kit's deck
# counts: one partition net read 199.8 here and 200.3 in the deck. Repairs
# therefore work to a fraction of each cumulative metal ratio, and the kit's
# ratios are given back before the database is written.

set ::mrc_antenna_fraction 0.95

proc mrc_antenna_margin_set {} {
  set ::mrc_antenna_ratios {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    set rule [$layer getDefaultAntennaRule]
    if {[$layer getRoutingLevel] == 0 || $rule eq "NULL" || [$rule getCAR] <= 0} {
      continue
    }
    dict set ::mrc_antenna_ratios [$layer getName] [$rule getCAR]
    $rule setCAR [expr {$::mrc_antenna_fraction * [$rule getCAR]}]
  }
  if {![dict size $::mrc_antenna_ratios]} {
    error "antenna_margin.tcl: no metal layer has a cumulative antenna ratio"
  }
  puts "antenna_margin.tcl: cumulative ratios at $::mrc_antenna_fraction of the kit's on [dict keys $::mrc_antenna_ratios]"
}

proc mrc_antenna_margin_restore {} {
  if {![info exists ::mrc_antenna_ratios]} {
    error "antenna_margin.tcl: no margin was set"
  }
  set tech [[ord::get_db] getTech]
  dict for {name ratio} $::mrc_antenna_ratios {
    [[$tech findLayer $name] getDefaultAntennaRule] setCAR $ratio
  }
  unset ::mrc_antenna_ratios
  puts "antenna_margin.tcl: the kit's cumulative ratios restored"
}
