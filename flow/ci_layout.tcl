set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# DESIGN
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# MACROS
# A macro must be fixed, inside the core, on the manufacturing grid, in an orientation that
# its LEF allows, and clear of every other macro.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros $inst }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name at ($x, $y) is off the manufacturing grid"
  }
  set master [$inst getMaster]
  set allowed {R0}
  if {[$master getSymmetryX]} { lappend allowed MX }
  if {[$master getSymmetryY]} { lappend allowed MY }
  if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
  if {[$master getSymmetryR90]} { lappend allowed R90 R270 MXR90 MYR90 }
  if {[$inst getOrient] ni $allowed} {
    fail "macro $name is placed [$inst getOrient], which its LEF does not allow"
  }
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}

# SUPPLIES
# Every supply pin is on a net of its kind, and each net's grid reaches every instance once
# the cells are legal. The legal placement is thrown away.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
detailed_placement
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result] || !$result} {
    fail "the grid of $net does not reach every supply pin"
  }
}

if {[llength $failures]} {
  puts "LAYOUT CHECK FAILED: [llength $failures] problems"
  exit 1
}
puts "LAYOUT CHECK PASSED"
