proc stop {message} {
  puts "FAIL $message"
  puts "HANDOFF CHECK FAIL"
  exit 1
}

# INPUTS
foreach name {CHECK_SDC CHECK_VIEW CHECK_CELLS CHECK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach name {CHECK_SDC CHECK_VIEW CHECK_CELLS} {
  if {![file exists $::env($name)]} {
    stop "$::env($name) not found"
  }
}
file mkdir $::env(CHECK_OUT)
set sdc $::env(CHECK_SDC)

# TEXT OF THE SDC
# Only ports and clocks are named, and nothing is sourced or counted from a pin inside.
set stream [open $sdc]
set text [read $stream]
close $stream
set number 0
foreach line [split $text \n] {
  incr number
  if {[regexp {^\s*(#|$)} $line]} continue
  if {[regexp {^\s*(source|read_sdc|include)\M} $line]} {
    stop "[file tail $sdc]:$number reads another file"
  }
  if {[string first -reference_pin $line] >= 0} {
    stop "[file tail $sdc]:$number counts from a reference pin"
  }
  if {[regexp {\[(get_\w+|all_\w+)} $line -> query] && $query ni {get_ports get_clocks all_inputs all_outputs all_clocks}} {
    stop "[file tail $sdc]:$number queries $query, not ports or clocks"
  }
  if {[regexp {\$|\[(expr|at_mean_arrival|mean_clock_arrival)} $line]} {
    stop "[file tail $sdc]:$number computes a value"
  }
}

# VIEW IN A TOP OF ONE INSTANCE
# The kit's cell Liberty is read only for the SDC's driving cell.
read_liberty $::env(CHECK_CELLS)
read_liberty $::env(CHECK_VIEW)
set cell [sta::find_liberty_cell griffon_bre]
if {$cell eq "NULL"} {
  stop "[file tail $::env(CHECK_VIEW)] holds no griffon_bre"
}
set ports {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_pwr_gnd] || [get_name $port] in {VDD VSS}} continue
  set direction [sta::liberty_port_direction $port]
  if {[$port is_bus]} {
    set bits {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      regexp {\[(\d+)\]$} [get_name [$members next]] -> bit
      lappend bits $bit
    }
    $members finish
    set bits [lsort -integer $bits]
    dict set ports [get_name $port] [list $direction "\[[lindex $bits end]:[lindex $bits 0]\] "]
  } else {
    dict set ports [get_name $port] [list $direction ""]
  }
}
$iterator finish
set top_file $::env(CHECK_OUT)/griffon_bre_top.v
set top [open $top_file w]
puts $top "module griffon_bre_top ([join [dict keys $ports] {, }]);"
dict for {name port} $ports {
  puts $top "  [lindex $port 0] [lindex $port 1]$name;"
}
puts $top "  griffon_bre block ([join [lmap name [dict keys $ports] {format ".%s(%s)" $name $name}] {, }]);"
puts $top "endmodule"
close $top
read_verilog $top_file
link_design griffon_bre_top

# READ
# The markers bound the lines whose warnings count against the SDC.
puts "SDC READ BEGIN"
if {[catch {read_sdc $sdc} message]} {
  puts "SDC READ END"
  stop "[file tail $sdc]: $message"
}
puts "SDC READ END"

# PORT DELAYS AS READ
# The constraints are written back and every port other than a clock must have a delay for
# both edges, early and late.
set written $::env(CHECK_OUT)/[file rootname [file tail $sdc]]_read.sdc
write_sdc -no_timestamp $written
set stream [open $written]
set lines [split [string map {"\\\n" " "} [read $stream]] \n]
close $stream
set found {}
foreach line $lines {
  if {![regexp {^set_(input|output)_delay\s} $line -> direction]} continue
  if {![regexp {\[get_ports \{([^\}]*)\}\]\s*$} $line -> names]} {
    stop "unparsed line of the written SDC: $line"
  }
  set sides [expr {[regexp -- {-min\M} $line] ? "min" : [regexp -- {-max\M} $line] ? "max" : "min max"}]
  set edges [expr {[regexp -- {-rise\M} $line] ? "rise" : [regexp -- {-fall\M} $line] ? "fall" : "rise fall"}]
  foreach name $names {
    foreach side $sides {
      foreach edge $edges {
        dict set found $name $direction $side $edge 1
      }
    }
  }
}
set clocks [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set checked 0
set missing {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clocks} continue
  set direction [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
  incr checked
  foreach side {min max} {
    foreach edge {rise fall} {
      if {![dict exists $found $name $direction $side $edge]} {
        lappend missing "$name $direction $side $edge"
      }
    }
  }
}
if {[llength $missing]} {
  stop "[llength $missing] port delays missing, first [lrange $missing 0 4]"
}
puts "[file tail $sdc]: $checked ports with input or output delays for both edges, early and late"
puts "HANDOFF CHECK PASS"
