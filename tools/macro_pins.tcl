proc stop {message} {
  puts "FAIL $message"
  puts "MACRO FAIL"
  exit 1
}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

set failures {}

# INPUTS
foreach name {MACRO_ODB MACRO_CORNER MACRO_LIBS CONSTRAINTS_DIR FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(MACRO_CORNER)
if {$corner ni {slow fast}} {
  stop "MACRO_CORNER is $corner, not slow or fast"
}
set_thread_count 2

# LIBERTY AND DATABASE
# Only one corner is loaded, because OpenSTA mixes the latencies of several corners.
foreach library $::env(MACRO_LIBS) {
  if {![file exists $library]} {
    stop "$library not found"
  }
  if {[string first _${corner}_ [file tail $library]] < 0} {
    stop "[file tail $library] is not a $corner corner library"
  }
  read_liberty $library
}
set masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
foreach master $masters {
  if {[get_lib_cells -quiet */$master] eq ""} {
    stop "no Liberty model of $master in MACRO_LIBS"
  }
}
if {![file exists $::env(MACRO_ODB)]} {
  stop "$::env(MACRO_ODB) not found"
}
read_db $::env(MACRO_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# CONSTRAINTS
# The mode's constraints propagate every clock once clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/griffon_bre_func.sdc

# PARASITICS
if {[info exists ::env(MACRO_SPEF)] && $::env(MACRO_SPEF) ne ""} {
  if {![file exists $::env(MACRO_SPEF)]} {
    stop "$::env(MACRO_SPEF) not found"
  }
  read_spef $::env(MACRO_SPEF)
  set parasitics "extracted, [file tail $::env(MACRO_SPEF)]"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from global routes"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# MACROS
set macros {}
foreach master $masters {
  set found [get_cells -quiet -hierarchical -filter "ref_name == $master" *]
  if {![llength $found]} {
    fail "no instance of $master"
  }
  lappend macros {*}$found
}
if {![llength $macros]} {
  stop "no SRAM macro found"
}

proc measured {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# Buffers and delay cells between a macro pin and the first other cell that drives it
proc delay_chain {pin} {
  set cells {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set instance [$driver getInst]
    set master [[$instance getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} break
    lappend cells $instance
    set net [[$instance findITerm A] getNet]
  }
  return $cells
}

# The arrival is taken midway between the early and the late one, which undoes the OCV
# derates of the constraints.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![measured $early] || ![measured $late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# INPUT PINS
# A pin counts as timed when its Liberty model has a setup or hold check on it. Pins held
# at a constant, such as the tied byte masks, have no check to meet.
set inputs {}
set all_hold_cells {}
set all_delay_cells {}
set worst_hold_pin ""
set worst_setup_pin ""
foreach macro $macros {
  set name [get_full_name $macro]
  set checked {}
  foreach edge [concat {*}[get_timing_edges -of_objects $macro]] {
    if {[$edge role] in {setup hold}} {
      dict set checked [get_full_name [get_property $edge to_pin]] 1
    }
  }
  set timed 0
  set tied 0
  set hold ""
  set setup ""
  set hold_cells {}
  set delay_cells {}
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    set pin_name [get_full_name $pin]
    foreach cell [delay_chain $pin] {
      set cell_name [$cell getName]
      if {[string match sg13g2_dlygate* [[$cell getMaster] getName]]} {
        dict set delay_cells $cell_name 1
      }
      if {[string match hold* [lindex [split $cell_name /] end]]} {
        dict set hold_cells $cell_name 1
      }
    }
    if {![dict exists $checked $pin_name]} continue
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      incr tied
      continue
    }
    incr timed
    set hold_slack [get_property $pin slack_min]
    set setup_slack [get_property $pin slack_max]
    if {![measured $hold_slack]} {
      fail "$pin_name has no hold timing"
    } elseif {$hold eq "" || $hold_slack < $hold} {
      set hold $hold_slack
      if {$worst_hold_pin eq "" || $hold_slack < $worst_hold} {
        set worst_hold $hold_slack
        set worst_hold_pin $pin_name
      }
    }
    if {![measured $setup_slack]} {
      fail "$pin_name has no setup timing"
    } elseif {$setup eq "" || $setup_slack < $setup} {
      set setup $setup_slack
      if {$worst_setup_pin eq "" || $setup_slack < $worst_setup} {
        set worst_setup $setup_slack
        set worst_setup_pin $pin_name
      }
    }
  }
  if {!$timed} {
    fail "$name has no timed input pin"
  }
  if {$hold ne "" && $hold < 0} {
    fail "$name misses hold by [format %.3f [expr {-$hold}]] ns at an input"
  }
  if {$setup ne "" && $setup < 0} {
    fail "$name misses setup by [format %.3f [expr {-$setup}]] ns at an input"
  }
  set all_hold_cells [dict merge $all_hold_cells $hold_cells]
  set all_delay_cells [dict merge $all_delay_cells $delay_cells]
  dict set inputs $name [list $timed $tied $hold $setup [dict size $hold_cells] [dict size $delay_cells]]
}

# READ PATHS
# The worst path from the macro clock through A_DOUT to the register that captures it.
set reads {}
foreach macro $macros {
  set name [get_full_name $macro]
  set clock_pin ""
  set outputs {}
  foreach pin [get_pins -of_objects $macro] {
    set pin_name [get_property $pin name]
    if {$pin_name eq "A_CLK"} {
      set clock_pin $pin
    } elseif {[string match A_DOUT* $pin_name] && [get_nets -quiet -of_objects $pin] ne ""} {
      lappend outputs $pin
      if {![measured [get_property $pin slack_max]]} {
        fail "[get_full_name $pin] reaches no timed register"
      }
    }
  }
  if {$clock_pin eq "" || ![llength $outputs]} {
    fail "$name has no connected A_CLK or A_DOUT"
    continue
  }
  set paths [find_timing_paths -path_delay max -from $clock_pin -through $outputs -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    fail "$name has no timed read path"
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set capture_pin [get_property $path endpoint_clock_pin]
  set launch [arrival $clock_pin]
  set capture [arrival $capture_pin]
  if {$launch eq "" || $capture eq ""} {
    fail "$name read path has no clock arrival at A_CLK or at [get_full_name $capture_pin]"
    continue
  }
  if {$slack < 0} {
    fail "$name read path misses setup by [format %.3f [expr {-$slack}]] ns"
  }
  dict set reads $name [list $slack $launch $capture [get_full_name [get_cells -of_objects $capture_pin]]]
}

# SUMMARY
proc figure {value} {
  if {$value eq ""} {
    return -
  }
  return [format %.3f $value]
}

puts ""
puts "database [file tail $::env(MACRO_ODB)], corner $corner, parasitics $parasitics"
puts "slacks in ns over the timed input pins, cells counted once per macro"
puts ""
puts [format "%-32s %5s %4s %7s %7s %5s %5s" macro timed tied hold setup hold dlygate]
puts [format "%-32s %5s %4s %7s %7s %5s %5s" "" pins pins slack slack cells cells]
dict for {name figures} $inputs {
  lassign $figures timed tied hold setup hold_count delay_count
  puts [format "%-32s %5d %4d %7s %7s %5d %5d" $name $timed $tied \
    [figure $hold] [figure $setup] $hold_count $delay_count]
}
puts [format "%-32s %5s %4s %7s %7s %5d %5d" "all [llength $macros] macros" "" "" "" "" [dict size $all_hold_cells] [dict size $all_delay_cells]]
if {$worst_hold_pin ne ""} {
  puts [format "worst hold  %7.3f %s" $worst_hold $worst_hold_pin]
}
if {$worst_setup_pin ne ""} {
  puts [format "worst setup %7.3f %s" $worst_setup $worst_setup_pin]
}
puts ""
puts "read paths, clock arrivals midway between early and late"
puts [format "%-32s %7s %7s %7s %7s %s" macro slack A_CLK capture skew "capture register"]
dict for {name figures} $reads {
  lassign $figures slack launch capture register
  puts [format "%-32s %7.3f %7.3f %7.3f %+7.3f %s" $name $slack $launch $capture [expr {$capture - $launch}] $register]
}
puts ""

if {[llength $failures]} {
  puts "MACRO FAIL"
  exit 1
}
puts "MACRO PASS"
