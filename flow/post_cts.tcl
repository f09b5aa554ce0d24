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

# BUFFERS ACROSS A COLUMN
# The tree builder places a branch point at the centre of its region whatever lies there,
# and where that centre falls on a buffer column, legalization moves the buffer to one side.
# A buffer left on the far side of the column from all its loads drives a net that runs
# round the column's end: in run base, clkbuf_8_22__f_clk_regs drove 1.6 mm of wire to four
# leaf buffers, which made branch 2's registers 0.28 ns later than the mean. Such a buffer
# is moved to the centre of its loads, so that only its input net crosses the column.
set columns {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_1P_256x48* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend columns [list [$box xMin] [$box xMax]]
}

proc beyond_column {x load_xs columns} {
  foreach column $columns {
    lassign $column west east
    set across 0
    foreach load_x $load_xs {
      if {($x < $west && $load_x > $east) || ($x > $east && $load_x < $west)} { incr across }
    }
    if {$across == [llength $load_xs]} { return 1 }
  }
  return 0
}

set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] && ![string match *delaybuf_* [$inst getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set load_xs {}
  set load_ys {}
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend load_xs $x
    lappend load_ys $y
  }
  if {![llength $load_xs]} continue
  lassign [$inst getLocation] x y
  if {![beyond_column $x $load_xs $columns]} continue
  set centre_x [expr {round([tcl::mathop::+ {*}$load_xs] / double([llength $load_xs]))}]
  set centre_y [expr {round([tcl::mathop::+ {*}$load_ys] / double([llength $load_ys]))}]
  $inst setLocation $centre_x $centre_y
  incr moved
  puts [format "Moved %s from (%.1f, %.1f) to the centre of its %d loads (%.1f, %.1f)" [$inst getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $load_xs] \
    [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]]
}
puts "Moved $moved clock buffers to the side of their loads"

# CLOCK BUFFERS AT THE PINS
# The tree builder puts its root buffer among the sinks, so a clock pin drives the wire to
# it: in trial spares-b, clk saw 149.1 fF (two buf_16 inputs, the farther 880 um away) and
# ctl_clk 61.2 fF. A buf_8 on the free site nearest each clock pin now takes the port's
# loads, so that the pin sees its input and a short stub. Every register of that clock lies
# behind it alike, so it adds to the insertion delay and nothing to the skew. It is fixed,
# and neither it nor the pin's net is repaired.
# The SRAM clock pins joined their nets and the buffers moved in the database alone, which
# leaves the estimated parasitics stale, and insert_buffer stops on that (EST-0104).
estimate_parasitics -placement
source [file join [file dirname [info script]] free_sites.tcl]
take_sites PLACED
foreach port {clk ctl_clk} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] { sta::find_pin [$iterm getName] }]
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name ${port}_pin_buffer -net_name ${port}_pin_tree
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} { error "$port drives [llength $iterms] pins after its pin buffer went in" }
  set buffer [[lindex $iterms 0] getInst]
  set distance [place_near $buffer $pin_x $pin_y]
  # The supplies are joined first, since global_connect leaves a dont_touch cell alone
  global_connect
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  [[$buffer findITerm X] getNet] setSigType CLOCK
  puts [format "%s drives %d loads through %s, %.1f um from its pin" $port [llength $loads] [$buffer getName] [ord::dbu_to_microns $distance]]
}
detailed_placement

# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival, which exists only now that the
# tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/griffon_bre_flow.sdc
estimate_parasitics -placement
repair_timing_helper

# REBUFFER CHAINS
# The repair strings rebuffer cells in series on some side paths, up to 42 buf_1 on one
# CORDIC input, which legalization then pushed 0.8 ns past the clock. Each run of four or
# more rebuffer cells, each driving only the next, is removed, and a second repair without
# the rebuffering move mends those nets. Shorter runs serve fan-out and stay: removing
# every pair as well left the derotator 2.0 ns short.
proc single_load {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : "NULL"}]
}

set chained {}
foreach inst [$block getInsts] {
  if {![string match *rebuffer* [$inst getName]]} continue
  set driver NULL
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne "NULL" && [string match *rebuffer* [$driver getName]] && [single_load $driver] eq $inst} continue
  set run [list $inst]
  set next [single_load $inst]
  while {$next ne "NULL" && [string match *rebuffer* [$next getName]]} {
    lappend run $next
    set next [single_load $next]
  }
  if {[llength $run] >= 4} {
    foreach cell $run { lappend chained {*}[get_cells [$cell getName]] }
  }
}
puts "Removing [llength $chained] rebuffer cells in runs of four or more"
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  set ::env(SETUP_MOVE_SEQUENCE) unbuffer,sizeup,swap,clone,split
  repair_timing_helper
  unset ::env(SETUP_MOVE_SEQUENCE)
}
detailed_placement
