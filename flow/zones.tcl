set block [ord::get_db_block]
set site [ord::dbu_to_microns [[lindex [$block getRows] 0] getSpacing]]
set core [$block getCoreArea]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

proc insts_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "zones: no instance matches $pattern"
  }
  return $found
}

proc padded_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set width [expr {[ord::dbu_to_microns [$master getWidth]] + 2 * $::site}]
    set area [expr {$area + $width * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# A zone is an exclusive region for global placement: its cells stay inside, others stay
# out. The zones steer global placement only and are removed before legalisation, so that
# repair and clock buffers can go anywhere.
proc make_zone {name insts boxes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "zones: %-22s %6d cells, %7.1f um2 padded in %7.1f um2 (%.0f%%)" $name [llength $insts] \
    [padded_area $insts] $area [expr {100.0 * [padded_area $insts] / $area}]]
}

# Global placement counts the floorplan's half-density strips at the SRAM pins as fixed area
# inside every region, so they go here. The zones keep clear of the west column's pins.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

set east_edge $core_x1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} {
    set east_edge [expr {min($east_edge, [ord::dbu_to_microns [[$inst getBBox] xMin]] - 1.0)}]
  }
}

# Left to itself, global placement puts the partial-sum array in the north-east and the
# information-bit store, with the CRC check that reads all its 8 x 164 bits, in the
# south-east, at the density of the rest. Their own wiring and the east memories' buses
# then overflow there. The zones keep both units where they go, spread to a lower fill,
# and the path units, metric sorter and front end take the west at a higher one.
set split_y [expr {$core_y0 + 0.51 * ($core_y1 - $core_y0)}]

set result_insts [concat [insts_of {^u_info_bit_store/}] [insts_of {^u_crc_check/}]]
set result_width [expr {[padded_area $result_insts] / 0.58 / ($split_y - $core_y0)}]
make_zone zone_results $result_insts [list [list [expr {$east_edge - $result_width}] $core_y0 $east_edge $split_y]]

set psum_insts [insts_of {^u_partial_sum_array/}]
set psum_y0 [expr {$split_y + 5.0}]
set psum_width [expr {[padded_area $psum_insts] / 0.63 / ($core_y1 - $psum_y0)}]
make_zone zone_partial_sums $psum_insts [list [list [expr {$east_edge - $psum_width}] $psum_y0 $east_edge $core_y1]]

proc release_zones {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}
