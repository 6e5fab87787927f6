read_db $::env(FLOW_DIR)/6_grt.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# The passes are bounded so that the database is written however far the markers fall.
detailed_route -droute_end_iter 30 \
  -output_drc $::env(FLOW_DIR)/7_route_drc.rpt -verbose 1
write_db $::env(FLOW_DIR)/7_route.odb

# ASAP7's technology LEF carries no antenna rules, so the check has nothing to repair
check_antennas -report_file $::env(FLOW_DIR)/7_antenna.rpt
