# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# CORE GRID
# The chip's TopMetal2 trunks feed each rail at 10, 30, 50, 70 and 90% of the block's
# length. A VDD and a VSS TopMetal1 strap are centred on each tap, and 16 strap pairs fill
# the 20% between taps, so that every row between macros is crossed by both nets. Pitch
# and offset are rounded to 10 nm for the manufacturing grid.
set strap_width 2.2
set strap_spacing 2.2
set strap_pitch [expr {round(0.2 * $die_width / 16 / 0.01) * 0.01}]
set first_tap [expr {0.1 * $die_width}]
set strap_offset [expr {round(fmod($first_tap - ($strap_width + $strap_spacing) / 2 - $core_left, $strap_pitch) / 0.01) * 0.01}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset -starts_with POWER

# Metal5 straps carry the current east-west between the TopMetal1 straps, one pair every
# 12 rows. Each lies midway between two rails: a strap wider than 1.4 um leaves the rails
# beside it no room for their via stacks to TopMetal1, and pdngen then fails.
add_pdn_stripe -grid core -layer Metal5 -width 1.4 -spacing [expr {2 * $row_height - 1.4}] -pitch [expr {12 * $row_height}] -offset [expr {$row_height / 2}] -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# HISTORY MACROS
# Their VDD!, VDDARRAY! and VSS! pins run north-south on Metal4. Metal5 stripes every 20 um
# cross them, so that the periphery supply (38.8 um at the pin edge) and the array
# supply each meet both nets twice at least.
define_pdn_grid -name history -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid history -layer Metal5 -width 2.0 -spacing 3.0 -pitch 20.0 -offset 5.0 -starts_with POWER
add_pdn_connect -grid history -layers {Metal4 Metal5}
add_pdn_connect -grid history -layers {Metal5 TopMetal1}

# BUFFER COLUMNS
# Rotated, their Metal4 supply pins run east-west, so no Metal5 stripe can cross them.
# Instead each Metal5 stripe lies along one pin, every second pin of each net, and joins
# it by a via row over the full width of the column. The pins are found in the layout of
# each column. A stripe of 1.4 um stays inside the 2.81 um pins, whose pitch shifts by
# 0.67 um at the middle of the macro.
proc strip_centres {inst pin} {
  set centres {}
  foreach shape [[$inst findITerm $pin] getGeometries] {
    lassign $shape layer rect
    if {[$layer getName] ne "Metal4"} continue
    lappend centres [expr {([$rect yMin] + [$rect yMax]) / 2}]
  }
  return [lsort -integer -unique $centres]
}

foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_1P_256x48* [[$inst getMaster] getName]]} continue
  set bottom [[$inst getBBox] yMin]
  set power [strip_centres $inst VDD!]
  set ground [strip_centres $inst VSS!]
  set pin_pitch [ord::dbu_to_microns [expr {[lindex $power 1] - [lindex $power 0]}]]
  set power_offset [ord::dbu_to_microns [expr {[lindex $power 0] - $bottom}]]
  set ground_offset [ord::dbu_to_microns [expr {[lindex $ground 0] - $bottom}]]
  if {$ground_offset < $power_offset} { set ground_offset [expr {$ground_offset + $pin_pitch}] }
  set name buffer_[regsub -all {\W+} [$inst getName] _]
  set exact_name "^[regsub -all {\W} [$inst getName] {\\&}]\$"
  define_pdn_grid -name $name -macro -instances [list $exact_name] -grid_over_boundary -voltage_domains CORE
  add_pdn_stripe -grid $name -layer Metal5 -width 1.4 -spacing [expr {$ground_offset - $power_offset - 1.4}] -pitch [expr {2 * $pin_pitch}] -offset $power_offset -starts_with POWER
  add_pdn_connect -grid $name -layers {Metal4 Metal5}
  add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}
