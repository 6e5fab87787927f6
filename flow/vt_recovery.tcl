set step [expr {[info exists ::env(VT_STEP)] ? $::env(VT_STEP) : "swap"}]
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Extraction drops the router's patches from the database in memory, so it runs in a
# session of its own that writes no database.
if {$step eq "extract"} {
  read_db $::env(FLOW_DIR)/$::env(DB_NAME).odb
  extract_parasitics -ext_model_file $rules
  write_spef $::env(FLOW_DIR)/$::env(DB_NAME).spef
  exit
}

# setup at SS, hold at SS and FF, one mode a session
if {$step eq "report"} {
  set mode $::env(MODE)
  read_db $::env(FLOW_DIR)/8_vt.odb
  set corners {SS FF}
  source flow/views.tcl
  foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_DIR)/8_vt.spef
  }
  set ::clock_tree_built 1
  read_sdc constraints/pdec_$mode.sdc
  report_tns
  report_checks -path_delay max -scenes SS -group_path_count 3 -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -scenes FF -group_path_count 3 -fields {fanout cap slew} -digits 1
  foreach {corner side label} {SS max setup SS min hold FF min hold} {
    set scene [sta::find_scene $corner]
    puts [format "vt_recovery: %s %s at %s, worst slack %.1f ps, total negative slack %.1f ps" $mode $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
  exit
}

# The routed database on its SPEF. VT_INPUT=5_cts VT_PARASITICS=placement tries the stage
# on a clock-tree database, on placement estimates, which a routed database never takes.
set input [expr {[info exists ::env(VT_INPUT)] ? $::env(VT_INPUT) : "7_1_eco"}]
set estimated [expr {[info exists ::env(VT_PARASITICS)] && $::env(VT_PARASITICS) eq "placement"}]
read_db $::env(FLOW_DIR)/$input.odb
set corners {SS}
source flow/views.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
if {$estimated} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      error "vt_recovery: $input is routed, so it is timed on its SPEF"
    }
  }
  read_sdc constraints/pdec_func.sdc
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimates"
} else {
  read_spef $::env(FLOW_DIR)/$input.spef
  read_sdc constraints/pdec_func.sdc
  set parasitics "SPEF of the routed database"
}

proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[string match *_clock_buffer $name]} {
    return sram_clock_buffer
  }
  if {[string match *_rdata_out_*_buffer $name]} {
    return sram_read_buffer
  }
  if {[regexp {^(u_[A-Za-z0-9_]+(\[[0-9]+\])?)} $name -> unit]} {
    return $unit
  }
  if {[regexp {^([A-Za-z]+)} $name -> prefix]} {
    return $prefix
  }
  return other
}

proc flavour_of {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    return $flavour
  }
  return ""
}

# combinational cones from a set of instances, forward to the next loads or backward to
# the drivers, ending at registers and macros, and started from no seed pin in skipped
proc starts_cone {iterm direction} {
  if {$direction eq "forward"} {
    return [$iterm isOutputSignal]
  }
  return [expr {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"}]
}

proc cone {seeds direction {skipped {}}} {
  set cells {}
  set ends {}
  set nets {}
  foreach inst $seeds {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in $skipped} continue
      if {[starts_cone $iterm $direction] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set seen {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen $net] || [$net getSigType] in {CLOCK POWER GROUND}} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} {
          dict set ends $inst 1
          continue
        }
        if {[dict exists $cells $inst]} continue
        dict set cells $inst 1
        foreach other [$inst getITerms] {
          if {[starts_cone $other $direction] && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [list $cells $ends]
}

# The metric loop keeps its fast cells: the sorter, the path-unit registers that both feed
# it and take its selects, and every path-unit cell between two such registers. The read
# crossbar keeps its cells as well.
set sorter {}
set path_units {}
set protected {}
foreach inst [$block getInsts] {
  switch [unit_of [$inst getName]] {
    u_metric_sorter {
      lappend sorter $inst
      dict set protected $inst 1
    }
    u_read_crossbar {
      dict set protected $inst 1
    }
  }
  if {[string match u_path_unit* [unit_of [$inst getName]]]} {
    dict set path_units $inst 1
  }
}
lassign [cone $sorter forward] - loads
lassign [cone $sorter backward] - drivers
set loop {}
foreach inst $sorter {
  if {[[$inst getMaster] isSequential]} {
    lappend loop $inst
  }
}
set loop_registers 0
dict for {inst -} $loads {
  if {[dict exists $drivers $inst] && [dict exists $path_units $inst]} {
    lappend loop $inst
    dict set protected $inst 1
    incr loop_registers
  }
}
lassign [cone $loop forward] downstream
lassign [cone $loop backward] upstream
set loop_cells 0
dict for {inst -} $downstream {
  if {[dict exists $upstream $inst] && [dict exists $path_units $inst]} {
    dict set protected $inst 1
    incr loop_cells
  }
}
puts "vt_recovery: metric loop holds $loop_registers path-unit registers and $loop_cells path-unit cells between them"

# A clone copies each path's row of the partial-sum array, the pointer tables and the
# information-bit store from its origin, on the sorter's selects. Every cell between the
# sorter's registers and the data and clock-gate enable inputs of those units' registers
# keeps its Vt as well. Scan inputs and enables start no cone.
set copy_units {u_partial_sum_array u_pointer_table u_info_bit_store}
set copy_registers {}
foreach inst [$block getInsts] {
  if {[unit_of [$inst getName]] in $copy_units && [[$inst getMaster] isSequential]} {
    lappend copy_registers $inst
  }
}
lassign [cone $copy_registers backward {SI SE}] copy_fanin copy_drivers
set selects {}
foreach inst $sorter {
  if {[[$inst getMaster] isSequential] && [dict exists $copy_drivers $inst]} {
    lappend selects $inst
  }
}
lassign [cone $selects forward] select_fanout
set copy_cone {}
dict for {inst -} $select_fanout {
  if {![dict exists $copy_fanin $inst]} continue
  foreach unit [list [unit_of [$inst getName]] all] {
    dict update copy_cone $unit counts {
      dict incr counts cells
      if {![dict exists $protected $inst]} {
        dict incr counts added
        if {[flavour_of [[$inst getMaster] getName]] eq "SL"} {
          dict incr counts slvt
        }
      }
    }
  }
  dict set protected $inst 1
}
puts "vt_recovery: [llength $selects] sorter registers drive the copy inputs of [llength $copy_registers] registers and clock gates"
puts [format "%-22s %8s %8s %8s" unit cone added added]
puts [format "%-22s %8s %8s %8s" "" cells cells SLVT]
foreach unit [concat [lsort [lsearch -all -inline -not [dict keys $copy_cone] all]] all] {
  set row [list $unit]
  foreach key {cells added slvt} {
    lappend row [expr {[dict exists $copy_cone $unit $key] ? [dict get $copy_cone $unit $key] : 0}]
  }
  puts [format "%-22s %8d %8d %8d" {*}$row]
}

# clock cells: buffers, inverters and gates reached from a clock port through their clock input
set clock_cells {}
set nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    lappend nets $net
  }
}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {!([regexp {^(BUF|HB|INV|CKINV)} $cell] && $pin eq "A") && !([string match ICG* $cell] && $pin eq "CLK")} continue
    if {[dict exists $clock_cells $inst]} continue
    dict set clock_cells $inst 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

# Flops keep their Vt as well, since this session times SS alone and hold was repaired
# at FF. A swap keeps the footprint, so no wire moves.
set candidates {}
set before {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set flavour [flavour_of [$master getName]]
  set type [$master getType]
  if {$flavour eq "" || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} continue
  dict set before $inst $flavour
  if {$flavour eq "R" || [dict exists $protected $inst] || [dict exists $clock_cells $inst] || [$master isSequential]} continue
  dict set candidates $inst 1
}
puts "vt_recovery: [dict size $candidates] of [dict size $before] cells may change Vt, [dict size $protected] kept in the metric loop, the crossbar and the clone's copy cone, [dict size $clock_cells] clock cells"

# the worst setup slack through a cell, at its pins
set ::timing_cells {}
foreach cell [sta::network_leaf_instances] {
  dict set ::timing_cells [sta::sta_to_db_inst $cell] $cell
}
proc cell_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [dict get $::timing_cells $inst]] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# the twin one Vt higher, swapped through the timer, which swaps the database's master too
proc twin {master} {
  set name [$master getName]
  if {[regsub {_ASAP7_75t_SL$} $name _ASAP7_75t_L name] || [regsub {_ASAP7_75t_L$} $name _ASAP7_75t_R name]} {
    if {[[ord::get_db] findMaster $name] ne "NULL" && [sta::find_liberty_cell $name] ne "NULL"} {
      return $name
    }
  }
  return ""
}

proc swap {inst name} {
  replace_cell [dict get $::timing_cells $inst] [sta::find_liberty_cell $name]
}

# The worst slack is read from the worst path of each group. After a band of swaps had gone
# back, the incremental worst slack of the timer still read -757.7 ps where the paths gave
# -147.7 ps (run eco-1), and the stage stopped on it.
proc worst_setup_slack {} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay max -group_path_count 1] {
    set slack [get_property $path slack]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set margin [expr {[info exists ::env(VT_MARGIN)] ? $::env(VT_MARGIN) : 25.0}]
set start_wns [worst_setup_slack]
puts [format "vt_recovery: setup at SS before, worst slack %.1f ps, total negative slack %.1f ps; margin %.1f ps" \
  $start_wns [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $margin]

# SLVT to LVT, then LVT to RVT, in bands of falling slack. Cells of a band that fall below
# the margin go back half at a time, because cells on one path share its slack and
# restoring a few of them is often enough. A band that still lowers the worst slack goes
# back whole.
set swapped {}
foreach {from to} {SL L L R} {
  foreach band {400 300 200 150 100 75 50 0} {
    set floor [expr {max($band, $margin)}]
    set batch {}
    dict for {inst -} $candidates {
      if {[flavour_of [[$inst getMaster] getName]] ne $from} continue
      if {[cell_slack $inst] < $floor} continue
      set master [twin [$inst getMaster]]
      if {$master eq ""} continue
      dict set batch $inst [[$inst getMaster] getName]
    }
    if {![dict size $batch]} continue
    dict for {inst master} $batch {
      swap $inst [twin [$inst getMaster]]
    }
    while 1 {
      set low {}
      dict for {inst master} $batch {
        if {[cell_slack $inst] < $margin} {
          lappend low $inst
        }
      }
      if {![llength $low]} break
      if {[llength $low] > 20} {
        set low [lmap {first second} $low {set first}]
      }
      foreach inst $low {
        swap $inst [dict get $batch $inst]
        dict unset batch $inst
      }
    }
    set wns [worst_setup_slack]
    if {$wns < min($start_wns, $margin) - 0.5} {
      dict for {inst master} $batch {
        swap $inst $master
        dict unset candidates $inst
      }
      puts [format "vt_recovery: %s to %s at %.0f ps and more, %d cells lowered the worst slack to %.1f ps and went back" \
        $from $to $floor [dict size $batch] $wns]
      continue
    }
    puts [format "vt_recovery: %s to %s at %.0f ps and more, %d cells, worst slack %.1f ps" $from $to $floor [dict size $batch] $wns]
    foreach inst [dict keys $batch] {
      dict set swapped $inst 1
    }
  }
}

set end_wns [worst_setup_slack]
puts [format "vt_recovery: setup at SS after, worst slack %.1f ps, total negative slack %.1f ps (%s)" \
  $end_wns [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $parasitics]
if {$end_wns < min($start_wns, $margin) - 0.5} {
  error "vt_recovery: the worst setup slack fell from $start_wns to $end_wns ps"
}

# cells by unit, before and after
set units {}
set columns {cells kept SL,before SL,after given R,before R,after}
dict set units all {}
dict for {inst flavour} $before {
  set after_flavour [flavour_of [[$inst getMaster] getName]]
  foreach unit [list [unit_of [$inst getName]] all] {
    foreach key [list cells $flavour,before $after_flavour,after] {
      dict update units $unit counts {
        dict incr counts $key
      }
    }
    if {[dict exists $protected $inst]} {
      dict update units $unit counts {
        dict incr counts kept
      }
    }
    if {$flavour eq "SL" && $after_flavour ne "SL"} {
      dict update units $unit counts {
        dict incr counts given
      }
    }
  }
}
puts [format "%-22s %8s %8s %8s %8s %8s %8s %8s" unit cells kept SLVT SLVT "given" RVT RVT]
puts [format "%-22s %8s %8s %8s %8s %8s %8s %8s" "" "" "" before after back before after]
foreach unit [concat [lsort [lsearch -all -inline -not [dict keys $units] all]] all] {
  set row [list $unit]
  foreach key $columns {
    lappend row [expr {[dict exists $units $unit $key] ? [dict get $units $unit $key] : 0}]
  }
  puts [format "%-22s %8d %8d %8d %8d %8d %8d %8d" {*}$row]
}
set total [dict get $units all cells]
proc share {key} {
  global units total
  return [expr {[dict exists $units all $key] ? 100.0 * [dict get $units all $key] / $total : 0.0}]
}
puts [format "vt_recovery: %d cells changed Vt; SLVT %.1f%% to %.1f%%, RVT %.1f%% to %.1f%% of %d cells" \
  [dict size $swapped] [share SL,before] [share SL,after] [share R,before] [share R,after] $total]

write_db $::env(FLOW_DIR)/8_vt.odb
