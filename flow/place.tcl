read_db $::env(FLOW_DIR)/4_1_global_place.odb
source flow/views.tcl
source flow/timing.tcl
set block [ord::get_db_block]

set_placement_padding -global -right 1

# The zones have removed the floorplan's half-density strips at the SRAM pins before global
# placement. The legaliser would take any that remained as solid, so none passes here.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Each memory output gets a buffer beside its pin. Unbuffered, the read buses of the east
# memories crossed the core to the read crossbar on the memory's own weak drive (796 ps on
# rdata_out[37] in run route-7, lost again in every reroute).
set read_buffers 0
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [expr {[$inst getOrient] eq "MY" ? [$box xMax] + [ord::microns_to_dbu 1.5] : [$box xMin] - [ord::microns_to_dbu 2.0]}]
  set prefix [regsub -all {[^A-Za-z0-9_]+} [$inst getName] _]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set name ${prefix}_[regsub -all {[^A-Za-z0-9_]+} [[$iterm getMTerm] getName] _]
    set pin_net [odb::dbNet_create $block ${name}_pin]
    $iterm disconnect
    $iterm connect $pin_net
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    [$buffer findITerm A] connect $pin_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    incr read_buffers
  }
}
global_connect
puts "place: $read_buffers memory outputs buffered"

estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair on the legal placement with ideal clocks, again after the tree. The 50 ps
# margin stands for the detours of global routing: run route-7 repaired to 0 ps here and lost
# 150 to 400 ps at global routing.
estimate_parasitics -placement
repair_timing -setup -setup_margin 50 -repair_tns 100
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
