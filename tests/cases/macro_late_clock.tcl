read_db $::env(CASE_INPUT_ODB)
set block [ord::get_db_block]

# LATE MACRO CLOCK
# Four delay cells before A_CLK of the first buffer SRAM put its read about 2 ns late.
set target ""
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] eq "RM_IHPSG13_1P_256x48_c2_bm_bist"} {
    set target $instance
    break
  }
}
if {$target eq ""} {
  puts "no buffer SRAM found"
  exit 1
}
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set iterm [$target findITerm A_CLK]
set net [$iterm getNet]
set location [[$net getFirstOutput] getInst]
lassign [$location getLocation] x y
$iterm disconnect
foreach stage {1 2 3 4} {
  set delay [odb::dbInst_create $block $master late_macro_delay_$stage]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block late_macro_clock_$stage]
  $net setSigType CLOCK
  [$delay findITerm X] connect $net
}
$iterm connect $net
puts "late clock [$target getName]/A_CLK"
write_db $::env(CASE_OUTPUT_ODB)
