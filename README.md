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

The picture is the routed database of run base_eco (its final DEF drawn by
`tools/layout_picture.py`): the six buffer columns, the history row on the
south edge with the central channel for the record pins, and the Metal5
wires (yellow) that cross the columns. `runs/griffon_bre_placed.png` shows
the placement of run b6 (`make picture`).

## Status

The design is **not signed off**: sign-off's last verdict is SIGNOFF
OPEN, with the slew and capacitance limits still missed on a few nets.

Run base is `SIGNOFF_RECORD=1 make signoff` in a clean checkout of commit
2accfa7: the flow from synthesis to GDS, the whole `signoff run` (every
check, mode and corner) and the project's scripts
(`runs/signoff_1_clean_checkout.rst`). Run base_eco is `make eco` on run
base's routed database with sign-off's parasitics of run base (flow of
commit ef68913), then the bridge conflicts of commit 2d608a6 mended on it,
and the project's scripts again (`FLOW_VARIANT=base_eco tools/checks.sh
signoff`, commit 04f3541; `runs/eco_1_routed_repair.rst`). In that first
sign-off of base_eco, size, equiv and gatesim could not run, because the ECO
variant lacked the synthesised netlist; with it copied (commit 4cea90a, which
makes `make eco` copy it), the whole `signoff run ... -D variant=base_eco
--record` ran again, and its figures are in `runs/signoff.csv`. The bench
figures come from the same runs.

On run base_eco every check of `signoff run` passes except `electrical`,
which stands in `signoff/pending` (verdict OPEN): lock, design, bench,
coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners,
parasitics, slack, clocks, sdc, constrained, exceptions and goals pass, and
the project's scripts (four-state check, scan shift through 16 chains,
clock and SRAM scripts at both corners, floorplan check, hand-off views)
pass. Run base failed `drc` at the column bridges (105 markers, mended since),
missed setup by 0.116 ns, and carried two stale rows in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| main clock, slow corner | 7.299 ns (137 MHz) | setup +0.041 ns in func and mbist; hold +0.044 ns (fast corner) | signoff `slack`, base_eco |
| lock record latency | at most 15 cycles | 14 cycles | bench `workload` in signoff, base_eco |
| throughput | at least 1.0 sample per cycle | 1.0 | bench `workload` in signoff, base_eco |
| branches | 6 to 8 | 6 | first synthesis |
| cells | about 32,000 (ceiling 64,000) | 64,226 synthesised (60,598 logic cells), 81,211 placed in run base | signoff `size` and `placement`, base |
| outline | 4:1 | core 3,744 x 937.44 um (3.99:1) | placed-3 |
| starting utilization | 52% | 51% at the floorplan, 57% after placement repair | base |
| clock insertion delay | at most 3.0 ns | 2.355 ns slow, 1.151 ns fast (`make clock`, extracted) | base_eco |
| clock skew | at most 0.6 ns | 0.575 ns slow, 0.279 ns fast, SRAM clock pins included and all ten early | base_eco |
| port registers | within 300 ps of the mean arrival | 0.146 ns slow, 0.051 ns fast | base_eco |
| SRAM interface | no hold miss at either corner | input hold +0.215 ns slow, +0.070 ns fast, 606 delay cells; read paths +0.106 ns or more (`make macro`) | base_eco |
| utilization | | 60.0% of the core after routing, 1.307 mm2 of cells, 81,450 placed cells | signoff `placement`, base_eco |
| setup uncertainty, hold | 0.22 ns, 50 ps | in every mode's SDC | signoff `sdc` |
| port budgets | 2.9 ns in, 3.3 ns out, 11 ns register port | in every mode's SDC, at the mean clock arrival | signoff `sdc` |
| coverage | 90% lines and branches | 99.6% lines, 99.2% branches | signoff `coverage`, base_eco |
| mutants | 85% of 30, 70% of 20 | 90% and 80% | signoff `mutants`, base_eco |
| power, power virus | | 144.0 mW (50.3 mW clock) | signoff `power`, base_eco |
| static IR drop | 1.6% per rail at the virus power | 1.56% VDD, 1.40% VSS ([drop map](runs/ir_drop_after.png); 1.95% and 2.04% before, [map](runs/ir_drop_before.png)) | signoff `ir`, base_eco |
| slew, capacitance, fanout | Liberty's limits | 6 slew and 2 capacitance pins over at the slow corner, fanout met | signoff `electrical`, base_eco |
| DRC, LVS | clean | clean | signoff `drc`, `lvs`, base_eco |

Closed:

- specification (`doc/plan.rst`, `doc/interface.rst`) and the review table
  (`doc/design_review.rst`, DR-1 to DR-17)
- RTL of every unit at full size, and the bench with its bit-exact reference
  model: all runs pass on the RTL and on the synthesised and final netlists
  (gatesim)
- coverage and mutant bars on the RTL
- the final netlist against the RTL (`rtl`) and against the synthesised one
  (`equiv`), clock-domain crossings, structure
- floorplan, pins, power grid, scan chains, placement, clock tree, routing
  and the ECO stage by the project's scripts, and a whole `make signoff`
  from a clean checkout
- setup and hold in every mode at every corner (run base_eco)
- static IR drop on both rails with the five taps per rail as the only
  sources, after the column bridges (`runs/ir_2_column_bridges.rst`)
- LVS, routing, antenna, grid, macros, power, clocks, constraints
- clock insertion delay, skew and SRAM clock pins (`make clock`), SRAM
  input hold and read paths (`make macro`), the scan shift through all 16
  chains (`tests/scan/run.sh`), the four-state reset check
- the hand-off views (`make views`: GDS, LEF, Liberty at the slow, typical
  and fast corners, netlist, SPEF and the mode SDCs)

Open:

- slew and capacitance: 6 pins over the slew limit (worst 2.867 ns against
  2.507 ns at an input of the fine estimator's bank mux) and 2 over the
  capacitance limit (worst 442.7 fF against 300 fF at a capture register of
  branch 1's buffer) at the slow corner, in `signoff/pending`. The ECO stage
  estimates the nets that it touches from placement and leaves these as
  they are (`runs/eco_1_routed_repair.rst`); a buffer inserted at each such
  driver by name is not written yet
- `make signoff-eco` has not run as one command: run base_eco ran its steps
  by hand (`make eco` at commit ef68913, the bridge conflicts mended
  afterwards with the script that `flow/eco.tcl` now sources, then the
  sign-off), and the first sign-off of base_eco failed size, equiv and
  gatesim because the ECO variant lacked the synthesised netlist, which
  `make eco` now copies
- the ECO has no sign-off configuration of its own with a `[frozen]` table
- margins that are thin: IR drop on VDD is 18.8 mV against 19.2 mV, clock
  skew at the slow corner 0.575 ns against 0.6 ns (0.597 ns in run base)
- the views carry the flow's single nominal SPEF for every corner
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
