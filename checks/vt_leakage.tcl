proc refuse {message} {
  puts "FAIL  vt_leakage: $message"
  exit 1
}

if {![info exists ::env(DB)] || ![file isfile $::env(DB)]} {
  refuse "no database at '[expr {[info exists ::env(DB)] ? $::env(DB) : ""}]'"
}

# typical corner (0.7 V, 25 C) of all three flavours, and the SRAMs' typical-only views
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${flavour}_TT_nldm_2*.lib*]
    if {[llength $files] != 1} {
      refuse "[llength $files] TT libraries for $group $flavour in $library_dir"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  if {![file isfile $library_dir/$macro.lib]} {
    refuse "no Liberty for $macro in $library_dir"
  }
  read_liberty $library_dir/$macro.lib
}
read_db $::env(DB)
set block [ord::get_db_block]

# unit of a cell: its top-level instance, or the name prefix of the cells that the flow adds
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

# clock cells: buffers, inverters and gates reached from a clock port through their clock input
set clock_cells {}
set nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    lappend nets $net
  }
}
if {![llength $nets]} {
  refuse "no port drives a net of type CLOCK"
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

# count by category and flavour; tap, fill and decap cells are left out, macros counted apart
set flavours {L LVT R RVT SL SLVT}
set categories {logic sequential clock buffer}
foreach category $categories {
  foreach flavour {LVT RVT SLVT} {
    set count($category,$flavour) 0
  }
}
set units {}
set excluded 0
set macros 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set cell [$master getName]
  if {$type eq "BLOCK"} {
    incr macros
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    incr excluded
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $cell - suffix] || [sta::find_liberty_cell $cell] eq "NULL"} {
    dict incr unknown $cell
    continue
  }
  if {[dict exists $clock_cells $inst]} {
    set category clock
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $cell]} {
    set category sequential
  } elseif {[regexp {^(BUF|HB)} $cell]} {
    set category buffer
  } else {
    set category logic
  }
  incr count($category,[dict get $flavours $suffix])
  dict update units [unit_of [$inst getName]] counts {
    dict incr counts [dict get $flavours $suffix]
  }
}
if {[dict size $unknown]} {
  refuse "[dict size $unknown] masters without a flavour or a TT Liberty cell: [lrange [dict keys $unknown] 0 4]"
}

set total 0
foreach flavour {LVT RVT SLVT} {
  set sum($flavour) 0
  foreach category $categories {
    incr sum($flavour) $count($category,$flavour)
  }
  incr total $sum($flavour)
}
if {$total == 0} {
  refuse "no standard cells in $::env(DB)"
}

puts "vt_leakage: $::env(DB)"
puts "cells counted: logic, sequential, clock and buffer cells; $excluded tap, fill and decap cells and $macros macros left out"
puts [format "%-12s %8s %8s %8s %8s" category LVT RVT SLVT all]
foreach category $categories {
  set row 0
  foreach flavour {LVT RVT SLVT} {
    incr row $count($category,$flavour)
  }
  puts [format "%-12s %8d %8d %8d %8d" $category $count($category,LVT) $count($category,RVT) $count($category,SLVT) $row]
}
puts [format "%-12s %8d %8d %8d %8d" all $sum(LVT) $sum(RVT) $sum(SLVT) $total]
foreach flavour {LVT RVT SLVT} {
  set share($flavour) [expr {100.0 * $sum($flavour) / $total}]
}
puts [format "%-12s %7.1f%% %7.1f%% %7.1f%%" share $share(LVT) $share(RVT) $share(SLVT)]

# Leakage at the default activity (inputs at duty 0.5), which sets the state of every
# cell. Only the leakage column is used, so no constraints are read.
array set no_keys {}
set scene [sta::parse_scene no_keys]
set design [sta::design_power $scene]
# The groups are total, sequential, combinational, clock, macro and pad, four figures each
# with leakage third. The cells' leakage is the sum of their own groups, since the total
# also holds a little that no group does.
set cell_leakage [expr {1e6 * ([lindex $design 6] + [lindex $design 10] + [lindex $design 14])}]
set macro_leakage [expr {1e6 * [lindex $design 18]}]
foreach flavour {LVT RVT SLVT} {
  set leakage($flavour) 0.0
}
foreach inst [get_cells *] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $inst ref_name] - suffix]} {
    set flavour [dict get $flavours $suffix]
    set cell_power [expr {1e6 * [lindex [sta::instance_power $inst $scene] 2]}]
    set leakage($flavour) [expr {$leakage($flavour) + $cell_power}]
    set unit [unit_of [get_full_name $inst]]
    if {[dict exists $units $unit]} {
      dict set units $unit leakage [expr {$cell_power + ([dict exists $units $unit leakage] ? [dict get $units $unit leakage] : 0.0)}]
    }
  }
}
set flavour_sum [expr {$leakage(LVT) + $leakage(RVT) + $leakage(SLVT)}]
if {$cell_leakage <= 0.0 || abs($flavour_sum - $cell_leakage) > 0.001 * $cell_leakage} {
  refuse [format "cell leakage %.3f uW differs from its sum by flavour %.3f uW" $cell_leakage $flavour_sum]
}
puts [format "leakage at TT, 0.7 V, 25 C: standard cells %.1f uW (LVT %.1f, RVT %.1f, SLVT %.1f), macros %.1f uW (typical-only view)" \
  $cell_leakage $leakage(LVT) $leakage(RVT) $leakage(SLVT) $macro_leakage]

puts [format "%-22s %8s %8s %8s %8s %7s %13s" unit LVT RVT SLVT all SLVT "leakage (uW)"]
foreach unit [lsort [dict keys $units]] {
  set row [list $unit]
  foreach flavour {LVT RVT SLVT} {
    lappend row [expr {[dict exists $units $unit $flavour] ? [dict get $units $unit $flavour] : 0}]
  }
  set cells [tcl::mathop::+ {*}[lrange $row 1 3]]
  set unit_leakage [expr {[dict exists $units $unit leakage] ? [dict get $units $unit leakage] : 0.0}]
  puts [format "%-22s %8d %8d %8d %8d %6.1f%% %13.2f" {*}$row $cells [expr {100.0 * [lindex $row 3] / $cells}] $unit_leakage]
}

set figures [format "cells %d lvt_pct %.2f rvt_pct %.2f slvt_pct %.2f leakage_cells_uw %.2f leakage_lvt_uw %.2f leakage_rvt_uw %.2f leakage_slvt_uw %.2f leakage_macros_uw %.2f" \
  $total $share(LVT) $share(RVT) $share(SLVT) $cell_leakage $leakage(LVT) $leakage(RVT) $leakage(SLVT) $macro_leakage]
puts "figures: $figures"

set mix [format "SLVT %.1f%% (at most 32%%), RVT %.1f%% (at least 35%%), LVT %.1f%% of %d cells; leakage %.1f uW in cells, %.1f uW in macros" \
  $share(SLVT) $share(RVT) $share(LVT) $total $cell_leakage $macro_leakage]
if {$share(SLVT) > 32.0 || $share(RVT) < 35.0} {
  puts "FAIL  vt_leakage: $mix"
  exit 1
}
puts "PASS  vt_leakage: $mix"
