proc stop {message} {
  puts "FAIL $message"
  puts "CLOCK FAIL"
  exit 1
}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

set failures {}

# INPUTS
foreach name {CLOCK_ODB CLOCK_CORNER CLOCK_LIBS CONSTRAINTS_DIR FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(CLOCK_CORNER)
if {$corner ni {slow fast}} {
  stop "CLOCK_CORNER is $corner, not slow or fast"
}

# LIBERTY AND DATABASE
# Only one corner is loaded, because OpenSTA mixes the latencies of several corners.
foreach library $::env(CLOCK_LIBS) {
  if {![file exists $library]} {
    stop "$library not found"
  }
  if {[string first _${corner}_ [file tail $library]] < 0} {
    stop "[file tail $library] is not a $corner corner library"
  }
  read_liberty $library
}
if {![file exists $::env(CLOCK_ODB)]} {
  stop "$::env(CLOCK_ODB) not found"
}
read_db $::env(CLOCK_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# CONSTRAINTS
# The mode's constraints propagate every clock once clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/griffon_bre_func.sdc

# PARASITICS
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {![file exists $::env(CLOCK_SPEF)]} {
    stop "$::env(CLOCK_SPEF) not found"
  }
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted, [file tail $::env(CLOCK_SPEF)]"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from global routes"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# TREE WALK
# Follows the clock from its source port through buffers, inverters and clock gates. Each
# sink gets its pin, the buffers and inverters and the gates before it.
proc tree_sinks {clock} {
  set registers {}
  set sequential {}
  foreach pin [all_registers -clock_pins] {
    dict set registers [get_full_name $pin] 1
    dict set sequential [get_full_name [get_cells -of_objects $pin]] 1
  }
  set visited {}
  set sinks {}
  set buffers {}
  set queue {}
  foreach source [get_property [get_clocks $clock] sources] {
    set port_net [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
    lappend queue [list [get_nets [$port_net getName]] 0 0 0]
  }
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net levels inverters gates
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $pin]
      if {[dict exists $registers $name]} {
        dict set sinks $name [list $pin $levels $inverters $gates]
        continue
      }
      set instance [get_cells -of_objects $pin]
      if {[dict exists $sequential [get_full_name $instance]]} continue
      set cell [get_lib_cells -of_objects $instance]
      set buffer [expr {[$cell is_buffer] || [$cell is_inverter]}]
      if {$buffer} {
        dict set buffers [get_full_name $instance] [get_name $cell]
      }
      foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ne "" && $next ne "NULL"} {
          lappend queue [list $next [expr {$levels + $buffer}] [expr {$inverters + [$cell is_inverter]}] [expr {$gates + !$buffer}]]
        }
      }
    }
  }
  return [list $sinks $buffers]
}

# ARRIVALS
# The arrival is taken midway between the early and the late one, which undoes the OCV
# derates of the constraints. An odd count of inverters turns the falling clock edge into
# the sink's rising one.
proc arrival {pin inverters clock} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6 || abs($early) > 1e6} {
    return ""
  }
  set edge [expr {$inverters % 2 ? [lindex [get_property [get_clocks $clock] waveform] 1] : 0.0}]
  return [expr {($early + $late) / 2.0 - $edge}]
}

# One clock's sinks, buffers, arrivals and their extremes
proc measure {clock} {
  if {[get_clocks -quiet $clock] eq ""} {
    fail "$clock is not defined"
    return {}
  }
  if {![[sta::find_clock $clock] is_propagated]} {
    fail "$clock is not propagated"
    return {}
  }
  lassign [tree_sinks $clock] sinks buffers
  set timed {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $sinks $name]} {
      fail "$name is clocked by $clock but not reached through its tree"
    }
    dict set timed $name 1
  }
  set arrivals {}
  set pins {}
  set levels {}
  set gated 0
  set unbuffered {}
  dict for {name sink} $sinks {
    lassign $sink pin depth inverters gates
    if {![dict exists $timed $name]} continue
    set time [arrival $pin $inverters $clock]
    if {$time eq ""} {
      fail "$name has no arrival of $clock"
      continue
    }
    dict set arrivals $name $time
    dict set pins $name $pin
    lappend levels $depth
    if {$gates} {
      incr gated
    }
    if {$depth == 0} {
      lappend unbuffered $name
    }
  }
  if {![dict size $arrivals]} {
    fail "$clock has no sink with an arrival"
    return {}
  }
  if {[llength $unbuffered]} {
    fail "$clock reaches [llength $unbuffered] sinks without a buffer, for example [lindex $unbuffered 0], so no tree is built"
  }
  set ranked [lsort -real -stride 2 -index 1 $arrivals]
  set total 0.0
  dict for {name time} $arrivals {
    set total [expr {$total + $time}]
  }
  return [dict create arrivals $arrivals pins $pins buffers [dict size $buffers] gated $gated \
    levels "[tcl::mathfunc::min {*}$levels]-[tcl::mathfunc::max {*}$levels]" \
    first [lindex $ranked 0] earliest [lindex $ranked 1] \
    last [lindex $ranked end-1] latest [lindex $ranked end] \
    mean [expr {$total / [dict size $arrivals]}]]
}

set main [measure clk]
set control [measure ctl_clk]
if {![dict size $main] || ![dict size $control]} {
  stop "the clock tree cannot be measured"
}

# SUMMARY
puts ""
puts "database [file tail $::env(CLOCK_ODB)], corner $corner, parasitics $parasitics"
puts "arrivals in ns, midway between early and late, from the clock source port"
puts ""
puts [format "%-8s %6s %8s %6s %7s %7s %7s %7s %6s" clock sinks buffers levels min mean max skew gated]
foreach {clock figures} [list clk $main ctl_clk $control] {
  set earliest [dict get $figures earliest]
  set latest [dict get $figures latest]
  puts [format "%-8s %6d %8d %6s %7.3f %7.3f %7.3f %7.3f %6d" $clock [dict size [dict get $figures arrivals]] \
    [dict get $figures buffers] [dict get $figures levels] $earliest [dict get $figures mean] $latest \
    [expr {$latest - $earliest}] [dict get $figures gated]]
}
puts ""
foreach {clock figures} [list clk $main ctl_clk $control] {
  puts [format "%-8s earliest %7.3f %s" $clock [dict get $figures earliest] [dict get $figures first]]
  puts [format "%-8s latest   %7.3f %s" $clock [dict get $figures latest] [dict get $figures last]]
}

# SRAM CLOCK PINS
# The register window leaves the macros out, so that each macro is placed against the
# registers that capture its read data.
set registers {}
set register_of {}
set macros {}
dict for {name time} [dict get $main arrivals] {
  set instance [get_cells -of_objects [dict get $main pins $name]]
  if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
    dict set macros $name $time
  } else {
    dict set registers $name $time
    dict set register_of [get_full_name $instance] $name
  }
}
if {![dict size $macros]} {
  fail "no SRAM clock pin is a sink of clk"
}
set register_times [dict values $registers]
set window_low [tcl::mathfunc::min {*}$register_times]
set window_high [tcl::mathfunc::max {*}$register_times]
set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
puts ""
puts [format "clk registers %d, window %.3f to %.3f, mean %.3f" [llength $register_times] $window_low $window_high $register_mean]
puts [format "%-48s %7s %9s %s" "SRAM clock pin" arrival "from mean" side]
dict for {name time} $macros {
  puts [format "%-48s %7.3f %+9.3f %s" $name $time [expr {$time - $register_mean}] [expr {$time <= $register_mean ? "early" : "late"}]]
}

# PORT REGISTERS
# Registers whose D is reached from an input through logic alone, and registers that reach
# an output, both on clk.
set port_registers {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
  set instance [get_full_name [get_cells -of_objects $pin]]
  if {[get_property $pin name] eq "D" && [dict exists $register_of $instance]} {
    dict set port_registers [dict get $register_of $instance] input
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  set name [get_full_name $pin]
  if {[dict exists $registers $name]} {
    dict set port_registers $name output
  }
}
set worst_distance -1.0
dict for {name side} $port_registers {
  set distance [expr {abs([dict get $registers $name] - $register_mean)}]
  if {$distance > $worst_distance} {
    set worst_distance $distance
    set worst_register $name
    set worst_side $side
  }
}
puts ""
if {$worst_distance < 0} {
  fail "no port register found on clk"
} else {
  puts [format "port registers %d, worst %.3f from the mean at %s (%s)" [dict size $port_registers] $worst_distance $worst_register $worst_side]
}

# TARGETS
set insertion [dict get $main latest]
set skew [expr {[dict get $main latest] - [dict get $main earliest]}]
puts ""
puts [format "%-28s %7s %7s %s" check figure limit result]
foreach {label figure limit} [list "clk insertion delay" $insertion 3.0 "clk skew" $skew 0.6] {
  set result [expr {$figure <= $limit ? "pass" : "fail"}]
  puts [format "%-28s %7.3f %7.3f %s" "$label ($corner)" $figure $limit $result]
  if {$result eq "fail"} {
    lappend failures "$label $figure above $limit"
  }
}

if {[llength $failures]} {
  puts "CLOCK FAIL"
  exit 1
}
puts "CLOCK PASS"
