# CLOCK UNCERTAINTY
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# OCV DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port delays count from the mean clock arrival at the block's registers, because the chip
# balances the neighbours' clocks to it.
source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set control_clock [at_mean_arrival ctl_clk]

# SAMPLES, RECORDS AND BIST ON CLK
set main_inputs [get_ports {smp_i[*] smp_q[*] acq_req rec_ready mbist_en}]
set main_outputs [get_ports {rec_valid rec_data[*] mbist_done mbist_fail}]
set_input_delay {*}$main_clock -max $main_input_delay $main_inputs
set_input_delay {*}$main_clock -min 0.0 $main_inputs
set_output_delay {*}$main_clock -max $main_output_delay $main_outputs
set_output_delay {*}$main_clock -min 0.0 $main_outputs

# REGISTER PORT ON CTL_CLK
set control_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set control_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$control_clock -max $control_input_delay $control_inputs
set_input_delay {*}$control_clock -min 0.0 $control_inputs
set_output_delay {*}$control_clock -max $control_output_delay $control_outputs
set_output_delay {*}$control_clock -min 0.0 $control_outputs

# SCAN AND TEST
# Chains 0 to 14 run on clk and chain 15 on ctl_clk. test_mode and scan_en are static and
# are timed against clk.
set main_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set main_scan_inputs [get_ports [concat test_mode scan_en [lmap chain $main_chains {format {scan_in[%d]} $chain}]]]
set main_scan_outputs [get_ports [lmap chain $main_chains {format {scan_out[%d]} $chain}]]
set control_scan_inputs [get_ports {scan_in[15]}]
set control_scan_outputs [get_ports {scan_out[15]}]
set_input_delay {*}$main_clock -max $main_input_delay $main_scan_inputs
set_input_delay {*}$main_clock -min 0.0 $main_scan_inputs
set_output_delay {*}$main_clock -max $main_output_delay $main_scan_outputs
set_output_delay {*}$main_clock -min 0.0 $main_scan_outputs
set_input_delay {*}$control_clock -max $main_input_delay $control_scan_inputs
set_input_delay {*}$control_clock -min 0.0 $control_scan_inputs
set_output_delay {*}$control_clock -max $main_output_delay $control_scan_outputs
set_output_delay {*}$control_clock -min 0.0 $control_scan_outputs

# RESETS
# The resets are asynchronous. Their delay of 0 after the mean names the clock that they are
# released into, and the bounds below time them.
set_input_delay {*}$main_clock 0.0 [get_ports rst_n]
set_input_delay {*}$control_clock 0.0 [get_ports ctl_rst_n]
# rst_n is released through the reset synchronizer of clk, so only its wire delay to the
# synchronizer and the test bypass is bounded, to one main clock period.
set_max_delay 7.299 -ignore_clock_latency -from [get_ports rst_n]
# No hold relation exists between the asynchronous rst_n and clk, and the bound above stays.
set_false_path -hold -from [get_ports rst_n]
# ctl_rst_n is released through the reset synchronizer of ctl_clk and takes the same bound.
set_max_delay 7.299 -ignore_clock_latency -from [get_ports ctl_rst_n]
# No hold relation exists between the asynchronous ctl_rst_n and ctl_clk.
set_false_path -hold -from [get_ports ctl_rst_n]

# CROSSINGS
# clk and ctl_clk are asynchronous, and every crossing between them goes through a synchronizer
# or a held handshake word, so only the wire delay into the first stage is bounded. The clk
# reset that clears the committed-set flag does so only while the ctl_clk domain is in reset.
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ctl_clk]
# The same bound holds from ctl_clk to clk, for the commit word and its request.
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks, and the bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctl_clk]
# Hold has no meaning from ctl_clk to clk either.
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks clk]
