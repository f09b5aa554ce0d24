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

The picture is the routed database of run release (its final DEF drawn by
`tools/layout_picture.py`): the six buffer columns, the history row on the
south edge with the central channel for the record pins, and the Metal5
wires (yellow) that cross the columns. `runs/griffon_bre_placed.png` shows
the placement of run b6 (`make picture`).

## Release 1.0

Release 1.0 is the design at commit 0d0f130. Its figures come from run
release (`runs/signoff_2_closing.rst`): `SIGNOFF_RECORD=1 make signoff` in a
clean checkout of 0d0f130 with an empty build folder, which built synthesis
to GDS, ran the ECO stage and then the whole `signoff run` and the project's
scripts. It printed SIGNOFF PASS for griffon_bre and `signoff: 11 passed, 0
failed`. `signoff run signoff/griffon_bre.toml --release` on the same
database also printed SIGNOFF PASS, with `signoff/pending` empty. The
commits after 0d0f130 change only this README, the documents in `doc/` and
the run records in `runs/`. The tag `v1.0` marks 0d0f130.

| target | specification | measured in run release | from |
|---|---|---|---|
| main clock, every mode | 7.299 ns (137 MHz) | setup +0.049 ns (slow corner, func and mbist), hold +0.022 ns (fast corner) | signoff `slack` |
| lock record latency | at most 15 cycles | 14 cycles | bench `workload` in signoff |
| throughput | at least 1.0 sample per cycle | 1.0 | bench `workload` in signoff |
| branches | 6 to 8 | 6 | RTL |
| cells | about 32,000; the `size` check allows 96,000 (1.5 times its setting of 64,000) | 60,598 synthesised cells with buffers and ties aside (64,226 with them), 81,435 placed | signoff `size`, `placement` |
| outline | 4:1, die at most 3,615,000 um2 | die 3,764.16 x 960.12 um (3,614,045 um2), core 3,744 x 937.44 um (3.99:1) | signoff `goals`, `placement` |
| utilization | 52% at the start | 60% of the core after routing, macros included (2.106 mm2), 1.308 mm2 of standard cells | flow report, signoff `placement` |
| clock insertion delay | at most 3.0 ns | 2.257 ns slow, 1.070 ns fast | `make clock` |
| clock skew | at most 0.6 ns | 0.400 ns slow, 0.204 ns fast, SRAM clock pins included | `make clock` |
| port registers | within 300 ps of the mean clock arrival | 0.117 ns slow, 0.073 ns fast | `make clock` |
| SRAM interface | no hold miss at either corner | input hold +0.282 ns slow, +0.117 ns fast, 634 delay cells; read paths +0.114 ns or more at the slow corner | `make macro` |
| port budgets | 2.9 ns in, 3.3 ns out, 11 ns register port, from the mean clock arrival | met in every mode at the slow and fast corners on the Liberty views | `make port-timing` |
| setup uncertainty, hold | 0.22 ns, 50 ps | in every mode's SDC | signoff `sdc` |
| slew, capacitance, fanout | Liberty's limits | none over (worst slew 0.504 ns against 0.595 ns at an SRAM BIST address pin) | signoff `electrical` |
| power, power virus | | 143.9 mW (50.2 mW clock) | signoff `power` |
| static IR drop | 1.6% per rail at the virus power, taps as the only sources | 1.56% VDD (18.8 mV), 1.40% VSS (16.8 mV) | signoff `ir` |
| DRC, LVS, antenna | clean | clean, the kit's extra DRC rules included | signoff `drc`, `lvs`, `antenna` |
| coverage | 90% of lines and branches | 99.6% of lines, 99.2% of branches | signoff `coverage` |
| mutants | 85% of 30, 70% of 20 | 90% and 80% | signoff `mutants` |
| memory BIST | every macro covered on the final netlist | a fault in each of the ten macros flagged by `mbist_fail` and its own status bit; the fault-free run passes | `tests/mbist/run.sh` |

Closed:

- specification (`doc/plan.rst`, `doc/interface.rst`) and the review table
  (`doc/design_review.rst`, DR-1 to DR-17)
- RTL of every unit at full size, and the bench with its bit-exact reference
  model: all runs pass on the RTL and on the synthesised and final netlists
  (gatesim)
- coverage and mutant bars on the RTL
- the final netlist against the RTL (`rtl`) and against the synthesised one
  (`equiv`), clock-domain crossings, structure
- one `make signoff` from a clean checkout: synthesis to GDS, the ECO stage
  on its own extraction, sign-off and the project's scripts
- setup and hold in func, shift and mbist at every corner
- slew, capacitance and fanout on the routed parasitics
  (`runs/eco_2_long_nets.rst`)
- clock skew, after the clock buffers that stood across a column from their
  loads were moved and the gated branches balanced
  (`runs/cts_4_columns_and_gates.rst`)
- static IR drop on both rails with the five taps per rail as the only
  sources (`runs/ir_2_column_bridges.rst`)
- DRC, LVS, routing, antenna, grid, macros, power, clocks, constraints
- SRAM input hold and read paths (`make macro`), the scan shift through all
  16 chains (`tests/scan/run.sh`), the four-state reset check, the memory
  BIST of every macro on the final netlist (`runs/mbist_1_final_netlist.rst`)
- the hand-off views (`make views`) and their port timing in a chip top of
  one instance (`make port-timing`), and the integration notes
  (`doc/integration.rst`)

Open:

- margins that are thin: IR drop on VDD is 18.8 mV against 19.2 mV, setup
  +0.049 ns at branch 2's buffer read, hold +0.022 ns at the fast corner
- the size, 1.9 times the plan's estimate of about 32,000 cells
  (`doc/plan.rst`, "Size and floorplan")
- the SRAMs inside, which DRC and LVS take as black boxes, their timing
  models and the typical-only figures (power, IR), which are estimates
  (`doc/integration.rst`, "Views")
- the constraints source `/opt/signoff/sdc.tcl`, which the mode SDCs read
  from the machine's sign-off installation
- a `ctl_rst_n` that falls during a configuration reload while the `clk`
  domain is not ready: the two cycles before the `clk` side sees the
  control domain gone have not been analysed
- `mbist_en` presents 342.6 fF in the slow Liberty view of run release,
  high for a pin that feeds one input buffer in the netlist. The cause has
  not been looked into.
- the port timing of the views counts from the clock means written beside
  them (`clk` 1.925 ns at the slow corner), which are lower than sign-off's
  (2.160 ns), since the views carry no driving cell on the clock ports and no
  derate; the share of each was not measured
- the ECO has no sign-off configuration of its own with a `[frozen]`
  table, which an ECO after the release would need

Mutants that survive the bench (the bars are met), each with the reason
that no input tells it apart from the design, read from the RTL and not
proved:

- the BIST enable falling one cycle earlier (`bre_mbist.sv`, `count ==
  3'd1` inverted), which the macro's rule allows
- the fine compute stage's busy test and offset enable, and the fine
  estimator's clock-gate enable, not observable while W is at least 128
- the record link's overflow flag without reset, which the first clock
  edge in reset clears
- peak select's `!cancel` held at 1: the one extra history write that it
  makes, in the cycle after a cancel that meets a window's end, stores an
  entry with its valid bit clear in a slot of the old search. The vote
  reads only entries of the running search's own frames (the history
  depth), each written at its window's end after the cancel, so the stray
  entry is overwritten before it can be read. A prefetch that the write
  blocks belongs to the cancelled window, whose vote never comes, and a
  memory test started by the cancel writes every word before it reads.
- the history's `win_first` test held at 1, so the open slot, macro and
  depth follow the search control every cycle: those inputs change only
  when a window starts (at least 128 positions apart) or a search's warmup
  ends, never in the ten steps after `win_first` in which the history reads
  them, so outside those steps only an idle macro's address changes

## Use

`make ci` is the test command. It runs, in order:

1. `signoff run signoff/griffon_bre.toml --only lock,design,bench,coverage,mutants`
2. the four-state reset check in Icarus (`tests/xprop/run.sh`)
3. `make ci-flow`: synthesis, floorplan, power grid, scan and global
   placement, then the checks of every mode's constraints, of the macros and
   supplies, and of the floorplan and scan targets (`tools/check_floorplan.tcl`)
4. `signoff run signoff/griffon_bre.toml --early` on the placed database

It prints `ci: N passed, N failed` last. The flow stages are also targets of
their own: `make synth`, `floorplan`, `place`, `cts`, `route` and `gds`.

`make signoff` runs the flow to GDS, the ECO stage on its routed database
(`make eco`, into the variant `base_eco`) and then, through `tools/checks.sh
signoff` on the ECO's result, the whole `signoff run` (every check, mode and
corner), the four-state check, the scan shift simulation through all 16
chains (`tests/scan/run.sh`), the memory BIST of each macro on the final
netlist (`tests/mbist/run.sh`), the clock script at both corners (`make
clock`), the SRAM interface script at both corners (`make macro`), the
floorplan check, the hand-off views (`make views`: GDS, LEF with antenna data
on its pins, Liberty at the slow, typical and fast corners from each corner's
own parasitics, netlist, SPEF per corner and the mode SDCs in `build/views`)
and the port timing of the views in a chip top of one instance (`make
port-timing`). Every step runs even when an earlier one fails, and it prints
`signoff: N passed, N failed` last. `SIGNOFF_RECORD=1` records the figures
in `runs/signoff.csv`. `FLOW_VARIANT` selects another build folder.

`make eco` repairs the routed database of `FLOW_VARIANT` (the gated clock
branches, nets still over a slew or capacitance limit, fanout, setup and
hold) on its own extraction at the slow and fast corners (`make
parasitics`) into the variant `FLOW_VARIANT_eco`, and finishes it to GDS
(`flow/eco.tcl`).

Build products go to `build/`, which may be a link to a larger disk.

## Tools

- `signoff`, the machine's sign-off command, which judges the design
- OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`)
- Verilator 5 for the bench, Icarus Verilog 13 for the four-state check and
  the scan shift simulation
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
