# BRIDGE CONFLICTS
# A column bridge can end beside a core strap of its own net that reaches the same TopMetal1
# strap. Both are 1.4 um wide and run side by side over the strap's 2.2 um, so they must stand
# 0.24 um apart (M5.e: beside a line wider than 0.39 um over a run of more than 1.0 um), and
# closer than that their two vias also stand closer than the TopVia1 spacing (TV1.a, TV1.b).
# The gap is filled with Metal5, so that the bridge joins the strap, whose via then serves
# both, and the bridge's own via is removed. A gap below 0.24 um holds no signal wire (0.2 um
# wide and 0.21 um from each side), so the fill touches no routing.
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set spacing [ord::microns_to_dbu 0.24]
set via_clearance [ord::microns_to_dbu 0.5]

set columns {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_256x48* [[$inst getMaster] getName]]} { lappend columns [$inst getBBox] }
}

set filled 0
set removed 0
set destroyed {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set boxes {}
  set vias {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        if {[$box getTechLayer] eq $metal5} { lappend boxes $box }
        continue
      }
      set via [$box getBlockVia]
      if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "Metal5" && [[$via getTopLayer] getName] eq "TopMetal1"} { lappend vias $box }
    }
  }

  foreach bridge $boxes {
    if {[$bridge getDY] != [ord::microns_to_dbu 1.4]} continue
    set beside 0
    foreach column $columns {
      if {[$bridge yMin] < [$column yMin] || [$bridge yMax] > [$column yMax]} continue
      if {[$bridge xMax] == [$column xMin] || [$bridge xMin] == [$column xMax]} { set beside 1 }
    }
    if {!$beside} continue

    set joined 0
    foreach strap $boxes {
      if {$strap eq $bridge} continue
      if {[$strap xMin] >= [$bridge xMax] || [$strap xMax] <= [$bridge xMin]} continue
      set gap [expr {max([$strap yMin] - [$bridge yMax], [$bridge yMin] - [$strap yMax])}]
      if {$gap >= $spacing} continue
      set joined 1
      if {$gap <= 0} continue
      set x0 [expr {max([$strap xMin], [$bridge xMin])}]
      set y0 [expr {min([$strap yMax], [$bridge yMax])}]
      set x1 [expr {min([$strap xMax], [$bridge xMax])}]
      set y1 [expr {max([$strap yMin], [$bridge yMin])}]
      set covered 0
      foreach box $boxes {
        if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} { set covered 1 }
      }
      if {!$covered} {
        odb::dbSBox_create $swire $metal5 $x0 $y0 $x1 $y1 STRIPE
        incr filled
      }
    }
    if {!$joined} continue

    foreach cut $vias {
      if {[dict exists $destroyed $cut]} continue
      if {[$cut yMin] < [$bridge yMin] || [$cut yMax] > [$bridge yMax] || [$cut xMin] < [$bridge xMin] || [$cut xMax] > [$bridge xMax]} continue
      foreach other $vias {
        if {$other eq $cut || [dict exists $destroyed $other]} continue
        if {[$other xMin] - $via_clearance >= [$cut xMax] || [$other xMax] + $via_clearance <= [$cut xMin]} continue
        if {[$other yMin] - $via_clearance >= [$cut yMax] || [$other yMax] + $via_clearance <= [$cut yMin]} continue
        dict set destroyed $cut 1
        odb::dbSBox_destroy $cut
        incr removed
        break
      }
    }
  }
}
puts "Bridge conflicts: $filled gaps filled, $removed bridge vias removed"
