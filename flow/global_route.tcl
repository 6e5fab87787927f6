read_db $::env(FLOW_DIR)/5_cts.odb
set corners {SS FF}
source flow/views.tcl
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]

# The clock nets lose the tree builder's double-spacing rule, since the router otherwise
# drops it net by net and restarts its passes each time (three rounds in 45 minutes).
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# signals on M2 to M7, clocks from M4 up
set_routing_layers -signal M2-M7 -clock M4-M7
# M2 is left more room for pin access than the platform's 0.25, the layers above the
# platform's own reserve. With 0.25 and 0.15, global routing of run route-3 reported 2,474
# overflow and the detailed router then found 213,920 markers, mostly on M2 to M4.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3-M7 0.25
# Overflow left after eight passes goes to the detailed router. Each further pass took three
# to four minutes at this size, with no end in sight after twenty.
global_route -congestion_iterations 8 -allow_congestion -verbose \
  -congestion_report_file $::env(FLOW_DIR)/6_congestion.rpt

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -format end -group_path_count 40

# Repair on global-route parasitics, where the wires follow their detours around the
# memory columns. On the database of run route-5 this took setup from -449 ps to -64 ps in
# 50 minutes, where the placement estimate had shown -12 ps.
set_placement_padding -global -right 1
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(FLOW_DIR)/6_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(FLOW_DIR)/6_congestion_repair_timing.rpt
check_placement -verbose

# The hold buffers, their legalisation and the rerouted nets cost setup again (run route-15:
# -42.9 ps after setup repair, -126.5 ps after hold repair, on buffers of a clone select that
# legalisation had pulled apart), so setup is repaired once more on the new routes. Without
# the electrical repair in this round, 1,501 pins ended over the slew limit.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 0
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(FLOW_DIR)/6_congestion_repair_again.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_design_area
report_clock_skew
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -format end -group_path_count 40
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(FLOW_DIR)/6_grt.odb
