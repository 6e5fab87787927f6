# Report of global-routing detours: for each signal net with routing guides, the guides'
# length (the longer side of each guide box, summed) against the half perimeter of the box
# round its pins (cell centres and port pins). Nets whose guides are over three times that
# and 20 um are counted, and the worst printed. It prints figures and judges nothing.
#   DB: the database to read (a global-routing database, or a routed one, whose guides stay)
read_db $::env(DB)
set block [ord::get_db_block]
set rows {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set guides [$net getGuides]
  if {[llength $guides] == 0} continue
  set points {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [$box xMin] [$box yMin]
  }
  if {[llength $points] < 4} continue
  set xs {}
  set ys {}
  foreach {x y} $points {
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set hpwl [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0}]
  set length 0
  foreach guide $guides {
    set box [$guide getBox]
    incr length [expr {max([$box dx], [$box dy])}]
  }
  lappend rows [list [expr {$length / 1000.0}] $hpwl [expr {[llength $points] / 2}] [$net getName]]
}
set detoured [lsort -real -decreasing -index 0 [lmap row $rows {
  lassign $row length hpwl
  if {$length > 3 * $hpwl + 20} { set row } else continue
}]]
foreach row [lrange $detoured 0 19] {
  lassign $row length hpwl pins name
  puts [format "guide_detour: %-48s %3d pins, half perimeter %7.1f um, guides %7.1f um" $name $pins $hpwl $length]
}
puts "note  guide_detour: [llength $detoured] of [llength $rows] nets with guides over 3 x their half perimeter + 20 um"
