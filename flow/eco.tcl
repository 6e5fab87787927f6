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

# Every signal net is routed again, on the guides of the first global route for the nets
# that the repair left alone. A continued route keeps its wires but stops on pins where it
# finds no access point (DRT-1231 on scan-enable and data pins of nets routed earlier, run
# route-16). The clock nets keep their wires, because after a new route of them hold, which
# the repair had met on the first route's clock wires, missed by 115 ps (run eco-1).
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "eco: [llength $changed] cells changed, $removed wires removed"

# cells added by the repairs since the clock-tree stage get their supply pins
global_connect

# new and changed nets only
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(FLOW_DIR)/7_1_eco_congestion.rpt
estimate_parasitics -global_routing
report_design_area
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -format end -group_path_count 20
write_db $::env(FLOW_DIR)/7_1_eco_grt.odb
