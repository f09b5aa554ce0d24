source [file join [file dirname [info script]] long_nets.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]

# GATED BRANCHES
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/griffon_bre_flow.sdc
for {set round 1} {$round <= 4} {incr round} {
  global_route -start_incremental
  set delayed [delay_gated_branches]
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  if {![llength $delayed]} break
  puts "Round $round: a buffer in front of [join $delayed {, }]"
}

# LONG NETS
# Sign-off extracts the slow corner with 12% more wire capacitance than the extraction's
# nominal, and global routes estimate the long nets about a tenth below the extraction, so
# the nets are judged here on capacitance a quarter heavier than the platform's.
scale_wire_capacitance 1.25
estimate_parasitics -global_routing
puts "Pins over the slew limit [sta::max_slew_violation_count], over the capacitance limit [sta::max_capacitance_violation_count]"

global_route -start_incremental
buffer_long_nets
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_long_nets.rpt

estimate_parasitics -global_routing
puts "Pins over the slew limit [sta::max_slew_violation_count], over the capacitance limit [sta::max_capacitance_violation_count]"
report_check_types -max_slew -max_capacitance -violators
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
