read_db $::env(FLOW_DIR)/5_cts.odb
set corners {SS FF}
source flow/views.tcl
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]

# signals on M2 to M7, clocks from M4 up
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(FLOW_DIR)/6_congestion.rpt
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

# repair on global-route parasitics, then route the moved nets again
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/6_congestion_repaired.rpt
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
