set corner $::env(CORNER)
set views $::env(FLOW_DIR)/views
file mkdir $views/work

# One corner a session. With several loaded, write_timing_model gives the fast view the
# slow corner's clock-to-output, which hides hold misses at the level above.
read_db $::env(FLOW_DIR)/final.odb
set corners [list $corner]
source flow/views.tcl

# The kit has one set of extraction rules, so the SPEF of every corner holds the same
# parasitics. Only the cells' Liberty differs between the corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/pdec_$corner.spef
read_spef $views/pdec_$corner.spef

# Functional constraints without set_driving_cell and set_load. The model would count the
# clock port's driving cell into every arc, and the level above would then see hold at the
# ports that much better than flat timing does. It would also keep the output load inside
# its clock-to-output arcs, on top of the load that the level above gives.
set source [open constraints/pdec_func.sdc]
set text [read $source]
close $source
if {![regsub -all -line {^set_driving_cell .*$} $text {} text]} {
  error "handoff: constraints/pdec_func.sdc has no set_driving_cell line to leave out"
}
set loads [regexp -all -line -inline {^set_load .*$} $text]
regsub -all -line {^set_load .*$} $text {} text
set model_sdc $views/work/pdec_func_model_$corner.sdc
set target [open $model_sdc w]
puts -nonewline $target $text
close $target
set ::clock_tree_built 1
read_sdc $model_sdc

report_clock_latency
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Liberty
write_timing_model -library_name pdec_$corner -cell_name pdec $views/pdec_$corner.lib
foreach line $loads {
  uplevel #0 $line
}

# port figures for the read-back: the flat arrival and required times at every clocked port,
# with the clock edge at the clock port as time zero
proc ps {time} {
  return [format %.2f [sta::time_sta_ui $time]]
}

set figures [open $views/work/pdec_${corner}_ports.txt w]
foreach clock {dclk cfg_clk} {
  set pin [dict get [at_mean_arrival $clock] -reference_pin]
  set vertex [lindex [$pin vertices] 0]
  set late [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
  set early [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]
  puts $figures "clock $clock [format %.2f [mean_clock_arrival $clock]] [ps $early] [ps $late] [sta::get_full_name $pin]"
  puts [format "handoff: %s mean register clock arrival %.1f ps, reference %s at %s to %s ps" \
    $clock [mean_clock_arrival $clock] [sta::get_full_name $pin] [ps $early] [ps $late]]
}

set skipped {dclk cfg_clk dclk_rst_n cfg_rst_n scan_en test_mode}
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] $port
}
foreach name [lsort [dict keys $ports]] {
  if {$name in $skipped} continue
  set port [dict get $ports $name]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {$vertex eq "" || $net eq "NULL" || ![llength [$net getITerms]]} continue
  set direction [get_property $port direction]
  set line [list $name $direction]
  set clock ""
  foreach side {max min} {
    set slack [get_property $port slack_$side]
    set path [sta::vertex_worst_arrival_path $vertex $side]
    if {![string is double -strict $slack] || abs($slack) > 1e6 || $path eq "NULL"} {
      lappend line - - -
      continue
    }
    regexp {^\S+ \S+ \S+ (\S+) [v^]} [$path tag] -> clock
    set arrival [sta::time_sta_ui [$path arrival]]
    if {$direction eq "input"} {
      set required -
    } elseif {$side eq "max"} {
      set required [format %.2f [expr {$arrival + $slack}]]
    } else {
      set required [format %.2f [expr {$arrival - $slack}]]
    }
    lappend line [format %.2f $slack] [format %.2f $arrival] $required
  }
  if {$clock eq ""} continue
  puts $figures "port [linsert $line 2 $clock]"
}
close $figures
