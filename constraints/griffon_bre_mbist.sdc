# CLOCKS
create_clock -name clk -period 7.299 [get_ports clk]
create_clock -name ctl_clk -period 20.0 [get_ports ctl_clk]

# MODE
# Memory BIST runs at speed with scan off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports mbist_en]

# PORT BUDGETS
set main_input_delay 2.9
set main_output_delay 3.3
set control_input_delay 11.0
set control_output_delay 11.0

source [file join [file dirname [info script]] griffon_bre_interface.sdc]
