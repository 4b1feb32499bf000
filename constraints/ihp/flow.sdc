# times in ns, loads in pF
# layout only: the func constraints with scan_en free, so that shift paths and the change to capture get setup and hold repair

# main clock, 192 MHz
create_clock -name clk -period 5.208333 [get_ports clk]
set_clock_uncertainty -setup 0.156 [get_clocks clk]
set_clock_uncertainty -hold 0.050 [get_clocks clk]

# apb clock, 40 MHz, asynchronous to clk
create_clock -name pclk -period 25.0 [get_ports pclk]
set_clock_uncertainty -setup 0.156 [get_clocks pclk]
set_clock_uncertainty -hold 0.050 [get_clocks pclk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# test_mode is held in every sign-off mode (0 in func, 1 in shift), so layout holds it at 0, which keeps the clock gates on their enables, the synchronized resets acting and no test_mode path to pready or llr_ready
set_case_analysis 0 [get_ports test_mode]

# abutting neighbours
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set pclk_arrival [at_mean_arrival pclk]

# scan enable free, timed against the clock of each flop that it reaches
set_input_delay {*}$clk_arrival -max 2.084 [get_ports scan_en]
set_input_delay {*}$clk_arrival -min 0 [get_ports scan_en]
set_input_delay {*}$pclk_arrival -max 10.0 [get_ports scan_en] -add_delay
set_input_delay {*}$pclk_arrival -min 0 [get_ports scan_en] -add_delay
# scan_en follows the tester clock of each domain, so a delay given against one clock is not timed for setup into the other clock's flops, where the func periods give no real relation; hold stays, since the shift mode checks it with both clocks at one period
set_false_path -setup -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
# as above, from the pclk delay into the clk flops
set_false_path -setup -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]

# llr stream in
set llr_inputs [get_ports {llr_valid llr_a[*] llr_b[*] llr_erase_a llr_erase_b llr_last}]
set_input_delay {*}$clk_arrival -max 2.084 $llr_inputs
set_input_delay {*}$clk_arrival -min 0 $llr_inputs
set_output_delay {*}$clk_arrival -max 2.344 [get_ports llr_ready]
set_output_delay {*}$clk_arrival -min 0 [get_ports llr_ready]

# extrinsic out
set ext_outputs [get_ports {ext_valid ext_a[*] ext_b[*] ext_last ext_first}]
set_output_delay {*}$clk_arrival -max 2.344 $ext_outputs
set_output_delay {*}$clk_arrival -min 0 $ext_outputs
set_input_delay {*}$clk_arrival -max 2.084 [get_ports ext_ready]
set_input_delay {*}$clk_arrival -min 0 [get_ports ext_ready]

# mac out
set mac_outputs [get_ports {mac_valid mac_llr[*] mac_last mac_first}]
set_output_delay {*}$clk_arrival -max 2.344 $mac_outputs
set_output_delay {*}$clk_arrival -min 0 $mac_outputs
set_input_delay {*}$clk_arrival -max 2.084 [get_ports mac_ready]
set_input_delay {*}$clk_arrival -min 0 [get_ports mac_ready]

# scan chains 0 to 7, clk
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_arrival -max 2.084 $clk_scan_in
set_input_delay {*}$clk_arrival -min 0 $clk_scan_in
set_output_delay {*}$clk_arrival -max 2.344 $clk_scan_out
set_output_delay {*}$clk_arrival -min 0 $clk_scan_out

# apb
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$pclk_arrival -max 12.5 $apb_inputs
set_input_delay {*}$pclk_arrival -min 0 $apb_inputs
set_output_delay {*}$pclk_arrival -max 12.5 $apb_outputs
set_output_delay {*}$pclk_arrival -min 0 $apb_outputs

# scan chain 8, pclk
set_input_delay {*}$pclk_arrival -max 10.0 [get_ports {scan_in[8]}]
set_input_delay {*}$pclk_arrival -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$pclk_arrival -max 11.25 [get_ports {scan_out[8]}]
set_output_delay {*}$pclk_arrival -min 0 [get_ports {scan_out[8]}]

# configuration and status crossings, synchronizer first stages
set clk_first_stages [get_cells -hierarchical {*u_config_request_sync*first_stage* *u_status_acknowledge_sync*first_stage*}]
set pclk_first_stages [get_cells -hierarchical {*u_config_acknowledge_sync*first_stage* *u_configured_sync*first_stage* *u_status_request_sync*first_stage*}]
# the request and the status acknowledge enter two-flop synchronizers of clk. Half a clk period bounds them, because the status word and the rule for both resets together count this path (specification, Clock-domain crossings)
set_max_delay -ignore_clock_latency 2.604167 -from [get_clocks pclk] -to $clk_first_stages
# the clocks are asynchronous, so there is no hold relation and the synchronizer resolves the sampled edge
set_false_path -hold -from [get_clocks pclk] -to $clk_first_stages
# the acknowledge, the status request and the configured level enter two-flop synchronizers of pclk. No held word depends on when they arrive, so one pclk period bounds them
set_max_delay -ignore_clock_latency 25.0 -from [get_clocks clk] -to $pclk_first_stages
# the clocks are asynchronous, so there is no hold relation
set_false_path -hold -from [get_clocks clk] -to $pclk_first_stages

# configuration and status crossings, held data
set config_words [get_cells -hierarchical *u_config_sync*config_hold*]
set status_words [get_cells -hierarchical *u_config_sync*status_hold*]
# clk loads the configuration word two clk edges after the request reaches its synchronizer at the earliest, so one clk period bounds the word with both clocks' skew to spare
set_max_delay -ignore_clock_latency 5.208333 -from $config_words -to [get_clocks clk]
# the word is stable whenever clk loads it, so no hold relation applies
set_false_path -hold -from $config_words -to [get_clocks clk]
# clk may load the status word until three clk cycles after the acknowledge reaches its synchronizer, also after a clk reset has cleared the request, and pclk captures it one pclk cycle after raising the acknowledge. The word and the acknowledge therefore share one pclk period less three clk periods and both clocks' skew, which one clk period here and half a clk period for the acknowledge meet (specification, Clock-domain crossings)
set_max_delay -ignore_clock_latency 5.208333 -from $status_words -to [get_clocks pclk]
# the word is stable whenever pclk captures it, so no hold relation applies
set_false_path -hold -from $status_words -to [get_clocks pclk]

# resets, with the budgets of their interfaces so that every endpoint has a clock
set_input_delay {*}$clk_arrival -max 2.084 [get_ports rst_n]
set_input_delay {*}$clk_arrival -min 0 [get_ports rst_n]
set_input_delay {*}$pclk_arrival -max 12.5 [get_ports presetn]
set_input_delay {*}$pclk_arrival -min 0 [get_ports presetn]
# rst_n is asynchronous at the pin and reaches only the first flop of the clk reset synchronizer, so that path is bounded to one clk period and not timed as a transfer
set_max_delay -ignore_clock_latency 5.208333 -from [get_ports rst_n]
# an asynchronous pin has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous at the pin and reaches only the first flop of the pclk reset synchronizer. The bound is its input delay and 2.5 ns more for the pclk arrival and the path, which the rule for both resets together allows for (specification, Resets)
set_max_delay -ignore_clock_latency 15.0 -from [get_ports presetn]
# an asynchronous pin has no hold relation to pclk
set_false_path -hold -from [get_ports presetn]
