proc stop {message} {
  puts "FAIL $message"
  puts "EXTRACT FAIL"
  exit 1
}

# INPUTS
foreach name {EXTRACT_ODB EXTRACT_CORNER EXTRACT_RULES EXTRACT_LEF EXTRACT_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach name {EXTRACT_ODB EXTRACT_RULES EXTRACT_LEF} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    stop "$::env($name) not found or empty"
  }
}

# CORNER SCALING
# The kit's rules hold one nominal corner. Sign-off times the slow corner with every
# capacitance 12% above it and the fast corner 12% below, and keeps the extracted resistance.
set corner $::env(EXTRACT_CORNER)
set capacitance_scales {slow 1.12 typ 1.0 fast 0.88}
if {![dict exists $capacitance_scales $corner]} {
  stop "EXTRACT_CORNER is $corner, not slow, typ or fast"
}
set capacitance_scale [dict get $capacitance_scales $corner]

read_db $::env(EXTRACT_ODB)
set tech [ord::get_db_tech]

# CUT RESISTANCES
# The platform's RC script writes 2 ohm a cut for Via1 to Via4, 0.4 for TopVia1 and 0.22 for
# TopVia2 into the cut layers, and the database keeps them. OpenRCX takes a fixed via's
# resistance from its own definition and a cut layer's only for generated vias, so the cut
# layers are set back to the technology LEF's values and every via is held to the LEF.
set cut_resistances {}
set via_resistances {}
set lef [open $::env(EXTRACT_LEF)]
set section ""
foreach line [split [read $lef] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set section [list layer $name]
  } elseif {[regexp -nocase {^\s*VIA\s+(\S+)} $line -> name]} {
    set section [list via $name]
  } elseif {[regexp {^\s*END\s} $line]} {
    set section ""
  } elseif {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> value] && $section ne ""} {
    lassign $section kind name
    if {$kind eq "via"} {
      dict set via_resistances $name $value
    } elseif {[$tech findLayer $name] ne "NULL" && [[$tech findLayer $name] getType] eq "CUT"} {
      dict set cut_resistances $name $value
    }
  }
}
close $lef

foreach name {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  if {![dict exists $cut_resistances $name]} {
    stop "no resistance of cut layer $name in $::env(EXTRACT_LEF)"
  }
}
dict for {name value} $cut_resistances {
  [$tech findLayer $name] setResistance $value
  puts "cut layer $name: $value ohm"
}

foreach via [$tech getVias] {
  set name [$via getName]
  if {![dict exists $via_resistances $name]} {
    stop "via $name has no resistance in $::env(EXTRACT_LEF)"
  }
  if {abs([$via getResistance] - [dict get $via_resistances $name]) > 1e-6} {
    stop "via $name holds [$via getResistance] ohm, the LEF [dict get $via_resistances $name]"
  }
}
puts "[llength [$tech getVias]] vias at the LEF's resistance"

# EXTRACTION
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
adjust_rc -res_factor 1.0 -cc_factor $capacitance_scale -gndc_factor $capacitance_scale
write_spef $::env(EXTRACT_SPEF)

if {![file isfile $::env(EXTRACT_SPEF)] || [file size $::env(EXTRACT_SPEF)] == 0} {
  stop "$::env(EXTRACT_SPEF) not written"
}
puts "corner $corner, capacitance times $capacitance_scale, resistance as extracted"
puts "EXTRACT PASS"
