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

The picture is the routed database of run b6 (its final DEF drawn by
`tools/layout_picture.py`): the six buffer columns, the history row on the
south edge with the central channel for the record pins, and the Metal5
wires (yellow) that cross the columns. `runs/griffon_bre_placed.png` shows
the same run's placement (`make picture FLOW_VARIANT=b6`).

## Status

The design is **not signed off**. The RTL, the bench and the flow are
complete at full size. Run b6 (RTL of commit 6e8f278, flow of commit 7928097)
is the first routed database: detailed routing ended with no marker and no
antenna violation, and the flow wrote its GDS. `make signoff` has not been
run from a clean checkout. Sign-off was run on b6 in groups of checks
(`signoff run -D variant=b6 --only ...`, each with its own folder):
placement, structure, grid, antenna, macros, routing, corners, parasitics,
clocks, sdc, constrained, exceptions, power, size, gatesim (the bench on the
synthesised and the final netlist), equiv, lvs and crossings pass (crossings
after the `[[crossing]]` entries of commit 915b3c7); `ir`, `slack` and
`electrical` fail and stand in `signoff/pending`, as does `rtl`: 300 of
8,021 registers, the correlator's half-sum registers, have next states that
differ from the RTL, also when the check runs from a checkout of the
netlist's own commit, although the bench passes on that netlist (gatesim);
the cause is not found yet. `drc` had not finished when these figures were
written. The
bench figures come from commit dbc2c41, and commit b27d7a6 changed the
correlator after run b6.

| target | specification | measured | run |
|---|---|---|---|
| main clock, slow corner | 7.299 ns (137 MHz) | setup -0.443 ns in func and mbist, 43 endpoints, -8.1 ns in all; hold +0.027 ns at the fast corner | signoff `slack` on b6 |
| lock record latency | at most 15 cycles | 14 cycles | bench `workload`, commit dbc2c41 |
| throughput | at least 1.0 sample per cycle | 1.0 | bench `workload`, commit dbc2c41 |
| branches | 6 to 8 | 6 | first synthesis |
| cells | about 32,000 (ceiling 64,000) | 64,289 synthesised, 58,848 without buffers and ties at the first synthesis | signoff `size` on b3, first synthesis |
| outline | 4:1 | core 3,744 x 937.44 um (3.99:1) | placed-3 |
| starting utilization | 52% | 50% at the floorplan, 56% after placement repair | placed-3 |
| clock insertion delay | at most 3.0 ns | 2.243 ns slow, 1.055 ns fast (`make clock`, extracted) | b6 routed |
| clock skew | at most 0.6 ns | 0.404 ns slow, 0.196 ns fast, SRAM clock pins included, all ten macros early | b6 routed |
| port registers | within 300 ps of the mean arrival | 0.101 ns slow, 0.043 ns fast; sign-off's port skew 0.119 ns | b6 routed |
| SRAM interface | no hold miss at either corner | input hold +0.135 ns slow, +0.053 ns fast, 451 delay cells; read paths +0.382 ns or more (`make macro`) | b6 routed |
| utilization | | 59.1% of the core after routing, 1.278 mm2 of cells, 80,045 placed cells | signoff `placement` on b6 |
| setup uncertainty, hold | 0.22 ns, 50 ps | in every mode's SDC | `signoff run --early` in CI |
| port budgets | 2.9 ns in, 3.3 ns out, 11 ns register port | in every mode's SDC, at the mean clock arrival | `signoff run --early` in CI |
| coverage | 90% lines and branches | passed | signoff coverage, commit dbc2c41 |
| mutants | 85% of 30, 70% of 20 | 90% and 80% | signoff mutants, commit dbc2c41 |
| power, power virus | | 142.0 mW (49.9 mW clock) | signoff `power` on b6 |
| static IR drop | 1.6% per rail at the virus power | 2.04% VSS, 1.95% VDD ([drop map](runs/ir_drop_before.png)) | signoff `ir` on b6 |

Closed:

- specification (`doc/plan.rst`, `doc/interface.rst`) and the review table
  (`doc/design_review.rst`, DR-1 to DR-17)
- RTL of every unit at full size, and the bench with its bit-exact reference
  model: all twelve runs pass on the RTL and on the synthesised netlist
- coverage and mutant bars on the RTL
- floorplan, pins, power grid, scan chains, placement, clock tree and routing
  by the project's scripts; run b6 routes without overflow, router marker or
  antenna violation, and passes sign-off's layout checks named above
- clock insertion delay, skew and SRAM clock pins early in the window, at
  both corners (`make clock`, run b6 with its extracted parasitics)
- the scan shift simulation through all 16 chains (8,947 flops) on run b6's
  final netlist: `SCAN PASS` (`tests/scan/run.sh`)

Open:

- static IR drop: 2.04% on VSS and 1.95% on VDD against 1.6% at 142 mW
  (run b6, `runs/ir_1_before.rst`); the hot spots lie between taps over the
  logic of branches 4 and 1. This is the "before" of the hot-spot log; no
  grid change has been made
- setup: -0.443 ns in func and mbist at the slow corner (43 endpoints),
  from `mbist_q` into branch 4's NCO broadcast and on the CORDIC's `x`
  register; the half-sum path through the swap XOR is registered in commit
  b27d7a6, which has not been through the flow
- electrical: 787 pins over the slew limit and 397 over the capacitance
  limit at the slow corner (the snapshot nets from `clk_config` to the
  register file reach 556 fF), two load buffers in the history wrappers
  with 26 loads, and 0.563 ns of slew at the history macros' `A_BM` pins
  at the typical corner; the flow's repair does not hold these limits yet
- DRC of the GDS (started on b6, not finished when this was written)
- the `rtl` check: 300 half-sum registers of the correlator differ from the
  RTL in their next states (run b6), cause not found
- a whole `make signoff` from a clean checkout, the hand-off views (`make
  views` was not run) and the `record` file `runs/signoff.csv`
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
