set views $::env(FLOW_DIR)/views
file mkdir $views
read_db $::env(FLOW_DIR)/final.odb

# Every layer that the block uses is obstructed over the whole outline, so the level above
# reaches only the pins, and runs none of its own wires over the block.
write_abstract_lef -bloat_occupied_layers $views/pdec.lef

write_verilog -remove_cells {FILLER* TAPCELL*} $views/pdec.v
write_verilog -include_pwr_gnd -remove_cells {FILLER* TAPCELL*} $views/pdec_pg.v
