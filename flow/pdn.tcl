read_db $::env(FLOW_DIR)/2_floorplan.odb
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6 over the logic, then M7 to M9 up to the block
# pins on M9. M6 straps are narrow because horizontal routing is short of M6 tracks, and
# the M7 pitch of 10.8 um keeps the drop along them small.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias above M6 are spaced wider than pdngen's arrays, to the deck's cut spacing of
# 45 nm on V6 and V7 and 57 nm on V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supplies are M4 straps across the macro. Each macro gets its own M5 to M7 straps,
# joined to the core grid on M8. The five M5 pairs stay 0.8 um clear of either edge, off
# the signal pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.072 -pitch 1.44 -offset 0.9 -number_of_straps 5
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.544 -pitch 4.18 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8} -cut_pitch 0.078

pdngen

# every supply pin is on its net, and each net is one grid that reaches its block pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(FLOW_DIR)/3_pdn.odb
