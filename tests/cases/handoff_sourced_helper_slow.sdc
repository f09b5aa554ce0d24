create_clock -name clk -period 7.299 [get_ports {clk}]
source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set_input_delay {*}$main_clock -max 2.9 [get_ports {smp_i[*]}]
