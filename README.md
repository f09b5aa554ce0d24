# Griffon-BRE

Griffon-BRE is the blind TDMA burst reacquisition engine of a satcom terminal
modem's mesh receive chain, in IHP SG13G2 at 137 MHz. After a blockage it
searches the whole TDMA frame for other terminals' bursts: one complex sample
per cycle is derotated in six frequency branches, correlated against the
32-symbol unique word at every sample, and the slot peaks are voted over four
frames. Lock records and fine estimates of timing, frequency and phase leave
on a 64-bit valid/ready link. The block is one flat level, `griffon_bre`, with
ten SRAM macros (six 256x48 sample buffers, four 256x64 history memories).

![Layout](runs/griffon_bre_routed.png)

The picture is the routed database of run release-1.2b (its final DEF
drawn by `tools/layout_picture.py`): the six buffer columns, the history row
on the south edge with the central channel for the record pins, and the
Metal5 wires (yellow) that cross the columns. `runs/griffon_bre_placed.png`
shows the placement of run b6 (`make picture`).

## Status

Release 1.2 is the design at commit db461fc, with the make recipe of commit
7657948 (two ECO rounds), laid out and checked in runs release-1.2 and
release-1.2b (`runs/signoff_4_release_1_2.rst`). It is not signed off.
Sign-off's run on the second ECO round printed `SIGNOFF OPEN griffon_bre: 28 passed;
open: mutants`, and the project's scripts `signoff: 15 passed, 0 failed`. The mutant check caught 25 of 30 in its
draw over all modules against a bar of 26; `signoff/pending` lists that miss
(see Open), so sign-off reads OPEN on it where it would read FAIL.

Run release-1.2 was `SIGNOFF_RECORD=1 make signoff` in a clean checkout of
db461fc with an empty build folder. Its sign-off failed `slack` by 0.039 ns
at five endpoints, behind a buffer that the ECO had added and timed from
estimates, and `mutants`; two of the project's scripts failed on their own
faults (a missing status line in the bench, the tied spare cells in the
SDF), which commits 2ebc1ea and 7657948 mend. Run release-1.2b is the
second ECO round (`make eco FLOW_VARIANT=base_eco`) on that run's result
and then `tools/checks.sh signoff` on it at commit 7657948, whose flow
inputs equal those of db461fc: the steps that `make signoff` of 7657948
runs after the first round. The commits after 7657948 carry only records,
this README and documents. The figures below are from run release-1.2b
unless a row names another run.

Release 1.2 changes two reset behaviours of 1.1, each with a test that fails
on the RTL of 1.1 and passes on 1.2:

- `rst_n` in mid-March stops the accesses at once and lets `A_BIST_EN` fall
  two idle cycles later, as an abort by `mbist_en` does, where 1.1 dropped
  it with the accesses (bench run `mbist_fault`, whose SRAM models check
  the datasheet's BIST enable rule)
- a `ctl_rst_n` just before a commit's acknowledging edge leaves the
  committed set with the old or the new set in every bit, where 1.1 could
  load reset values or a mix (`tests/resets/run.sh`, a gate-level
  simulation with the netlist's cell delays, in `make ci` on the
  synthesised netlist and in `make signoff` on the final netlist)

Release 1.1 is the design at commit 86d628d, signed off in run
release-1.1b (`runs/signoff_3_release_1_1.rst`): SIGNOFF PASS and
`signoff: 14 passed, 0 failed`, and `signoff run --release` SIGNOFF PASS
with `signoff/pending` empty. Release 1.0 is the design at commit 0d0f130,
signed off in run release (`runs/signoff_2_closing.rst`). Both stay
buildable from their commits.

Since 1.0 the chip team also receives:

- each corner's parasitics, extracted from the final database by `make
  parasitics`, which the ECO, the clock and SRAM scripts and the views read
- hand-off SDCs for each mode and corner with plain port delays, made by
  `tools/handoff_sdc.tcl` and read alone in a bare timing session
- one mean clock arrival for each clock and corner in the SDCs, the views and
  the notes, and the port timing of the views with the 5% derates, beside
  sign-off's port slack
- every port's buffer or input register at its pin, a buffer at each clock
  pin, the scan chains in bands that start and end at the west end, and 44
  groups of spare cells over every section
  (`runs/spares_1_spare_cells_and_port_cells.rst`,
  `runs/rehearsal_1_port_pins.rst`)
- pin loads that the chip can count on, held on the views by
  `tools/pin_loads.py`, and the current through each supply tap (`make
  tap-currents`)

| target | specification | measured in run release-1.2b (design of commit db461fc) | from |
|---|---|---|---|
| main clock, every mode | 7.299 ns (137 MHz) | setup +0.063 ns (slow corner, func and mbist, branch 2's phase to its derotator), hold +0.079 ns (fast corner, peak select to history memory 2's `A_DIN[22]`) | signoff `slack` |
| lock record latency | at most 15 cycles | 14 cycles | bench `workload` in signoff |
| throughput | at least 1.0 sample per cycle | 1.0 | bench `workload` in signoff |
| branches | 6 to 8 | 6 | RTL |
| cells | about 32,000; the `size` check allows 96,000 (1.5 times its setting of 64,000) | 60,775 synthesised cells with buffers and ties aside (64,449 with them), 83,385 placed | signoff `size`, `placement` |
| outline | 4:1, die at most 3,615,000 um2 | die 3,764.16 x 960.12 um (3,614,045 um2), core 3,744 x 937.44 um (3.99:1) | signoff `goals`, `placement` |
| utilization | 52% at the start | 60.7% of the core after routing, macros included, 1.333 mm2 of standard cells | signoff `placement` |
| clock insertion delay | at most 3.0 ns | 2.671 ns slow, 1.258 ns fast | `make clock` |
| clock skew | at most 0.6 ns | 0.579 ns slow, 0.314 ns fast, SRAM clock pins included | `make clock` |
| port registers | within 300 ps of the mean clock arrival | 0.277 ns slow, 0.154 ns fast | `make clock` |
| SRAM interface | no hold miss at either corner | input hold +0.279 ns slow, +0.079 ns fast, 543 delay cells; read paths +0.083 ns or more at the slow corner | `make macro` |
| port budgets | 2.9 ns in, 3.3 ns out, 11 ns register port, from the mean clock arrival | met in every mode at the slow and fast corners on the Liberty views | `make port-timing` |
| pin loads | the interface specification's limits | largest input 7.8 fF (`rec_ready`), largest output 8.7 fF (`rec_data[59]`) at slow | `tools/pin_loads.py` |
| setup uncertainty, hold | 0.22 ns, 50 ps | in every mode's SDC | signoff `sdc` |
| slew, capacitance, fanout | Liberty's limits | none over (worst slew 0.452 ns against 0.595 ns at history memory 1's `A_BM[20]`) | signoff `electrical` |
| power, power virus | | 146.9 mW (52.2 mW clock) | signoff `power` |
| static IR drop | 1.6% per rail at the virus power, taps as the only sources | 1.515% VDD (18.2 mV), 1.426% VSS (17.1 mV) | signoff `ir` |
| tap currents | | 22.6 to 26.5 mA a tap at the virus power, at most 33.2 mA at 1.25 times it | `make tap-currents` |
| DRC, LVS, antenna | clean | clean, the kit's extra DRC rules included | signoff `drc`, `lvs`, `antenna` |
| coverage | 90% of lines and branches | 99.6% of lines, 99.2% of branches | signoff `coverage` |
| mutants | 85% of 30, 70% of 20 | 83.3% (missed, listed in `signoff/pending`) and 90% | signoff `mutants` |
| memory BIST | every macro covered on the final netlist | a fault in each of the ten macros flagged by `mbist_fail` and its own status bit, also in the test that follows a `rst_n` in mid-March; the fault-free run passes | `tests/mbist/run.sh` |
| reset assertion | committed set old or new in every bit | new set taken at all 40 offsets from 0.1 to 4.0 ns on the final netlist | `tests/resets/run.sh` |
| hand-off SDCs | read alone by a chip | all nine read in a bare OpenSTA session, 197 ports each | `tools/handoff_check.sh` |

The views' port slack beside sign-off's is in
`runs/views_3_port_slack_tables.rst` (2,028 of 2,364 port sides with a
slack in both; outputs within -0.121 ns, inputs with a budget within +0.120
ns).

Closed:

- specification (`doc/plan.rst`, `doc/interface.rst`) and the review table
  (`doc/design_review.rst`, DR-1 to DR-17 and HR-1 to HR-7)
- RTL of every unit at full size, and the bench with its bit-exact reference
  model: all runs pass on the RTL and on the synthesised and final netlists
  (gatesim) in run release-1.2b
- coverage (99.6% of lines, 99.2% of branches) and the control mutants
  (18 of 20)
- the reset orders: `rst_n` alone, `ctl_rst_n` alone, both, and `ctl_rst_n`
  released before, during and after the `clk` reload (bench runs
  `clk_reset` and `ctl_reset`, on the RTL and on both netlists)
- the reset assertion: `rst_n` in mid-March (bench run `mbist_fault`) and a
  commit cut by `ctl_rst_n` at 0.1 to 4.0 ns before its edge on the final
  netlist with its extracted cell delays (`tests/resets/run.sh`)
- in run release-1.2b: setup and hold in func, shift and mbist at every
  corner, slew, capacitance and fanout, clock skew and insertion, static IR
  drop with the five taps per rail as the only sources, DRC (the kit's extra
  rules included), LVS, routing, antenna, grid, macros, power, clocks,
  crossings, equivalence, constraints, SRAM input hold and read paths, the
  scan shift through all 16 chains, the four-state reset check, the memory
  BIST of every macro on the final netlist, the commit cut, the views and
  their port timing, the hand-off SDCs and their bare-session check, the
  pin loads, the tap currents, the port cells, chain ends and spare cells
- releases 1.1 (run release-1.1b) and 1.0 (run release)

Open:

- release 1.2 is not signed off: sign-off's `mutants` caught 25 of 30 in
  its draw over all modules, against a bar of 26 (`signoff/pending`). The
  new survivor is `bre_sram_capture.sv`'s `!bist_en` stuck at 0, which
  sign-off proved equivalent in release 1.1 and now leaves undecided at its
  prover's CPU limit, since `A_BIST_EN` no longer shares the controller's
  reset. No input that the specification allows tells it apart (below),
  and the design and the draw stay as they are
- `signoff run --release` was not run on release 1.2, because it allows
  nothing open
- the integration notes (`doc/integration.rst`, `doc/integration_ports.rst`)
  still give the figures of run release-1.1b, the database of release 1.1;
  only their text on resets, record order and `ctl_clk` is of release 1.2
- the snapshot's held copy in the `clk` domain has no reset and loads the
  counters and status that `rst_n` clears at once, under a capture enable
  that `rst_n` also clears, so a `rst_n` that falls just before a capture
  edge can leave registers 0x10 to 0x15 with a mix of old and cleared values
  until the first refresh after the reset. Its sources include `mbist_done`
  and `mbist_fail`, which the specification clears as the pin falls, so
  the clocked reset does not serve them. Found by reading the RTL; not
  mended and not tested
- the block takes 1.89% of the 2% (1.515% in run release-1.2b times 1.25) of IR drop on VDD at 1.25 times the
  virus power, measured from the taps, which leaves little for the chip's
  trunks and TopVia2 landings (`doc/integration.rst`, "IR share", of
  release 1.1)
- margins that are thin: setup +0.063 ns at branch 2's derotator, hold
  +0.079 ns at history memory 2's input, IR drop on VDD 18.2 mV against
  19.2 mV, clock skew 0.579 ns against 0.6 ns and the port registers 0.277
  ns from the mean clock arrival against 0.3 ns at slow
- the `clk` scan chains start and end far from their pins, at the nearest
  flops of their bands east of the register port section (300 to 458 um in
  run release-1.1b); only the `ctl_clk` chain lies near its pins (the pins'
  own buffers stand at the pins)
- the size, 1.9 times the plan's estimate of about 32,000 cells
  (`doc/plan.rst`, "Size and floorplan")
- the SRAMs inside, which DRC and LVS take as black boxes, their timing
  models and the typical-only figures (power, IR), which are estimates
  (`doc/integration.rst`, "Estimates")
- the hand-off SDCs count input and output delays from the mean clock
  arrival, where sign-off counts an input's maximum and an output's setup
  from its reference register's late arrival, so they are less strict on
  inputs at the slow corner than sign-off (by up to 0.117 ns on `clk` and
  0.037 ns on `ctl_clk` in run release-1.1b)
- the reset bounds (`set_max_delay -ignore_clock_latency` from `rst_n` and
  `ctl_rst_n`) can be checked only by sign-off, since the views fold the
  clock latency into one arc for every mode
- the mode SDCs for sign-off still read `/opt/signoff/sdc.tcl` from the
  machine's sign-off installation; the hand-off SDCs read no file
- the changes of `test_mode`, `scan_en` and `mbist_en` are timed in no mode,
  and the flow's SDC, which leaves them free, reads negative setup slack on
  them after the ECO
- the ECO has no sign-off configuration of its own with a `[frozen]`
  table, which an ECO after the release would need
- the commit-cut simulation leaves out wire delays and the cells that carry
  one net on two pins (the tied spare cells), whose SDF entries Icarus
  cannot match; it tries one commit per offset at the slow corner only

Mutants that survive the bench, each with the reason that no input tells it
apart from the design, read from the RTL and not proved:

- `bre_sram_capture.sv`'s `!bist_en` stuck at 0 in `func_read_issued` (new
  with release 1.2): it changes the capture only for a functional read while
  `A_BIST_EN` is high. The functional side is blocked from four cycles before
  `A_BIST_EN` rises to four after it falls, and a `rst_n` that drops the
  block holds the functional side in reset until after `A_BIST_EN` has
  fallen. Only a change of `test_mode` in that window, which the
  specification forbids outside stopped clocks or asserted resets, would
  release it early
- the BIST enable falling one cycle earlier (`bre_mbist.sv`, `count ==
  3'd1` inverted), which the macro's rule allows
- the fine compute stage's busy test and offset enable, and the fine
  estimator's clock-gate enable, not observable while W is at least 128
- the record link's overflow flag without reset, which the first clock
  edge in reset clears
- the register file's `decide` held at 1 in `reload_defaults`: once both
  domains have been in reset, the mutant loads the reset values as the
  committed set during the `ctl_clk` reset instead of at the decision after
  it. The set is the same, and only the cycle at which the reload ends
  moves, when both resets meet a commit handshake. The specification does
  not fix that cycle, so no check written from it tells the two apart

Peak select's `!cancel` and the history's `win_first` test, which survived
in release 1.1 with their reasons given there, were not drawn in release
1.2's control draw.

## Use

`make ci` is the test command. It runs, in order:

1. `signoff run signoff/griffon_bre.toml --only lock,design,bench,coverage,mutants`
2. the four-state reset check in Icarus (`tests/xprop/run.sh`)
3. `make ci-flow`: synthesis, floorplan, power grid, scan and global
   placement, then the checks of every mode's constraints, of the macros and
   supplies, and of the floorplan and scan targets (`tools/check_floorplan.tcl`)
4. the commit cut by `ctl_rst_n` on the synthesised netlist with its cell
   delays, at 5.5 to 6.5 ns before the edge (`tests/resets/run.sh`)
5. `signoff run signoff/griffon_bre.toml --early` on the placed database

It prints `ci: N passed, N failed` last. The flow stages are also targets of
their own: `make synth`, `floorplan`, `place`, `cts`, `route` and `gds`.

`make signoff` runs the flow to GDS, the ECO stage on its routed database
(`make eco`, into the variant `base_eco`), a second round of it on that
result (into `base_eco_eco`), and then `tools/checks.sh signoff` on the
second round's result. That starts the whole `signoff run` (every
check, mode and corner) in the background, and beside it runs the
four-state check, the scan shift simulation through all 16 chains
(`tests/scan/run.sh`), the memory BIST of each macro on the final netlist
(`tests/mbist/run.sh`), the commit cut by `ctl_rst_n` on the final netlist
with its slow parasitics (`tests/resets/run.sh`), the clock script at both
corners (`make clock`), the
SRAM interface script at both corners (`make macro`), the floorplan check,
the hand-off views (`make views`: GDS, LEF with antenna data on its pins,
Liberty at the slow, typical and fast corners from each corner's own
parasitics, netlist, SPEF per corner and the hand-off SDCs for each mode and
corner in `build/views`), the hand-off SDCs read alone in a bare OpenSTA
session (`tools/handoff_check.sh`) and the pin loads of the views
(`tools/pin_loads.py`). When sign-off's run ends, its output is printed, and
the two scripts that read its results follow: the tap currents (`make
tap-currents`) and the port timing of the views in a chip top of one
instance beside sign-off's port slack (`make port-timing`). Every step runs
even when an earlier one fails, and it prints `signoff: N passed, N failed`
last. `SIGNOFF_RECORD=1` records the figures in `runs/signoff.csv`.
`FLOW_VARIANT` selects another build folder.

`make eco` repairs the routed database of `FLOW_VARIANT` (nets still over a
slew or capacitance limit, fanout, setup with `test_mode` and `scan_en` held
at 0, and hold with both free) on its own extraction at the slow and fast corners (`make
parasitics`, `tools/extract.tcl`: the kit's rules and the technology LEF's
cut resistances, capacitance times 1.12 at slow and 0.88 at fast) into the variant `FLOW_VARIANT_eco`, and finishes it to GDS
(`flow/eco.tcl`).

Build products go to `build/`, which may be a link to a larger disk.

## Tools

- `signoff`, the machine's sign-off command, which judges the design
- OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`)
- Verilator 5 for the bench, Icarus Verilog 13 for the four-state check, the
  scan shift simulation and the commit-cut simulation, and OpenSTA (`sta`,
  with OpenROAD) for that simulation's SDF
- KLayout for the layout picture
- the IHP SG13G2 PDK with its SRAM macros, from `$PDK_ROOT`

## Documents

- `doc/plan.rst`: the specification, with the signal processing, sizes,
  floorplan, clocking, budgets and power grid
- `doc/interface.rst`: ports, registers, records and protocols
- `doc/integration.rst`: integration notes for the chip (outline, pins,
  supply and taps, clocks, port budgets and timing, modes, scan, views)
- `doc/design_review.rst`: the review findings and what covers them
- `runs/`: the run table and a record of each run that decided something
