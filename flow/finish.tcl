read_db $::env(FLOW_DIR)/8_vt.odb
set block [ord::get_db_block]

# Fillers only, since decap cells placed over routed wires can break M1 spacing. Each Vt
# flavour needs its own, as the placer matches a gap's implant to its neighbours.
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(FLOW_DIR)/final.v
