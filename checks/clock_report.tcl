proc refuse {message} {
  puts "FAIL  clock_report: $message"
  exit 1
}

if {![info exists ::env(DB)] || ![file isfile $::env(DB)]} {
  refuse "no database at '[expr {[info exists ::env(DB)] ? $::env(DB) : ""}]'"
}
set pre_tree [expr {[info exists ::env(PRE_TREE)] && $::env(PRE_TREE) eq "1"}]
read_db $::env(DB)
source flow/views.tcl
read_sdc constraints/pdec_func.sdc
set block [ord::get_db_block]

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
estimate_parasitics -placement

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

puts "clock_report: $::env(DB)[expr {$pre_tree ? ", before the tree" : ""}]"
puts "insertion delay at SS (0.63 V, 100 C), placement parasitics, no derates, in ps: min mean max"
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
