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

The picture is the routed database of run release-1.5b (its final DEF
drawn by `tools/layout_picture.py`): the six buffer columns, the history row
on the south edge with the central channel for the record pins, and the
Metal5 wires (yellow) that cross the columns. `runs/griffon_bre_placed.png`
shows the placement of run b6 (`make picture`).

## Status

Release 1.5 is the design at commit 7e61c61. Its layout comes from two
runs (`runs/signoff_7_release_1_5.rst`). Run release-1.5, a clean
`SIGNOFF_RECORD=1 make signoff` of commit ddc736d with an empty build
folder, built the flow to the routed database. Run release-1.5b made the
two ECO rounds again on that database with the ECO of commit 7e61c61,
which moves a register off a clock trunk net, and then ran
`tools/checks.sh signoff` at that commit. Between the two commits only the
ECO script, the bench, the floorplan check and records changed; the flow's
scripts before the ECO are the same. The commits after 7e61c61 carry
records, this README and documents only.

Release 1.5 is not signed off. Run release-1.5b's sign-off printed
`SIGNOFF FAIL griffon_bre (not signed off): 27 passed; failed: electrical;
open: mutants`, and the project's scripts `signoff: 17 passed, 1 failed`.
The failed step is sign-off's own run; every other script passed, the pin
loads among them. The leaf clock buffer to which the ECO moved a register
drives 9 pins against sign-off's fanout limit of 8. The mutant check caught 25 of 30 in its draw over all
modules against a bar of 26. `signoff/pending` lists both misses; with it,
`signoff run --only lock,electrical` on the same database printed `open:
electrical`. Every figure below is from run release-1.5b unless its row
names another run.

Releases 1.1 (commit 86d628d, run release-1.1b) and 1.0 (commit 0d0f130,
run release) were signed off, with SIGNOFF PASS and the project's scripts
passing; releases 1.2 to 1.4 were not (mutants, and in 1.4 the pin load of
`rec_data[10]`). `runs/runs.rst` lists their commits and runs.

The chip team receives the GDS, the LEF abstract with antenna data on its
pins, Liberty views at the slow, typical and fast corners, the netlist,
SPEF per corner and hand-off SDCs for each mode and corner (`make views`),
with the integration notes (`doc/integration.rst`) and the pin table
(`doc/integration_ports.rst`).

| target | specification | measured in run release-1.5b (commit 7e61c61) | from |
|---|---|---|---|
| main clock, every mode | 7.299 ns (137 MHz) | setup +0.063 ns (slow corner, func and mbist), shift +0.228 ns; hold +0.099 ns (fast corner) | signoff `slack` |
| lock record latency | at most 15 cycles | 14 cycles | bench `workload` in signoff |
| throughput | at least 1.0 sample per cycle | 1.0 | bench `workload` in signoff |
| branches | 6 to 8 | 6 | RTL |
| cells | about 32,000; the `size` check allows 96,000 (1.5 times its setting of 64,000) | 60,866 synthesised cells with buffers and ties aside (64,527 with them), 83,258 placed | signoff `size`, `placement` |
| outline | 4:1, die at most 3,615,000 um2 | die 3,764.16 x 960.12 um (3,614,045 um2), core 3,744 x 937.44 um (3.99:1) | signoff `goals`, `placement` |
| utilization | 52% at the start | 60.7% of the core after routing, macros included, 1.332 mm2 of standard cells | signoff `placement` |
| clock insertion delay | at most 3.0 ns | 2.545 ns slow, 1.150 ns fast | `make clock` |
| clock skew | at most 0.6 ns | 0.483 ns slow, 0.215 ns fast, SRAM clock pins included | `make clock` |
| clock pin slew | at most 150 ps at typical | 81.6 ps | signoff `clocks` |
| port registers | within 300 ps of the mean clock arrival | 0.136 ns slow, 0.070 ns fast | `make clock` |
| SRAM interface | no hold miss at either corner | input hold +0.315 ns slow, +0.099 ns fast; read paths +0.063 ns or more at the slow corner | `make macro` |
| port budgets | 2.9 ns in, 3.3 ns out, 11 ns register port, from the mean clock arrival | met in every mode at the slow and fast corners on the Liberty views | `make port-timing` |
| pin loads | the interface specification's limits | largest input 6.0 fF (`rec_ready`), largest output 5.3 fF (`rec_data[62]`) at slow | `tools/pin_loads.py` |
| setup uncertainty, hold | 0.22 ns, 50 ps | in every mode's SDC | signoff `sdc` |
| slew, capacitance, fanout | Liberty's limits, fanout 8 | fanout 9 at `clkbuf_leaf_38_clk_regs` in every mode and corner (missed, listed in `signoff/pending`); no slew or capacitance over | signoff `electrical` |
| power, power virus | | 146.1 mW (51.5 mW clock) | signoff `power` |
| static IR drop | 1.6% per rail at the virus power, taps as the only sources | 1.475% VDD (17.7 mV), 1.394% VSS | signoff `ir` |
| tap currents | | 22.6 to 26.2 mA a tap at the virus power | `make tap-currents` |
| DRC, LVS, antenna | clean | clean, the kit's extra DRC rules included; Mn.e (wide-line spacing) on Metal2 to Metal5 clean | signoff `drc`, `lvs`, `antenna`; `tools/wide_spacing.py` |
| coverage | 90% of lines and branches | 99.6% of lines, 99.2% of branches | signoff `coverage` |
| mutants | 85% of 30, 70% of 20 | 83.3% (missed, listed in `signoff/pending`) and 90% | signoff `mutants` |
| memory BIST | every macro covered on the final netlist | a fault in each of the ten macros flagged by `mbist_fail` and its own status bit; the fault-free run passes | `tests/mbist/run.sh` |
| reset assertion | committed set old or new in every bit; registers 0x10 to 0x15 during a `clk` reset one state in every bit | commit cut: new set at all 40 offsets from 0.1 to 4.0 ns; snapshot cut: the state before the reset at all 61 offsets from 0 to 3 ns, on the final netlist | `tests/resets/run.sh` |
| hand-off SDCs | read alone by a chip | all nine read in a bare OpenSTA session, 197 ports each | `tools/handoff_check.sh` |

The views' port slack beside sign-off's, port by port, is in
`runs/views_4_port_slack_tables.rst` (run release-1.5b).

Closed:

- specification (`doc/plan.rst`, `doc/interface.rst`) and the review table
  (`doc/design_review.rst`, DR-1 to DR-17 and HR-1 to HR-7)
- RTL of every unit at full size, and the bench with its bit-exact reference
  model: every run passes on the RTL and on the synthesised and final
  netlists (gatesim)
- coverage and the control mutants
- the reset orders: `rst_n` alone, `ctl_rst_n` alone, both together, and
  `ctl_rst_n` released before, during and after the `clk` reload (bench
  runs `clk_reset` and `ctl_reset`); `ctl_rst_n` falling from 40 ns before
  to 10 ns after the edge at which the `clk` domain leaves a reset of eight
  cycles, with the register reset values active after every fall before
  that edge and the committed set after every later one (`ctl_reset`; a
  fall within 0.5 ns of the edge is not judged)
- the reset assertion: `rst_n` in mid-March (bench run `mbist_fault`), a
  commit cut by `ctl_rst_n` and a snapshot cut by `rst_n` on the final
  netlist with its extracted cell delays (`tests/resets/run.sh`)
- in run release-1.5b: setup and hold in func, shift and mbist at every
  corner, the clock-pin slew at typical, slew and capacitance,
  clock skew and insertion, static IR drop with the five taps per rail as
  the only sources, DRC (the kit's extra rules included), the wide-line
  spacing Mn.e on Metal2 to Metal5 (`tools/wide_spacing.py`), LVS,
  routing, antenna, grid, macros, power, clocks, crossings, equivalence,
  constraints, SRAM input hold and read paths, the scan shift through all
  16 chains, the four-state reset check, the memory BIST of every macro on
  the final netlist, the commit and snapshot cuts, the views and their port
  timing, the hand-off SDCs and their bare-session check, the pin loads of
  every port at slow and fast, the tap currents, the port cells (each
  within 40 um of its pin), chain ends and spare cells
- releases 1.1 (run release-1.1b) and 1.0 (run release)

Open:

- the fanout of `clkbuf_leaf_38_clk_regs`, 9 against 8 in every mode and
  corner (`signoff/pending`). The ECO moves a register whose clock pin is
  over 120 ps at slow from a clock trunk net to the nearest leaf buffer of
  that net, and does not yet pass over a leaf buffer that already drives 8
  pins; run release-1.5b moved branch 0's `derotator.partial_sum_i[10]`
  onto one
- release 1.5 is not signed off: sign-off's `mutants` caught 25 of 30 in
  its draw over all modules, against a bar of 26 (`signoff/pending`). The
  survivors and the reasons that no allowed input tells them apart are
  listed below; the design and the draw stay as they are
- thin margins: setup +0.063 ns at slow in func and mbist, hold
  +0.099 ns at fast, the SRAM read paths +0.063 ns, and IR drop on VDD
  17.7 mV against 19.2 mV
- `signoff run --release` was not run on release 1.5, because it allows
  nothing open
- sign-off's `drc` runs the kit's KLayout deck, which reports no Mn.e pair
  whose two lines are both wider than 0.39 um; `tools/wide_spacing.py`
  stands in for that rule alone, and the deck's other rules written the
  same way (Mn.f among them) were not examined
- the output buffers are fixed at the end of placement, and a repair
  before the ECO that sized one up would leave it over its fixed neighbour
  (only the ECO legalizes a resized buffer again). In run release-1.5 five
  of them (`mbist_done`, `rec_data[5]`, `rec_data[25]`, `rec_data[33]`,
  `scan_out[3]`) lost their fixed status in the global and detailed route
  stages without moving; the step that released them was not traced
- the sweep of `ctl_rst_n` in `ctl_reset` tells the two sets apart by
  THRESHOLD alone (a lock record in the first window or none), so a
  committed set that mixed the two would pass as the reset values; each
  fall meets `ctl_clk` at whatever phase it lands on; and `rst_n` falling
  just before the `ctl_clk` domain leaves reset is not swept
- the snapshot's capture guard (`early_rst_n`) relies on the reset reaching
  every source of the held copy after it reaches the synchronizer's
  `second_seen` register; no timing check covers that order, and the
  snapshot cut simulates without wire delays
- on the synthesised netlist the snapshot cut's fine estimator makes no
  record in Icarus and the engine does not drain (not traced)
- the block takes 1.84% of the 2% of IR drop on VDD at 1.25 times the
  virus power (1.475% times 1.25), measured from the taps, which leaves
  little for the chip's trunks and TopVia2 landings (`doc/integration.rst`,
  "IR share")
- the `clk` scan chains start and end far from their pins, at the nearest
  flops of their bands east of the register port section (298 to 457 um on
  the placement of run release-1.5); only the `ctl_clk` chain lies near its
  pins (the pins' own buffers stand at the pins)
- the size, 1.9 times the plan's estimate of about 32,000 cells
  (`doc/plan.rst`, "Size and floorplan")
- the SRAMs inside, which DRC and LVS take as black boxes, their timing
  models and the typical-only figures (power, IR), which are estimates
  (`doc/integration.rst`, "Estimates")
- the hand-off SDCs count input and output delays from the mean clock
  arrival, where sign-off counts an input's maximum and an output's setup
  from its reference register's late arrival, so they are less strict on
  inputs at the slow corner than sign-off (`doc/integration.rst`, "Hand-off
  SDCs", gives the spread)
- the reset bounds (`set_max_delay -ignore_clock_latency` from `rst_n` and
  `ctl_rst_n`) can be checked only by sign-off, since the views fold the
  clock latency into one arc for every mode
- the mode SDCs for sign-off read `/opt/signoff/sdc.tcl` from the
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

- `bre_sram_capture.sv`'s `!bist_en` stuck at 0 in `func_read_issued`: it
  changes the capture only for a functional read while `A_BIST_EN` is high.
  The functional side is blocked from four cycles before `A_BIST_EN` rises
  to four after it falls, and a `rst_n` that drops the block holds the
  functional side in reset until after `A_BIST_EN` has fallen. Only a
  change of `test_mode` in that window, which the specification forbids
  outside stopped clocks or asserted resets, would release it early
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
in the background, and beside it runs the four-state check, the scan shift
simulation through all 16 chains (`tests/scan/run.sh`), the memory BIST of
each macro on the final netlist (`tests/mbist/run.sh`), the commit and
snapshot cuts on the final netlist with its slow parasitics
(`tests/resets/run.sh`), the clock script at both corners (`make clock`),
the SRAM interface script at both corners (`make macro`), the floorplan
check, the hand-off views (`make views`), the hand-off SDCs read alone in a
bare OpenSTA session (`tools/handoff_check.sh`), the pin loads of the views
(`tools/pin_loads.py`) and the wide-line spacing Mn.e of the final GDS on
Metal2 to Metal5 (`tools/wide_spacing.py`). When sign-off's run ends, its
output is printed, and the two scripts that read its results follow: the
tap currents (`make tap-currents`) and the port timing of the views in a
chip top of one instance beside sign-off's port slack (`make
port-timing`). Every step runs even when an earlier one fails, and it
prints `signoff: N passed, N failed` last. `SIGNOFF_RECORD=1` records the
figures in `runs/signoff.csv`. `FLOW_VARIANT` selects another build folder.

`make eco` repairs the routed database of `FLOW_VARIANT` (nets still over a
slew or capacitance limit, fanout, setup with `test_mode` and `scan_en` held
at 0, and hold with both free) on its own extraction at the slow and fast
corners (`make parasitics`, `tools/extract.tcl`: the kit's rules and the
technology LEF's cut resistances, capacitance times 1.12 at slow and 0.88
at fast) into the variant `FLOW_VARIANT_eco`, and finishes it to GDS
(`flow/eco.tcl`).

Build products go to `build/`, which may be a link to a larger disk.

## Tools

- `signoff`, the machine's sign-off command, which judges the design
- OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`)
- Verilator 5 for the bench, Icarus Verilog 13 for the four-state check, the
  scan shift simulation and the reset cuts, and OpenSTA (`sta`, with
  OpenROAD) for their SDF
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
