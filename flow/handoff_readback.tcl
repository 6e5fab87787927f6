set views $::env(FLOW_DIR)/views
set platform $::env(FLOW_HOME)/platforms/asap7

proc refuse {message} {
  puts "FAIL  views_readback: $message"
  exit 1
}

proc read_lines {file} {
  if {![file isfile $file]} {
    refuse "no $file"
  }
  set source [open $file]
  set lines [split [string trim [read $source]] \n]
  close $source
  return $lines
}

# The hand-off SDC of a mode, read alone with the netlist and the SPEF, must give the
# block's own worst slack.
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_lef $platform/lef/fakeregfile_64x64.lef
  read_verilog $views/pdec.v
  link_design pdec
  set corners {SS}
  source flow/views.tcl
  read_spef $views/pdec_SS.spef
  if {[catch {read_sdc $views/pdec_$mode.sdc} message]} {
    refuse "$views/pdec_$mode.sdc does not read alone: $message"
  }
  lassign [lindex [read_lines $views/work/pdec_${mode}_slack.txt] 0] - block_setup - block_hold
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set result [format "%s alone at SS: setup %.1f ps (block %.1f), hold %.1f ps (block %.1f)" \
    pdec_$mode.sdc $setup $block_setup $hold $block_hold]
  if {abs($setup - $block_setup) > 1.0 || abs($hold - $block_hold) > 1.0} {
    refuse $result
  }
  puts "PASS  views_readback: $result"
  exit 0
}

# A wrapper that instantiates the macro by its LEF and Liberty, timed against the block's
# own figures. MODEL picks another corner's Liberty for the failing case.
set corner $::env(CORNER)
set model [expr {[info exists ::env(MODEL)] ? $::env(MODEL) : $corner}]
set work $views/work/readback_${model}_$corner
file mkdir $work

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/pdec.lef
read_liberty $views/pdec_$model.lib
set master [[ord::get_db] findMaster pdec]
if {$master eq "NULL"} {
  refuse "no macro pdec in $views/pdec.lef"
}

# pins by edge and layer
set width [$master getWidth]
set height [$master getHeight]
set sides {}
set buses {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set places {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == 0} {
        lappend places west/$layer
      } elseif {[$box xMax] == $width} {
        lappend places east/$layer
      } elseif {[$box yMin] == 0} {
        lappend places south/$layer
      } elseif {[$box yMax] == $height} {
        lappend places north/$layer
      } else {
        lappend places inside/$layer
      }
    }
  }
  set places [lsort -unique $places]
  if {[$mterm getSigType] in {POWER GROUND}} {
    set shapes 0
    foreach mpin [$mterm getMPins] {
      incr shapes [llength [$mpin getGeometry]]
    }
    puts "readback: supply pin $name, $shapes shapes on [lsort -unique [lmap place $places {lindex [split $place /] 1}]]"
    continue
  }
  if {[llength $places] != 1 || [string match inside/* $places]} {
    refuse "pin $name is not on one edge: $places"
  }
  regexp {^([^\[]+)(\[([0-9]+)\])?$} $name -> base - index
  dict lappend sides $places $base
  if {$index ne ""} {
    dict set buses $base [expr {max($index, [dict exists $buses $base] ? [dict get $buses $base] : 0)}]
  } elseif {![dict exists $buses $base]} {
    dict set buses $base -1
  }
  dict set directions $base [string tolower [$mterm getIoType]]
}
dict for {place names} $sides {
  puts [format "readback: %-10s %3d pins: %s" $place [llength $names] [lsort -unique $names]]
}

# wrapper netlist
set ports [lsort [dict keys $buses]]
set text "module pdec_wrapper ([join $ports {, }]);\n"
foreach base $ports {
  set range [expr {[dict get $buses $base] >= 0 ? "\[[dict get $buses $base]:0\] " : ""}]
  append text "  [dict get $directions $base] $range$base;\n"
}
append text "  pdec u_pdec ([join [lmap base $ports {format ".%s(%s)" $base $base}] {, }]);\n"
append text "endmodule\n"
set target [open $work/pdec_wrapper.v w]
puts -nonewline $target $text
close $target
read_verilog $work/pdec_wrapper.v
link_design pdec_wrapper

# Clocks, loads and case analysis come from the hand-off SDC, whose port names the wrapper
# shares. Its delays and derates belong to the block's inside and are left out.
set constraints {}
foreach line [read_lines $views/pdec_func.sdc] {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_load|set_case_analysis) } $line]} {
    append constraints $line\n
  }
}
set target [open $work/pdec_wrapper.sdc w]
puts -nonewline $target $constraints
set figures [read_lines $views/work/pdec_${corner}_ports.txt]
foreach line $figures {
  if {[lindex $line 0] ne "port"} continue
  lassign $line - name direction clock - setup_arrival - - hold_arrival -
  if {$direction eq "input"} {
    if {$setup_arrival ne "-"} {
      puts $target "set_input_delay -clock $clock -max $setup_arrival \[get_ports {$name}\]"
    }
    if {$hold_arrival ne "-"} {
      puts $target "set_input_delay -clock $clock -min $hold_arrival \[get_ports {$name}\]"
    }
  } else {
    puts $target "set_output_delay -clock $clock 0 \[get_ports {$name}\]"
  }
}
close $target
read_sdc $work/pdec_wrapper.sdc

# Inputs are compared by slack, with the block's arrival at the pin as the input delay.
# Outputs are compared by the arrival at the pin, against the block's required time.
proc group_of {name} {
  foreach {pattern group} {llr_ready llr_ready llr_* llr_inputs res_ready res_ready res_* res_outputs
    reg_ack reg_outputs reg_rdata* reg_outputs reg_* reg_inputs scan_in* scan_in scan_out* scan_out} {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return other
}

sta::worst_slack_cmd max
set results {}
set missing {}
set ports 0
foreach line $figures {
  if {[lindex $line 0] ne "port"} continue
  lassign $line - name direction clock block_setup setup_arrival setup_required block_hold hold_arrival hold_required
  set vertex [lindex [[sta::get_port_pin [get_ports $name]] vertices] 0]
  set group [group_of $name]
  incr ports
  dict update results $group values {
    dict incr values ports
  }
  foreach side {max min} block_slack [list $block_setup $block_hold] required [list $setup_required $hold_required] {
    if {$block_slack eq "-"} continue
    if {$direction eq "input"} {
      set slack [get_property [get_ports $name] slack_$side]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        lappend missing $name/$side
        continue
      }
    } else {
      set path [sta::vertex_worst_arrival_path $vertex $side]
      if {$path eq "NULL"} {
        lappend missing $name/$side
        continue
      }
      set arrival [sta::time_sta_ui [$path arrival]]
      set slack [expr {$side eq "max" ? $required - $arrival : $arrival - $required}]
    }
    dict update results $group values {
      dict lappend values $side [list $block_slack $slack]
    }
  }
}

# The model may be pessimistic, which is safe at the level above. Where it is optimistic,
# it hides a miss that the block's own timing shows.
puts "readback: Liberty pdec_$model against the block's own figures at $corner (ps)"
puts [format "%-12s %6s %9s %9s %9s %9s %11s %11s" group ports setup model hold model optimistic pessimistic]
set largest 0.0
dict for {group values} $results {
  set row [list $group [dict get $values ports]]
  set optimism 0.0
  set pessimism 0.0
  foreach side {max min} {
    if {![dict exists $values $side]} {
      lappend row - -
      continue
    }
    set block_worst 1e30
    set model_worst 1e30
    foreach pair [dict get $values $side] {
      lassign $pair block_slack slack
      set block_worst [expr {min($block_worst, $block_slack)}]
      set model_worst [expr {min($model_worst, $slack)}]
      set optimism [expr {max($optimism, $slack - $block_slack)}]
      set pessimism [expr {max($pessimism, $block_slack - $slack)}]
    }
    lappend row [format %.1f $block_worst] [format %.1f $model_worst]
  }
  lappend row [format %.1f $optimism] [format %.1f $pessimism]
  set largest [expr {max($largest, $optimism)}]
  puts [format "%-12s %6s %9s %9s %9s %9s %11s %11s" {*}$row]
}

set tolerance 5.0
set result [format "Liberty pdec_%s at %s: %d ports, model slack at most %.1f ps above the block's (limit %.1f)" \
  $model $corner $ports $largest $tolerance]
if {[llength $missing]} {
  refuse "$result; no path in the model at [llength $missing] ports: [lrange $missing 0 4]"
}
if {$largest > $tolerance} {
  refuse $result
}
puts "PASS  views_readback: $result"
