proc stop {message} {
  puts "FAIL $message"
  puts "VIEWS FAIL"
  exit 1
}

# INPUTS
foreach name {VIEWS_ODB VIEWS_SDC VIEWS_TRANSITIONS VIEWS_DERATES VIEWS_SPEF VIEWS_CORNER VIEWS_LIBS VIEWS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(VIEWS_CORNER)
if {$corner ni {slow typ fast}} {
  stop "VIEWS_CORNER is $corner, not slow, typ or fast"
}
foreach name {VIEWS_ODB VIEWS_SDC VIEWS_TRANSITIONS VIEWS_DERATES VIEWS_SPEF} {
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
# too, and the chip times its own drivers, so the constraints must set none. Each input gets
# instead the transition that the SDC's sg13g2_buf_4 gives at its pin, which moves the clock
# tree's delays and the arcs behind the pin.
set constraints [open $::env(VIEWS_SDC)]
set text [read $constraints]
close $constraints
if {[string first set_driving_cell $text] >= 0} {
  stop "[file tail $::env(VIEWS_SDC)] sets a driving cell"
}
read_sdc $::env(VIEWS_SDC)
read_sdc $::env(VIEWS_TRANSITIONS)
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(VIEWS_SPEF)] 1]
read_spef $::env(VIEWS_SPEF)
sta::set_path_divider /
set_propagated_clock [all_clocks]

# TIMING VIEW
set library $::env(VIEWS_DIR)/griffon_bre_$corner.lib
write_timing_model -library_name griffon_bre_$corner $library

# DERATE SHARE OF THE INPUT CHECKS
# write_timing_model leaves the derates out, so each input's setup and hold checks take the
# share of the slack that the derates cost its worst path to that clock, as the hand-off
# generator measured it in the same corner.
set shares {}
set stream [open $::env(VIEWS_DERATES)]
foreach line [split [read $stream] \n] {
  if {![llength $line]} continue
  if {[llength $line] != 4 || [lindex $line 2] ni {max min} || ![string is double -strict [lindex $line 3]]} {
    stop "unparsed line of [file tail $::env(VIEWS_DERATES)]: $line"
  }
  lassign $line port clock side share
  dict set shares [list $port $clock $side] $share
}
close $stream

set stream [open $library]
set lines [split [read $stream] \n]
close $stream
set pin ""
set related ""
set type ""
set adjusted {}
set text {}
foreach line $lines {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
    set pin $name
    set related ""
    set type ""
  }
  if {[regexp {^\s*timing\s*\(\s*\)} $line]} {
    set related ""
    set type ""
  }
  regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related
  regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type
  set side [expr {[regexp {^(setup|recovery)_} $type] ? "max" : [regexp {^(hold|removal)_} $type] ? "min" : ""}]
  if {$side ne "" && [regexp {^(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;.*)$} $line -> head numbers tail]} {
    set key [list $pin $related $side]
    if {[dict exists $shares $key]} {
      set share [dict get $shares $key]
      set numbers [join [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $share}]}] ,]
      set line $head$numbers$tail
      dict set adjusted $key 1
    }
  }
  lappend text $line
}
foreach key [dict keys $shares] {
  if {![dict exists $adjusted $key]} {
    stop "[file tail $library] has no [lindex $key 2] check of [lindex $key 0] against [lindex $key 1] for its derate share"
  }
}
set stream [open $library w]
puts -nonewline $stream [join $text \n]
close $stream
puts "derate share added to [dict size $adjusted] of [dict size $shares] input checks by port, clock and side"

# ABSTRACT AND NETLIST
# The netlist keeps the antenna diodes, which the SPEF and the GDS hold, and leaves out only
# the filler cells.
if {[info exists ::env(VIEWS_ABSTRACT)] && $::env(VIEWS_ABSTRACT)} {
  set abstract $::env(VIEWS_DIR)/griffon_bre.lef
  write_abstract_lef -bloat_occupied_layers $abstract

  # CELL PIN ANTENNA AREAS
  # The odb getters of these areas fill a C++ vector, which Tcl cannot pass, so each library of
  # the database is written out as LEF and its areas are read back. A cell pin that lists an area
  # on several layers counts its largest, which for the kit's cells and SRAMs is the area on its
  # top layer.
  close [file tempfile cells_lef .lef]
  set cell_areas {}
  foreach library [[ord::get_db] getLibs] {
    if {![odb::write_macro_lef $library $cells_lef]} {
      stop "library [$library getName] could not be written as LEF"
    }
    set stream [open $cells_lef]
    foreach line [split [read $stream] \n] {
      regexp {^\s*MACRO\s+(\S+)} $line -> master
      regexp {^\s*PIN\s+(\S+)} $line -> pin
      if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)} $line -> kind area]} {
        set key [list $kind $master $pin]
        if {![dict exists $cell_areas $key] || $area > [dict get $cell_areas $key]} {
          dict set cell_areas $key $area
        }
      }
    }
    close $stream
  }
  file delete $cells_lef

  # PORT NET AREAS
  # Diodes are input pins with a diffusion area only.
  set port_areas {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set port [$bterm getName]
    set totals {GATE 0.0 DIFF 0.0}
    set net [$bterm getNet]
    set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
    foreach iterm $iterms {
      set master [[$iterm getInst] getMaster]
      set cell_pin [[$iterm getMTerm] getName]
      set expected GATE
      if {[$master getType] eq "CORE_ANTENNACELL" || [$iterm getIoType] eq "OUTPUT"} {
        set expected DIFF
      }
      foreach kind {GATE DIFF} {
        set key [list $kind [$master getName] $cell_pin]
        if {[dict exists $cell_areas $key]} {
          dict set totals $kind [expr {[dict get $totals $kind] + [dict get $cell_areas $key]}]
        } elseif {$kind eq $expected} {
          stop "[[$iterm getInst] getName]/$cell_pin on port $port has no antenna [string tolower $kind] area"
        }
      }
    }
    set needed [expr {[$bterm getIoType] eq "INPUT" ? "GATE" : "DIFF"}]
    if {[dict get $totals $needed] == 0} {
      stop "port $port has no cell pin with an antenna [string tolower $needed] area on its net"
    }
    dict set port_areas $port $totals
  }

  # ANTENNA DATA ON THE ABSTRACT
  # The areas follow the pin's PORT groups, where the LEF syntax puts them, on the pin's lowest
  # layer, because a wire of the chip reaches the gates behind the pin only from that layer on.
  set stream [open $abstract]
  set lines [split [read $stream] \n]
  close $stream
  set macros 0
  set pin ""
  set text {}
  set counts {GATE 0 DIFF 0}
  foreach line $lines {
    if {[regexp {^\s*MACRO\s} $line]} {
      incr macros
    }
    if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> name]} {
      if {$pin ne ""} {
        stop "PIN $name of the abstract opens inside PIN $pin"
      }
      set pin $name
      set use SIGNAL
      set layer ""
    } elseif {$pin ne ""} {
      regexp {^\s*USE\s+(\S+)\s*;} $line -> use
      if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
        set tech_layer [[ord::get_db_tech] findLayer $name]
        if {$tech_layer eq "NULL"} {
          stop "PIN $pin of the abstract is on an unknown layer $name"
        }
        if {$layer eq "" || [$tech_layer getRoutingLevel] < $level} {
          set layer $name
          set level [$tech_layer getRoutingLevel]
        }
      }
      if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name]} {
        if {$name ne $pin} {
          stop "END $name of the abstract closes PIN $pin"
        }
        if {$use ni {POWER GROUND}} {
          if {![dict exists $port_areas $pin]} {
            stop "PIN $pin of the abstract has no port in the block"
          }
          if {$layer eq ""} {
            stop "PIN $pin of the abstract has no layer"
          }
          foreach kind {DIFF GATE} {
            set area [dict get $port_areas $pin $kind]
            if {$area > 0} {
              lappend text [format "    ANTENNA%sAREA %.6g LAYER %s ;" $kind $area $layer]
              dict incr counts $kind
            }
          }
          dict unset port_areas $pin
        }
        set pin ""
      }
    }
    lappend text $line
  }
  if {$pin ne ""} {
    stop "PIN $pin of the abstract is not closed"
  }
  if {$macros != 1} {
    stop "the abstract holds $macros macros, not one"
  }
  if {[dict size $port_areas] > 0} {
    stop "ports missing from the abstract: [dict keys $port_areas]"
  }
  set stream [open $abstract w]
  puts -nonewline $stream [join $text \n]
  close $stream
  puts "abstract antenna data: [dict get $counts GATE] pins with ANTENNAGATEAREA, [dict get $counts DIFF] with ANTENNADIFFAREA"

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
