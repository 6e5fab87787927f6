proc refuse {message} {
  puts "FAIL  clock_report: $message"
  exit 1
}

if {![info exists ::env(DB)] || ![file isfile $::env(DB)]} {
  refuse "no database at '[expr {[info exists ::env(DB)] ? $::env(DB) : ""}]'"
}
set pre_tree [expr {[info exists ::env(PRE_TREE)] && $::env(PRE_TREE) eq "1"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
read_db $::env(DB)
source flow/views.tcl
read_sdc constraints/pdec_func.sdc
set block [ord::get_db_block]

# a database with routed signal wires
set routed_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed_nets
  }
}

# the tree of each clock port: buffers and inverters, clock gates, the widest net
proc clock_tree {port} {
  set buffers 0
  set gates 0
  set widest 0
  set macro_pins {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set widest [expr {max($widest, [llength [$net getITerms]])}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $cell] && $pin eq "A"} {
        incr buffers
      } elseif {[string match ICG* $cell] && $pin eq "CLK"} {
        incr gates
      } else {
        if {[[$inst getMaster] isBlock]} {
          lappend macro_pins $iterm
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [list $buffers $gates $widest $macro_pins]
}

# a balancing load of the tree builder: a buffer or inverter whose output drives nothing
proc dummy_load {inst} {
  if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

proc arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival < 0 || $arrival > 1e6} {
    refuse "no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

proc spread {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

foreach clock {dclk cfg_clk} {
  set tree($clock) [clock_tree $clock]
  lassign $tree($clock) buffers gates widest
  if {$buffers == 0 && !$pre_tree} {
    refuse "$clock has no tree (no buffer or inverter, $widest pins on its widest net); set PRE_TREE=1 for a run before clock tree synthesis"
  }
  if {$buffers > 0 && $pre_tree} {
    refuse "$clock has a tree of $buffers buffers and inverters, but PRE_TREE=1 was set"
  }
}

# Insertion delays are given without the SDC's derates, as the tree builder sees them.
unset_timing_derate
set_propagated_clock [all_clocks]

# A routed database is timed on its extracted parasitics, from SPEF or else extracted here
# with the flow's rules, since placement estimates read the routed clock tree of run eco-1
# up to 270 ps early. Only a database without wires is timed on placement estimates.
if {$routed_nets} {
  if {$spef ne ""} {
    if {![file isfile $spef] || [catch {read_spef $spef} message]} {
      refuse "$::env(DB) is routed and its SPEF '$spef' cannot be read[expr {[info exists message] ? ": $message" : ""}]"
    }
    set parasitics "extracted parasitics from [file tail $spef]"
  } else {
    # The timer sees an extraction only through SPEF, so it goes through a file of its own.
    set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    close [file tempfile extracted .spef]
    if {![file isfile $rules] || [catch {
      extract_parasitics -ext_model_file $rules
      write_spef $extracted
      read_spef $extracted
    } message]} {
      file delete $extracted
      refuse "$::env(DB) is routed and cannot be extracted with '$rules'[expr {[info exists message] ? ": $message" : ""}]"
    }
    file delete $extracted
    set parasitics "extracted parasitics"
  }
} else {
  if {$spef ne ""} {
    refuse "SPEF '$spef' given for $::env(DB), which has no routed wires"
  }
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}

# SRAM clock pins, as Liberty marks them
set memory_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set memory_masters [[$inst getMaster] getName] 1
  }
}
set memory_clock_pins {}
foreach master [dict keys $memory_masters] {
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name==$master" *]] {
    if {[get_property $pin is_clock]} {
      lappend memory_clock_pins $pin
    }
  }
}

# Extracted figures hold only if every net of the trees carries parasitics. Each clock
# pin's net is followed back through buffers, inverters and clock gates to the clock port.
# The timer does not count placement estimates as annotated, so only SPEF is judged.
proc bare_clock_nets {sinks} {
  set scene [sta::cmd_scene]
  set seen {}
  set bare {}
  set pins $sinks
  while {[llength $pins]} {
    set pin [lindex $pins end]
    set pins [lrange $pins 0 end-1]
    set net [$pin net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    set members [$net pin_iterator]
    while {[$members has_next]} {
      set member [$members next]
      if {![$member is_driver]} continue
      if {![sta::parasitics_annotated $member $scene]} {
        lappend bare [get_full_name $net]
      }
      if {[$member is_top_level_port]} continue
      set cell [get_property [$member instance] ref_name]
      if {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
        lappend pins [[$member instance] find_pin A]
      } elseif {[string match ICG* $cell]} {
        lappend pins [[$member instance] find_pin CLK]
      }
    }
    $members finish
  }
  return [list [dict size $seen] $bare]
}

if {$routed_nets} {
  lassign [bare_clock_nets [concat [all_registers -clock_pins] $memory_clock_pins]] clock_nets bare
  if {[llength $bare]} {
    refuse "[llength $bare] of $clock_nets clock nets have no $parasitics: [lrange $bare 0 4]"
  }
}

puts "clock_report: $::env(DB)[expr {$pre_tree ? ", before the tree" : ""}]"
puts "insertion delay at SS (0.63 V, 100 C), $parasitics, no derates, in ps: min mean max"
set summary {}
set problems {}
set reached 0
foreach clock {dclk cfg_clk} {
  lassign $tree($clock) buffers gates widest macro_pins

  set flop_delays {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    lappend flop_delays [arrival $pin]
  }
  set memory_pins {}
  foreach pin $memory_clock_pins {
    if {[sta::sta_to_db_pin $pin] in $macro_pins} {
      lappend memory_pins [list $pin [arrival $pin]]
      incr reached
    }
  }
  if {![llength $flop_delays]} {
    refuse "$clock reaches no register"
  }
  lassign [spread $flop_delays] low mean high
  puts [format "%-8s tree: %d buffers and inverters, %d clock gates, widest net %d pins" $clock $buffers $gates $widest]
  puts [format "%-8s flops: %6d pins %8.1f %8.1f %8.1f" $clock [llength $flop_delays] $low $mean $high]
  set figure [format "%s flops %.0f/%.0f/%.0f ps" $clock $low $mean $high]
  if {[llength $memory_pins]} {
    lassign [spread [lmap entry $memory_pins { lindex $entry 1 }]] memory_low memory_mean memory_high
    puts [format "%-8s SRAMs: %6d pins %8.1f %8.1f %8.1f" $clock [llength $memory_pins] $memory_low $memory_mean $memory_high]
    append figure [format ", SRAM clock pins %.0f/%.0f/%.0f ps" $memory_low $memory_mean $memory_high]
  }
  lappend summary $figure

  # Each SRAM's clock pins hang on a buffer of their own, balanced with the flops, so
  # that no leaf net of the flops carries a macro's 50 fF.
  foreach entry $memory_pins {
    lassign $entry pin arrival
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    set driver_cell [expr {$driver eq "NULL" ? "a port" : [[[$driver getInst] getMaster] getName]}]
    set others {}
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {![$load isInputSignal] || $load_inst eq [$iterm getInst] || [dummy_load $load_inst]} continue
      lappend others [$load_inst getName]
    }
    set others [lsort -unique $others]
    puts [format "         %-50s %8.1f  driven by %s, %d other cells on the net" $name $arrival $driver_cell [llength $others]]
    if {$pre_tree} continue
    if {![regexp {^(BUF|INV|CKINV)} $driver_cell] || [llength $others]} {
      lappend problems "$name is driven by $driver_cell, with [llength $others] other cells on its net: [lrange $others 0 2]"
    }
    if {$arrival < $low || $arrival > $high} {
      lappend problems [format "%s arrives at %.0f ps, outside the flops' %.0f to %.0f ps" $name $arrival $low $high]
    }
  }
}

if {$reached != [llength $memory_clock_pins]} {
  refuse "[expr {[llength $memory_clock_pins] - $reached}] of [llength $memory_clock_pins] SRAM clock pins are reached by no clock port"
}

if {[llength $problems]} {
  foreach problem $problems {
    puts "problem: $problem"
  }
  puts "FAIL  clock_report: [llength $problems] problems at the SRAM clock pins; [join $summary {; }]"
  exit 1
}
puts "PASS  clock_report: [expr {$pre_tree ? "before the tree, nothing judged; " : ""}][join $summary {; }]"
