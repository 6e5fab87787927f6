source /opt/signoff/sdc.tcl

# dclk
create_clock -name dclk -period 1017.2 [get_ports dclk]
set_clock_uncertainty -setup 30 [get_clocks dclk]
set_clock_uncertainty -hold 8 [get_clocks dclk]

# cfg_clk
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# functional mode: scan shift and the test bypasses are off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their delays get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# llr input, west edge
set dclk_outside [at_mean_arrival dclk]
set llr_inputs [get_ports {llr_valid llr_sop llr_desc[*] llr_data[*]}]
set_input_delay {*}$dclk_outside -max 410 $llr_inputs
set_input_delay {*}$dclk_outside -min 0 $llr_inputs
set_output_delay {*}$dclk_outside -max 410 [get_ports llr_ready]
set_output_delay {*}$dclk_outside -min 0 [get_ports llr_ready]

# result output, east edge
set_input_delay {*}$dclk_outside -max 460 [get_ports res_ready]
set_input_delay {*}$dclk_outside -min 0 [get_ports res_ready]
set res_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$dclk_outside -max 460 $res_outputs
set_output_delay {*}$dclk_outside -min 0 $res_outputs

# register port, north edge
set cfg_outside [at_mean_arrival cfg_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$cfg_outside -max 4000 $reg_inputs
set_input_delay {*}$cfg_outside -min 0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$cfg_outside -max 4000 $reg_outputs
set_output_delay {*}$cfg_outside -min 0 $reg_outputs

# scan ports, south edge: chains 0 to 14 on dclk, chain 15 on cfg_clk
set dclk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set dclk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$dclk_outside -max 500 $dclk_scan_in
set_input_delay {*}$dclk_outside -min 0 $dclk_scan_in
set_output_delay {*}$dclk_outside -max 500 $dclk_scan_out
set_output_delay {*}$dclk_outside -min 0 $dclk_scan_out
set_input_delay {*}$cfg_outside -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_outside -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[15]}]

# The resets assert asynchronously at the pins and reach only the reset synchronisers,
# which release them on their own clock. Bound the pin-to-synchroniser delay to one
# dclk period and drop the hold check.
set_max_delay 1017.2 -ignore_clock_latency -from [get_ports {dclk_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {dclk_rst_n cfg_rst_n}]

# cfg_clk and dclk are asynchronous. Every crossing is either a two-flop synchroniser or
# data held stable by a four-phase handshake until the synchronised request is seen, so
# the data delay is bounded to one dclk period and the hold check is dropped.
set_max_delay 1017.2 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks dclk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks dclk]
set_max_delay 1017.2 -ignore_clock_latency -from [get_clocks dclk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks dclk] -to [get_clocks cfg_clk]
