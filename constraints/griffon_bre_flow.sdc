# CLOCKS
create_clock -name clk -period 7.299 [get_ports clk]
create_clock -name ctl_clk -period 20.0 [get_ports ctl_clk]

# MODE
# test_mode, scan_en and mbist_en stay free here, so that the flow repairs shift and BIST paths
# along with the functional ones. The mode files hold them by case analysis for sign-off.

# PORT BUDGETS
set main_input_delay 2.9
set main_output_delay 3.3
set control_input_delay 11.0
set control_output_delay 11.0

# The flow reads a copy of this file from its results folder, so the shared part is found
# through the environment.
source $::env(CONSTRAINTS_DIR)/griffon_bre_interface.sdc
