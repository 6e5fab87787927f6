read_db $::env(FLOW_DIR)/4_place.odb
set db [ord::get_db]
set block [ord::get_db_block]

# each clock port drives one buffer, which drives every sink, the SRAM clock pins among
# the flops
foreach port {dclk cfg_clk} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_R] ${port}_one_buffer]
  set port_net [odb::dbNet_create $block ${port}_port]
  $port_net setSigType CLOCK
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMax] + [ord::microns_to_dbu 2.16]}]
  $buffer setPlacementStatus PLACED
}

write_db $::env(FLOW_DIR)/clock_one_buffer.odb
