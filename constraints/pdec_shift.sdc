source /opt/signoff/sdc.tcl

# dclk, slowed to the shift rate
create_clock -name dclk -period 10000 [get_ports dclk]
set_clock_uncertainty -setup 30 [get_clocks dclk]
set_clock_uncertainty -hold 8 [get_clocks dclk]

# cfg_clk
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# scan shift: every scan flop takes its scan input and the clock gates are open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their delays get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# scan ports, south edge: chains 0 to 14 on dclk, chain 15 on cfg_clk
set dclk_outside [at_mean_arrival dclk]
set cfg_outside [at_mean_arrival cfg_clk]
set dclk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set dclk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$dclk_outside -max 2000 $dclk_scan_in
set_input_delay {*}$dclk_outside -min 0 $dclk_scan_in
set_output_delay {*}$dclk_outside -max 2000 $dclk_scan_out
set_output_delay {*}$dclk_outside -min 0 $dclk_scan_out
set_input_delay {*}$cfg_outside -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_outside -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[15]}]

# functional ports, held by the tester during shift
set dclk_inputs [get_ports {llr_valid llr_sop llr_desc[*] llr_data[*] res_ready}]
set_input_delay {*}$dclk_outside -max 2000 $dclk_inputs
set_input_delay {*}$dclk_outside -min 0 $dclk_inputs
set dclk_outputs [get_ports {llr_ready res_valid res_data[*]}]
set_output_delay {*}$dclk_outside -max 2000 $dclk_outputs
set_output_delay {*}$dclk_outside -min 0 $dclk_outputs
set cfg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$cfg_outside -max 2000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set cfg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$cfg_outside -max 2000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# The resets assert asynchronously at the pins. Bound the pin-to-register delay to one
# shift period and drop the hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {dclk_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {dclk_rst_n cfg_rst_n}]

# cfg_clk and dclk stay asynchronous in shift, and no chain crosses between them. The
# functional crossings keep the bound of the functional mode and drop the hold check.
set_max_delay 1017.2 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks dclk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks dclk]
set_max_delay 1017.2 -ignore_clock_latency -from [get_clocks dclk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks dclk] -to [get_clocks cfg_clk]
