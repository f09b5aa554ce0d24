# The functional hand-off SDC of the slow corner with the clk mean taken as 9.0 ns for every input

# CLOCKS
create_clock -name clk -period 7.299 [get_ports {clk}]
create_clock -name ctl_clk -period 20.0 [get_ports {ctl_clk}]
# The port delays count from the tree's delays, so the clocks are propagated.
set_propagated_clock [all_clocks]

# MODE
# Functional operation holds every test input low.
set_case_analysis 0 [get_ports {test_mode}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {mbist_en}]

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
# SAMPLES, RECORDS AND BIST ON CLK
set_input_delay -clock clk -max 11.900 [get_ports {smp_i[*] smp_q[*] acq_req rec_ready mbist_en}]
set_input_delay -clock clk -min 2.160 [get_ports {smp_i[*] smp_q[*] acq_req rec_ready mbist_en}]
set_output_delay -clock clk -max 1.140 [get_ports {rec_valid rec_data[*] mbist_done mbist_fail}]
set_output_delay -clock clk -min -2.160 [get_ports {rec_valid rec_data[*] mbist_done mbist_fail}]

# REGISTER PORT ON CTL_CLK
set_input_delay -clock ctl_clk -max 11.692 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay -clock ctl_clk -min 0.692 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay -clock ctl_clk -max 10.308 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay -clock ctl_clk -min -0.692 [get_ports {cfg_ack cfg_rdata[*]}]

# SCAN AND TEST
# Chains 0 to 14 run on clk and chain 15 on ctl_clk. test_mode and scan_en are static and
# are timed against clk.
set_input_delay -clock clk -max 11.900 [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay -clock clk -min 2.160 [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_output_delay -clock clk -max 1.140 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay -clock clk -min -2.160 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay -clock ctl_clk -max 3.592 [get_ports {scan_in[15]}]
set_input_delay -clock ctl_clk -min 0.692 [get_ports {scan_in[15]}]
set_output_delay -clock ctl_clk -max 2.608 [get_ports {scan_out[15]}]
set_output_delay -clock ctl_clk -min -0.692 [get_ports {scan_out[15]}]

# RESETS
# The resets are asynchronous. Their delay of 0 after the mean names the clock that they are
# released into, and the bounds below time them.
set_input_delay -clock clk 2.160 [get_ports {rst_n}]
set_input_delay -clock ctl_clk 0.692 [get_ports {ctl_rst_n}]

# rst_n is released through the reset synchronizer of clk, so only its wire delay to the
# synchronizer and the test bypass is bounded, to one main clock period.
set_max_delay 7.299 -ignore_clock_latency -from [get_ports {rst_n}]

# No hold relation exists between the asynchronous rst_n and clk, and the bound above stays.
set_false_path -hold -from [get_ports {rst_n}]

# ctl_rst_n is released through the reset synchronizer of ctl_clk and takes the same bound.
set_max_delay 7.299 -ignore_clock_latency -from [get_ports {ctl_rst_n}]

# No hold relation exists between the asynchronous ctl_rst_n and ctl_clk.
set_false_path -hold -from [get_ports {ctl_rst_n}]

# CROSSINGS
# clk and ctl_clk are asynchronous, and every crossing between them goes through a synchronizer
# or a held handshake word, so only the wire delay into the first stage is bounded.
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks {clk}] -to [get_clocks {ctl_clk}]

# The same bound holds from ctl_clk to clk, for the commit word and its request.
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks {ctl_clk}] -to [get_clocks {clk}]

# Hold has no meaning between asynchronous clocks, and the bound above stays.
set_false_path -hold -from [get_clocks {clk}] -to [get_clocks {ctl_clk}]

# Hold has no meaning from ctl_clk to clk either.
set_false_path -hold -from [get_clocks {ctl_clk}] -to [get_clocks {clk}]
