set block [ord::get_db_block]

# the clock port that reaches a register, through clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  error "scan: no clock port reaches [$inst getName]"
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set flops {dclk {} cfg_clk {}}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend flops [clock_port $inst] [concat [list $inst] [location $inst]]
  }
}

# Chains 0 to 14 take the dclk flops in vertical stripes, up the west half of a stripe and
# down the east half, so that both ends lie near the scan pins on the south edge. Chain 15
# takes the cfg_clk flops. Within a half stripe the flops of one clock gate stay together,
# in order of the gate's mean height. Between two gates the tree's skew breaks hold: in run
# route-10, 2,456 of the 2,560 scan links that needed hold buffers joined flops of different
# gates, and no link between flops of one leaf buffer needed any.
proc gate_order {flops direction} {
  set groups [dict create]
  foreach entry $flops {
    dict lappend groups [[[lindex $entry 0] findITerm CLK] getNet] $entry
  }
  set keyed {}
  dict for {net members} $groups {
    set height 0.0
    foreach entry $members { set height [expr {$height + [lindex $entry 2]}] }
    lappend keyed [list [expr {$height / [llength $members]}] [lsort -integer -$direction -index 2 $members]]
  }
  set order {}
  foreach group [lsort -real -$direction -index 0 $keyed] {
    set order [concat $order [lindex $group 1]]
  }
  return $order
}

set stripes {}
set sorted [lsort -integer -index 1 [dict get $flops dclk]]
set count [llength $sorted]
for {set chain 0} {$chain < 15} {incr chain} {
  set stripe [lrange $sorted [expr {$chain * $count / 15}] [expr {($chain + 1) * $count / 15 - 1}]]
  set half [expr {[llength $stripe] / 2}]
  set up [gate_order [lrange $stripe 0 [expr {$half - 1}]] increasing]
  set down [gate_order [lrange $stripe $half end] decreasing]
  lappend stripes [concat $up $down]
}
lappend stripes [gate_order [dict get $flops cfg_clk] increasing]

set scan_enable [[$block findBTerm scan_en] getNet]
set enable_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set end_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set tie_master [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L]
set chain 0
foreach stripe $stripes {
  set clock [expr {$chain < 15 ? "dclk" : "cfg_clk"}]

  # Each chain ends on a flop of its own with D tied high, so that scan_out is 0 from the
  # first clock edge in functional mode. The last flop of a stripe may have no reset, or
  # one that its logic does not hold after reset, and scan_out would then be unknown. This
  # also keeps a synchroniser's first stage away from the port.
  set end_flop [odb::dbInst_create $block $end_master "scan_end_chain$chain"]
  set tie [odb::dbInst_create $block $tie_master "scan_end_tie_chain$chain"]
  set high_net [odb::dbNet_create $block "scan_end_high_chain$chain"]
  [$tie findITerm H] connect $high_net
  [$end_flop findITerm D] connect $high_net
  [$end_flop findITerm CLK] connect [[$block findBTerm $clock] getNet]
  set end_location [lrange [lindex $stripe end] 1 2]
  foreach inst [list $end_flop $tie] {
    $inst setLocation {*}$end_location
    $inst setPlacementStatus PLACED
  }
  lappend stripe [concat [list $end_flop] $end_location]
  set order [lmap entry $stripe { lindex $entry 0 }]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }

  # the RTL ties the scan output low until this point
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
  # Scan enable goes to the chain through a buffer, and to each run of 32 flops along it
  # through another, so that no net carries all 14,000 enables.
  set chain_net [odb::dbNet_create $block "scan_enable_chain$chain"]
  set chain_buffer [odb::dbInst_create $block $enable_buffer "scan_enable_buffer_chain$chain"]
  [$chain_buffer findITerm A] connect $scan_enable
  [$chain_buffer findITerm Y] connect $chain_net
  $chain_buffer setLocation {*}[lrange [lindex $stripe [expr {[llength $stripe] / 2}]] 1 2]
  $chain_buffer setPlacementStatus PLACED
  for {set first 0} {$first < [llength $order]} {incr first 32} {
    set run [lrange $stripe $first [expr {$first + 31}]]
    set leaf_net [odb::dbNet_create $block "scan_enable_chain${chain}_$first"]
    set leaf_buffer [odb::dbInst_create $block $enable_buffer "scan_enable_buffer_chain${chain}_$first"]
    [$leaf_buffer findITerm A] connect $chain_net
    [$leaf_buffer findITerm Y] connect $leaf_net
    $leaf_buffer setLocation {*}[lrange [lindex $run [expr {[llength $run] / 2}]] 1 2]
    $leaf_buffer setPlacementStatus PLACED
    foreach entry $run {
      set enable [[lindex $entry 0] findITerm SE]
      $enable disconnect
      $enable connect $leaf_net
    }
  }

  puts "scan: chain $chain on $clock, [llength $order] flops"
  incr chain
}
