set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc place_macro_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "Placed %s (%s) at (%.3f, %.3f) %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

# The section that a cell belongs to, from the unit in its name. Cells of the history
# macros' wrappers and of the small glue at the top stay free.
proc section_of {inst section_units} {
  set path [string map {\\ ""} [$inst getName]]
  if {[regexp {^branches\[(\d+)\]} $path -> branch]} { return branch$branch }
  if {[string match history/macros* $path]} { return "" }
  set unit [lindex [split $path /.] 0]
  dict for {section units} $section_units {
    if {$unit in $units} { return $section }
  }
  return ""
}

# MACROS BY ROLE
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_1P_256x48* $master]} {
    regexp {branches\\?\[(\d+)} [$inst getName] -> branch
    set buffer($branch) $inst
  } elseif {[string match RM_IHPSG13_1P_256x64* $master]} {
    regexp {macros\\?\[(\d+)} [$inst getName] -> frame
    set history($frame) $inst
  }
}
if {[array size buffer] != 6 || [array size history] != 4} {
  error "expected 6 buffer and 4 history macros, found [array size buffer] and [array size history]"
}
set history_width [ord::dbu_to_microns [[$history(0) getMaster] getWidth]]
set history_height [ord::dbu_to_microns [[$history(0) getMaster] getHeight]]
set column_width [ord::dbu_to_microns [[$buffer(0) getMaster] getHeight]]
set column_height [ord::dbu_to_microns [[$buffer(0) getMaster] getWidth]]

# HEIGHTS
# The history row lies on the south edge. The buffer columns are centred in the height left
# above it, which leaves a band of at least 60 um below them in which Metal1 to Metal4 run
# the length of the strip and the history wrappers and glue logic are placed.
set history_top [expr {$core_bottom + $history_height}]
set column_y [expr {$history_top + ($core_top - $history_top - $column_height) / 2}]
set column_y [expr {$core_bottom + [snap [expr {$column_y - $core_bottom}] $row_height]}]
if {$column_y - $history_top < 60.0 || $core_top - $column_y - $column_height < $halo} {
  error "the buffer columns leave no 60 um band below them or no halo above them"
}

# SECTIONS
# West to east: the register port in the ctl_clk domain, branches 0 to 2, the centre, then
# branches 3 to 5 mirrored. The centre holds the active configuration, search control, NCO,
# peak select, history control, vote, fine estimator, record link and BIST controller,
# since the configuration, the search's start and cancel and the BIST signals fan out
# from there to every branch and macro. Above the band every section gets a width that
# gives its cells the same density, a branch section also holding its buffer column.
set section_units {
  west {regfile ctl_reset_sync}
  centre {clk_config clk_reset_sync search_ctrl nco peak_select history voter fine_est record_link mbist}
}
set sections {west branch0 branch1 branch2 centre branch3 branch4 branch5}
foreach section $sections {
  set cell_area($section) 0.0
  set members($section) {}
}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} continue
  set section [section_of $inst $section_units]
  if {$section eq ""} continue
  set master [$inst getMaster]
  set cell_area($section) [expr {$cell_area($section) + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  lappend members($section) $inst
}
set open_strip 20.0                        ;# kept free of fences along the west and north edges
set fence_height [expr {$core_top - $open_strip - $column_y}]
set column_footprint [expr {($column_width + 2 * $halo) * ($column_height + $halo)}]
set total_area [tcl::mathop::+ {*}[lmap section $sections {set cell_area($section)}]]
set density [expr {$total_area / ($fence_height * ($core_right - $core_left - $open_strip) - 6 * $column_footprint)}]
set edge $core_left
foreach section $sections {
  set width [expr {$cell_area($section) / $density / $fence_height}]
  if {[string match branch* $section]} { set width [expr {$width + $column_footprint / $fence_height}] }
  if {$section eq "west"} { set width [expr {$width + $open_strip}] }
  set section_left($section) $edge
  set edge [expr {$section eq "branch5" ? $core_right : [snap [expr {$edge + $width}] 0.48]}]
  set section_right($section) $edge
  puts [format "Section %-8s %8.2f to %8.2f um, %6.0f um2 of cells" $section $section_left($section) $section_right($section) $cell_area($section)]
}
puts [format "Section density %.1f%%" [expr {100 * $density}]]

# HISTORY ROW
# The four history macros face north (MX). The 80 um channel between the second and third
# sits at the middle of the core, under the centre section, and carries the rec_ and acq_
# pins. The outer channels are 40 um.
set centre_channel 80.0
set outer_channel 40.0
set middle [snap [expr {($core_left + $core_right) / 2}] 0.48]
set history_x(1) [expr {$middle - $centre_channel / 2 - $history_width}]
set history_x(0) [expr {$history_x(1) - $outer_channel - $history_width}]
set history_x(2) [expr {$middle + $centre_channel / 2}]
set history_x(3) [expr {$history_x(2) + $history_width + $outer_channel}]
foreach frame {0 1 2 3} {
  place_macro_at $history($frame) [snap $history_x($frame) 0.005] $core_bottom MX
}
if {$middle - $centre_channel / 2 < $section_left(centre) || $middle + $centre_channel / 2 > $section_right(centre)} {
  error "the centre channel lies outside the centre section"
}

# BUFFER COLUMNS
# Each buffer stands as a column at the outer end of its branch section, rotated so that
# its pins face the branch logic, which lies between the column and the centre. The pin
# edge is moved outward to the middle of a 7.2 um global routing tile. A pin edge just
# short of a tile boundary puts the 0.26 um pins in the tile beyond it, which has no free
# track, and every pin then shows as overflow. Moved inward, the column left a strip of
# rows beyond its outer halo whose cells reached their branch across the macro.
set tile 7.2
foreach branch {0 1 2} {
  set pin_edge [expr {$section_left(branch$branch) + $halo + $column_width}]
  set pin_edge [expr {floor(($pin_edge - $tile / 2) / $tile) * $tile + $tile / 2}]
  place_macro_at $buffer($branch) [snap [expr {$pin_edge - $column_width}] 0.005] $column_y R90
}
foreach branch {3 4 5} {
  set pin_edge [expr {$section_right(branch$branch) - $halo - $column_width}]
  set pin_edge [expr {ceil(($pin_edge - $tile / 2) / $tile) * $tile + $tile / 2}]
  place_macro_at $buffer($branch) [snap $pin_edge 0.005] $column_y R270
}

# KEEP-OUTS
# Rows within the halo of a macro are removed, so no cell is placed there.
cut_rows -halo_width_x $halo -halo_width_y $halo

# FENCES
# During global placement each section's units are held above the band within their
# section. Global placement keeps all other cells out of a fence, so the band and a strip
# of 20 um along the west and north edges stay open for the pin registers, the port
# buffers and the history wrappers. The fences are released after global placement,
# because repair and legalization put buffers of their own inside them. A branch's fence
# ends at its column's inner halo. Global placement holds cells only to a fence's outline,
# so a fence over the column let cells settle in the outer halo, and legalization then put
# up to 470 a branch behind the column, 200 um from their logic.
set fence_top [expr {$core_top - $open_strip}]
foreach section $sections {
  set left [expr {$section eq "west" ? $core_left + $open_strip : $section_left($section)}]
  set right $section_right($section)
  set region [odb::dbRegion_create $block $section]
  $region setRegionType EXCLUSIVE
  if {[regexp {^branch(\d)$} $section -> branch]} {
    set box [$buffer($branch) getBBox]
    if {$branch < 3} {
      set left [snap [expr {[ord::dbu_to_microns [$box xMax]] + $halo}] 0.48]
    } else {
      set right [snap [expr {[ord::dbu_to_microns [$box xMin]] - $halo}] 0.48]
    }
  }
  odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $column_y] [ord::microns_to_dbu $right] [ord::microns_to_dbu $fence_top]
  set group [odb::dbGroup_create $region $section]
  foreach inst $members($section) {
    $group addInst $inst
  }
}
