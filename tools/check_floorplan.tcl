set failures 0

proc check {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    puts "FAIL: $message"
    incr ::failures
  }
}

proc um {dbu} { ord::dbu_to_microns $dbu }

# FLOW SETTINGS
set settings {}
set config [open $::env(CHECK_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $config
foreach name {MACRO_PLACE_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $settings $name]} { error "$::env(CHECK_CONFIG) does not set $name" }
}
set halo [lindex [dict get $settings MACRO_PLACE_HALO] 0]
check {$halo >= 20 && [lindex [dict get $settings MACRO_PLACE_HALO] 1] >= 20} "macro halo [dict get $settings MACRO_PLACE_HALO] is below 20 um"
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
check {[dict get $settings MAX_ROUTING_LAYER] eq "Metal5"} "signals route up to [dict get $settings MAX_ROUTING_LAYER], not Metal5"
check {[dict get $settings MIN_ROUTING_LAYER] in $signal_layers} "signals route from [dict get $settings MIN_ROUTING_LAYER]"

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# UTILIZATION
# Cells and macros fill 52% of the core, from 47 to 57% with the cells that scan, ties
# and port buffers add. The core is 4:1.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] eq "BLOCK"} {
    switch -glob [$master getName] {
      RM_IHPSG13_1P_256x48* { regexp {branches\\?\[(\d+)} [$inst getName] -> index; set buffer($index) $inst }
      RM_IHPSG13_1P_256x64* { regexp {macros\\?\[(\d+)} [$inst getName] -> index; set history($index) $inst }
    }
  }
}
set utilization [expr {$cell_area / ([$core dx] * double([$core dy]))}]
check {$utilization >= 0.47 && $utilization <= 0.57} [format "utilization %.1f%% is outside 47 to 57%%" [expr {100 * $utilization}]]
set aspect [expr {double([$core dx]) / [$core dy]}]
check {abs($aspect - 4.0) <= 0.1} [format "core aspect %.2f:1 is not 4:1" $aspect]
check {[array size buffer] == 6 && [array size history] == 4} "found [array size buffer] buffer and [array size history] history macros"

# MACROS
# History macros stand in a row on the south edge with their pins facing north. Buffers are
# columns, branches 0 to 2 with their pins east and 3 to 5 with their pins west, each with
# its branch's cells on the pin side.
proc pin_side {inst} {
  set pin [[$inst findITerm A_CLK] getBBox]
  set box [$inst getBBox]
  set distances [list north [expr {[$box yMax] - [$pin yMax]}] south [expr {[$pin yMin] - [$box yMin]}] \
    east [expr {[$box xMax] - [$pin xMax]}] west [expr {[$pin xMin] - [$box xMin]}]]
  return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}

foreach index [lsort [array names history]] {
  set inst $history($index)
  check {[pin_side $inst] eq "north"} "history macro $index has its pins facing [pin_side $inst]"
  check {[[$inst getBBox] yMin] == [$core yMin]} "history macro $index is not on the south edge of the core"
}
foreach index [lsort [array names buffer]] {
  set inst $buffer($index)
  set box [$inst getBBox]
  set side [expr {$index < 3 ? "east" : "west"}]
  check {[$box getDY] > [$box getDX]} "buffer $index is not rotated into a column"
  check {[pin_side $inst] eq $side} "buffer $index has its pins facing [pin_side $inst], not $side"
  set sum 0.0
  set count 0
  foreach cell [$block getInsts] {
    if {![regexp "^branches\\\\?\\\[$index\\\\?\\\]" [$cell getName]] || [$cell isBlock]} continue
    lassign [$cell getLocation] x
    set sum [expr {$sum + $x}]
    incr count
  }
  set centroid [expr {$count ? $sum / $count : 0}]
  check {$side eq "east" ? $centroid > [$box xMax] : $centroid < [$box xMin]} "branch $index's cells lie behind its buffer's pins"
}

# CHANNELS AND KEEP-OUTS
# Macros keep 40 um apart, and the history channel under the centre is 80 um for the south
# pins. No row and no cell lies within a macro's halo.
set macros [concat [lmap index [lsort [array names buffer]] {set buffer($index)}] [lmap index [lsort [array names history]] {set history($index)}]]
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    if {[string compare [$other getName] [$inst getName]] <= 0} continue
    set other_box [$other getBBox]
    set gap_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
    set gap_y [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
    check {max($gap_x, $gap_y) >= [ord::microns_to_dbu 40]} "channel between [$inst getName] and [$other getName] is [um [expr {max($gap_x, $gap_y)}]] um"
  }
}
set centre_channel [expr {[[$history(2) getBBox] xMin] - [[$history(1) getBBox] xMax]}]
check {$centre_channel >= [ord::microns_to_dbu 80]} "centre history channel is [um $centre_channel] um"
set keepout [ord::microns_to_dbu $halo]

# Cells are judged where legalization puts them, so a global placement is legalized in this
# session first. Nothing is written back.
if {[catch {check_placement}]} { detailed_placement }
foreach inst $macros {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $keepout}]
  set right [expr {[$box xMax] + $keepout}]
  set bottom [expr {[$box yMin] - $keepout}]
  set top [expr {[$box yMax] + $keepout}]
  set rows_inside 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > $left && [$row_box xMin] < $right && [$row_box yMax] > $bottom && [$row_box yMin] < $top} { incr rows_inside }
  }
  check {$rows_inside == 0} "$rows_inside rows lie in the halo of [$inst getName]"
  set intruders 0
  foreach cell [$block getInsts] {
    if {[$cell isBlock]} continue
    set cell_box [$cell getBBox]
    set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
    set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} { incr intruders }
  }
  check {$intruders == 0} "$intruders cells lie in the halo of [$inst getName]"
}

# PINS
# Samples and clk on the north edge around the middle, records and the search request in
# the centre history channel on the south edge, everything else on the west edge. Signal
# pins use Metal2 to Metal5, and the supply pins TopMetal1.
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  set pin_layers [lsort -unique [lmap pin [$bterm getBPins] { [[lindex [$pin getBoxes] 0] getTechLayer] getName }]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    check {$pin_layers eq "TopMetal1"} "supply pin $name is on $pin_layers"
    continue
  }
  check {[$bterm getFirstPinPlacementStatus] ne "NONE"} "pin $name is not placed"
  check {[lsearch -exact $signal_layers $pin_layers] >= 0} "pin $name is on $pin_layers"
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[string match smp_* $name] || $name eq "clk"} {
    check {$y >= [$die yMax] - 1000 && abs($x - $middle) <= [ord::microns_to_dbu 100]} "pin $name is not on the north edge at the middle"
  } elseif {[string match rec_* $name] || [string match acq_* $name]} {
    check {$y <= [$die yMin] + 1000 && $x > [[$history(1) getBBox] xMax] && $x < [[$history(2) getBBox] xMin]} "pin $name is not in the south channel"
  } else {
    check {$x <= [$die xMin] + 1000} "pin $name is not on the west edge"
  }
}

# PORT CELLS
# The first cell behind every input pin and the last cell before every output pin stand at
# the pin, so that no port net crosses the block, and so does a top-level register that
# takes the pin through its buffer into D, but mbist_en's, which stands by its loads in the
# centre. Each input buffer is fixed and dont_touch, and every port's net is dont_touch, so
# that neither legalization nor repair moves an input buffer or puts a cell between a port
# cell and its pin. The clock
# pins get their buffers once the tree stands, after this database; the pin-load check of
# the views holds them. The 67 south pins lie over the channel's rows, 39 um wide, which
# puts their buffers up to about 32 um away. A port wire of 46 um took 11.0 fF at slow in
# run release-1.4, over an output's 10 fF, so no port cell may stand beyond 40 um. The pin
# registers stand behind the buffers, up to 49 um from the sample pins.
set port_cell_reach 40.0
set pin_register_reach 60.0
proc pin_distance {bterm inst} {
  set pin [$bterm getBBox]
  set cell [$inst getBBox]
  expr {[um [expr {abs(([$pin xMin] + [$pin xMax] - [$cell xMin] - [$cell xMax]) / 2) + abs(([$pin yMin] + [$pin yMax] - [$cell yMin] - [$cell yMax]) / 2)}]]}
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $name in {clk ctl_clk}} continue
  if {$net eq "NULL"} {
    check 0 "pin $name has no net"
    continue
  }
  set cells 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
    incr cells
    set distance [pin_distance $bterm $inst]
    check {$distance <= $port_cell_reach} [format "%s stands %.0f um from pin %s" [$inst getName] $distance $name]
    if {[$bterm getIoType] eq "INPUT"} {
      check {[$inst getPlacementStatus] eq "FIRM" && [$inst isDoNotTouch]} \
        [format "input buffer %s of pin %s is %s, dont_touch %d" [$inst getName] $name [$inst getPlacementStatus] [$inst isDoNotTouch]]
    }
    set output [$inst findITerm X]
    if {[$bterm getIoType] ne "INPUT" || $output eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads [lmap load [[$output getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    set register [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D" || [string first / [$register getName]] >= 0} continue
    if {$name eq "mbist_en"} continue
    set distance [pin_distance $bterm $register]
    check {$distance <= $pin_register_reach} [format "pin register %s stands %.0f um from pin %s" [$register getName] $distance $name]
  }
  check {$cells > 0} "pin $name reaches no cell"
  check {[$net isDoNotTouch]} "the net of pin $name is not dont_touch"
}

# SCAN CHAINS
# Each of the 16 chains runs from scan_in to scan_out through flops of one clock, chains 0 to
# 14 on clk and 15 on ctl_clk, and ends on no synchronizer's first stage. Every flop is
# a scan flop in exactly one chain and takes scan_en, the spare flops aside.
# A chain's first and last flops lie near its pins. The clk chains end east of the control
# section and the first buffer column, where no clk flop stands, so they are allowed 500 um.
set chain_end_reach 500.0

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# The cell that drives a net, seen through buffers and delay cells
proc source_of {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "NULL" || ![is_buffer $driver]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

# The pins that a net reaches through buffers and delay cells, and the ports among them
proc sinks_of {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] { lappend sinks [list port [$bterm getName]] }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      if {[is_buffer $cell]} {
        foreach output [$cell getITerms] { if {[$output isOutputSignal]} { lappend nets [$output getNet] } }
      } else {
        lappend sinks [list pin $iterm]
      }
    }
  }
  return $sinks
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [source_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_slgcp* [[$driver getMaster] getName]]} { return none }
    set net [[$driver findITerm CLK] getNet]
  }
  return [expr {$net eq "NULL" ? "none" : [[lindex [$net getBTerms] 0] getName]}]
}

set scan_enables {}
foreach sink [sinks_of [[$block findBTerm scan_en] getNet]] {
  lassign $sink kind iterm
  if {$kind eq "pin"} { dict set scan_enables $iterm 1 }
}
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} continue
  check {![string match sg13g2_dfrbp* $master]} "flop [$inst getName] is not a scan flop"
  if {![string match sg13g2_sdfrbp* $master]} continue
  dict set flops [$inst getName] 0
  check {[dict exists $scan_enables [$inst findITerm SCE]]} "scan flop [$inst getName] does not take scan_en"
}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set clocks {}
  set first NULL
  set last NULL
  set length 0
  set reached_out 0
  while {$net ne "NULL" && $length <= [dict size $flops]} {
    set next NULL
    foreach sink [sinks_of $net] {
      lassign $sink kind object
      if {$kind eq "port" && $object eq "scan_out\[$chain\]"} { set reached_out 1 }
      if {$kind eq "pin" && [[$object getMTerm] getName] eq "SCD"} { set next [$object getInst] }
    }
    if {$next eq "NULL"} break
    dict incr flops [$next getName]
    lappend clocks [clock_port $next]
    if {$first eq "NULL"} { set first $next }
    set last $next
    incr length
    set net [[$next findITerm Q] getNet]
  }
  set expected [expr {$chain < 15 ? "clk" : "ctl_clk"}]
  check {$length > 0 && [lsort -unique $clocks] eq $expected} "chain $chain runs on [lsort -unique $clocks], not $expected alone"
  check {$reached_out} "chain $chain does not reach scan_out\[$chain\]"
  if {$last ne "NULL"} {
    set source [source_of [[$last findITerm D] getNet]]
    set first_stage [expr {$source ne "NULL" && ([[$source getMaster] getName] eq "sg13g2_tiehi" || ([string match sg13g2_sdfrbp* [[$source getMaster] getName]] && [clock_port $source] ne [clock_port $last]))}]
    check {!$first_stage} "chain $chain ends on the synchronizer stage [$last getName]"
  }
  if {$first ne "NULL"} {
    set to_in [pin_distance [$block findBTerm scan_in\[$chain\]] $first]
    set to_out [pin_distance [$block findBTerm scan_out\[$chain\]] $last]
    check {$to_in <= $chain_end_reach && $to_out <= $chain_end_reach} [format "chain %d starts %.0f um from scan_in and ends %.0f um from scan_out" $chain $to_in $to_out]
    puts [format "chain %d: %d flops on %s, first %.0f um from scan_in, last %.0f um from scan_out" $chain $length [lsort -unique $clocks] $to_in $to_out]
  }
}
dict for {name count} $flops {
  check {$count == 1} "scan flop $name is in $count chains"
}

# SPARE CELLS
# Spares are named spare_<section>_<group>_<kind>_<index>. Every section holds its groups,
# each with the full mix: fixed, gates and ties dont_touch, inputs tied low, outputs open.
# The flops stay free of dont_touch and are clocked, and none is a scan flop. Together the
# spares take 1 to 2% of the cell area.
set spare_mix {
  inv sg13g2_inv_* 4
  nand2 sg13g2_nand2_* 4
  nor2 sg13g2_nor2_* 4
  aoi21 sg13g2_a21oi_* 2
  oai21 sg13g2_o21ai_* 2
  mux2 sg13g2_mux2_* 2
  xor2 sg13g2_xor2_* 2
  flop sg13g2_dfrbp_* 2
  buf sg13g2_buf_* 2
  tielo sg13g2_tielo 1
  tiehi sg13g2_tiehi 1
}
set spare_groups {west 2 branch0 4 branch1 4 branch2 4 centre 8 branch3 4 branch4 4 branch5 4 history 10}

# The section that a point lies in, from the macros
proc section_at {x y} {
  global buffer history halo_dbu
  set column_bottom [[$buffer(0) getBBox] yMin]
  if {$y < $column_bottom} {
    return [expr {$y > [[$history(0) getBBox] yMax] ? "history" : "none"}]
  }
  foreach index {0 1 2} {
    set box [$buffer($index) getBBox]
    if {$x > [$box xMax] && $x < [$box xMax] + $halo_dbu + [ord::microns_to_dbu 100]} { return branch$index }
  }
  foreach index {3 4 5} {
    set box [$buffer($index) getBBox]
    if {$x < [$box xMin] && $x > [$box xMin] - $halo_dbu - [ord::microns_to_dbu 100]} { return branch$index }
  }
  if {$x < [[$buffer(0) getBBox] xMin]} { return west }
  if {$x > [[$buffer(2) getBBox] xMax] && $x < [[$buffer(3) getBBox] xMin]} { return centre }
  return none
}
set halo_dbu $keepout

set std_area 0.0
set spare_area 0.0
set groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set std_area [expr {$std_area + $area}]
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set spare_area [expr {$spare_area + $area}]
  if {![regexp {^spare_([a-z]+[0-9]?)_([0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> section group kind index]} {
    check 0 "spare $name does not follow spare_<section>_<group>_<kind>_<index>"
    continue
  }
  dict lappend groups ${section}_$group [list $kind [$master getName] $inst]
  check {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}} "spare $name is [$inst getPlacementStatus], not fixed"
  set box [$inst getBBox]
  set place [section_at [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  check {$place eq $section} "spare $name lies in section $place"
  if {$kind eq "flop"} {
    check {![$inst isDoNotTouch]} "spare flop $name is dont_touch, which stops the tree builder"
    check {[clock_port $inst] eq ($section eq "west" ? "ctl_clk" : "clk")} "spare flop $name is clocked by [clock_port $inst]"
  } else {
    check {[$inst isDoNotTouch]} "spare $name is not dont_touch"
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "CLK"} continue
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      set driver [expr {$net eq "NULL" ? "NULL" : [source_of $net]}]
      check {$driver ne "NULL" && [string match sg13g2_tie* [[$driver getMaster] getName]]} "input [$iterm getName] of spare $name is not tied"
    } elseif {$kind ni {tielo tiehi}} {
      check {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} "output [$iterm getName] of spare $name is not open"
    } elseif {$net ne "NULL"} {
      check {[llength [$net getITerms]] <= 9} "tie $name drives more than eight spare inputs"
    }
  }
}
set counts {}
dict for {key members} $groups {
  regexp {^(.*)_([0-9]+)$} $key -> section group
  dict incr counts $section
  foreach {kind pattern count} $spare_mix {
    set found 0
    foreach member $members {
      lassign $member member_kind master
      if {$member_kind eq $kind && [string match $pattern $master]} { incr found }
    }
    check {$found >= $count} "spare group $key has $found $kind, not $count"
  }
}
foreach {section count} $spare_groups {
  set found [expr {[dict exists $counts $section] ? [dict get $counts $section] : 0}]
  check {$found >= $count} "section $section has $found spare groups, not $count"
}
set spare_share [expr {100 * $spare_area / $std_area}]
check {$spare_share >= 1.0 && $spare_share <= 2.0} [format "spares take %.2f%% of the cell area, not 1 to 2%%" $spare_share]
set microns [$block getDbUnitsPerMicron]
puts [format "spares: %d groups, %.0f um2, %.2f%% of the cell area" [dict size $groups] [expr {$spare_area / $microns / $microns}] $spare_share]

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures problems"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
