read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# stage memory 2 turned so that its pins face east, away from the centre
foreach inst [$block getInsts] {
  if {[regexp {^u_stage_memory\\?\[2\\?\]\W} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
  }
}

# chain 3 cut at its first flop
foreach iterm [[[$block findBTerm "scan_in\[3\]"] getNet] getITerms] {
  $iterm disconnect
}

write_db $::env(FLOW_DIR)/floorplan_misplaced.odb
