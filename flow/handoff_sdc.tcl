set mode $::env(MODE)
set views $::env(FLOW_DIR)/views
file mkdir $views/work

read_db $::env(FLOW_DIR)/final.odb
set corners {SS}
source flow/views.tcl
read_spef $views/pdec_SS.spef

# The port delays count from the register nearest the mean clock arrival. write_sdc keeps
# that register's clock pin as each delay's -reference_pin, so the file reads without the
# support script that chose it.
set ::clock_tree_built 1
read_sdc constraints/pdec_$mode.sdc
write_sdc -no_timestamp $views/pdec_$mode.sdc

set source [open $views/pdec_$mode.sdc]
set text [read $source]
close $source
if {[regexp -line {^\s*source\s|at_mean_arrival|mean_clock_arrival} $text line]} {
  error "handoff: $views/pdec_$mode.sdc still needs the support script: $line"
}

# worst slack at SS for the read-back
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set figures [open $views/work/pdec_${mode}_slack.txt w]
puts $figures [format "setup %.2f hold %.2f" $setup $hold]
close $figures
puts [format "handoff: %s at SS, worst setup slack %.1f ps, worst hold slack %.1f ps" $mode $setup $hold]
