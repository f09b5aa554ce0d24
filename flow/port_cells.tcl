set block [ord::get_db_block]

# PORT BUFFERS
buffer_ports

# The pin registers were fixed at their edges before the pins existed, and they would hold
# the sites at the pins: in trial spares-b the sample inputs' buffers stood 33 to 52 um from
# their pins behind them. They give their sites up while the buffers are placed, and take the
# free sites nearest their old places afterwards.
set pin_registers {}
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [$inst getPlacementStatus] ne "FIRM"} continue
  set box [$inst getBBox]
  lappend pin_registers [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  $inst setPlacementStatus PLACED
}

source [file join [file dirname [info script]] free_sites.tcl]

# BUFFERS AT THE PINS
# The buffer of every port stands at its pin, so that the port's net is a short stub and
# the wire across the block is driven from inside. The input buffers stay fixed and out of
# repair through the whole flow: released after global placement, the sample inputs'
# buffers were moved along the crowded north row by each legalization, from 15 to 18 um
# from their pins after global placement to up to 69 um after the tree (trial rehearsal-a).
# The resizer sizes a fixed cell in place, where it could overlap a fixed neighbour, so
# they are dont_touch; repair buffers the nets behind them. An output buffer cannot be
# dont_touch, since repair then stops on the net that feeds it (RSZ-3006 in trial
# rehearsal-b), so the output buffers are released for placement repair, which may size
# them, and fixed again once they are legalized.
# The clock ports are left to the tree builder; the script that follows the tree gives
# each clock pin a buffer of its own.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
if {[llength $clock_ports] != 2} { error "expected the two clock ports, found: $clock_ports" }
set ::port_cells {}
set input_buffers {}
set farthest 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells [$iterm getInst]
  }
  if {[llength $cells] != 1} continue
  set buffer [lindex $cells 0]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
  lappend ::port_cells $buffer
  # Repair leaves the port's own net alone, so that a hold delay goes behind the buffer
  # rather than between the pin and it, as it did on 36 inputs of trial spares-b.
  $net setDoNotTouch 1
  if {[$bterm getIoType] eq "INPUT"} { lappend input_buffers $buffer }
  set farthest [expr {max($farthest, [place_near $buffer $pin_x $pin_y])}]
}
puts [format "Port buffers: %d placed at their pins, the farthest %.1f um away" [llength $::port_cells] [ord::dbu_to_microns $farthest]]

# The supplies are joined first, since global_connect leaves a dont_touch cell alone
global_connect
foreach buffer $input_buffers {
  $buffer setDoNotTouch 1
}
puts "Input buffers kept from repair: [llength $input_buffers]"

set moved 0
foreach entry $pin_registers {
  lassign $entry register centre_x centre_y
  set moved [expr {max($moved, [place_near $register $centre_x $centre_y])}]
}
puts [format "Pin registers: %d placed again beside the port buffers, the farthest %.1f um from its old place" [llength $pin_registers] [ord::dbu_to_microns $moved]]
