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
# Records and the search request use the 80 um channel between the middle history macros,
# 4 um clear of each macro.
set_io_pin_constraint -pin_names [ports_matching {rec_* acq_*}] -region bottom:[expr {$middle - 36}]-[expr {$middle + 36}]

# WEST
set_io_pin_constraint -pin_names [ports_matching {cfg_* scan_* test_* mbist_* rst_n ctl_clk ctl_rst_n}] -region left:*
