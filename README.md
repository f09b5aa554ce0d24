# Griffon-BRE

Griffon-BRE is the blind TDMA burst reacquisition engine of a satcom terminal
modem's mesh receive chain, in IHP SG13G2 at 137 MHz. After a blockage it
searches the whole TDMA frame for other terminals' bursts: one complex sample
per cycle is derotated in six frequency branches, correlated against the
32-symbol unique word at every sample, and the slot peaks are voted over four
frames. Lock records and fine estimates of timing, frequency and phase leave
on a 64-bit valid/ready link. The block is one flat level, `griffon_bre`, with
ten SRAM macros (six 256x48 sample buffers, four 256x64 history memories).

![Placed layout](runs/griffon_bre_placed.png)

The picture is run placed-3 (`make picture`): the six buffer columns, the
history row on the south edge with the central channel for the record pins,
and the cells of each section between them.

## Status

The design is **not signed off**. The RTL, the bench and the flow through
placement are complete at full size, and the clock tree stage has been run as
a trial; routing, GDS and the full sign-off run are not done yet.

| target | specification | measured | run |
|---|---|---|---|
| main clock, slow corner | 7.299 ns (137 MHz) | WNS -0.737 ns, TNS -26.2 ns, 127 endpoints, in func mode after the clock tree and repair | cts-2 |
| lock record latency | at most 15 cycles | 14 cycles | bench `workload`, commit fd79f6f |
| throughput | at least 1.0 sample per cycle | 1.0 | bench `workload`, commit fd79f6f |
| branches | 6 to 8 | 6 | first synthesis |
| cells | about 32,000 (ceiling 64,000) | 58,848 without buffers and ties | first synthesis |
| outline | 4:1 | core 3,744 x 937.44 um (3.99:1) | placed-3 |
| starting utilization | 52% | 50% at the floorplan, 56% after placement repair | placed-3 |
| coverage | 90% lines and branches | passed | signoff coverage, commit fd79f6f |
| mutants | 26 of 30, 14 of 20 | passed; survivors listed below | signoff mutants, commit fd79f6f |
| clock skew, insertion delay | 0.6 ns, 3.0 ns | not measured by a project script yet; registers clocked about 2.5 to 3.1 ns after the pin | cts-1, cts-2 |
| setup uncertainty, hold | 0.22 ns, 50 ps | in every mode's SDC | `signoff run --early` in CI |
| port budgets | 2.9 ns in, 3.3 ns out, 11 ns register port | in every mode's SDC, at the mean clock arrival | `signoff run --early` in CI |
| static IR drop | 1.6% per rail at the virus power | not measured | |

Closed:

- specification (`doc/plan.rst`, `doc/interface.rst`) and the review table
  (`doc/design_review.rst`, DR-1 to DR-17)
- RTL of every unit at full size, and the bench with its bit-exact reference
  model: all twelve runs pass on the RTL
- coverage and mutant bars on the RTL
- floorplan, pins, power grid, scan chains and placement by the project's
  scripts; the early sign-off of the placed database (constraints, exceptions)

Open (no full `signoff run` has been made yet, so `signoff/pending` does not
exist yet):

- setup timing: after the clock tree and repair the worst path is -0.737 ns
  (branch 4's metric, 0.28 ns of it skew inside the branch), followed by the
  correlator half sums, the quantizer and the CORDIC step (run cts-2); the
  aim of a worst slack within about 5% of the period (-0.36 ns) is not met
- the clock tree's structure: insertion delay near its 3.0 ns limit, and the
  gated branches arriving early
- routing, GDS and the full `signoff run`, with power and static IR on the
  power-virus workload, and the count of hold cells at the SRAM inputs
- the hand-off views and the project's clock, scan shift and utilization
  scripts on the final netlist
- the size, 1.8 times the plan's estimate (`doc/plan.rst`, "Size and floorplan")
- mutants that survive the bench (the bar is met): the BIST enable falling
  one cycle earlier, the fine compute stage's busy test, the fine estimator's
  clock-gate enable, the compute stage's offset register enable, the record
  link's overflow flag without reset, peak select's `!cancel` and pair
  comparison when the lower branch has no candidate, and the history's
  `win_first` test; the pair comparison one is a real gap of the bench

The timing figures above come from the RTL of commit 8636b35 (runs placed-4
and cts-2), the floorplan figures from commit 2c93d60 (placed-3), and the bench
figures from the commits the table names. Later commits changed no logic
(the SRAM wrappers' shared capture module is the same logic).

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

Build products go to `build/`, which may be a link to a larger disk.

## Tools

- `signoff`, the machine's sign-off command, which judges the design
- OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`)
- Verilator 5 for the bench, Icarus Verilog 13 for the four-state check
- KLayout for the layout picture
- the IHP SG13G2 PDK with its SRAM macros, from `$PDK_ROOT`

## Documents

- `doc/plan.rst`: the specification, with the signal processing, sizes,
  floorplan, clocking, budgets and power grid
- `doc/interface.rst`: ports, registers, records and protocols
- `doc/design_review.rst`: the review findings and what covers them
- `runs/`: the run table and a record of each run that decided something
