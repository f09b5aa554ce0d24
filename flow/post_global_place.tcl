source [file join [file dirname [info script]] spares.tcl]

# PIN REGISTERS
# The pin registers are placed again once the spares have taken their rows around them, so
# that repair can size them. The port buffers, dont_touch, stay fixed at their pins.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isBlock] || [$inst getPlacementStatus] ne "FIRM" || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
  $inst setPlacementStatus PLACED
  incr released
}
puts "Released $released pin registers"

source [file join [file dirname [info script]] release_fences.tcl]
