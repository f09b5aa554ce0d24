source [file join [file dirname [info script]] spares.tcl]

# PORT CELLS
# The pin registers and port buffers are placed again once the spares have taken their rows
# around them, so that repair can size them.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isBlock] || [$inst getPlacementStatus] ne "FIRM" || [string match spare_* [$inst getName]]} continue
  $inst setPlacementStatus PLACED
  incr released
}
puts "Released $released port cells"

source [file join [file dirname [info script]] release_fences.tcl]
