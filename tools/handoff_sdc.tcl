proc stop {message} {
  puts "FAIL $message"
  puts "HANDOFF SDC FAIL"
  exit 1
}

# INPUTS
foreach name {HANDOFF_ODB HANDOFF_SPEF HANDOFF_CORNER HANDOFF_LIBS HANDOFF_DIR CONSTRAINTS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(HANDOFF_CORNER)
if {$corner ni {slow typ fast}} {
  stop "HANDOFF_CORNER is $corner, not slow, typ or fast"
}
set modes {func shift mbist}
set constraints_dir [file normalize $::env(CONSTRAINTS_DIR)]
foreach file [list $::env(HANDOFF_ODB) $::env(HANDOFF_SPEF) {*}$::env(HANDOFF_LIBS) \
    {*}[lmap mode $modes {file join $constraints_dir griffon_bre_$mode.sdc}]] {
  if {![file exists $file]} {
    stop "$file not found"
  }
}
file mkdir $::env(HANDOFF_DIR)

# LIBERTY, DATABASE AND PARASITICS
foreach library $::env(HANDOFF_LIBS) {
  if {[string first _${corner}_ [file tail $library]] < 0} {
    stop "[file tail $library] is not a $corner corner library"
  }
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# The functional SDC sets the clocks, drivers, loads and derates that the mean depends on.
# It is read with the tree counted as not built, so that at_mean_arrival times nothing before
# the parasitics are in.
set ::clock_tree_built 0
if {[catch {source $constraints_dir/griffon_bre_func.sdc} message]} {
  stop "griffon_bre_func.sdc: $message"
}
set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(HANDOFF_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(HANDOFF_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# MEAN CLOCK ARRIVALS
# mean_clock_arrival of the sign-off helper, which sign-off's reference pins follow.
set means {}
foreach clock {clk ctl_clk} {
  set mean [mean_clock_arrival $clock]
  if {$mean <= 0} {
    stop "no mean arrival of $clock at the $corner corner"
  }
  dict set means $clock [format %.3f $mean]
}
set stream [open $::env(HANDOFF_DIR)/griffon_bre_${corner}_clock_means.txt w]
dict for {clock mean} $means {
  puts $stream "$clock $mean"
}
close $stream
puts "mean clock arrivals, $corner: $means"

# INPUT TRANSITIONS FOR THE TIMING VIEWS
# write_timing_model counts a port's driving cell into every arc from that port. The views
# take only the transition that the SDC's driver gives at each input pin, and the chip's
# timer adds the driver's delay.
set stream [open $::env(HANDOFF_DIR)/griffon_bre_${corner}_input_transitions.sdc w]
puts $stream "# Written by tools/handoff_sdc.tcl: the transition of each input's driving cell at its pin, $corner corner"
foreach port [lsort -dictionary [lmap port [all_inputs] {get_full_name $port}]] {
  set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
  foreach edge {rise fall} {
    foreach side {min max} {
      puts $stream [format "set_input_transition -%s -%s %.4f \[get_ports {%s}\]" $edge $side \
        [sta::time_sta_ui [$vertex slew $edge $side]] $port]
    }
  }
}
close $stream

# DERATE SHARE OF THE INPUT CHECKS
# write_timing_model writes its arcs without derates, and a chip's derates reach only the
# clock-to-output arcs of the view. The views' setup and hold checks of each input are
# therefore made larger by what the derates take off the slack of its worst path to each
# clock. The delays here are the SDC's before the tree, so no reference arrival is derated,
# and the test inputs are freed as in the routed SDC that the views are written with.
foreach port {test_mode scan_en mbist_en} {
  unset_case_analysis [get_ports $port]
}
proc input_slacks {} {
  set found {}
  foreach port [all_inputs] {
    if {[sta::is_clock [sta::get_port_pin $port]]} continue
    foreach side {max min} {
      foreach end [sta::find_timing_paths -from $port -path_delay $side -group_path_count 1] {
        set clock [$end target_clk]
        if {$clock eq "NULL"} continue
        set key [list [get_full_name $port] [get_name $clock] $side]
        set slack [expr {[$end slack] * 1e9}]
        if {![dict exists $found $key] || $slack < [dict get $found $key]} {
          dict set found $key $slack
        }
      }
    }
  }
  return $found
}
set derated [input_slacks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set nominal [input_slacks]
set stream [open $::env(HANDOFF_DIR)/griffon_bre_${corner}_check_derates.txt w]
dict for {key slack} $derated {
  if {![dict exists $nominal $key]} {
    stop "[lindex $key 0] reaches [lindex $key 1] only with derates"
  }
  puts $stream [format "%s %s %s %.4f" {*}$key [expr {[dict get $nominal $key] - $slack}]]
}
close $stream
puts "derate share of the input checks, $corner: [dict size $derated] port, clock and side entries"

# MODE FILES, RESOLVED
# Each mode's SDC runs in an interpreter of its own whose SDC commands only record their
# words. Queries come back as the text of the query, at_mean_arrival as the clock and the
# mean to fold in. A command that is not listed here stops the script.
proc resolve {file} {
  set sdc [interp create]
  $sdc eval {
    rename source real_source
    set calls {}
    set skipped {}

    proc source {file} {
      if {[file dirname [file normalize $file]] eq $::constraints_dir} {
        uplevel #0 [list real_source $file]
      } else {
        lappend ::skipped $file
      }
    }
    proc names {words} { lsearch -all -inline -not -glob [concat {*}$words] -* }
    proc get_ports {args} { format {[get_ports {%s}]} [join [names $args]] }
    proc get_clocks {args} { format {[get_clocks {%s}]} [join [names $args]] }
    proc all_clocks {} { return {[all_clocks]} }
    proc all_inputs {} { return {[all_inputs]} }
    proc all_outputs {} { return {[all_outputs]} }
    proc at_mean_arrival {clock} { list -clock $clock -mean_of $clock }

    proc record {command words} {
      set frame [info frame -2]
      if {![dict exists $frame file]} {
        error "$command called from outside a file"
      }
      lappend ::calls [list $command $words [dict get $frame file] [dict get $frame line]]
    }
    foreach command {create_clock set_clock_uncertainty set_case_analysis set_driving_cell set_load
                     set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay
                     set_false_path set_multicycle_path set_clock_groups set_disable_timing
                     set_input_transition set_max_transition set_max_fanout set_max_capacitance} {
      proc $command {args} "record $command \$args"
    }
  }
  $sdc eval [list set constraints_dir [file dirname [file normalize $file]]]
  if {[catch {$sdc eval [list source $file]} message]} {
    stop "[file tail $file]: $message"
  }
  set result [list [$sdc eval {set calls}] [$sdc eval {set skipped}]]
  interp delete $sdc
  return $result
}

# A port delay with the mean folded in: added to an input delay, taken off an output delay.
proc fold {command words} {
  set mean ""
  set value ""
  set kept {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word eq "-mean_of"} {
      set mean [dict get $::means [lindex $words [incr index]]]
    } elseif {$word eq "-reference_pin"} {
      stop "$command names a reference pin"
    } elseif {$word in {-clock}} {
      lappend kept $word [lindex $words [incr index]]
    } elseif {$value eq "" && [string is double -strict $word]} {
      set value $word
      lappend kept @value
    } else {
      lappend kept $word
    }
  }
  if {$value eq ""} {
    stop "$command $words has no delay"
  }
  if {$mean ne ""} {
    set value [expr {$command eq "set_input_delay" ? $value + $mean : $value - $mean}]
  }
  lreplace $kept [lsearch $kept @value] [lsearch $kept @value] [format %.3f $value]
}

# Comment lines of the source between two recorded commands, in their order.
proc comments {file first last} {
  if {![info exists ::lines($file)]} {
    set stream [open $file]
    set ::lines($file) [split [read $stream] \n]
    close $stream
  }
  set text {}
  for {set line $first} {$line < $last} {incr line} {
    set content [string trim [lindex $::lines($file) $line-1]]
    if {[string match #* $content]} {
      lappend text $content
    }
  }
  return $text
}

set written {}
foreach mode $modes {
  set file $constraints_dir/griffon_bre_$mode.sdc
  lassign [resolve $file] calls skipped
  if {[llength $skipped] != 1 || [file tail [lindex $skipped 0]] ne "sdc.tcl"} {
    stop "[file tail $file] sources [llength $skipped] files outside the constraints, not the one helper: $skipped"
  }
  set text {}
  lappend text "# Written by tools/handoff_sdc.tcl from [file tail $::env(HANDOFF_ODB)] and [file tail $::env(HANDOFF_SPEF)],\
    mode $mode, $corner corner, from [file tail $file]."
  lappend text "# Port delays count from the mean clock arrival at the registers, [dict get $means clk] ns on clk\
    and [dict get $means ctl_clk] ns on ctl_clk, which is added to every input delay and taken off every output delay."
  set last {}
  set propagated 0
  foreach call $calls {
    lassign $call command words source line
    if {$command ne "create_clock" && !$propagated} {
      lappend text "# The port delays count from the tree's delays, so the clocks are propagated."
      lappend text "set_propagated_clock \[all_clocks\]"
      set propagated 1
    }
    set from [expr {[dict exists $last $source] ? [dict get $last $source] + 1 : 1}]
    set block [comments $source $from $line]
    dict set last $source $line
    if {[llength $block]} {
      lappend text "" {*}$block
    }
    if {$command in {set_input_delay set_output_delay}} {
      set words [fold $command $words]
    } elseif {[lsearch -glob $words -mean_of] >= 0 || [lsearch -glob $words -reference_pin] >= 0} {
      stop "$command $words counts from the mean outside a port delay"
    }
    set line $command
    foreach word $words {
      if {[string match {\[*\]} $word] || [string is double -strict $word] || [regexp {^[-\w.]+$} $word]} {
        append line " $word"
      } else {
        append line " {$word}"
      }
    }
    lappend text $line
  }
  set name griffon_bre_${mode}_$corner.sdc
  set stream [open $::env(HANDOFF_DIR)/$name w]
  puts $stream [join $text \n]
  close $stream
  lappend written $name
}
puts "hand-off SDCs: [join $written {, }]"
puts "HANDOFF SDC PASS"
