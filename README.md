# Griffon-BRE

Griffon-BRE is the blind TDMA burst reacquisition engine of a satcom terminal
modem's mesh receive chain, in IHP SG13G2 at 137 MHz. After a blockage it
searches the whole TDMA frame for other terminals' bursts: one complex sample
per cycle is derotated in six frequency branches, correlated against the
32-symbol unique word at every sample, and the slot peaks are voted over four
frames. Lock records and fine estimates of timing, frequency and phase leave
on a 64-bit valid/ready link. The block is one flat level, `griffon_bre`, with
ten SRAM macros (six 256x48 sample buffers, four 256x64 history memories).

![Layout](runs/griffon_bre_placed.png)

The picture is the placed database of run b6 (`make picture
FLOW_VARIANT=b6`): the six buffer columns, the history row on the south edge
with the central channel for the record pins, the cells of each section
between them, and the TopMetal1 straps. No routed database exists yet.

## Status

The design is **not signed off**. The RTL, the bench and the flow are
complete at full size, and the flow runs through global routing without
overflow. No database has been routed in detail yet, so there is no GDS and
no full `signoff run`, and `signoff/pending` does not exist yet. The figures
below come from the RTL of commit 6e8f278 (runs b3 to b6) with the flow of
the commit each run names in `runs/runs.rst`, and the bench figures from
commit dbc2c41.

| target | specification | measured | run |
|---|---|---|---|
| main clock, slow corner | 7.299 ns (137 MHz) | WNS -0.489 ns, TNS -1.9 ns, 8 endpoints, func mode at global route (CORDIC `x`); -0.076 ns after the tree in b4 | b6, b4 |
| lock record latency | at most 15 cycles | 14 cycles | bench `workload`, commit dbc2c41 |
| throughput | at least 1.0 sample per cycle | 1.0 | bench `workload`, commit dbc2c41 |
| branches | 6 to 8 | 6 | first synthesis |
| cells | about 32,000 (ceiling 64,000) | 64,289 synthesised, 58,848 without buffers and ties at the first synthesis | signoff `size` on b3, first synthesis |
| outline | 4:1 | core 3,744 x 937.44 um (3.99:1) | placed-3 |
| starting utilization | 52% | 50% at the floorplan, 56% after placement repair | placed-3 |
| clock insertion delay | at most 3.0 ns | 2.518 ns slow, 1.419 ns fast (`make clock`, global-route parasitics) | b6 |
| clock skew | at most 0.6 ns | 0.451 ns slow, 0.472 ns fast, SRAM clock pins included, all ten macros early | b6 |
| port registers | within 300 ps of the mean arrival | 0.217 ns slow, 0.312 ns fast | b6 |
| SRAM interface | no hold miss at either corner | input hold +0.137 ns slow, +0.082 ns fast, 451 delay cells; read paths +0.258 ns or more (`make macro`) | b6 |
| setup uncertainty, hold | 0.22 ns, 50 ps | in every mode's SDC | `signoff run --early` in CI |
| port budgets | 2.9 ns in, 3.3 ns out, 11 ns register port | in every mode's SDC, at the mean clock arrival | `signoff run --early` in CI |
| coverage | 90% lines and branches | passed | signoff coverage, commit dbc2c41 |
| mutants | 85% of 30, 70% of 20 | 90% and 80% | signoff mutants, commit dbc2c41 |
| static IR drop | 1.6% per rail at the virus power | not measured by sign-off (needs the routed database) | |

Closed:

- specification (`doc/plan.rst`, `doc/interface.rst`) and the review table
  (`doc/design_review.rst`, DR-1 to DR-17)
- RTL of every unit at full size, and the bench with its bit-exact reference
  model: all twelve runs pass on the RTL and on the synthesised netlist
- coverage and mutant bars on the RTL
- floorplan, pins, power grid, scan chains, placement and clock tree by the
  project's scripts; global routing without overflow (run b6)
- clock insertion delay, skew and SRAM clock pins early in the window, at
  both corners (`make clock`, run b6)
- the scan shift simulation through all 16 chains (8,947 flops) on run b6's
  global-route netlist: `SCAN PASS` (`tests/scan/run.sh`)

Open:

- detailed routing: run b5 stopped at 1,014 markers after six iterations,
  all beside the column of branch 3 where cells had been legalized behind
  it; the fence fix of commit 7928097 (run b6) removes that cause, and b6
  has not been routed in detail yet
- the GDS, the full `signoff run` in every mode and corner (so no
  `signoff/pending` yet), power and static IR on the power-virus workload
  with the drop map (`tools/ir_map.py` is written but has not been run on
  sign-off's output), the hand-off views, and the project's scripts on the
  final netlist; `make signoff` has not been run end to end
- setup timing at global route: -0.489 ns on the CORDIC's `x` register (run
  b6); the half sums still start at the branch's UW register through the
  swap XOR (-0.42 ns in b5 after the tree)
- the port registers' distance from the mean arrival at the fast corner,
  0.312 ns against 300 ps (run b6, global-route parasitics)
- a probe of the grid with OpenROAD's own solver on the b3 clock tree
  database (placement parasitics, default activity, 405 mW, the five taps as
  the only sources) read 7.9% drop on VSS, five times the limit; its VDD
  result (58%) is not explained yet (its source boxes lie on the VDD
  straps), so both figures stand only as a warning. The plan expects Metal5 straps under the correlator
  clusters; the "before" figures of the hot-spot log still need sign-off's
  `ir` check
- the size, 1.8 times the plan's estimate (`doc/plan.rst`, "Size and floorplan")
- mutants that survive the bench (the bars are met): the BIST enable falling
  one cycle earlier (the macro's rule allows it), the fine compute stage's
  busy test and offset enable and the fine estimator's clock-gate enable
  (not observable while W is at least 128), the record link's overflow flag
  without reset (cleared by the first clock edge in reset), peak select's
  `!cancel` and the history's `win_first` test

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

`make signoff` runs the flow to GDS and then, through `tools/checks.sh
signoff`, the whole `signoff run` (every check, mode and corner), the
four-state check, the scan shift simulation through all 16 chains
(`tests/scan/run.sh`), the clock script at both corners (`make clock`), the
SRAM interface script at both corners (`make macro`), the floorplan check
and the hand-off views (`make views`: GDS, LEF, Liberty at the slow, typical
and fast corners, netlist, SPEF and the mode SDCs in `build/views`). Every
step runs even when an earlier one fails, and it prints `signoff: N passed,
N failed` last. `FLOW_VARIANT` selects another build folder.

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
- `doc/design_review.rst`: the review findings and what covers them
- `runs/`: the run table and a record of each run that decided something
