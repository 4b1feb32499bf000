# times in ps, loads in fF

# scan shift, 100 MHz on both clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 31 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 31 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# clock gates open and synchronized resets released, with scan_en free so that the change between shift and capture is timed
set_case_analysis 1 [get_ports test_mode]

# abutting neighbours
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set pclk_arrival [at_mean_arrival pclk]

# llr stream, extrinsic and mac, scan chains 0 to 7
set clk_inputs [get_ports {llr_valid llr_a[*] llr_b[*] llr_erase_a llr_erase_b llr_last ext_ready mac_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_outputs [get_ports {llr_ready ext_valid ext_a[*] ext_b[*] ext_last ext_first mac_valid mac_llr[*] mac_last mac_first scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_arrival -max 4000 $clk_inputs
set_input_delay {*}$clk_arrival -min 0 $clk_inputs
set_output_delay {*}$clk_arrival -max 4500 $clk_outputs
set_output_delay {*}$clk_arrival -min 0 $clk_outputs

# apb, scan chain 8
set pclk_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*] scan_in[8]}]
set pclk_outputs [get_ports {prdata[*] pready pslverr scan_out[8]}]
set_input_delay {*}$pclk_arrival -max 4000 $pclk_inputs
set_input_delay {*}$pclk_arrival -min 0 $pclk_inputs
set_output_delay {*}$pclk_arrival -max 4500 $pclk_outputs
set_output_delay {*}$pclk_arrival -min 0 $pclk_outputs

# scan enable, to the flops of both clocks
set_input_delay {*}$clk_arrival -max 4000 [get_ports scan_en]
set_input_delay {*}$clk_arrival -min 0 [get_ports scan_en]
set_input_delay {*}$pclk_arrival -max 4000 [get_ports scan_en] -add_delay
set_input_delay {*}$pclk_arrival -min 0 [get_ports scan_en] -add_delay

# configuration and status crossings, synchronizer first stages
set clk_first_stages [get_cells -hierarchical {*u_config_request_sync*first_stage* *u_status_acknowledge_sync*first_stage*}]
set pclk_first_stages [get_cells -hierarchical {*u_config_acknowledge_sync*first_stage* *u_configured_sync*first_stage* *u_status_request_sync*first_stage*}]
# the request and the status acknowledge enter two-flop synchronizers of clk. The tester steps both clocks at one period, so a flag gets one shift period less 500 ps for the difference of the two clocks' insertion
set_max_delay -ignore_clock_latency 9500 -from [get_clocks pclk] -to $clk_first_stages
# the clocks are asynchronous, so there is no hold relation and the synchronizer resolves the sampled edge
set_false_path -hold -from [get_clocks pclk] -to $clk_first_stages
# the acknowledge, the status request and the configured level enter two-flop synchronizers of pclk. The tester steps both clocks at one period, so a flag gets one shift period less 500 ps for the difference of the two clocks' insertion
set_max_delay -ignore_clock_latency 9500 -from [get_clocks clk] -to $pclk_first_stages
# the clocks are asynchronous, so there is no hold relation
set_false_path -hold -from [get_clocks clk] -to $pclk_first_stages

# configuration and status crossings, held data
set config_words [get_cells -hierarchical *u_config_sync*config_hold*]
set status_words [get_cells -hierarchical *u_config_sync*status_hold*]
# the tester steps both clocks at one period and scan can load the handshake in any state, so the configuration word gets one shift period less 500 ps for the difference of the two clocks' insertion
set_max_delay -ignore_clock_latency 9500 -from $config_words -to [get_clocks clk]
# the word is stable whenever clk loads it, so no hold relation applies
set_false_path -hold -from $config_words -to [get_clocks clk]
# the tester steps both clocks at one period and scan can load the handshake in any state, so the status word gets one shift period less 500 ps for the difference of the two clocks' insertion
set_max_delay -ignore_clock_latency 9500 -from $status_words -to [get_clocks pclk]
# the word is stable whenever pclk captures it, so no hold relation applies
set_false_path -hold -from $status_words -to [get_clocks pclk]

# resets, with the budgets of their interfaces so that every endpoint has a clock
set_input_delay {*}$clk_arrival -max 4000 [get_ports rst_n]
set_input_delay {*}$clk_arrival -min 0 [get_ports rst_n]
set_input_delay {*}$pclk_arrival -max 4000 [get_ports presetn]
set_input_delay {*}$pclk_arrival -min 0 [get_ports presetn]
# rst_n is asynchronous at the pin and reaches only the first flop of the clk reset synchronizer, so that path is bounded to one shift period and not timed as a transfer
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]
# an asynchronous pin has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous at the pin and reaches only the first flop of the pclk reset synchronizer, so that path is bounded to one shift period and not timed as a transfer
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
# an asynchronous pin has no hold relation to pclk
set_false_path -hold -from [get_ports presetn]
