# FREE SITES
# A cell takes the free site nearest a point, on a row that the macro halos have left and
# whose segment holds its whole width. Cells that are already fixed count as taken.
set ::row_list {}
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  lappend ::row_list [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] $row]
}
# take_sites marks the sites of every cell with one of the given placement states as taken.
proc take_sites {states} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock] || [$inst getPlacementStatus] ni $states} continue
    set box [$inst getBBox]
    set index 0
    foreach entry $::row_list {
      if {[lindex $entry 0] >= [$box yMin] && [lindex $entry 0] < [$box yMax]} {
        dict lappend ::taken $index [list [$box xMin] [$box xMax]]
      }
      incr index
    }
  }
}
set ::taken {}
take_sites {FIRM LOCKED FIXED}

proc free_at {row_index x width} {
  if {![dict exists $::taken $row_index]} { return 1 }
  foreach interval [dict get $::taken $row_index] {
    lassign $interval start end
    if {$x < $end && $x + $width > $start} { return 0 }
  }
  return 1
}

proc nearest_free_site {target_x target_y width} {
  set best {}
  set best_cost 1e18
  set index 0
  foreach entry $::row_list {
    lassign $entry y left right orient site
    set row_index $index
    incr index
    set dy [expr {abs($y - $target_y)}]
    if {$dy >= $best_cost || $right - $left < $width} continue
    set start [expr {$left + (($target_x - $width / 2 - $left) / $site) * $site}]
    set start [expr {max($left, min($start, $right - $width))}]
    set found 0
    for {set step 0} {!$found && $step * $site <= $best_cost - $dy} {incr step} {
      foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$x < $left || $x + $width > $right || ![free_at $row_index $x $width]} continue
        set found 1
        set cost [expr {$dy + abs($x + $width / 2 - $target_x)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $row_index $x]
        }
      }
    }
  }
  return $best
}

proc place_near {inst pin_x pin_y} {
  set width [[$inst getMaster] getWidth]
  set spot [nearest_free_site $pin_x $pin_y $width]
  if {![llength $spot]} { error "no free site for [$inst getName]" }
  lassign $spot row_index x
  lassign [lindex $::row_list $row_index] y left right orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend ::taken $row_index [list $x [expr {$x + $width}]]
  return [expr {abs($x + $width / 2 - $pin_x) + abs($y + [[$inst getMaster] getHeight] / 2 - $pin_y)}]
}
