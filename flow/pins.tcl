set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set middle [expr {round(([ord::dbu_to_microns [$core xMin]] + [ord::dbu_to_microns [$core xMax]]) / 2 / 0.48) * 0.48}]

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} { error "no port matches $patterns" }
  return $names
}

# NORTH
# clk enters at the middle of the north edge, where the east-west trunk starts, and the
# samples sit on both sides of it.
place_pin -pin_name clk -layer Metal4 -location [list $middle $die_top] -pin_size {0.3 1.0} -force_to_die_boundary
set_io_pin_constraint -pin_names [ports_matching {smp_i* smp_q*}] -region top:[expr {$middle - 60}]-[expr {$middle + 60}]

# SOUTH
# Records and the search request lie above the rows of the channel between the middle
# history macros, which the halos leave 39 um wide. Over the whole 80 um channel, the
# outer pins stood up to 16 um beside the last site of their buffers' rows, and in run
# release-1.4 the 46 um wire of rec_data[10] took 11.0 fF at slow.
set channel_bottom [$core yMax]
set channel_left 0
set channel_right 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set left [ord::dbu_to_microns [$box xMin]]
  set right [ord::dbu_to_microns [$box xMax]]
  if {$left > $middle || $right < $middle || [$box yMin] >= $channel_bottom} continue
  set channel_bottom [$box yMin]
  set channel_left $left
  set channel_right $right
}
if {$channel_right - $channel_left < 30} { error "no row of at least 30 um under the middle of the south edge" }
set_io_pin_constraint -pin_names [ports_matching {rec_* acq_*}] -region bottom:$channel_left-$channel_right

# WEST
set_io_pin_constraint -pin_names [ports_matching {cfg_* scan_* test_* mbist_* rst_n ctl_clk ctl_rst_n}] -region left:*
