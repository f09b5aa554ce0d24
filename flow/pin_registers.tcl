set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {round(([$core xMin] + [$core xMax]) / 2.0 / [ord::microns_to_dbu 0.48]) * [ord::microns_to_dbu 0.48]}]

source [file join [file dirname [info script]] free_sites.tcl]

# PIN REGISTERS
# The top-level registers that take an input pin straight into D (the samples and acq_req)
# stand at the edge where their pins will be: the samples at the middle of the north edge,
# acq_req in the south channel. Placed before the first placement, they let the pins land
# beside them and take their place in the scan chains there. Left free, the first placement
# put them among their loads, and the full placement then pulled them towards their pins,
# across the chains' ends.
set placed 0
set farthest 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set iterm [lindex [$net getITerms] 0]
  set register [$iterm getInst]
  if {[[$iterm getMTerm] getName] ne "D" || [string first / [$register getName]] >= 0} continue
  if {![string match sg13g2_sdfrbp* [[$register getMaster] getName]]} continue
  set name [$bterm getName]
  # mbist_en's register feeds the search control and the NCO in the centre. At the west
  # edge, 1,570 um from them, its path to the NCO read -0.133 ns at the slow corner in
  # trial spares-b, while the pin's own path is held by case analysis in every mode. It is
  # left to placement, behind its buffer at the pin.
  if {$name eq "mbist_en"} continue
  if {[string match smp_* $name]} {
    set target [list $middle [$core yMax]]
  } elseif {[string match acq_* $name] || [string match rec_* $name]} {
    set target [list $middle [$core yMin]]
  } else {
    set target [list [$core xMin] [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
  set farthest [expr {max($farthest, [place_near $register {*}$target])}]
  incr placed
}
puts [format "Pin registers: %d placed at their edges, the farthest %.1f um from its target" $placed [ord::dbu_to_microns $farthest]]
