# A name in the constraints that matches nothing stops the stage.
if {[info commands sta::sta_warn_only] eq ""} {
  rename sta::sta_warn sta::sta_warn_only
  proc sta::sta_warn {id message} {
    if {$id in {349 351 353 354 355 356 357 361 363 366}} {
      error "constraints: $message"
    }
    sta::sta_warn_only $id $message
  }
}
read_sdc constraints/pdec_func.sdc

# Sign-off holds scan_en by case analysis in each mode, which leaves its 14,000 loads
# unbuffered in the flow. The flow times it instead as in shift, held for ten dclk cycles,
# so that repair builds its tree and the shift paths get hold repair.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock dclk 0 [get_ports scan_en]
set_multicycle_path 10 -setup -from [get_ports scan_en]

# The tester moves scan_en only while the clocks are held, so its hold check would only put
# delay buffers into the enable's tree.
set_false_path -hold -from [get_ports scan_en]
