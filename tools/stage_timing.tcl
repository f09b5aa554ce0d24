set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram/${macro}_slow_1p08V_125C.lib
}
read_db $::env(TIMING_ODB)
source $platform/setRC.tcl

# A database with a built tree is timed with propagated clocks and port budgets at the
# registers' mean clock arrival, as the mode's SDC asks once clock_tree_built is set.
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc $::env(TIMING_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global routes"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}

# SUMMARY
puts "clock tree built: $::clock_tree_built, parasitics from $parasitics"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
puts "violating setup endpoints: [sta::endpoint_violation_count max]"
puts "violating hold endpoints: [sta::endpoint_violation_count min]"

# WORST PATHS BY GROUP
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -unique_paths_to_endpoint -format end
report_checks -path_delay max -digits 3 -fields {fanout cap slew}
report_checks -path_delay min -digits 3
