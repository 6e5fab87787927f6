# A route stopped before its end can go on from a database that an earlier, shorter route
# wrote (ROUTE_FROM), with ROUTE_PASSES more passes. The router keeps the wires it finds, so
# the first pass of the new run starts near the markers of the last. It finds no access
# point on scan flops' SE pins of nets routed in the earlier run, though (DRT-1231 after 20%
# of the first pass, run route-16), so the scan-enable nets are routed again from their
# guides.
if {[info exists ::env(ROUTE_FROM)] && $::env(ROUTE_FROM) ne ""} {
  read_db $::env(ROUTE_FROM)
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
} else {
  read_db $::env(FLOW_DIR)/$::env(ROUTE_IN).odb
}
set_routing_layers -signal M2-M7 -clock M4-M7

# The markers are written after every pass and the database after at most 20 passes, so
# that a route that does not converge still leaves a database and a map of its markers. In
# run route-14 the first pass took 57 minutes and 47 GB, more than the machine's memory.
set passes 20
if {[info exists ::env(ROUTE_PASSES)]} {
  set passes $::env(ROUTE_PASSES)
}
detailed_route -output_drc $::env(FLOW_DIR)/$::env(ROUTE_OUT)_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $passes -verbose 1
write_db $::env(FLOW_DIR)/$::env(ROUTE_OUT).odb

# ASAP7's technology LEF carries no antenna rules, so the check has nothing to repair
check_antennas -report_file $::env(FLOW_DIR)/$::env(ROUTE_OUT)_antenna.rpt
