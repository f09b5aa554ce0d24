read_db $::env(CASE_INPUT_ODB)
set block [ord::get_db_block]

# FIRST DELAYED MACRO INPUT
# The first input of a buffer SRAM that is driven straight from a delay cell
set target ""
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] ne "RM_IHPSG13_1P_256x48_c2_bm_bist"} continue
  foreach iterm [$instance getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_dlygate* [[[$driver getInst] getMaster] getName]]} {
      set target $iterm
      break
    }
  }
  if {$target ne ""} break
}
if {$target eq ""} {
  puts "no SRAM input is driven from a delay cell"
  exit 1
}

# REMOVE DELAY CELLS
# Each delay cell in front of the pin is taken out, and its loads move to its input net.
set net [$target getNet]
while {[$net getFirstOutput] ne "NULL"} {
  set delay [[$net getFirstOutput] getInst]
  if {![string match sg13g2_dlygate* [[$delay getMaster] getName]]} break
  set input [[$delay findITerm A] getNet]
  foreach sink [$net getITerms] {
    if {[$sink getInst] eq $delay} continue
    $sink disconnect
    $sink connect $input
    puts "[[$sink getInst] getName]/[[$sink getMTerm] getName] loses [$delay getName]"
  }
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $net
  set net $input
}
write_db $::env(CASE_OUTPUT_ODB)
