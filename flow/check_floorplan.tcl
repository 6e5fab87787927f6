read_db $::env(CHECK_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set passed 0
set failed 0
set open 0

# A miss that signoff/pending lists under floorplan/NAME is reported as open and does not
# fail the check, so that work can land with it while it stays listed.
set listed {}
set pending [open signoff/pending]
foreach line [split [read $pending] "\n"] {
  if {[regexp {^floorplan/(\S+)\s} $line -> item]} {
    lappend listed $item
  }
}
close $pending

proc expect {name ok detail} {
  if {$ok} {
    puts "pass  $name"
    incr ::passed
  } elseif {$name in $::listed} {
    puts "open  $name: $detail (listed in signoff/pending)"
    incr ::open
  } else {
    puts "FAIL  $name: $detail"
    incr ::failed
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set die_width [um [$die dx]]

# outline and utilisation
set aspect [expr {$core_width / $core_height}]
expect outline/aspect [expr {abs($aspect - 1.6) <= 0.05}] [format "core is %.1f x %.1f um, %.2f:1, not 1.6:1" $core_width $core_height $aspect]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilisation [expr {100.0 * $used / ($core_width * $core_height)}]
# The starting utilisation is that of the synthesised cells, which the global placement
# holds. A final database also holds the tree, repair and hold buffers, so there the figure
# is printed and not judged.
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "final"} {
  puts [format "note  outline/utilisation: %.1f%% of the core is used by the final cells, fillers left out; not judged here, since the starting utilisation is judged on the global placement" $utilisation]
} else {
  expect outline/utilisation [expr {$utilisation >= 50.0 && $utilisation <= 60.0}] [format "%.1f%% of the core is used, outside 50 to 60%%" $utilisation]
}

# macros: zone, orientation and the side their pins face
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set sum [expr {$sum + $x - ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  return [expr {$sum / $count < 0 ? "west" : "east"}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
expect macros/count [expr {[llength $macros] == 10}] "[llength $macros] macros, not ten"

# Two columns, flush with the west and east core edges, pins facing the centre. From north
# to south: stage memories 0 and 1, the channel buffer, 4 and 5 in the west; 2 and 3, the
# checkpoint memory, 6 and 7 in the east.
set stacks {
  west {{^u_stage_memory\\?\[0\\?\]\W} {^u_stage_memory\\?\[1\\?\]\W} {^u_channel_buffer\W} {^u_stage_memory\\?\[4\\?\]\W} {^u_stage_memory\\?\[5\\?\]\W}}
  east {{^u_stage_memory\\?\[2\\?\]\W} {^u_stage_memory\\?\[3\\?\]\W} {^u_psum_checkpoint\W} {^u_stage_memory\\?\[6\\?\]\W} {^u_stage_memory\\?\[7\\?\]\W}}
}
set middle [expr {[um [$core yMin]] + $core_height / 2}]
set placed_in {}
dict for {column patterns} $stacks {
  set want_orient [expr {$column eq "west" ? "MY" : "R0"}]
  set want_side [expr {$column eq "west" ? "east" : "west"}]
  set tops {}
  foreach pattern $patterns {
    set found {}
    foreach inst $macros {
      if {[regexp $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      expect macros/$pattern 0 "[llength $found] macros match"
      continue
    }
    set inst [lindex $found 0]
    lappend placed_in $inst
    set box [$inst getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set orient [$inst getOrient]
    set side [pin_side $inst]
    if {$column eq "west"} {
      set flush [expr {abs([um [$box xMin]] - [um [$core xMin]]) < 0.2}]
    } else {
      set flush [expr {abs([um [$box xMax]] - [um [$core xMax]]) < 0.2}]
    }
    set ok [expr {$orient eq $want_orient && $side eq $want_side && $flush}]
    if {[regexp {channel_buffer|psum_checkpoint} $pattern]} {
      set ok [expr {$ok && abs($y - $middle) < 1.0}]
    }
    expect macros/[$inst getName] $ok \
      "$orient, pins $side, centre [format {(%.1f, %.1f)} $x $y]: wants $want_orient, pins $want_side, flush with the $column core edge[expr {[regexp {channel_buffer|psum_checkpoint} $pattern] ? " at mid-height" : ""}]"
    lappend tops [um [$box yMax]]
  }
  set order [expr {[llength $tops] == 5}]
  for {set i 1} {$i < [llength $tops]} {incr i} {
    set order [expr {$order && [lindex $tops $i] < [lindex $tops [expr {$i - 1}]]}]
  }
  expect macros/$column $order "the $column column is not in its order from north to south"
}
foreach inst $macros {
  if {$inst ni $placed_in} {
    expect macros/[$inst getName] 0 "no zone in the floorplan"
  }
}

# keep-outs: no row and no cell within 1 um of a macro, and the 4 um strip on each pin
# side at most 60% full, which leaves room for the buffers that repair puts on the macro
# pins. Filler cells count as free room. Before legalisation cells still
# overlap the keep-out freely, so a global placement is held to its rows alone.
set legalised [expr {![info exists ::env(CHECK_STAGE)] || $::env(CHECK_STAGE) ne "global"}]
set halo [ord::microns_to_dbu 0.99]
set strip [ord::microns_to_dbu 4.0]
foreach inst $macros {
  set box [$inst getBBox]
  set keep_out [odb::Rect]
  $keep_out init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  set intruders {}
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keep_out]} {
      lappend intruders [$row getName]
    }
  }
  set pin_strip [odb::Rect]
  if {[pin_side $inst] eq "east"} {
    $pin_strip init [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]
  } else {
    $pin_strip init [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]
  }
  set filled 0.0
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[[$other getMaster] isBlock] || [[$other getMaster] getType] eq "CORE_SPACER"} continue
    if {$legalised && [overlaps $other_box $keep_out]} {
      lappend intruders [$other getName]
    }
    if {[overlaps $other_box $pin_strip]} {
      set width [expr {min([$other_box xMax], [$pin_strip xMax]) - max([$other_box xMin], [$pin_strip xMin])}]
      set height [expr {min([$other_box yMax], [$pin_strip yMax]) - max([$other_box yMin], [$pin_strip yMin])}]
      set filled [expr {$filled + double($width) * $height}]
    }
  }
  expect keep_out/[$inst getName] [expr {![llength $intruders]}] "[llength $intruders] rows or cells within 1 um: [lrange $intruders 0 4]"
  set density [expr {100.0 * $filled / ([$pin_strip dx] * double([$pin_strip dy]))}]
  expect pin_room/[$inst getName] [expr {$density <= 60.0}] [format "the strip on the pin side is %.0f%% full" $density]
}

# pins by side, on the signal layers
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  switch -regexp -- $name {
    {^llr_} { set ok [expr {[$box xMin] == [$die xMin] && $layer eq "M4"}] }
    {^res_} { set ok [expr {[$box xMax] == [$die xMax] && $layer eq "M4"}] }
    {^(reg_|cfg_)} { set ok [expr {[$box yMax] == [$die yMax] && $x >= 0.75 * $die_width && $layer eq "M5"}] }
    {^(dclk|scan_|test_mode)} { set ok [expr {[$box yMin] == [$die yMin] && abs($x - $die_width / 2) < 0.2 * $die_width && $layer eq "M5"}] }
    default { set ok 0 }
  }
  if {!$ok} {
    lappend misplaced "$name ($layer at [format %.1f $x])"
  }
}
expect pins/sides [expr {![llength $misplaced]}] "[llength $misplaced] pins off their side or layer: [lrange $misplaced 0 4]"

# routing layers: signals M2 to M7, clocks from M4, supply straps up to block pins on M9
# (short patches under vias aside)
set tech [$db getTech]
set signal_layers [list [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]]
expect layers/signal [expr {$signal_layers eq {M2 M7}}] "signals route on [join $signal_layers -]"
set clock_layers [list [[$tech findRoutingLayer [$block getMinLayerForClock]] getName] [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]]
expect layers/clock [expr {$clock_layers eq {M4 M7}}] "clocks route on [join $clock_layers -]"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && max([$box getDX], [$box getDY]) >= [ord::microns_to_dbu 1.0]} {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  set layers [lsort [dict keys $layers]]
  expect grid/$net_name [expr {$layers eq {M1 M2 M5 M6 M7 M8 M9}}] "straps on $layers"
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  expect grid/${net_name}_pins [expr {[dict keys $pin_layers] eq {M9}}] "block pins on [dict keys $pin_layers]"
}

# scan: every flop but the reset synchronisers is a scan flop, in one of 16 chains that
# each keep to one clock
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $cell]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# scan inputs and scan output ports fed by a net, through buffers and inverters
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match SDF* $cell] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
      set found [concat $found [scan_loads [[$inst findITerm Y] getNet]]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]Q} $cell]} {
    lappend plain [$inst getName]
  } elseif {[string match SDF* $cell]} {
    incr scan_flops
  }
}
expect scan/flops [expr {![llength $plain] && $scan_flops > 0}] "[llength $plain] flops without scan: [lrange $plain 0 4]"

set chained 0
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [expr {$chain < 15 ? "dclk" : "cfg_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set problem ""
  while {$problem eq ""} {
    set loads [expr {$net eq "NULL" ? {} : [scan_loads $net]}]
    if {[llength $loads] != 1} {
      set problem "a scan net after $length flops feeds [llength $loads] scan inputs or ports"
    } elseif {[lindex $loads 0] eq "scan_out\[$chain\]"} {
      break
    } elseif {[string match scan_* [lindex $loads 0]]} {
      set problem "it ends on [lindex $loads 0]"
    } else {
      set inst [lindex $loads 0]
      if {[clock_port $inst] ne $clock} {
        set problem "[$inst getName] is not on $clock"
      }
      set last $inst
      set net [[$inst findITerm QN] getNet]
      incr length
    }
  }
  if {$problem eq "" && $length > 0} {
    set driver [[[$last findITerm D] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match SDF* [[[$driver getInst] getMaster] getName]] && [clock_port [$driver getInst]] ne $clock} {
      set problem "it ends on a synchroniser's first stage, [$last getName]"
    }
  }
  expect scan/chain$chain [expr {$problem eq "" && $length > 0}] $problem
  lappend lengths $length
  incr chained $length
}
expect scan/complete [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops are in a chain"
set dclk_lengths [lrange $lengths 0 14]
expect scan/balance [expr {[tcl::mathfunc::max {*}$dclk_lengths] - [tcl::mathfunc::min {*}$dclk_lengths] <= 1}] "dclk chains hold $dclk_lengths flops"

puts "$passed passed, $open open, $failed failed"
if {$failed} {
  exit 1
}
