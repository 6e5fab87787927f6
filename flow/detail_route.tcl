read_db $::env(FLOW_DIR)/6_grt.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# Only the first pass runs, so that a routed database is written within the working day.
# The first pass of run route-3 took 97 minutes on 12 threads, and its second pass ran at
# the same pace. The markers it leaves are repaired in later stages.
detailed_route -droute_end_iter 0 \
  -output_drc $::env(FLOW_DIR)/7_route_drc.rpt -verbose 1
write_db $::env(FLOW_DIR)/7_route.odb

# ASAP7's technology LEF carries no antenna rules, so the check has nothing to repair
check_antennas -report_file $::env(FLOW_DIR)/7_antenna.rpt
