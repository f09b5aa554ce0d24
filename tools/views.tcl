proc stop {message} {
  puts "FAIL $message"
  puts "VIEWS FAIL"
  exit 1
}

# INPUTS
foreach name {VIEWS_ODB VIEWS_SDC VIEWS_SPEF VIEWS_CORNER VIEWS_LIBS VIEWS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(VIEWS_CORNER)
if {$corner ni {slow typ fast}} {
  stop "VIEWS_CORNER is $corner, not slow, typ or fast"
}
foreach name {VIEWS_ODB VIEWS_SDC VIEWS_SPEF} {
  if {![file exists $::env($name)]} {
    stop "$::env($name) not found"
  }
}

# LIBERTY AND DATABASE
# Only one corner is loaded. With several, the fast view takes the slow corner's clock-to-output.
foreach library $::env(VIEWS_LIBS) {
  if {![file exists $library]} {
    stop "$library not found"
  }
  if {[string first _${corner}_ [file tail $library]] < 0} {
    stop "[file tail $library] is not a $corner corner library"
  }
  read_liberty $library
}
read_db $::env(VIEWS_ODB)

# CONSTRAINTS AND PARASITICS
# write_timing_model counts a port's driving cell into every arc from that port, the clock's
# too, and the chip times its own drivers, so the constraints must set none.
set constraints [open $::env(VIEWS_SDC)]
set text [read $constraints]
close $constraints
if {[string first set_driving_cell $text] >= 0} {
  stop "[file tail $::env(VIEWS_SDC)] sets a driving cell"
}
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]

# MEAN CLOCK ARRIVALS
# The port budgets count from each clock's mean arrival at the registers, which the timing
# view does not hold, so it is written beside it for the port timing of the views.
source [file join [file dirname [info script]] .. flow clock_gates.tcl]
set means [open $::env(VIEWS_DIR)/griffon_bre_${corner}_clock_means.txt w]
foreach clock {clk ctl_clk} {
  puts $means [format "%s %.3f" $clock [mean_arrival [all_registers -clock [get_clocks $clock] -clock_pins]]]
}
close $means

# TIMING VIEW
write_timing_model -library_name griffon_bre_$corner $::env(VIEWS_DIR)/griffon_bre_$corner.lib

# ABSTRACT AND NETLIST
# The netlist keeps the antenna diodes, which the SPEF and the GDS hold, and leaves out only
# the filler cells.
if {[info exists ::env(VIEWS_ABSTRACT)] && $::env(VIEWS_ABSTRACT)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/griffon_bre.lef

  set fillers {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] eq "CORE_SPACER"} {
        lappend fillers [$master getName]
      }
    }
  }
  write_verilog -remove_cells $fillers $::env(VIEWS_DIR)/griffon_bre.v
}
