read_db $::env(FLOW_DIR)/4_place.odb
set block [ord::get_db_block]

# The clock nets have no tree yet, so global routing would refuse them. They are marked as
# special nets, which it leaves out, and the signal nets route as the route stage sets them.
set clocks 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {CLK wclk rclk GCLK}} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      $net setSpecial
      incr clocks
    }
  }
}
puts "congestion: $clocks clock nets left out"

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3-M7 0.25
global_route -congestion_iterations 8 -allow_congestion -verbose \
  -congestion_report_file $::env(FLOW_DIR)/4_congestion.rpt
