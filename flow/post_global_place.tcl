source [file join [file dirname [info script]] spares.tcl]

# PORT CELLS
# The pin registers and output buffers are placed again once the spares have taken their
# rows around them, so that repair can size them. The input buffers, dont_touch, stay fixed
# at their pins.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isBlock] || [$inst getPlacementStatus] ne "FIRM" || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
  $inst setPlacementStatus PLACED
  incr released
}
puts "Released $released pin registers and output buffers"

source [file join [file dirname [info script]] release_fences.tcl]
