read_db $::env(FLOW_DIR)/3_pdn.odb
source flow/views.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# scan flop swap: every flop with a scan twin becomes a scan flop on scan_en, its scan
# input left open until the chains are stitched after global placement
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
foreach inst [$block getInsts] {
  if {![regsub {^DFF([HL])QN(x[0-9])} [[$inst getMaster] getName] {SDF\1\2} twin]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "place: $swapped flops swapped for scan flops"
global_connect

# every endpoint but the open scan inputs is constrained
source flow/timing.tcl
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set unconstrained [lsearch -all -inline -regexp [split $unconstrained "\n"] {^\s+\S+$}]
set unconstrained [lsearch -all -inline -not -regexp $unconstrained {/SI$}]
if {[llength $unconstrained]} {
  error "place: unconstrained endpoints\n[join $unconstrained \n]"
}

# Pins follow a first placement, and the full placement then runs with them in place. It
# is not timing-driven, because at 170,000 cells that mode spends over an hour in its
# rebuffering (Rebuffer::fullyRebuffer).
# One site of padding on each side in global placement and on the right in legalisation,
# so that no two cells abut. Run route-3 left 61,443 M2 end-of-line keep-out and 22,849 M2
# short markers after the router's first pass, most of them at pins of abutting cells.
source flow/zones.tcl
global_placement -skip_io -density 0.72 -pad_left 1 -pad_right 1
source flow/pins.tcl
buffer_ports
global_placement -routability_driven -density 0.72 -pad_left 1 -pad_right 1
release_zones

# The chains are stitched on the final global placement, so that their links, which keep
# the flops of one clock gate together, do not pull flops away from their logic. Stitched
# before the full placement and ordered by gate (run route-12), they left setup at -630 ps
# before repair at global routing, against -227 ps with the chains in plain stripe order.
source flow/scan_chains.tcl

write_db $::env(FLOW_DIR)/4_1_global_place.odb
