# SUPPLY TAPS
# The chip's trunks reach each rail at 10, 30, 50, 70 and 90% of the length, at half the
# height. Each tap is written as a feed point on the nearest TopMetal1 strap of its net,
# in the form of the sign-off configuration's power sources.
set block [ord::get_db_block]
set die [$block getDieArea]
set tap_y [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set taps [open $::env(RESULTS_DIR)/taps.toml w]
foreach net {VDD VSS} {
  set sources {}
  foreach fraction {0.1 0.3 0.5 0.7 0.9} {
    set target [expr {[$die xMin] + $fraction * [$die dx]}]
    set best {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
        if {[$wire yMin] > [ord::microns_to_dbu $tap_y] || [$wire yMax] < [ord::microns_to_dbu $tap_y]} continue
        set centre [expr {([$wire xMin] + [$wire xMax]) / 2}]
        if {![llength $best] || abs($centre - $target) < abs([lindex $best 0] - $target)} { set best [list $centre] }
      }
    }
    if {![llength $best]} { error "no TopMetal1 strap of $net crosses the middle of the block" }
    lappend sources [format {["TopMetal1", %.3f, %.3f]} [ord::dbu_to_microns [lindex $best 0]] $tap_y]
  }
  puts $taps "sources.$net = \[[join $sources {, }]\]"
}
close $taps
puts [exec cat $::env(RESULTS_DIR)/taps.toml]
