set block [ord::get_db_block]

# PORT BUFFERS
buffer_ports

source [file join [file dirname [info script]] free_sites.tcl]

# BUFFERS AT THE PINS
# The buffer of every port stands at its pin, so that the port's net is a short stub and
# the wire across the block is driven from inside. The buffers are fixed for global
# placement only, because the resizer still sizes a fixed cell in place, where it could
# overlap a fixed neighbour. After it, repair adds cells around them and legalization
# moves them no further than the nearest free site.
set ::port_cells {}
set farthest 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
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
  set farthest [expr {max($farthest, [place_near $buffer $pin_x $pin_y])}]
}
puts [format "Port buffers: %d placed at their pins, the farthest %.1f um away" [llength $::port_cells] [ord::dbu_to_microns $farthest]]

