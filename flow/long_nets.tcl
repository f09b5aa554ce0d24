# LONG NETS
# The resizer buffers a net along a Steiner tree of its pins, which knows nothing of the
# buffer columns. A net between sections that has to go round a column or through the band
# below it is routed up to four times its Steiner length. In run base, branch 1's capture
# register drove fine_est.rd_data[60] over 1,955 um of wire for 530 um of Steiner length,
# and sign-off read 442.7 fF on a pin whose limit is 300 fF, where the resizer saw no need
# to buffer. Each net that is still over a slew or capacitance limit on its routed
# parasitics gets a strong buffer beside its driver, which takes the loads more than 100 um
# away, antenna diodes included.
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    if {[string match "*(VIOLATED)*" $line]} { lappend pins [lindex $line 0] }
  }
  return [lsort -unique $pins]
}

proc buffer_long_nets {} {
  set nets {}
  foreach name [electrical_violators] {
    set pin [sta::find_pin $name]
    if {$pin eq ""} { error "pin $name of the limit report not found" }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    dict set nets [$net getName] $net
  }

  set reach [ord::microns_to_dbu 100]
  set buffered 0
  dict for {name net} $nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq ""} {
      puts "Left $name, which a port drives"
      continue
    }
    lassign [$driver getAvgXY] found x y
    set far {}
    foreach load $loads {
      lassign [$load getAvgXY] found load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) > $reach} { lappend far $load }
    }
    if {![llength $far]} { set far $loads }
    set driver_cell [[[$driver getInst] getMaster] getName]
    if {[llength $far] == [llength $loads] && [string match sg13g2_buf_* $driver_cell]} {
      puts "Left $name, which a $driver_cell drives alone"
      continue
    }
    set pins [lmap load $far { sta::find_pin [$load getName] }]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name long_net -net_name long_net
    puts [format "Buffered %d of the %d loads of %s beside its driver %s" [llength $far] [llength $loads] $name $driver_cell]
    incr buffered
  }
  puts "Buffered $buffered nets over a slew or capacitance limit"
  return $buffered
}

# Global routes and placement read lighter wires than the extraction, so the check can
# take the platform's layer capacitances scaled by a factor.
proc scale_wire_capacitance {factor} {
  set rules [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach line [split [read $rules] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
    }
  }
  close $rules
}
