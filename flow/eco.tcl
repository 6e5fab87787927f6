read_db $::env(FLOW_DIR)/7_route.odb
set corners {SS FF}
source flow/views.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(FLOW_DIR)/7_route.spef
}
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
report_tns
report_wns
report_worst_slack -min

# cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair on the extracted parasitics. Cells that stay are locked through legalisation, so
# that only new and resized cells move.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
# Setup repair leaves new slew misses behind it (about 450 pins, worst 445 ps, in run
# route-16's measurement), so the electrical repair runs again before hold repair.
repair_design
repair_timing -hold -hold_margin 0
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
set_placement_padding -global -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets of new, resized or moved cells are routed again
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
# The router finds no access point on scan flops' SE pins whose nets it did not route in
# this session (DRT-1231, seen when run route-16's route was continued), so every
# scan-enable net is routed again too.
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL"} continue
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [llength $changed] cells changed, $rerouted wires removed"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(FLOW_DIR)/7_1_eco_drc.rpt -verbose 1

# cells added by the repairs since the clock-tree stage get their supply pins
global_connect
write_db $::env(FLOW_DIR)/7_1_eco.odb
