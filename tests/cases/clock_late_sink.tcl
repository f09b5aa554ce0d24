foreach library $::env(CLOCK_LIBS) {
  read_liberty $library
}
read_db $::env(CASE_INPUT_ODB)
create_clock -name clk -period 7.299 [get_ports clk]

# LATE SINK
# Four delay cells before the first register of clk put one sink about 2 ns behind the tree.
set flops {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[get_property $pin name] eq "CLK"} {
    lappend flops $pin
  }
}
set iterm [sta::sta_to_db_pin [lindex $flops 0]]
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set instance [$iterm getInst]
lassign [$instance getLocation] x y
set net [$iterm getNet]
$iterm disconnect
foreach stage {1 2 3 4} {
  set delay [odb::dbInst_create $block $master late_sink_delay_$stage]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block late_sink_clock_$stage]
  $net setSigType CLOCK
  [$delay findITerm X] connect $net
}
$iterm connect $net
puts "late sink [$instance getName]/CLK"
write_db $::env(CASE_OUTPUT_ODB)
