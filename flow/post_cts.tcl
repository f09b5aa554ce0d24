# SRAM CLOCK PINS
# Each macro joins the input net of the nearest leaf buffer of the register tree.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_clk_regs [$inst getName]]} { lappend leaves $inst }
}
if {![llength $leaves]} { error "no leaf buffer of the register tree found" }
foreach name $::sram_clock_pins {
  set macro [$block findInst $name]
  set pin [$macro findITerm A_CLK]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $leaf
    }
  }
  set net [[$nearest findITerm A] getNet]
  $pin connect $net
  puts [format "%s clocked from %s, %.0f um from its clock pin" $name [$net getName] [ord::dbu_to_microns $best_distance]]
}

# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival, which exists only now that the
# tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/griffon_bre_flow.sdc
estimate_parasitics -placement
repair_timing_helper

# REBUFFER CHAINS
# The first repair strings rebuffer cells in series on some side paths, up to 42 buf_1 and
# 4.6 ns on one CORDIC input, and then fails on them. Every rebuffer cell that drives or is
# driven by another is removed, and a second repair buffers those nets afresh.
set chained {}
foreach inst [$block getInsts] {
  if {![string match *rebuffer* [$inst getName]]} continue
  set neighbours {}
  foreach iterm [concat [[[$inst findITerm A] getNet] getITerms] [[[$inst findITerm X] getNet] getITerms]] {
    if {[$iterm getInst] ne $inst} { lappend neighbours [[$iterm getInst] getName] }
  }
  if {[llength [lsearch -all -glob $neighbours *rebuffer*]]} { lappend chained [$inst getName] }
}
puts "Removing [llength $chained] chained rebuffer cells"
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing_helper
}
detailed_placement
