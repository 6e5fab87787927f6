read_db $::env(FLOW_DIR)/6_grt.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# The markers are written after every pass, and the database after at most 20 passes, so
# that a route that does not converge still leaves a database and a map of its markers. In
# run route-11 the first pass took 46 minutes and the second about 60.
detailed_route -output_drc $::env(FLOW_DIR)/7_route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter 20 -verbose 1
write_db $::env(FLOW_DIR)/7_route.odb

# ASAP7's technology LEF carries no antenna rules, so the check has nothing to repair
check_antennas -report_file $::env(FLOW_DIR)/7_antenna.rpt
