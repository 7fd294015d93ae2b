# ==============================================================================
# port_slews.tcl : input transitions that the SDC's port drivers give
# ==============================================================================
# Run by flow/views.mk once for each level and corner, ahead of the timing
# views, which are characterized at these transitions without the drivers.

set corner $::env(VIEWS_CORNER)
set ::env(SIGNOFF_MODE)   func
set ::env(SIGNOFF_CORNER) [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set ::env(SIGNOFF_ROLE)   [dict get {slow slow typ typical fast fast} $corner]
unset -nocomplain ::env(SCRIPTS_DIR) ::env(PLATFORM_DIR)

# ------------------------------------------------------------------------------
# Libraries, database and sign-off parasitics
# ------------------------------------------------------------------------------
suppress_message STA 1212
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)

set spef $::env(VIEWS_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# ------------------------------------------------------------------------------
# Transition at each input
# ------------------------------------------------------------------------------
set channel [open $::env(VIEWS_SLEWS) w]
puts $channel "port\tmax_rise\tmax_fall\tmin_rise\tmin_fall"
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [all_inputs]] {
  set slews [lmap property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
    get_property $port $property
  }]
  foreach slew $slews {
    if {![string is double -strict $slew] || $slew <= 0 || $slew > 10} {
      error "port_slews.tcl: [get_full_name $port] has no transition ($slews)"
    }
  }
  puts $channel [join [concat [list [get_full_name $port]] $slews] \t]
}
close $channel
puts "port_slews.tcl: $::env(VIEWS_SLEWS)"
