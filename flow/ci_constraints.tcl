set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# DESIGN
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)

# CONSTRAINTS
# Every query in the constraints must match something, so the queries are counted while the
# mode's file is read.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command original_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [original_COMMAND {*}$args]
    if {![llength $found]} { lappend ::unmatched "COMMAND $args" }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)
foreach query $::unmatched {
  fail "[file tail $::env(CHECK_SDC)]: $query matches nothing"
}
if {![check_setup -verbose]} {
  fail "[file tail $::env(CHECK_SDC)]: check_setup reports unconstrained or unclocked paths"
}

if {[llength $failures]} {
  puts "CONSTRAINT CHECK FAILED: [llength $failures] problems"
  exit 1
}
puts "CONSTRAINT CHECK PASSED: [file tail $::env(CHECK_SDC)]"
