proc stop {message} {
  puts "FAIL $message"
  puts "PORT TIMING FAIL"
  exit 1
}

# INPUTS
foreach name {PORT_TIMING_CORNER PORT_TIMING_VIEWS PORT_TIMING_MEAN PORT_TIMING_OUT CONSTRAINTS_DIR FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(PORT_TIMING_CORNER)
if {$corner ni {slow fast}} {
  stop "PORT_TIMING_CORNER is $corner, not slow or fast"
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set tech_lef $platform/sg13g2_tech.lef
set cell_lef $platform/sg13g2_stdcell.lef
set block_lef $::env(PORT_TIMING_VIEWS)/griffon_bre.lef
set block_lib $::env(PORT_TIMING_VIEWS)/griffon_bre_$corner.lib
set modes {func shift mbist}
set mode_sdc {}
foreach mode $modes {
  dict set mode_sdc $mode $::env(CONSTRAINTS_DIR)/griffon_bre_$mode.sdc
}
foreach file [list $tech_lef $cell_lef $block_lef $block_lib {*}[dict values $mode_sdc]] {
  if {![file exists $file]} {
    stop "$file not found"
  }
}

# The mean clock arrival at the block's registers, from its clock pin, is what the
# specification's port budgets count from. The view holds no such figure, so it is given.
set mean $::env(PORT_TIMING_MEAN)
if {[catch {dict size $mean}]} {
  stop "PORT_TIMING_MEAN is not a list of clock and arrival pairs: $mean"
}
file mkdir $::env(PORT_TIMING_OUT)

# PORT BUDGETS
# Each mode's SDC is evaluated in an interpreter of its own, in which the SDC commands only
# record what they set. Any command not listed here stops the script.
proc read_budgets {file} {
  set sdc [interp create]
  $sdc eval {
    rename source real_source
    set budgets {}
    set periods {}
    set cases {}
    set max_delays {}
    set uncertainty {setup 0.0 hold 0.0}
    set load {}
    set skipped {}

    proc source {file} {
      if {[file dirname [file normalize $file]] eq $::constraints_dir} {
        uplevel #0 [list real_source $file]
      } else {
        lappend ::skipped $file
      }
    }
    proc get_ports {args} { return [concat {*}[lsearch -all -inline -not -glob $args -*]] }
    proc get_clocks {args} { return [concat {*}[lsearch -all -inline -not -glob $args -*]] }
    proc all_clocks {} { return [dict keys $::periods] }
    proc all_inputs {} { return * }
    proc all_outputs {} { return * }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    proc options {arguments} {
      set options {}
      set positional {}
      for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in {-name -period -clock -from -to -through -waveform}} {
          dict set options $word [lindex $arguments [incr index]]
        } elseif {[string match -* $word] && ![string is double $word]} {
          dict set options $word 1
        } else {
          lappend positional $word
        }
      }
      return [list $options $positional]
    }
    proc create_clock {args} {
      lassign [options $args] options ports
      set name [expr {[dict exists $options -name] ? [dict get $options -name] : [lindex $ports 0 0]}]
      dict set ::periods $name [dict get $options -period]
    }
    proc set_case_analysis {value ports} {
      foreach port $ports { dict set ::cases $port $value }
    }
    proc set_clock_uncertainty {kind value clocks} {
      dict set ::uncertainty [string trimleft $kind -] $value
    }
    proc set_load {value ports} { set ::load $value }
    proc port_delay {direction arguments} {
      lassign [options $arguments] options values
      set sides [expr {[dict exists $options -max] ? "max" : [dict exists $options -min] ? "min" : "max min"}]
      if {[llength $values] != 2 || ![dict exists $options -clock]} {
        error "unparsed set_${direction}_delay $arguments"
      }
      set clock [dict get $options -clock]
      lassign $values value ports
      foreach port $ports {
        foreach side $sides {
          dict set ::budgets $port direction $direction
          dict set ::budgets $port clock $clock
          dict set ::budgets $port $side $value
        }
      }
    }
    proc set_input_delay {args} { port_delay input $args }
    proc set_output_delay {args} { port_delay output $args }
    proc set_max_delay {args} {
      lassign [options $args] options values
      if {[dict exists $options -from] && ![dict exists $options -to]} {
        foreach port [dict get $options -from] { dict set ::max_delays $port [lindex $values 0] }
      }
    }
    proc set_false_path {args} {}
    proc set_driving_cell {args} {}
    proc set_timing_derate {args} {}
  }
  $sdc eval [list set constraints_dir [file dirname [file normalize $file]]]
  if {[catch {$sdc eval [list source $file]} message]} {
    stop "[file tail $file]: $message"
  }
  set result {}
  foreach name {budgets periods cases max_delays uncertainty load skipped} {
    dict set result $name [$sdc eval [list set $name]]
  }
  interp delete $sdc
  return $result
}

proc matching {table port} {
  foreach pattern [dict keys $table] {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
      return [dict get $table $pattern]
    }
  }
  return {}
}

set constraints {}
foreach mode $modes {
  set file [dict get $mode_sdc $mode]
  dict set constraints $mode [read_budgets $file]
  foreach skipped [dict get $constraints $mode skipped] {
    puts "note: [file tail $file] sources $skipped, which sets no budget and was not read"
  }
}
set func [dict get $constraints func]
set load [dict get $func load]
if {$load eq ""} {
  stop "griffon_bre_func.sdc sets no output load"
}
foreach clock [dict keys [dict get $func periods]] {
  if {![dict exists $mean $clock]} {
    stop "PORT_TIMING_MEAN gives no mean arrival of $clock"
  }
}

# ABSTRACT AND TIMING VIEW
read_lef $tech_lef
read_lef $cell_lef
read_lef $block_lef
read_liberty $block_lib
set master [[ord::get_db] findMaster griffon_bre]
if {$master eq "NULL"} {
  stop "[file tail $block_lef] holds no griffon_bre"
}

# TOP OF ONE INSTANCE
# The chip top is written from the abstract's pins, with one port for each bus of the block.
set ports {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    if {[dict exists $ports $bus]} {
      dict set ports $bus high [expr {max([dict get $ports $bus high], $bit)}]
      dict set ports $bus low [expr {min([dict get $ports $bus low], $bit)}]
    } else {
      dict set ports $bus [dict create direction $direction high $bit low $bit]
    }
  } else {
    dict set ports $name [dict create direction $direction]
  }
}
set top_file $::env(PORT_TIMING_OUT)/griffon_bre_top.v
set top [open $top_file w]
puts $top "module griffon_bre_top ([join [dict keys $ports] {, }]);"
foreach name [dict keys $ports] {
  set range [expr {[dict exists $ports $name high] ? "\[[dict get $ports $name high]:[dict get $ports $name low]\] " : ""}]
  puts $top "  [dict get $ports $name direction] $range$name;"
}
puts $top "  griffon_bre block ([join [lmap name [dict keys $ports] {format ".%s(%s)" $name $name}] {, }]);"
puts $top "endmodule"
close $top
read_verilog $top_file
link_design griffon_bre_top

# CLOCKS AT THE TOP
dict for {clock period} [dict get $func periods] {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_load $load [all_outputs]

# ARCS OF THE VIEW
# Setup and hold are the largest of the rise and fall values. The clock-to-output arc is one
# table, timed at the load that the SDC sets plus the output pin's own capacitance in the view.
proc arcs_to {pin} {
  set arcs {}
  foreach edge [get_timing_edges -to $pin] {
    set from [get_full_name [get_property $edge from_pin]]
    if {![string match block/* $from]} continue
    set role [$edge role]
    set values [list [get_property $edge delay_max_rise] [get_property $edge delay_max_fall]]
    set clock [string range $from 6 end]
    switch -- $role {
      setup - recovery { set kind setup }
      hold - removal { set kind hold }
      "Reg Clk to Q" { set kind output }
      default { stop "arc $role from $clock to [get_full_name $pin]" }
    }
    if {$kind eq "output"} {
      dict set arcs $clock min [tcl::mathfunc::min {*}$values]
      dict set arcs $clock max [tcl::mathfunc::max {*}$values]
    } else {
      dict set arcs $clock $kind [tcl::mathfunc::max {*}$values]
    }
  }
  return $arcs
}

# MARGINS
# Both sides count from the mean clock arrival. An input must reach the pin by the period
# less its setup arc, and hold past its hold arc. An output must reach the neighbour by the
# mean arrival plus the period less the maximum budget, and change no earlier than the mean
# arrival less the minimum budget. The SDC's clock uncertainty is taken off, and no derate
# is applied. A port that the mode holds by case analysis is not timed there, but its
# budget still applies to the flow, which leaves it free, so its margins are printed with
# the value held.
proc margins {mode port direction clock arcs} {
  set constraints [dict get $::constraints $mode]
  set case [matching [dict get $constraints cases] $port]
  set held [expr {$case eq "" ? "" : " held $case"}]
  set limit [matching [dict get $constraints max_delays] $port]
  if {$limit ne ""} {
    return [list "max delay $limit" "" "" ""]
  }
  set budget [matching [dict get $constraints budgets] $port]
  if {$budget eq "" || [dict get $budget clock] ne $clock} {
    return [list "no budget$held" "" "" ""]
  }
  set period [dict get $constraints periods $clock]
  set arrival [dict get $::mean $clock]
  set setup_uncertainty [dict get $constraints uncertainty setup]
  set hold_uncertainty [dict get $constraints uncertainty hold]
  set high [dict get $budget max]
  set low [dict get $budget min]
  if {$direction eq "input"} {
    if {![dict exists $arcs setup] || ![dict exists $arcs hold]} {
      incr ::missing
      return [list "no setup or hold arc" "" "" ""]
    }
    set late [expr {$period - [dict get $arcs setup] - $arrival - $high - $setup_uncertainty}]
    set early [expr {$arrival + $low - [dict get $arcs hold] - $hold_uncertainty}]
  } else {
    set late [expr {$arrival + $period - $high - [dict get $arcs max] - $setup_uncertainty}]
    set early [expr {[dict get $arcs min] - $arrival + $low - $hold_uncertainty}]
  }
  return [list [format "%.1f/%.1f%s" $high $low $held] [format %.3f $late] [format %.3f $early] [format %.3f $period]]
}

set report [open $::env(PORT_TIMING_OUT)/port_timing_$corner.txt w]
proc line {text} {
  puts $text
  puts $::report $text
}

line "port timing of [file tail $block_lib] in a top of one instance, corner $corner"
line "load [format %.3f $load] pF on every output, to which OpenSTA adds the output pin's own capacitance in the view"
line "mean clock arrival from the clock pin in ns: $mean"
line "margins in ns after the SDC's clock uncertainty, without derates; budget is max/min delay in ns"
line ""
set header [format "%-16s %-3s %-7s %5s %7s %7s" port dir clock pin setup hold]
foreach mode $modes {
  append header [format "  %-17s %6s %7s %7s" "$mode budget" period late early]
}
line $header
line [format "%-16s %-3s %-7s %5s %7s %7s" "" "" "" fF "c2q max" "c2q min"]

# A figure that is absent prints as a dash. The text is formatted here and never passes
# through expr, which would drop its trailing zeros.
proc figure {table key {pattern %s}} {
  if {[dict exists $table $key]} {
    return [format $pattern [dict get $table $key]]
  }
  return -
}

set groups {}
set missing 0
set short 0
set signals {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set signals [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
foreach port [lsort -dictionary [dict keys $signals]] {
  if {[dict exists [dict get $func periods] $port]} continue
  set direction [dict get $signals $port]
  set arcs [arcs_to [get_pins block/$port]]
  if {![dict size $arcs]} {
    line [format "%-16s %-3s no arc in the view" $port [string range $direction 0 2]]
    incr missing
    continue
  }
  set group [regsub {\[\d+\]$} $port {}]
  dict for {clock values} $arcs {
    set kinds [expr {$direction eq "input" ? {setup hold} : {max min}}]
    lassign [lmap kind $kinds {figure $values $kind %.3f}] first second
    set capacitance [expr {1000.0 * [get_property [get_lib_pins griffon_bre/$port] capacitance]}]
    set text [format "%-16s %-3s %-7s %5.1f %7s %7s" $port [string range $direction 0 2] $clock $capacitance $first $second]
    set key [list $group $clock]
    if {![dict exists $groups $key]} {
      dict set groups $key [dict create direction $direction bits {} first $first second $second capacitance 0]
    }
    if {[regexp {\[(\d+)\]$} $port -> bit]} {
      dict set groups $key bits [concat [dict get $groups $key bits] $bit]
    }
    dict set groups $key capacitance [expr {max([dict get $groups $key capacitance], $capacitance)}]
    if {$first ne "-"} {
      set previous [dict get $groups $key first]
      dict set groups $key first [format %.3f [expr {$previous eq "-" ? $first : max($previous, $first)}]]
    }
    if {$second ne "-"} {
      set previous [dict get $groups $key second]
      if {$previous eq "-"} {
        set worst $second
      } elseif {$direction eq "input"} {
        set worst [expr {max($previous, $second)}]
      } else {
        set worst [expr {min($previous, $second)}]
      }
      dict set groups $key second [format %.3f $worst]
    }
    foreach mode $modes {
      lassign [margins $mode $port $direction $clock $values] budget late early period
      append text [format "  %-17s %6s %7s %7s" $budget $period $late $early]
      foreach side {late early} {
        set value [set $side]
        if {$value eq ""} continue
        if {$value < 0} { incr short }
        set slot [list $mode $side]
        if {![dict exists $groups $key $slot] || $value < [dict get $groups $key $slot]} {
          dict set groups $key $slot $value
          dict set groups $key [list $mode budget] $budget
          dict set groups $key [list $mode period] $period
        }
      }
      if {$late eq ""} {
        dict set groups $key [list $mode budget] $budget
      }
    }
    line $text
  }
}

# SUMMARY BY BUS
line ""
line "worst bit of each port or bus"
line $header
dict for {key group} $groups {
  lassign $key name clock
  set bits [lsort -integer [dict get $group bits]]
  set label $name
  if {[llength $bits] == 1} {
    set label "$name\[$bits\]"
  } elseif {[llength $bits] > 1} {
    set label "$name\[[lindex $bits end]:[lindex $bits 0]\]"
  }
  set text [format "%-16s %-3s %-7s %5.1f %7s %7s" $label [string range [dict get $group direction] 0 2] $clock \
    [dict get $group capacitance] [dict get $group first] [dict get $group second]]
  foreach mode $modes {
    set budget [dict get $group [list $mode budget]]
    set period [figure $group [list $mode period]]
    set late [figure $group [list $mode late]]
    set early [figure $group [list $mode early]]
    append text [format "  %-17s %6s %7s %7s" $budget $period $late $early]
  }
  line $text
}
close $report

if {$missing} {
  stop "$missing budgeted ports lack an arc in [file tail $block_lib]"
}
if {$short} {
  stop "$short port margins below 0 at the $corner corner, in [file tail $::env(PORT_TIMING_OUT)]/port_timing_$corner.txt"
}
puts "PORT TIMING PASS"
