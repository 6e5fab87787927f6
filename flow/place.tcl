read_db $::env(FLOW_DIR)/4_1_global_place.odb
source flow/views.tcl
source flow/timing.tcl
set block [ord::get_db_block]

set_placement_padding -global -right 1

# The half-density strips at the SRAM pins only steer global placement. The legaliser
# takes any blockage as solid, so they go before it.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

estimate_parasitics -placement
repair_design
detailed_placement

# setup repair on the legal placement with ideal clocks, again after the tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
if {$unconstrained ne ""} {
  error "place: unconstrained endpoints\n$unconstrained"
}

estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -format end -group_path_count 40

write_db $::env(FLOW_DIR)/4_place.odb
