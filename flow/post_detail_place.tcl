# Cells that placement and repair have added take their supplies from the rules of the grid
global_connect

# OUTPUT BUFFERS
# The output buffers are fixed where placement repair and legalization have left them,
# beside their pins, so that no later legalization moves them away. In run release-1.4 the
# legalization after the repair that follows global route moved the buffer of rec_data[10]
# from 28 to 46 um from its pin, and its wire then took 11.0 fF at slow. A buffer that the
# ECO resizes is legalized again there, to the nearest free site.
set block [ord::get_db_block]
set fixed 0
set farthest 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
  $buffer setPlacementStatus FIRM
  incr fixed
  set pin [$bterm getBBox]
  set cell [$buffer getBBox]
  set distance [expr {abs(([$pin xMin] + [$pin xMax] - [$cell xMin] - [$cell xMax]) / 2) + abs(([$pin yMin] + [$pin yMax] - [$cell yMin] - [$cell yMax]) / 2)}]
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "Output buffers: %d fixed, the farthest %.1f um from its pin" $fixed [ord::dbu_to_microns $farthest]]
