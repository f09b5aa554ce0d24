# ANTENNAS
# The long nets that were buffered again can break the antenna rule once more, so diodes and
# a further route follow until the check is clean. This step runs in a session of its own on
# the rerouted database. In the routing session, repair_antennas routes the diode nets again
# globally against the reduced capacity and stops on GRT-0232.
set route_arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {$::env(ECO_STEP) eq "antennas"} {
  read_db $::env(RESULTS_DIR)/5_4_eco_route.odb
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route {*}$route_arguments
    incr antenna_rounds
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

  # FILL AND SUPPLIES
  filler_placement $::env(FILL_CELLS)
  global_connect
  source [file join [file dirname [info script]] bridge_conflicts.tcl]
  check_placement -verbose
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}

# ROUTED DATABASE
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_SOURCE)/6_final.odb
read_sdc $::env(ECO_SOURCE)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# Each corner takes the extraction scaled to its own wire capacitance, as sign-off reads it
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
}

# The counts crash the timer unless the reports before them have brought it up to date
proc report_violations {} {
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout
  puts "Endpoints failing setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
  puts "Pins over the slew limit [sta::max_slew_violation_count], over the capacitance limit [sta::max_capacitance_violation_count], over the fanout limit [sta::max_fanout_violation_count]"
}

report_violations

# NETLIST BEFORE REPAIR
set block [ord::get_db_block]
remove_fillers
set masters {}
set locations {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { $iterm getName }]
}

set pins_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# REPAIR
# The resizer estimates each net that it changes from placement, while the others keep their
# extracted parasitics. Placement estimates gave two thirds of the extracted wire capacitance
# on the long nets of this block, so the wire is set 1.5 times heavier than the platform's.
est::set_parasitics_src placement
set_wire_rc -signal -resistance 3.1e-3 -capacitance 2.6e-4

# Flops and latches keep their size, so that no leaf net of the clock tree is routed again
set_dont_use {sg13g2_*df* sg13g2_dlh* sg13g2_dll*}

global_route -start_incremental
# The gated branches are balanced at global route only. Here the balancing put a buf_16 in
# front of fine_est's clock gate in run release-1.1 and its repair counted the branch
# 0.135 ns later, but once extracted the branch arrived as before: the gate's delay fell from
# 0.354 to 0.192 ns behind the buffer's sharper edge, which took 0.164 ns. The setup repair
# then passed a path into that branch that sign-off failed by 0.036 ns (trial eco-a).
source [file join [file dirname [info script]] long_nets.tcl]
buffer_long_nets

# The margins cover the nets that repair creates, which are timed from estimates until the
# next extraction. On run b6 the heavier wire flattered hold, and the SRAM address pins of
# branch 4 extracted 85 ps below what the repair saw, so hold takes a margin of 120 ps.
repair_design -slew_margin 10 -cap_margin 10 -verbose
# Removing a buffer here leaves a pin without a global route segment (GRT-0703 on the
# b6 successor), so setup repair only sizes, swaps and adds cells.
# Setup is repaired with test_mode and scan_en held at 0, as the func and mbist modes hold
# them (mbist_en stays free, so that both modes' paths are seen). In the flow's SDC, where
# both are free so that hold repair sees the shift paths, setup repair spends itself on
# recovery paths from the test_mode input through the reset bypass, which no mode times since
# each holds test_mode constant: in the ECO of run release-1.1 it stopped at -0.259 ns on
# history/next_valid[0]'s reset pin and ended at -1.156 ns on record_link's, and sign-off
# then found a func path of -0.033 ns (search_ctrl/cancel to fine_est.read_stage/next_addr[7],
# behind a buf_2 driving 150 fF). Hold is repaired with both free again.
set mode_ports [get_ports {test_mode scan_en}]
set_case_analysis 0 $mode_ports
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -verbose
puts "Functional modes after setup repair"
report_violations
# In the shift mode's case analysis (test_mode and scan_en at 1, mbist_en at 0) rst_n and
# ctl_rst_n reach every reset pin through the bypass, within one clock period of the pin.
# The repair above holds test_mode at 0 and never sees those paths: in the first ECO rounds
# of run release-1.3, chains of buf_1 fanout buffers on the clk reset net left them at
# -1.116 ns in sign-off's shift mode at slow.
set_case_analysis 1 $mode_ports
set_case_analysis 0 [get_ports mbist_en]
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -verbose
puts "Shift mode after setup repair"
report_violations
unset_case_analysis [get_ports {test_mode scan_en mbist_en}]
repair_timing -hold -hold_margin 0.12 -verbose

# FANOUT
# repair_design leaves the bit-mask nets of the history SRAMs at a fanout of 26, so each net
# over the limit is split into groups of neighboring loads, each behind a buffer of its own.
# Nets of tie cells stay as they are, because the timer sees no fanout on a constant.
set fanout_limit 8
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set loads {}
  set tied 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [$master getName]]} {
      set tied 1
    }
    if {[$iterm isInputSignal] && [$master getName] ne "sg13g2_antennanp"} {
      lappend loads [list [lindex [$iterm getAvgXY] 1] $iterm]
    }
  }
  if {$tied || [llength $loads] <= $fanout_limit} continue
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set pins {}
    foreach load [lrange $loads $first [expr {$first + $size - 1}]] {
      lappend pins [sta::find_pin [[lindex $load 1] getName]]
    }
    # Without names of its own, insert_buffer crashes on this hierarchy
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -buffer_name eco_fanout -net_name eco_fanout
  }
  puts "Split the [llength $loads] loads of [$net getName] over $groups buffers"
}

report_violations

# CLOCK SINKS ON TRUNK NETS
# A register clocked from a net that also drives leaf buffers can see that net's slow edge
# far from its driver. In run release-1.5 branch 0's derotator.partial_sum_i[10] hung on
# such a net 336 um from its buf_16, with 186 ps at slow and 155 ps at the typical corner,
# over the 150 ps that sign-off allows at a clock pin there. The other 42 registers on
# trunk nets had at most 104 ps at slow. A register over 120 ps at slow moves to the nearest
# leaf buffer that the same net drives, one buffer later like the registers around it. Its
# timing is seen from the next extraction on.
set clock_slew_limit 0.120
foreach inst [$block getInsts] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set trunk [$clock_pin getNet]
  set location [$inst getLocation]
  set nearest NULL
  set nearest_distance 0
  foreach iterm [$trunk getITerms] {
    set leaf [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match clkbuf_* [$leaf getName]]} continue
    set leaf_location [$leaf getLocation]
    set distance [expr {abs([lindex $leaf_location 0] - [lindex $location 0]) + abs([lindex $leaf_location 1] - [lindex $location 1])}]
    if {$nearest eq "NULL" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq "NULL" || [get_property [sta::find_pin [$clock_pin getName]] slew_max] <= $clock_slew_limit} continue
  set leaf_net [[$nearest findITerm X] getNet]
  $clock_pin disconnect
  $clock_pin connect $leaf_net
  puts [format "Clock pin of %s moved from %s to %s, %.1f um away" [$inst getName] [$trunk getName] [$leaf_net getName] [ord::dbu_to_microns $nearest_distance]]
}

# LEGALIZATION
# Every cell that repair left as it was is locked, so that only new and resized cells move
# and the routing of the rest stays valid. A resized output buffer is fixed beside its pin,
# so it is released for this legalization and fixed again where it lands.
set changed {}
set released {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
    if {[$inst getPlacementStatus] eq "FIRM" && ![$inst isDoNotTouch]} {
      $inst setPlacementStatus PLACED
      lappend released $inst
    }
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "[dict size $changed] new or resized cells, [llength $released] of them fixed before"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst $released {
  $inst setPlacementStatus FIRM
}
check_placement -verbose

# STALE WIRES
# A net is routed again when its pins changed or one of its cells was resized or moved.
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set rerouted $name $net
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    if {[dict exists $changed $inst_name] || [dict get $locations $inst_name] ne [$inst getLocation]} {
      dict set rerouted $name $net
      break
    }
  }
}
puts "[dict size $rerouted] nets to route again"
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# GLOBAL ROUTES
# The routed wires of the untouched nets count as blockages here, so the global router sees
# half of the flow's capacity and spends its congestion iterations in vain. The detailed
# router resolves what overflow remains.
global_route -end_incremental -allow_congestion -congestion_iterations 2 -verbose

# DETAILED ROUTING
detailed_route {*}$route_arguments

write_db $::env(RESULTS_DIR)/5_4_eco_route.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

