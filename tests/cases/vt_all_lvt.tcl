read_db $::env(FLOW_DIR)/4_place.odb
set db [ord::get_db]

# every RVT cell swapped for its LVT twin, which leaves no RVT in the mix
foreach inst [[ord::get_db_block] getInsts] {
  if {[regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] _ASAP7_75t_L twin]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
}

write_db $::env(FLOW_DIR)/vt_all_lvt.odb
