read_db $::env(FLOW_DIR)/7_route.odb
set corners {SS FF}
source flow/views.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(FLOW_DIR)/7_route.spef
}
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
report_tns
report_wns
report_worst_slack -min
set wns_routed [sta::time_sta_ui [sta::worst_slack_cmd max]]

# cells and net terminals as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}
set terms_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set terms_before [$net getName] [net_terms $net]
  }
}

# Repair on the extracted parasitics. Cells that stay are locked through legalisation, so
# that only new and resized cells move.
# Setup and hold only: no electrical repair. Its slew buffers (648 on run route-17, 689
# nets) were the nets that the incremental global route took round the congestion in run
# eco-2 (net9214: pins within 58.9 um, 1,318 um of guides, 164.7 fF on a BUFx2), and that
# route read -1,507.7 ps. The registers, clock gates and macros keep their masters, so that
# no clock pin moves and the clock nets keep their wires: in run eco-2 the setup repair
# took 44 to 52 register masters up a size and their clock nets were routed again. The
# margins (10 ps setup, 3 ps hold) are for the new routes of the repaired nets. Setup repair
# sizes and swaps cells and adds or removes no buffer: its rebuffering and buffer removal
# stopped on a net whose global route the incremental router does not hold (RSZ-0074).
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# Single-load nets over 50 um on paths within the setup margin get a buffer halfway. Sizing
# cannot repair them (run eco-4: read-crossbar OR5x2 outputs that drive one gate 78 to 92 um
# away), and the repair's own buffering stops on nets that keep their wires (RSZ-0074).
# insert_buffer is given the new names, since without them it crashed in OpenROAD 26Q2.
set long_nets [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max 10] {
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output"} continue
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] != 2} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        set load $iterm
      }
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$load getAvgXY] found load_x load_y
    set distance [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / 1000.0}]
    if {$distance > 50} {
      dict set long_nets [$net getName] [list [expr {($driver_x + $load_x) / 2000.0}] \
        [expr {($driver_y + $load_y) / 2000.0}] $distance]
    }
  }
}
set count 0
dict for {name middle} $long_nets {
  lassign $middle x y distance
  puts [format "eco: buffer on %s (%.1f um) at %.1f %.1f" $name $distance $x $y]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -net [get_nets $name] -location [list $x $y] \
    -buffer_name eco_wire_buffer_$count -net_name eco_wire_net_$count
  incr count
}
set_dont_touch [get_cells -hierarchical \
  -filter "ref_name =~ SDF* || ref_name =~ DFF* || ref_name =~ ICG* || ref_name =~ fakeregfile*"]
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal
# Hold repair adds buffers at the loads and could not buffer a net with a register kept by
# set_dont_touch (RSZ-3009), so the registers are released before it.
unset_dont_touch [get_cells -hierarchical \
  -filter "ref_name =~ SDF* || ref_name =~ DFF* || ref_name =~ ICG* || ref_name =~ fakeregfile*"]
repair_timing -hold -hold_margin 3
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
set_placement_padding -global -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Only the nets that the repair touched lose their wires: nets on a new, resized or moved
# cell, nets whose terminals changed, and the scan-enable nets, on whose flops' SE pins a
# route that went on from kept wires found no access point (DRT-1231, run route-16). Every
# other net, the clock nets among them, keeps the wires of the first route, although the
# detailed router's first pass then took as long as from no wires (run eco-2). A new route
# of every clock net missed hold by 115 ps (run eco-1). A cell that changed only its
# threshold voltage in place keeps the pin shapes of its master, so its nets keep their
# wires.
proc same_footprint {inst before} {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    return 0
  }
  lassign [dict get $before $name] master location
  set family {_ASAP7_75t_(R|L|SL)$}
  return [expr {$location eq [$inst getLocation]
    && [regsub $family $master {}] eq [regsub $family [[$inst getMaster] getName] {}]}]
}
set dirty [dict create]
set vt_only 0
foreach inst $changed {
  if {[same_footprint $inst $before]} {
    incr vt_only
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SE]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    dict set dirty [[$iterm getNet] getName] 1
  }
}
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $terms_before $name] || [dict get $terms_before $name] ne [net_terms $net]} {
    dict set dirty $name 1
    incr touched
  }
}
set removed 0
set clock_nets 0
foreach name [dict keys $dirty] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    incr clock_nets
  }
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "eco: [llength $changed] cells changed ($vt_only of them in Vt alone), $touched nets with new terminals, $removed wires removed, $clock_nets of them clock nets"

# cells added by the repairs since the clock-tree stage get their supply pins
global_connect

# new and changed nets only
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(FLOW_DIR)/7_1_eco_congestion.rpt
estimate_parasitics -global_routing
report_design_area
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -format end -group_path_count 20

# The stage's result is routed only if setup on these parasitics is no worse than on the
# route that it started from. In run eco-2 they read -1,308.6 ps against -158.5 ps before the
# repair, the detailed route of that netlist read -1,507.7 ps on its extraction, and 940
# nets had guides over three times their pins' half perimeter and 20 um (312 in the first
# global route): the incremental route took many of the repaired nets round the congestion.
set wns_grt [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$wns_grt < $wns_routed} {
  write_db $::env(FLOW_DIR)/7_1_eco_grt_rejected.odb
  error [format "eco: setup %.1f ps after the incremental global route, %.1f ps on the route before the repair; the database is not routed (7_1_eco_grt_rejected.odb)" $wns_grt $wns_routed]
}
puts [format "eco: setup %.1f ps after the incremental global route, %.1f ps before the repair" $wns_grt $wns_routed]
write_db $::env(FLOW_DIR)/7_1_eco_grt.odb
