set block [ord::get_db_block]
set db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_left [[$block getCoreArea] xMin]

# GROUP CONTENTS
# Enough of each gate for a small metal-only fix: a few inverters, NAND, NOR, AND-OR and
# OR-AND gates, multiplexers, XORs, reset flops and buffers. Every input is tied low through
# tie cells of at most eight loads each, and one tie-high cell stays free for the fix.
set spare_mix {
  flop sg13g2_dfrbp_1 2
  mux2 sg13g2_mux2_1 2
  xor2 sg13g2_xor2_1 2
  buf sg13g2_buf_4 2
  aoi21 sg13g2_a21oi_1 2
  oai21 sg13g2_o21ai_1 2
  nand2 sg13g2_nand2_1 4
  nor2 sg13g2_nor2_1 4
  inv sg13g2_inv_2 4
}
set tie_loads 8

# ROWS AND OBSTACLES
# A group takes three rows on one span that no macro halo cuts, clear of the port cells
# that are already fixed at the pins.
set ::spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set ::spare_obstacles {}
foreach inst [$block getInsts] {
  if {![$inst isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED FIXED}} {
    set box [$inst getBBox]
    lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc row_orient {y x0 x1} {
  if {![dict exists $::spare_rows $y]} { return "" }
  foreach span [dict get $::spare_rows $y] {
    lassign $span left right orient
    if {$left <= $x0 && $x1 <= $right} { return $orient }
  }
  return ""
}

proc area_free {x0 y0 x1 y1} {
  foreach box $::spare_obstacles {
    lassign $box left bottom right top
    if {$x0 < $right && $left < $x1 && $y0 < $top && $bottom < $y1} { return 0 }
  }
  return 1
}

proc group_spot {target_x target_y width rows row_height site_width core_left} {
  set best {}
  set best_cost 1e18
  set reach [ord::microns_to_dbu 150]
  foreach y [lsort -integer [dict keys $::spare_rows]] {
    set dy [expr {abs($y + $rows * $row_height / 2 - $target_y)}]
    if {$dy >= $best_cost} continue
    set start [expr {$core_left + (($target_x - $width / 2 - $core_left) / $site_width) * $site_width}]
    for {set shift 0} {$shift <= $reach && $dy + $shift < $best_cost} {incr shift $site_width} {
      foreach x [list [expr {$start + $shift}] [expr {$start - $shift}]] {
        set fits 1
        for {set row 0} {$row < $rows} {incr row} {
          if {[row_orient [expr {$y + $row * $row_height}] $x [expr {$x + $width}]] eq ""} { set fits 0 }
        }
        if {!$fits || ![area_free $x $y [expr {$x + $width}] [expr {$y + $rows * $row_height}]]} continue
        set best_cost [expr {$dy + $shift}]
        set best [list $x $y]
      }
      if {[llength $best]} break
    }
  }
  return $best
}

# GROUP PLACES
# Targets by section: four groups beside each buffer column on its pin side, eight
# over the centre, two in the west section, and ten along the band above the history row.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_1P_256x48* $master]} {
    regexp {branches\\?\[(\d+)} [$inst getName] -> branch
    set column($branch) [$inst getBBox]
  } elseif {[string match RM_IHPSG13_1P_256x64* $master]} {
    regexp {macros\\?\[(\d+)} [$inst getName] -> frame
    set history($frame) [$inst getBBox]
  }
}
set region_box {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  dict set region_box [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach section {west branch0 branch1 branch2 centre branch3 branch4 branch5} {
  if {![dict exists $region_box $section]} { error "no fence region for section $section" }
}

proc target {section x y} {
  return [list $section [expr {round($x)}] [expr {round($y)}]]
}

set targets {}
foreach branch {0 1 2 3 4 5} {
  set box $column($branch)
  lassign [dict get $region_box branch$branch] left bottom right top
  set beside [expr {$branch < 3 ? $left + [ord::microns_to_dbu 30] : $right - [ord::microns_to_dbu 30]}]
  foreach fraction {0.125 0.375 0.625 0.875} {
    lappend targets [target branch$branch $beside [expr {[$box yMin] + $fraction * [$box getDY]}]]
  }
}
lassign [dict get $region_box centre] left bottom right top
foreach x_fraction {0.25 0.75} {
  foreach y_fraction {0.125 0.375 0.625 0.875} {
    lappend targets [target centre [expr {$left + $x_fraction * ($right - $left)}] [expr {$bottom + $y_fraction * ($top - $bottom)}]]
  }
}
lassign [dict get $region_box west] left bottom right top
foreach y_fraction {0.33 0.67} {
  lappend targets [target west [expr {($left + $right) / 2}] [expr {$bottom + $y_fraction * ($top - $bottom)}]]
}
set band_y [expr {([$history(0) yMax] + [$column(0) yMin]) / 2}]
lappend targets [target history [expr {([[$block getCoreArea] xMin] + [$history(0) xMin]) / 2}] $band_y]
foreach frame {0 1 2 3} {
  set box $history($frame)
  lappend targets [target history [expr {[$box xMin] + 0.25 * [$box getDX]}] $band_y]
  lappend targets [target history [expr {[$box xMin] + 0.75 * [$box getDX]}] $band_y]
}
lappend targets [target history [expr {([$history(3) xMax] + [[$block getCoreArea] xMax]) / 2}] $band_y]

# CELLS OF A GROUP
# The cells are packed widest first into rows of equal length, and ties follow the gates.
set cells {}
foreach {kind master count} $spare_mix {
  for {set index 0} {$index < $count} {incr index} { lappend cells [list $kind $index $master] }
}
set inputs 0
foreach cell $cells {
  foreach mterm [[$db findMaster [lindex $cell 2]] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK"} { incr inputs }
  }
}
set ties [expr {($inputs + $tie_loads - 1) / $tie_loads}]
for {set index 0} {$index < $ties} {incr index} { lappend cells [list tielo $index sg13g2_tielo] }
lappend cells [list tiehi 0 sg13g2_tiehi]

set group_rows 3
set total 0
foreach cell $cells { incr total [[$db findMaster [lindex $cell 2]] getWidth] }
set row_width [expr {(($total / $group_rows + $site_width - 1) / $site_width + 4) * $site_width}]
set layout {}
set fill [lrepeat $group_rows 0]
foreach cell [lsort -decreasing -command {apply {{a b} {
  expr {[[[ord::get_db] findMaster [lindex $a 2]] getWidth] - [[[ord::get_db] findMaster [lindex $b 2]] getWidth]}
}}} $cells] {
  set width [[$db findMaster [lindex $cell 2]] getWidth]
  set row [lsearch -exact [lmap used $fill {expr {$used + $width <= $row_width}}] 1]
  if {$row < 0} { error "spare cells do not fit in $group_rows rows of [ord::dbu_to_microns $row_width] um" }
  lappend layout [list {*}$cell $row [lindex $fill $row]]
  lset fill $row [expr {[lindex $fill $row] + $width}]
}

# GROUPS
# Spares are named spare_<section>_<group>_<kind>_<index>. Gates and ties are fixed and
# dont_touch, so that repair neither sizes nor removes them. The flops are fixed but free
# of dont_touch, because their clock pins join the main or control clock and the tree
# builder must connect them to its leaves, and it stops on a dont_touch sink.
set main_clock [[$block findBTerm clk] getNet]
set control_clock [[$block findBTerm ctl_clk] getNet]
set group_count {}
set spare_area 0
set held {}
foreach entry $targets {
  lassign $entry section target_x target_y
  dict incr group_count $section
  set group [expr {[dict get $group_count $section] - 1}]
  set spot [group_spot $target_x $target_y $row_width $group_rows $row_height $site_width $core_left]
  if {![llength $spot]} { error "no free rows for spare group $group of $section" }
  lassign $spot group_x group_y
  lappend ::spare_obstacles [list $group_x $group_y [expr {$group_x + $row_width}] [expr {$group_y + $group_rows * $row_height}]]

  set tie_nets {}
  set gates {}
  foreach cell $layout {
    lassign $cell kind index master row offset
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${section}_${group}_${kind}_$index]
    set y [expr {$group_y + $row * $row_height}]
    $inst setOrient [row_orient $y $group_x [expr {$group_x + $row_width}]]
    $inst setLocation [expr {$group_x + $offset}] $y
    $inst setPlacementStatus FIRM
    set spare_area [expr {$spare_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    if {$kind eq "tielo"} {
      set net [odb::dbNet_create $block spare_${section}_${group}_low_$index]
      [$inst findITerm L_LO] connect $net
      lappend tie_nets $net
    }
    if {$kind ne "flop"} { lappend held $inst }
    if {$kind ni {tielo tiehi}} { lappend gates $inst }
  }

  set load 0
  foreach inst $gates {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
      if {[$mterm getName] eq "CLK"} {
        $iterm connect [expr {$section eq "west" ? $control_clock : $main_clock}]
        continue
      }
      $iterm connect [lindex $tie_nets [expr {$load / $tie_loads}]]
      incr load
    }
  }
  lappend held {*}$tie_nets
  puts [format "Spare group %s %d at (%.2f, %.2f)" $section $group [ord::dbu_to_microns $group_x] [ord::dbu_to_microns $group_y]]
}

# dont_touch comes last, since neither connect nor global_connect touches such a cell
global_connect
foreach object $held {
  $object setDoNotTouch 1
}
set microns [$block getDbUnitsPerMicron]
puts [format "Spares: %d groups of %d cells, %.0f um2" [llength $targets] [llength $layout] [expr {$spare_area / $microns / $microns}]]
