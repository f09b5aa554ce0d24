# COLUMN BRIDGES
# The core's Metal5 straps stop at each buffer column, and the column's own stripes end at
# its edges, so east-west current crosses a column only through the bands above and below
# it. Each column stripe is extended over the halo on both sides to the nearest TopMetal1
# strap of its net and joined to it, unless a strap of the other net lies in the way.
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set clearance [ord::microns_to_dbu 0.5]

proc supply_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} { lappend boxes $box }
    }
  }
  return $boxes
}

proc top_via {net} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "Metal5" && [[$via getTopLayer] getName] eq "TopMetal1" && [$box getDX] == [ord::microns_to_dbu 2.2] && [$box getDY] == [ord::microns_to_dbu 1.4]} { return $via }
    }
  }
  error "no 1.4 x 2.2 um Metal5 to TopMetal1 via on [$net getName]"
}

set bridged 0
set blocked 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set other [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
  set via [top_via $net]
  set straps [supply_boxes $net [[ord::get_db_tech] findLayer TopMetal1]]
  set others [supply_boxes $other $metal5]
  set swire [lindex [$net getSWires] 0]
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_1P_256x48* [[$inst getMaster] getName]]} continue
    set column [$inst getBBox]
    set west {}
    set east {}
    foreach strap $straps {
      if {[$strap xMax] < [$column xMin] && (![llength $west] || [$strap xMax] > [$west xMax])} { set west $strap }
      if {[$strap xMin] > [$column xMax] && (![llength $east] || [$strap xMin] < [$east xMin])} { set east $strap }
    }
    foreach stripe [supply_boxes $net $metal5] {
      if {[$stripe xMin] != [$column xMin] || [$stripe xMax] != [$column xMax]} continue
      set y0 [$stripe yMin]
      set y1 [$stripe yMax]
      foreach strap [list $west $east] {
        if {![llength $strap]} continue
        set x0 [expr {min([$strap xMin], [$column xMax])}]
        set x1 [expr {max([$strap xMax], [$column xMin])}]
        set free 1
        foreach box $others {
          if {[$box yMin] - $clearance >= $y1 || [$box yMax] + $clearance <= $y0} continue
          if {[$box xMin] - $clearance >= $x1 || [$box xMax] + $clearance <= $x0} continue
          if {[$box xMin] >= [$column xMin] && [$box xMax] <= [$column xMax]} continue
          set free 0
        }
        if {!$free} {
          incr blocked
          continue
        }
        odb::dbSBox_create $swire $metal5 $x0 $y0 $x1 $y1 STRIPE
        odb::dbSBox_create $swire $via [expr {([$strap xMin] + [$strap xMax]) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
        incr bridged
      }
    }
  }
}
puts "Column bridges: $bridged stripe ends joined to the strap beside their column, $blocked blocked by the other net"
source [file join [file dirname [info script]] bridge_conflicts.tcl]

# SUPPLY TAPS
# The chip's trunks reach each rail at 10, 30, 50, 70 and 90% of the length, at half the
# height. Each tap is written as a feed point on the nearest TopMetal1 strap of its net,
# in the form of the sign-off configuration's power sources.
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
