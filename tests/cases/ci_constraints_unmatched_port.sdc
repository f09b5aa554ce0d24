create_clock -name clk -period 7.299 [get_ports clk]
set_input_delay -clock clk -max 2.9 [get_ports smp_x]
