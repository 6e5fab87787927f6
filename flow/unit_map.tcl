read_db $::env(DB)
set block [ord::get_db_block]

# top-level unit of an instance or net name, with path units, stage memories and the like
# kept apart by their index
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(u_[a-z_]+(\[[0-9]+\])?)[./]} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(u_[a-z_]+(\[[0-9]+\])?)$} $name -> unit]} {
    return $unit
  }
  return top
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# one line per placed instance for the picture, and the statistics per unit
set map [open $::env(UNIT_MAP) w]
set stats [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set unit [unit_of [$inst getName]]
  set box [$inst getBBox]
  puts $map [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" $unit [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  if {[$master isBlock]} continue
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  dict lappend stats $unit [list $x $y [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]]
}
close $map

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

# bounding box of the middle 80% of each unit's cells, and their density in it
puts [format "%-26s %7s %9s   %-27s %7s" unit cells "area um2" "x10-x90, y10-y90 (um)" density]
dict for {unit cells} $stats {
  set xs {}
  set ys {}
  set area 0.0
  foreach cell $cells {
    lassign $cell x y a
    lappend xs $x
    lappend ys $y
    set area [expr {$area + $a}]
  }
  set x0 [percentile $xs 0.1]
  set x1 [percentile $xs 0.9]
  set y0 [percentile $ys 0.1]
  set y1 [percentile $ys 0.9]
  set box_area [expr {max(1.0, ($x1 - $x0) * ($y1 - $y0))}]
  puts [format "%-26s %7d %9.1f   %6.1f-%6.1f, %6.1f-%6.1f %6.0f%%" $unit [llength $cells] $area $x0 $x1 $y0 $y1 \
    [expr {100.0 * 0.8 * $area / $box_area}]]
}

# wire by unit: half-perimeter length of each signal net, booked to the unit pair that it
# joins (the driver's unit and each other unit among its loads)
set wire [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set units {}
  set driver ""
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set unit [unit_of [[$iterm getInst] getName]]
    if {[$iterm isOutputSignal]} {
      set driver $unit
    }
    lappend units $unit
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lappend units port
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
  }
  if {[llength $xs] < 2} continue
  set length [expr {[um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] + \
    [um [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]}]
  if {$driver eq ""} {
    set driver port
  }
  set others [lsort -unique [lsearch -all -inline -not -exact $units $driver]]
  if {![llength $others]} {
    set key "$driver (inside)"
  } else {
    set key "$driver -> [join $others {, }]"
    if {[llength $others] > 2} {
      set key "$driver -> [llength $others] units"
    }
  }
  if {![dict exists $wire $key]} {
    dict set wire $key 0.0
  }
  dict set wire $key [expr {[dict get $wire $key] + $length}]
}
set total 0.0
dict for {key length} $wire {
  set total [expr {$total + $length}]
}
puts [format "\nhalf-perimeter wire %.0f um in total, by driving unit and loads (first 40)" $total]
foreach {key length} [lsort -stride 2 -index 1 -real -decreasing $wire] {
  if {[incr shown] > 40} break
  puts [format "%9.0f um %5.1f%%  %s" $length [expr {100.0 * $length / $total}] $key]
}
