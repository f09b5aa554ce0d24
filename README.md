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

The picture is the routed database of run release-1.4 (its final DEF
drawn by `tools/layout_picture.py`): the six buffer columns, the history row
on the south edge with the central channel for the record pins, and the
Metal5 wires (yellow) that cross the columns. `runs/griffon_bre_placed.png`
shows the placement of run b6 (`make picture`).

## Status

Release 1.4 is the RTL of release 1.3 (commit 190e2a4) laid out with the
power grid of commit bf437a6, in run release-1.4: `SIGNOFF_RECORD=1 make
signoff` in a clean checkout of bf437a6 with an empty build folder
(`runs/signoff_6_release_1_4.rst`). It is not signed off. Sign-off printed `SIGNOFF OPEN griffon_bre (not
signed off): 28 passed; open: mutants`, and the project's scripts
`signoff: 17 passed, 1 failed`: the pin-load script failed on
`rec_data[10]`, whose load in the slow view is 11.0 fF against the limit of
10 fF, 7.4 fF of it coupling to the wires routed beside it (see Open). The
mutant check caught 25 of 30 in its draw over all modules against a bar of
26; `signoff/pending` lists that miss. The commits after bf437a6 carry
records, this README and documents only. The figures below are from run
release-1.4 unless a row names another run.

Release 1.4 differs from 1.3 in the power grid alone: a column bridge (a
buffer column's Metal5 supply stripe extended to the nearest TopMetal1
strap of its net) that ends less than 0.24 um from a core Metal5 strap of
its net is joined to it (`flow/bridge_conflicts.tcl`), as rule M5.e needs
beside lines wider than 0.39 um over a parallel run of more than 1.0 um.
Release 1.3's layout breaks M5.e at eight such places (0.215 um over
2.2 um), which sign-off's `drc` does not report: the kit's KLayout deck
that it runs makes no marker where both lines of a pair are wide.
`tools/wide_spacing.py` checks Mn.e on Metal2 to Metal5 in `make signoff`;
it printed `WIDE SPACING FAIL 8` on the GDS of run release-1.3c (a clean
`make signoff` of commit 990f69c, with run release-1.3b's sign-off
figures) and `WIDE SPACING PASS` on run release-1.4's. Bench run
`clk_reset` reads ENGINE around a `clk` reset of an idle engine, which
catches a reset value of all ones in the search control's drain count.

Release 1.3 (runs release-1.3 and release-1.3b,
`runs/signoff_5_release_1_3.rst`) was not signed off (mutants). Its
sign-off on run release-1.3b printed `SIGNOFF OPEN griffon_bre (not signed
off): 28 passed; open: mutants`. Run release-1.3 had failed `slack` in the
shift mode (recovery from `rst_n` through the test bypass, -1.116 ns at 93
endpoints), which the ECO of commit 35ad974 repairs in the shift mode's
case analysis.

Release 1.3 changes one reset behaviour of 1.2: registers 0x10 to 0x15
read during a `clk` reset hold one state of the `clk` domain, the one
before the reset, in every register. The snapshot's held copy loads only
from registers that change at clock edges (the status counters and copies
of the search number, the running and waiting flags and the BIST results,
on the clocked reset) and not from the first `clk` edge after `rst_n`
falls. In release 1.2 a `rst_n` just before a capture edge could leave a
mix: the snapshot cut (`tests/resets/run.sh snapshot`) read ENGINE
0000003f, LOCKS 0, FINES 5 for a state of 0000003f, 5, 5 on the netlist
after clock tree synthesis of release 1.2 with placement parasitics, at
0.60 ns before the edge, and passes on release 1.3 (below).

Release 1.2 (commit db461fc, runs release-1.2 and release-1.2b,
`runs/signoff_4_release_1_2.rst`) was not signed off (mutants). It changed
two reset behaviours of 1.1, each with a test that fails on 1.1: `rst_n` in
mid-March lets `A_BIST_EN` fall two idle cycles after the last access
(bench run `mbist_fault`), and a `ctl_rst_n` just before a commit's
acknowledging edge leaves the committed set old or new in every bit
(`tests/resets/run.sh commit`).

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

| target | specification | measured in run release-1.4 (commit bf437a6) | from |
|---|---|---|---|
| main clock, every mode | 7.299 ns (137 MHz) | setup +0.051 ns (slow corner, func and mbist), shift recovery +0.577 ns; hold +0.062 ns (fast corner) | signoff `slack` |
| lock record latency | at most 15 cycles | 14 cycles | bench `workload` in signoff |
| throughput | at least 1.0 sample per cycle | 1.0 | bench `workload` in signoff |
| branches | 6 to 8 | 6 | RTL |
| cells | about 32,000; the `size` check allows 96,000 (1.5 times its setting of 64,000) | 60,884 synthesised cells with buffers and ties aside (64,545 with them), 83,336 placed | signoff `size`, `placement` |
| outline | 4:1, die at most 3,615,000 um2 | die 3,764.16 x 960.12 um (3,614,045 um2), core 3,744 x 937.44 um (3.99:1) | signoff `goals`, `placement` |
| utilization | 52% at the start | 60.7% of the core after routing, macros included, 1.333 mm2 of standard cells | signoff `placement` |
| clock insertion delay | at most 3.0 ns | 2.318 ns slow, 1.044 ns fast | `make clock` |
| clock skew | at most 0.6 ns | 0.395 ns slow, 0.190 ns fast, SRAM clock pins included | `make clock` |
| port registers | within 300 ps of the mean clock arrival | 0.150 ns slow, 0.076 ns fast | `make clock` |
| SRAM interface | no hold miss at either corner | input hold +0.252 ns slow, +0.062 ns fast; read paths +0.053 ns or more at the slow corner | `make macro` |
| port budgets | 2.9 ns in, 3.3 ns out, 11 ns register port, from the mean clock arrival | met in every mode at the slow and fast corners on the Liberty views | `make port-timing` |
| pin loads | the interface specification's limits | largest input 7.7 fF (`rec_ready`); output `rec_data[10]` 11.0 fF at slow, over its 10 fF limit (missed, see Open) | `tools/pin_loads.py` |
| setup uncertainty, hold | 0.22 ns, 50 ps | in every mode's SDC | signoff `sdc` |
| slew, capacitance, fanout | Liberty's limits | none over | signoff `electrical` |
| power, power virus | | 147.0 mW (52.2 mW clock) | signoff `power` |
| static IR drop | 1.6% per rail at the virus power, taps as the only sources | 1.510% VDD (18.1 mV), 1.395% VSS | signoff `ir` |
| tap currents | | 22.6 to 26.4 mA a tap at the virus power | `make tap-currents` |
| DRC, LVS, antenna | clean | clean, the kit's extra DRC rules included; Mn.e (wide-line spacing) on Metal2 to Metal5 clean | signoff `drc`, `lvs`, `antenna`; `tools/wide_spacing.py` |
| coverage | 90% of lines and branches | 99.6% of lines, 99.2% of branches | signoff `coverage` |
| mutants | 85% of 30, 70% of 20 | 83.3% (missed, listed in `signoff/pending`) and 90% | signoff `mutants` |
| memory BIST | every macro covered on the final netlist | a fault in each of the ten macros flagged by `mbist_fail` and its own status bit; the fault-free run passes | `tests/mbist/run.sh` |
| reset assertion | committed set old or new in every bit; registers 0x10 to 0x15 during a `clk` reset one state in every bit | commit cut: new set at all 40 offsets from 0.1 to 4.0 ns; snapshot cut: the state before the reset at all 61 offsets from 0 to 3 ns, on the final netlist | `tests/resets/run.sh` |
| hand-off SDCs | read alone by a chip | all nine read in a bare OpenSTA session, 197 ports each | `tools/handoff_check.sh` |

The views' port slack beside sign-off's in run release-1.3b is in
`runs/views_3_port_slack_tables.rst` (2,028 of 2,364 port sides with a
slack in both; outputs within -0.121 ns, inputs with a budget within +0.120
ns).

Closed:

- specification (`doc/plan.rst`, `doc/interface.rst`) and the review table
  (`doc/design_review.rst`, DR-1 to DR-17 and HR-1 to HR-7)
- RTL of every unit at full size, and the bench with its bit-exact reference
  model: all runs pass on the RTL and on the synthesised and final netlists
  (gatesim) in run release-1.4
- coverage (99.6% of lines, 99.2% of branches) and the control mutants
  (18 of 20)
- the reset orders: `rst_n` alone, `ctl_rst_n` alone, both, and `ctl_rst_n`
  released before, during and after the `clk` reload (bench runs
  `clk_reset` and `ctl_reset`, on the RTL and on both netlists), and a
  `clk` reset of an idle engine, in which ENGINE never shows a search
  running or draining (`clk_reset`; it fails on a drain count whose reset
  value is all ones)
- the reset assertion: `rst_n` in mid-March (bench run `mbist_fault`), a
  commit cut by `ctl_rst_n` at 0.1 to 4.0 ns before its edge, and a
  snapshot cut by `rst_n` at 0 to 3 ns before the capture edge, on the final
  netlist with its extracted cell delays (`tests/resets/run.sh`); the
  snapshot cut fails on release 1.2's netlist after clock tree synthesis
  and passes on release 1.3's (`runs/signoff_5_release_1_3.rst`)
- in run release-1.4: setup and hold in func, shift and mbist at every
  corner, slew, capacitance and fanout, clock skew and insertion, static IR
  drop with the five taps per rail as the only sources, DRC (the kit's extra
  rules included), the wide-line spacing Mn.e on Metal2 to Metal5
  (`tools/wide_spacing.py`), LVS, routing, antenna, grid, macros, power, clocks,
  crossings, equivalence, constraints, SRAM input hold and read paths, the
  scan shift through all 16 chains, the four-state reset check, the memory
  BIST of every macro on the final netlist, the commit cut, the views and
  their port timing, the hand-off SDCs and their bare-session check, the
  input pin loads, the tap currents, the port cells, chain ends and spare
  cells
- releases 1.1 (run release-1.1b) and 1.0 (run release)

Open:

- release 1.4 is not signed off: sign-off's `mutants` caught 25 of 30 in
  its draw over all modules, against a bar of 26 (`signoff/pending`). The
  survivor that release 1.2 added is `bre_sram_capture.sv`'s `!bist_en`
  stuck at 0, which sign-off proved equivalent in release 1.1 and now leaves
  undecided at its prover's CPU limit. No input that the specification
  allows tells it apart (below), and the design and the draw stay as they
  are
- the pin load of `rec_data[10]` in run release-1.4: 11.0 fF in the slow
  view against the interface specification's 10 fF for an output's own
  load (8.7 fF at fast). Of its net's 11.03 fF in the slow SPEF, 3.65 fF is
  coupling to `rec_data[11]` and 3.77 fF to the net of `rec_data[0]`'s
  register, routed beside it; the ECO holds no pin-load limit, and no
  repair was made
- thinner margins than release 1.3 (run release-1.3c): setup +0.051 ns at
  slow in func and mbist (was +0.064), hold +0.062 ns at fast (was
  +0.117), at `history/macros[1]`'s `A_DIN[49]`, and the SRAM read paths
  +0.053 ns (was +0.064)
- `signoff run --release` was not run on release 1.4, because it allows
  nothing open
- sign-off's `drc` runs the kit's KLayout deck, which reports no Mn.e pair
  whose two lines are both wider than 0.39 um; `tools/wide_spacing.py`
  stands in for that rule alone, and the deck's other rules written the
  same way (Mn.f among them) were not examined
- the snapshot's capture guard (`early_rst_n`) relies on the reset reaching
  every source of the held copy after it reaches the synchronizer's
  `second_seen` register; no timing check covers that order. On the final
  netlist of release 1.2 the snapshot cut found no window at all (0 to 3.05
  ns by 0.05, 1.30 to 1.65 ns by 0.01), where OpenSTA places one at about
  1.4 to 1.6 ns: the simulation leaves out wire delays, so it shows the
  fault only on the netlist after clock tree synthesis
- on the synthesised netlists the snapshot bench's fine estimator made no
  record in Icarus and the engine did not drain (both designs; not traced)
- the block takes 1.89% of the 2% (1.510% in run release-1.4 times 1.25) of IR drop on VDD at 1.25 times the
  virus power, measured from the taps, which leaves little for the chip's
  trunks and TopVia2 landings (`doc/integration.rst`, "IR share")
- margins that are thin: setup +0.051 ns at slow in func and mbist, hold
  +0.062 ns at fast, IR drop on VDD 18.1 mV against 19.2 mV (run
  release-1.4)
- the `clk` scan chains start and end far from their pins, at the nearest
  flops of their bands east of the register port section (307 to 475 um in
  run release-1.4); only the `ctl_clk` chain lies near its pins (the pins'
  own buffers stand at the pins)
- the size, 1.9 times the plan's estimate of about 32,000 cells
  (`doc/plan.rst`, "Size and floorplan")
- the SRAMs inside, which DRC and LVS take as black boxes, their timing
  models and the typical-only figures (power, IR), which are estimates
  (`doc/integration.rst`, "Estimates")
- the integration notes (`doc/integration.rst`), the pin table
  (`doc/integration_ports.rst`) and the views' port slack tables
  (`runs/views_3_port_slack_tables.rst`) give run release-1.3b's figures;
  run release-1.4's views and reports were not written into them
- the hand-off SDCs count input and output delays from the mean clock
  arrival, where sign-off counts an input's maximum and an output's setup
  from its reference register's late arrival, so they are less strict on
  inputs at the slow corner than sign-off (by up to 0.108 ns on `clk` and
  0.037 ns on `ctl_clk` in run release-1.3b)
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
second round's result. That extracts the second round's parasitics (`make
parasitics`), starts the whole `signoff run` (every check, mode and corner)
in the background, and beside it runs the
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
session (`tools/handoff_check.sh`), the pin loads of the views
(`tools/pin_loads.py`) and the wide-line spacing Mn.e of the final GDS on
Metal2 to Metal5 (`tools/wide_spacing.py`). When sign-off's run ends, its output is printed, and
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
- KLayout (its Python module) for the layout picture and the wide-line
  spacing check
- the IHP SG13G2 PDK with its SRAM macros, from `$PDK_ROOT`

## Documents

- `doc/plan.rst`: the specification, with the signal processing, sizes,
  floorplan, clocking, budgets and power grid
- `doc/interface.rst`: ports, registers, records and protocols
- `doc/integration.rst`: integration notes for the chip (outline, pins,
  supply and taps, clocks, port budgets and timing, modes, scan, views)
- `doc/design_review.rst`: the review findings and what covers them
- `runs/`: the run table and a record of each run that decided something
