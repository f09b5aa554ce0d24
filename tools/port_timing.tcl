proc stop {message} {
  puts "FAIL $message"
  puts "PORT TIMING FAIL"
  exit 1
}

# INPUTS
foreach name {PORT_TIMING_CORNER PORT_TIMING_MODE PORT_TIMING_VIEWS PORT_TIMING_OUT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(PORT_TIMING_CORNER)
set mode $::env(PORT_TIMING_MODE)
if {$corner ni {slow typ fast}} {
  stop "PORT_TIMING_CORNER is $corner, not slow, typ or fast"
}
if {$mode ni {func shift mbist}} {
  stop "PORT_TIMING_MODE is $mode, not func, shift or mbist"
}
set cell_libs {slow sg13g2_stdcell_slow_1p08V_125C.lib typ sg13g2_stdcell_typ_1p20V_25C.lib
               fast sg13g2_stdcell_fast_1p32V_m40C.lib}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set cell_lib $platform/lib/[dict get $cell_libs $corner]
set block_lef $::env(PORT_TIMING_VIEWS)/griffon_bre.lef
set block_lib $::env(PORT_TIMING_VIEWS)/griffon_bre_$corner.lib
set sdc $::env(PORT_TIMING_VIEWS)/griffon_bre_${mode}_$corner.sdc
if {[info exists ::env(PORT_TIMING_SDC)] && $::env(PORT_TIMING_SDC) ne ""} {
  set sdc $::env(PORT_TIMING_SDC)
}
foreach file [list $tech_lef $cell_lef $cell_lib $block_lef $block_lib $sdc] {
  if {![file exists $file]} {
    stop "$file not found"
  }
}
file mkdir $::env(PORT_TIMING_OUT)

# ABSTRACT AND TIMING VIEW
# The kit's cell Liberty is read only for the SDC's driving cell.
read_lef $tech_lef
read_lef $cell_lef
read_lef $block_lef
read_liberty $cell_lib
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

# HAND-OFF CONSTRAINTS
# The mode's hand-off SDC as the chip would read it: its clocks, drivers, loads, derates,
# uncertainties, exceptions and port delays with the mean clock arrival folded in.
read_sdc $sdc
sta::set_analysis_type_cmd on_chip_variation

# SLACK AT EACH PORT
# Every pin of the view is an endpoint of its own checks, so an input's slack is that of
# its pin inside the top and an output's that of its port. The worst end of each side counts.
set slacks {}
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$end pin]
    set name [get_full_name $pin]
    if {[string match block/* $name]} {
      set name [string range $name 6 end]
    } elseif {![$pin is_top_level_port]} {
      stop "endpoint $name is neither a port nor a pin of the block"
    }
    set slack [expr {[$end slack] * 1e9}]
    set key [list $name $side]
    set role [expr {[$end is_path_delay] ? "max delay" : [$end check_role]}]
    if {![dict exists $slacks $key] || $slack < [lindex [dict get $slacks $key] 0]} {
      dict set slacks $key [list $slack $role]
    }
  }
}

set signals {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set signals [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
set table [open $::env(PORT_TIMING_OUT)/port_timing_${mode}_$corner.tsv w]
set report [open $::env(PORT_TIMING_OUT)/port_timing_${mode}_$corner.txt w]
proc line {text} {
  puts $text
  puts $::report $text
}
line "port slack of [file tail $block_lib] in a top of one instance, mode $mode, corner $corner, from [file tail $sdc]"
line [format "%-16s %-6s %9s %9s  %s" port dir setup hold note]
set short 0
set missing 0
foreach port [lsort -dictionary [dict keys $signals]] {
  if {[sta::is_clock [sta::get_port_pin [get_ports $port]]]} continue
  set values {}
  set notes {}
  foreach side {max min} {
    if {[dict exists $slacks [list $port $side]]} {
      lassign [dict get $slacks [list $port $side]] slack role
      lappend values [format %.3f $slack]
      if {$role ni {setup hold "output setup" "output hold"}} {
        lappend notes $role
      }
      if {$slack < 0} {
        incr short
      }
    } else {
      lappend values -
    }
  }
  set constant [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $port]]]
  if {$constant in {0 1}} {
    lappend notes "held at $constant"
  } elseif {[lindex $values 0] eq "-"} {
    lappend notes "no checked path"
    incr missing
  }
  lassign $values setup hold
  puts $table [join [list $mode $corner $port [dict get $signals $port] $setup $hold [join $notes {, }]] \t]
  line [format "%-16s %-6s %9s %9s  %s" $port [dict get $signals $port] $setup $hold [join $notes {, }]]
}
close $table
close $report

if {$missing} {
  stop "$missing ports that no case analysis holds have no checked path in mode $mode at the $corner corner"
}
if {$short} {
  stop "$short port slacks below 0 in mode $mode at the $corner corner"
}
puts "PORT TIMING PASS"
