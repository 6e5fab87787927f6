read_db $::env(FLOW_DIR)/4_place.odb
write_def $::env(FLOW_DIR)/4_place.def
