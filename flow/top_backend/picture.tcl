# ==============================================================================
# picture.tcl : layout picture of the routed top
# ==============================================================================
# Run with MRC_PICTURE naming the PNG file. The picture shows the partitions
# and memories and the clock nets on Metal2 to Metal5, with the trunk
# highlighted, drawn offscreen. Signal wiring is left out, since on Metal5 it
# covers the whole logic band.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set ::mrc_trunk {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend ::mrc_trunk [$net getName]
  }
}

gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Instances/Macro" visible true
  foreach name $::mrc_trunk {
    select -type Net -name $name -highlight 0
  }
  save_image -width 600 $::env(MRC_PICTURE)
} false

puts "picture.tcl: $::env(MRC_PICTURE), [llength $::mrc_trunk] trunk nets highlighted"
