read_db $::env(FLOW_DIR)/$::env(REPAIR_IN).odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# The router can leave a few markers between a signal wire and the grid's M2-to-M5 via
# stacks under the M5 straps, which it may not move (run eco-1: 4 spacing misses and 2
# shorts on M3 and M4, unchanged over its last passes). Such a stack is removed below M5.
# Its rail stays on the grid through the stacks 5.4 um away on either side, and the grid
# and IR checks judge the result.
proc stack_part {box} {
  if {[$box isVia]} {
    set via [$box getBlockVia]
    return [expr {$via ne "NULL" && [regexp {^VIA(23|34|45)_} [$via getName]]}]
  }
  return [expr {[[$box getTechLayer] getName] in {M3 M4}}]
}

proc overlaps {box rect} {
  lassign $rect x0 y0 x1 y1
  return [expr {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0}]
}

# markers of the last pass that touch a supply net
set markers {}
set fh [open $::env(FLOW_DIR)/$::env(REPAIR_IN)_drc.rpt]
set type ""
set nets {}
while {[gets $fh line] >= 0} {
  if {[regexp {violation type: (.*)$} $line -> type]} continue
  if {[regexp {srcs: (.*)$} $line -> sources]} {
    set nets {}
    foreach source $sources {
      if {[regexp {^net:(VDD|VSS)$} $source -> net]} {
        lappend nets $net
      }
    }
    continue
  }
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
    foreach net $nets {
      lappend markers [list $type $net $layer \
        [list [expr {round($x0 * $micron) - 1}] [expr {round($y0 * $micron) - 1}] \
          [expr {round($x1 * $micron) + 1}] [expr {round($y1 * $micron) + 1}]]]
    }
  }
}
close $fh
puts "via_stack_repair: [llength $markers] markers against a supply net"

set removed 0
foreach marker $markers {
  lassign $marker type net layer rect
  set hits {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[stack_part $box] && [overlaps $box $rect]} {
        lappend hits [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {![llength $hits]} {
    error "via_stack_repair: no via stack of $net at $type on $layer, [join $rect {, }]"
  }

  # every part of the stacks hit, from VIA23 to VIA45
  foreach hit $hits {
    lassign $hit x0 y0 x1 y1
    set stack [list [expr {$x0 - 50}] [expr {$y0 - 50}] [expr {$x1 + 50}] [expr {$y1 + 50}]]
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[stack_part $box] && [overlaps $box $stack]} {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
  puts "via_stack_repair: $type on $layer against $net at [join $rect {, }]: stack removed"
}
puts "via_stack_repair: $removed shapes removed"

write_db $::env(FLOW_DIR)/$::env(REPAIR_OUT).odb
