# GATED BRANCHES
# The tree builder hangs each clock gate on the tree that serves no registers, which has
# fewer levels than the register tree, and balances its branch only coarsely. In run base
# the fine estimator's 799 registers arrived 0.32 ns before the registers' mean once
# extracted, and set the early end of the skew. Placement estimates, which know no detour
# of the register tree's trunk, showed them late, so the branches are balanced on global
# routes. Buffers go in front of a gate, one a round, until its
# registers' mean lies within 60 ps of the mean of all registers.
proc clock_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [clock_arrival $pin]}] }
  expr {$total / [llength $pins]}
}

proc gated_registers {gate} {
  set registers {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match sg13g2_buf_* [$master getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers [sta::find_pin [$iterm getName]]
      }
    }
  }
  return $registers
}

# One round: a buffer in front of each gate whose registers lead the mean. Returns the
# gates that were given one.
proc delay_gated_branches {} {
  set block [ord::get_db_block]
  set mean [mean_arrival [all_registers -clock [get_clocks clk] -clock_pins]]
  set delayed {}
  foreach gate [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} continue
    set gated [gated_registers $gate]
    if {![llength $gated]} continue
    set lead [expr {$mean - [mean_arrival $gated]}]
    puts [format "%s: %d registers, %.3f ns before the registers' mean" [$gate getName] [llength $gated] $lead]
    if {$lead < 0.06} continue
    lassign [$gate getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [sta::find_pin [$gate getName]/CLK] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name gate_delay -net_name gate_delay
    lappend delayed [$gate getName]
  }
  return $delayed
}
