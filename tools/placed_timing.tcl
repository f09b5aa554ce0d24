set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram/${macro}_slow_1p08V_125C.lib
}
read_db $::env(TIMING_ODB)
source $platform/setRC.tcl
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement

# SUMMARY
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
puts "violating setup endpoints: [sta::endpoint_violation_count max]"

# WORST PATHS BY GROUP
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -unique_paths_to_endpoint -format end
report_checks -path_delay max -digits 3 -fields {fanout cap slew}
