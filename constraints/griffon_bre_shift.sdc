# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ctl_clk -period 40.0 [get_ports ctl_clk]

# MODE
# Scan shift bypasses the reset synchronizers and keeps memory BIST off.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]

# PORT BUDGETS
# The tester gives every port 30% of the shift period.
set main_input_delay 12.0
set main_output_delay 12.0
set control_input_delay 12.0
set control_output_delay 12.0

source [file join [file dirname [info script]] griffon_bre_interface.sdc]
