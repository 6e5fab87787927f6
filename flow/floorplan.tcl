read_db $::env(FLOW_DIR)/results/asap7/pdec/base/1_synth.odb
set db [ord::get_db]
set block [ord::get_db_block]
set platform $::env(FLOW_HOME)/platforms/asap7

# measured area, each flop at the size of the scan twin that replaces it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regsub {^DFF([HL])QN(x[0-9])} [$master getName] {SDF\1\2} twin]} {
    set master [$db findMaster $twin]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "floorplan: cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# The outline is fixed at RTL freeze, at 54% of the cell and macro area that the frozen RTL
# synthesised to (22,058.6 and 2,762.1 um2) and 1.62:1. The area changes of run synth-3
# bring the RTL back to that area. The height is a multiple of 2.16 um, where the rows
# (0.27 um) meet the M4 tracks (0.048 um) that the SRAM pins sit on, so that macros flush
# with the north and south core edges are on track.
set core_width 272.862
set core_height 168.48
puts [format "floorplan: starting utilisation %.1f%%" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
set margin 2.16
set x0 $margin
set y0 $margin
set x1 [expr {$margin + $core_width}]
set y1 [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  -core_area [list $x0 $y0 $x1 $y1]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: core %.2f x %.2f um" $core_width $core_height]

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

# The memories stand in two columns flush with the west and east core edges, pins facing
# the centre, so that no macro splits the logic: their M1 to M4 obstructions would otherwise
# leave only M6 for the horizontal wires across a row of memories. West from north: stage
# memories 0 and 1, the channel buffer, 4 and 5; east: 2 and 3, the checkpoint memory, 6
# and 7. Macros sit on the M4 track pitch (0.048 um) from the core's south edge.
proc column_place {names x orientation} {
  global y0 y1
  set heights {}
  foreach name $names {
    lappend heights [ord::dbu_to_microns [[[find_macro $name] getMaster] getHeight]]
  }
  set total 0.0
  foreach height $heights { set total [expr {$total + $height}] }
  set gap [expr {($y1 - $y0 - $total) / ([llength $names] - 1)}]
  set y $y1
  foreach name $names height $heights {
    set y [expr {$y - $height}]
    if {$name ne [lindex $names end]} {
      set y [expr {$y0 + floor(($y - $y0) / 0.048 + 1e-6) * 0.048}]
    } else {
      set y $y0
    }
    place_macro -macro_name [[find_macro $name] getName] -orientation $orientation -location [list $x $y]
    set y [expr {$y - $gap}]
  }
}
set width [ord::dbu_to_microns [[[find_macro {^u_stage_memory\\?\[0\\?\]\W}] getMaster] getWidth]]
column_place [list {^u_stage_memory\\?\[0\\?\]\W} {^u_stage_memory\\?\[1\\?\]\W} {^u_channel_buffer\W} \
  {^u_stage_memory\\?\[4\\?\]\W} {^u_stage_memory\\?\[5\\?\]\W}] $x0 MY
column_place [list {^u_stage_memory\\?\[2\\?\]\W} {^u_stage_memory\\?\[3\\?\]\W} {^u_psum_checkpoint\W} \
  {^u_stage_memory\\?\[6\\?\]\W} {^u_stage_memory\\?\[7\\?\]\W}] \
  [expr {round(($x1 - $width) / 0.054) * 0.054 - 0.054}] R0

# macros stay inside the core and apart
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set core [$block getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
  if {![$inst isFixed]} {
    error "floorplan: [$inst getName] is not placed"
  }
  lappend placed $inst
}

# Rows stop 1 um short of each macro. A 4 um strip on its pin side is marked at half
# density, but global placement removes the strips with its zones before its first pass,
# since it would count them as fixed area inside every zone, so they steer no placement.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 1.0
foreach inst $placed {
  set box [$inst getBBox]
  set strip [ord::microns_to_dbu 4.0]
  if {[$inst getOrient] eq "MY"} {
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]]
  } else {
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]]
  }
  $blockage setMaxDensity 50
}

set_routing_layers -signal M2-M7 -clock M4-M7
source flow/pins.tcl

write_db $::env(FLOW_DIR)/2_floorplan.odb
