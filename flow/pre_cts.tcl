# SRAM CLOCK PINS
# The macros' clock pins leave the clock net while the tree is built, because the tree
# builder would balance them to the registers' mean. The clock script joins each one to
# the register tree a level above its leaves once the tree stands, so that every macro
# is clocked one buffer ahead of the registers around it.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isBlock]} continue
  set pin [$inst findITerm A_CLK]
  lappend ::sram_clock_pins [$inst getName]
  $pin disconnect
}
puts "Took [llength $::sram_clock_pins] SRAM clock pins off the clock net"
