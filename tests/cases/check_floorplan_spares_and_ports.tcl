# Run on a placed database of the flow (CASE_INPUT_ODB) into a copy (CASE_OUTPUT_ODB), then
# run tools/check_floorplan.tcl on the copy, which must fail on every change below.

read_db $::env(CASE_INPUT_ODB)
set block [ord::get_db_block]

proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no spare $name in $::env(CASE_INPUT_ODB)" }
  $inst setDoNotTouch 0
  return $inst
}

# SPARES
# The history row and branches 3 to 5 lose their groups, which leaves under 1% of the
# cell area in spares, and one group in the west loses its multiplexers. Single spares in
# the centre lose their status, dont_touch, clock, tie or open output, one tie takes twelve
# inputs, one spare gets a name of another form and one moves to another section.
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { $net setDoNotTouch 0 }
}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(history|branch[345]|west_0_mux2)_} [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
[spare spare_centre_0_nand2_0] setPlacementStatus PLACED
[spare spare_centre_0_inv_0] setDoNotTouch 0
[spare spare_centre_0_flop_0] setDoNotTouch 1
[[spare spare_centre_0_flop_1] findITerm CLK] disconnect
set mux [spare spare_centre_1_mux2_0]
set tie_net [[$mux findITerm S] getNet]
[$mux findITerm S] disconnect
[[spare spare_centre_1_xor2_0] findITerm X] connect $tie_net
set crowded [[[spare spare_centre_2_tielo_0] findITerm L_LO] getNet]
foreach index {0 1 2 3} {
  set iterm [[spare spare_centre_2_inv_$index] findITerm A]
  $iterm disconnect
  $iterm connect $crowded
}
[spare spare_centre_3_buf_0] rename spare_extra
set moved [spare spare_branch1_0_buf_1]
lassign [[spare spare_centre_3_buf_1] getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x - [ord::microns_to_dbu 30]}] $y
$moved setPlacementStatus FIRM
foreach name {spare_centre_0_nand2_0 spare_centre_1_mux2_0 spare_centre_1_xor2_0 spare_centre_2_inv_0 spare_centre_2_inv_1
              spare_centre_2_inv_2 spare_centre_2_inv_3 spare_centre_2_tielo_0 spare_extra spare_branch1_0_buf_1 spare_centre_3_buf_1} {
  [$block findInst $name] setDoNotTouch 1
}

# PORT CELL
# The buffer behind cfg_req moves 300 um into the block.
set buffer [[lindex [[[$block findBTerm cfg_req] getNet] getITerms] 0] getInst]
lassign [$buffer getLocation] x y
$buffer setPlacementStatus PLACED
$buffer setLocation [expr {$x + [ord::microns_to_dbu 300]}] $y

# PORT CELLS AND NETS
# The buffer behind cfg_we loses its dont_touch, and the net of cfg_addr[0] its own.
[[lindex [[[$block findBTerm cfg_we] getNet] getITerms] 0] getInst] setDoNotTouch 0
[[$block findBTerm cfg_addr\[0\]] getNet] setDoNotTouch 0

# PIN REGISTER
# The register behind smp_i[0] moves 500 um south.
set register [$block findInst {smp_i_q\[0\]$_DFF_P_}]
lassign [$register getLocation] x y
$register setPlacementStatus PLACED
$register setLocation $x [expr {$y - [ord::microns_to_dbu 500]}]

# CHAIN END
# The first flop of chain 3 moves to the east end of the strip.
set first [[lindex [[[$block findBTerm scan_in\[3\]] getNet] getITerms] 0] getInst]
set flop [[lindex [lmap iterm [[[$first findITerm X] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
lassign [$flop getLocation] x y
$flop setLocation [expr {[[$block getCoreArea] xMax] - [ord::microns_to_dbu 100]}] $y
puts "moved [$buffer getName] and [$flop getName]"

write_db $::env(CASE_OUTPUT_ODB)
