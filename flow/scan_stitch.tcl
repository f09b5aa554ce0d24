set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# The clock port that reaches a clock pin through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    switch -glob [[$cell getMaster] getName] {
      sg13g2_slgcp_* { set net [[$cell findITerm CLK] getNet] }
      sg13g2_buf_* - sg13g2_inv_* { set net [[$cell findITerm A] getNet] }
      default { break }
    }
  }
  error "no clock port reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A first synchronizer stage takes its D from a flop of the other clock, or from a tie-high
# cell in a reset synchronizer. Its second stage is the one flop that its Q drives.
proc second_stage {flop domain_of} {
  set driver [driver_of [[$flop findITerm D] getNet]]
  if {$driver eq "NULL"} { return NULL }
  set source [$driver getInst]
  set foreign [expr {[[$source getMaster] getName] eq "sg13g2_tiehi"}]
  if {[dict exists $domain_of [$source getName]]} {
    set foreign [expr {[dict get $domain_of [$source getName]] ne [dict get $domain_of [$flop getName]]}]
  }
  if {!$foreign} { return NULL }
  set loads {}
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { return NULL }
  set load [lindex $loads 0]
  if {[[$load getMTerm] getName] ne "D" || ![dict exists $domain_of [[$load getInst] getName]]} { return NULL }
  return [$load getInst]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Snake through a group of units in vertical strips, so that neighbours in the chain are
# neighbours on the die.
proc snake {units} {
  set xs [lmap unit $units { lindex $unit 0 }]
  set ys [lmap unit $units { lindex $unit 1 }]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set strip [expr {max(1, sqrt(double($width) * $height / [llength $units]))}]
  set left [tcl::mathfunc::min {*}$xs]
  set keyed {}
  foreach unit $units {
    set column [expr {int(([lindex $unit 0] - $left) / $strip)}]
    set y [expr {$column % 2 ? -[lindex $unit 1] : [lindex $unit 1]}]
    lappend keyed [list $column $y $unit]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# FLOPS BY CLOCK
set domain_of {}
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  dict set domain_of [$inst getName] [clock_port [$inst findITerm CLK]]
  lappend flops $inst
}

# UNITS
# A synchronizer's two stages stay next to each other in their chain, so the first stage
# feeds only its second stage and never ends a chain.
set units {clk {} ctl_clk {}}
set paired {}
foreach flop $flops {
  set second [second_stage $flop $domain_of]
  if {$second ne "NULL"} { dict set paired [$second getName] $flop }
}
foreach flop $flops {
  if {[dict exists $paired [$flop getName]]} continue
  set members [list $flop]
  set next $flop
  while {[set second [second_stage $next $domain_of]] ne "NULL"} {
    lappend members $second
    set next $second
  }
  set domain [dict get $domain_of [$flop getName]]
  if {![dict exists $units $domain]} { error "[$flop getName] is clocked by $domain" }
  dict lappend units $domain [list {*}[location $flop] $members]
}

# Out along the lower half of a band and back along its upper half, so that a chain starts
# and ends at the band's west end, as near as it comes to its pins on the west edge. The
# band is cut into strips about as wide as it is high, and each strip gives its lower half
# of units to the way out and its upper half to the way back.
proc out_and_back {units} {
  if {[llength $units] < 2} { return $units }
  set xs [lmap unit $units { lindex $unit 0 }]
  set ys [lmap unit $units { lindex $unit 1 }]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set strip [expr {max(2, 2 * int(0.5 * [llength $units] * $height / $width))}]
  set units [lsort -integer -index 0 $units]
  set out {}
  set back {}
  for {set first 0} {$first < [llength $units]} {incr first $strip} {
    set part [lsort -integer -index 1 [lrange $units $first [expr {$first + $strip - 1}]]]
    set half [expr {([llength $part] + 1) / 2}]
    set lower [lrange $part 0 $half-1]
    set upper [lrange $part $half end]
    if {($first / $strip) % 2} { set lower [lreverse $lower] } else { set upper [lreverse $upper] }
    lappend out {*}$lower
    set back [concat $upper $back]
  }
  return [concat $out $back]
}

# The control section is tall and narrow, so its chain snakes through the lower half of
# its flops and returns through the upper half.
proc lower_and_upper {units} {
  if {[llength $units] < 2} { return $units }
  set units [lsort -integer -index 1 $units]
  set half [expr {[llength $units] / 2}]
  return [concat [snake [lrange $units 0 $half-1]] [lreverse [snake [lrange $units $half end]]]]
}

# CHAINS
# Chains 0 to 14 cut the clk flops into 15 bands by height, each holding the same number
# of flops, and chain 15 takes the ctl_clk flops.
set chains {}
set main_units [lsort -integer -index 1 [dict get $units clk]]
set main_flops [tcl::mathop::+ {*}[lmap unit $main_units { llength [lindex $unit 2] }]]
set group {}
set count 0
foreach unit $main_units {
  lappend group $unit
  incr count [llength [lindex $unit 2]]
  if {[llength $chains] < 14 && $count >= ([llength $chains] + 1) * $main_flops / 15.0} {
    lappend chains [out_and_back $group]
    set group {}
  }
}
lappend chains [out_and_back $group]
lappend chains [lower_and_upper [dict get $units ctl_clk]]
if {[llength $chains] != 16} { error "scan stitch made [llength $chains] chains, not 16" }

# STITCH
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain 0
foreach units_of_chain $chains {
  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in_$chain]
    [$block findBTerm scan_in\[$chain\]] connect $previous
  }
  set length 0
  foreach unit $units_of_chain {
    foreach flop [lindex $unit 2] {
      [$flop findITerm SCD] connect $previous
      set previous [[$flop findITerm Q] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$flop getName]_scan_q]
        [$flop findITerm Q] connect $previous
      }
      incr length
    }
  }

  # The RTL ties scan_out low; the tie cell goes and the last flop drives the port.
  set scan_out [$block findBTerm scan_out\[$chain\]]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]] && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[[$tie getMaster] getName] eq "sg13g2_tielo"} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }

  set clock [dict get $domain_of [[lindex $units_of_chain 0 2 0] getName]]
  puts $report "chain $chain $clock $length flops"
  incr chain
}
close $report
puts "Scan stitch: [llength $chains] chains, [llength $flops] flops"
