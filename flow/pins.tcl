set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]

set port_groups {west {} east {} north {} south {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  switch -regexp -- $name {
    {^llr_} { dict lappend port_groups west $name }
    {^res_} { dict lappend port_groups east $name }
    {^(reg_|cfg_)} { dict lappend port_groups north $name }
    {^(dclk|scan_|test_mode)} { dict lappend port_groups south $name }
    default { error "pins: no side for $name" }
  }
}

# The south pins take the middle fifth of the south edge, where the clock and the scan
# chains enter the centre.
set south_from [expr {0.4 * $die_width}]
set south_to [expr {0.6 * $die_width}]

set_io_pin_constraint -region left:* -pin_names [dict get $port_groups west]
set_io_pin_constraint -region right:* -pin_names [dict get $port_groups east]
set_io_pin_constraint -region top:[expr {0.75 * $die_width}]-* -pin_names [dict get $port_groups north]
set_io_pin_constraint -region bottom:$south_from-$south_to -pin_names [dict get $port_groups south]
place_pins -hor_layers M4 -ver_layers M5
