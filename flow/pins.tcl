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

# The south pins go between the second and third columns of the south memory row, where
# the clock and the scan chains enter the centre band.
set south_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == [[$block getCoreArea] yMin]} {
    lappend south_macros [list [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]]]
  }
}
set south_macros [lsort -real -index 0 $south_macros]
set south_from [expr {[lindex $south_macros 1 1] + 2.0}]
set south_to [expr {[lindex $south_macros 2 0] - 6.0}]

set_io_pin_constraint -region left:* -pin_names [dict get $port_groups west]
set_io_pin_constraint -region right:* -pin_names [dict get $port_groups east]
set_io_pin_constraint -region top:[expr {0.75 * $die_width}]-* -pin_names [dict get $port_groups north]
set_io_pin_constraint -region bottom:$south_from-$south_to -pin_names [dict get $port_groups south]
place_pins -hor_layers M4 -ver_layers M5
