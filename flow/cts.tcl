read_db $::env(FLOW_DIR)/4_place.odb
set corners {SS FF}
source flow/views.tcl
source flow/timing.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# The SRAM clock pins leave the register tree while it is built, because the tree builder
# puts macros on a tree of their own that arrives well before the flops. Each SRAM gets its
# own buffer on that tree afterwards.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm wclk] getNet]
  lappend srams [list $inst [$net getName]]
  foreach pin {wclk rclk} {
    [$inst findITerm $pin] disconnect
  }
}

# The platform estimates clock wires at 51 ohm/um, and the tree runs on M5 with 19.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -dont_use_dummy_load -repair_clock_nets

# SRAM clock buffers, first hung one level above the leaf buffer nearest to the SRAM's clock
# pins, in the part of the tree that no clock gate follows. On the leaf's own parent net the
# macros arrived 60 to 110 ps after the mean flop, a level too late once the buffer and its
# wire to the macro are counted.
set leaf_drivers {}
set nets [list [$block findNet [lindex $srams 0 1]]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[[$inst getMaster] isSequential] && [$net getFirstOutput] ne "NULL"} {
      lappend leaf_drivers [[$net getFirstOutput] getInst]
    }
  }
}
set leaf_drivers [lsort -unique $leaf_drivers]
puts "cts: [llength $leaf_drivers] leaf buffers"

set buffer_master [$db findMaster BUFx12f_ASAP7_75t_L]
foreach sram $srams {
  lassign $sram inst root
  set pin [[$inst findITerm wclk] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest ""
  set nearest_distance 1e12
  foreach leaf $leaf_drivers {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set parent [[$nearest findITerm A] getNet]
  set driver [$parent getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set parent [[[$driver getInst] findITerm A] getNet]
  }
  set name [regsub -all {[^A-Za-z0-9_]+} [$inst getName] _]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin {wclk rclk} {
    [$inst findITerm $pin] connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on %s, %.1f um from leaf %s" [$inst getName] [$parent getName] \
    [ord::dbu_to_microns $nearest_distance] [$nearest getName]]
}
# Root buffer at the dclk pin. The port's driving cell otherwise drives the wires to both
# tree roots, which run 95 um apart: routed in run eco-1 that net carried 48 fF with a 390 ps
# slew and reached the gated tree's root 82 ps after the register tree's. Inserted after
# the tree, the buffer took the estimated dclk spread from 366-493 to 359-452 ps.
set port [$block findBTerm dclk]
set port_net [$port getNet]
set port_box [$port getBBox]
set root_buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] dclk_root_buffer]
set root_net [odb::dbNet_create $block dclk_root]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  $iterm disconnect
  [$inst findITerm $pin] connect $root_net
}
[$root_buffer findITerm A] connect $port_net
[$root_buffer findITerm Y] connect $root_net
$root_buffer setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {[$port_box yMax] + 2000}]
$root_buffer setPlacementStatus PLACED

global_connect
set_placement_padding -global -right 1
detailed_placement

# port budgets against the built tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source flow/timing.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Each SRAM clock buffer moves to the net of the register tree, or of the tree to the clock
# gates, that brings its clock pins nearest the flops' mean arrival. As BUFx4 cells hung one
# level above the nearest leaf, the SRAM clock pins arrived at 367 to 492 ps against the
# flops' 379 to 471 ps (run route-17, placement estimate). The buffer's own stage is taken
# as measured on the net it hangs from, a net's arrival is read at its load pins, and a
# farther pin costs 0.2 ps a micron in the choice.
set total 0.0
set count 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction==input&&is_clock"] {
  if {"dclk" ni [get_name [get_property $pin clocks]]} continue
  set arrival [get_property $pin arrival_max_rise]
  set total [expr {$total + $arrival}]
  incr count
}
set flop_mean [expr {$total / $count}]
# each tree net with the arrival at each of its load pins
proc tree_taps {block} {
  set taps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_*_dclk_regs $name] && ![string match clkbuf_*_dclk $name]} continue
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      if {[string match *_clock_buffer [[$iterm getInst] getName]]} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend taps [list $net [get_property $pin arrival_max_rise] [[$iterm getInst] getLocation]]
    }
  }
  return $taps
}

# Two rounds, since a buffer's own stage is measured on the net it hangs from.
foreach round {1 2} {
  set taps [tree_taps $block]
  foreach sram $srams {
    set inst [lindex $sram 0]
    set buffer [[[[$inst findITerm wclk] getNet] getFirstOutput] getInst]
    set stage [expr {[get_property [get_pins [$inst getName]/wclk] arrival_max_rise] - \
      [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
    lassign [$buffer getLocation] buffer_x buffer_y
    set chosen ""
    set chosen_cost 1e12
    foreach tap $taps {
      lassign $tap net arrival point
      lassign $point x y
      set distance [ord::dbu_to_microns [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]]
      if {$distance > 100} continue
      set cost [expr {abs($arrival + $stage - $flop_mean) + 0.2 * $distance}]
      if {$cost < $chosen_cost} {
        set chosen $net
        set chosen_cost $cost
      }
    }
    if {$chosen eq ""} {
      error "cts: no ungated clock net within 100 um of [$inst getName]"
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $chosen
    puts [format "cts: round %d, %s on %s" $round [$inst getName] [$chosen getName]]
  }
  estimate_parasitics -placement
}
puts [format "cts: dclk flops arrive at %.1f ps on the mean" $flop_mean]
foreach sram $srams {
  set inst [lindex $sram 0]
  puts [format "cts: %s clock at %.1f ps" [$inst getName] [get_property [get_pins [$inst getName]/wclk] arrival_max_rise]]
}

report_clock_skew
report_tns
report_wns
report_worst_slack -min

# Timing repair at both corners. Hold gets 5 ps beyond the 8 ps of uncertainty, as the
# router's detours add data delay, and the 15 ps tried first put 10,829 buffers into the
# congested macro rows.
repair_design
repair_timing -setup -setup_margin 30 -repair_tns 100
repair_timing -hold -hold_margin 5

# Hold buffers crowd the front end by the LLR pins, where run route-13 failed to legalise
# 204 cells within the default reach of 27 um.
detailed_placement -max_displacement {60 60}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_clock_skew
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -format end -group_path_count 40

write_db $::env(FLOW_DIR)/5_cts.odb
