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

The picture is the routed database of run release-1.1b (its final DEF
drawn by `tools/layout_picture.py`): the six buffer columns, the history row
on the south edge with the central channel for the record pins, and the
Metal5 wires (yellow) that cross the columns. `runs/griffon_bre_placed.png`
shows the placement of run b6 (`make picture`).

## Status

Release 1.1 is the design at commit 86d628d, signed off in run
release-1.1b (`runs/signoff_3_release_1_1.rst`): `SIGNOFF_RECORD=1 make
signoff` in a clean checkout of 86d628d with an empty build folder built
synthesis to GDS, ran the ECO stage and then the whole `signoff run` and the
project's scripts. It printed SIGNOFF PASS for griffon_bre and `signoff: 14
passed, 0 failed`. `signoff run signoff/griffon_bre.toml --release` on the
same database printed SIGNOFF PASS (30 passed) with `signoff/pending`
empty, run once sign-off had recorded the new figures; its first start,
beside sign-off's run, failed only `record`, which compared with release
1.0's figures (area and power rose with the spare and port cells). The
commit that follows 86d628d carries only that run's records and figures:
`runs/`, this README, the figures of `doc/integration.rst` and
`doc/integration_ports.rst`, and the "covered by" column of the review
table. The figures below are from run release-1.1b unless a row names
another run.

Release 1.0 is the design at commit 0d0f130, signed off in run release
(`runs/signoff_2_closing.rst`), and stays buildable from that commit.

Release 1.1 keeps the design and the targets of 1.0 and changes what a chip
team receives:

- the register file keeps the committed configuration across a reset of
  either domain alone, so every reload after `rst_n` delivers the last
  committed set (the RTL change, found by the bench's new reset orders)
- each corner's parasitics are extracted from the final database by `make
  parasitics`, and the ECO, the clock and SRAM scripts and the views read
  them
- hand-off SDCs for each mode and corner with plain port delays, made by
  `tools/handoff_sdc.tcl` and read alone in a bare timing session
- one mean clock arrival for each clock and corner in the SDCs, the views and
  the notes, and the port timing of the views with the 5% derates, beside
  sign-off's port slack (`runs/views_2_port_slack_tables.rst`)
- every port's buffer or input register at its pin, a buffer at each clock
  pin, the scan chains in bands that start and end at the west end, and 44
  groups of spare cells over every section
  (`runs/spares_1_spare_cells_and_port_cells.rst`,
  `runs/rehearsal_1_port_pins.rst`)
- pin loads that the chip can count on, held on the views by
  `tools/pin_loads.py`, and the current through each supply tap (`make
  tap-currents`)
- the ECO repairs setup with `test_mode` and `scan_en` held at 0, as the
  functional modes hold them, and no longer balances the gated clock
  branches

The first release run of 1.1, run release-1.1 of commit 3094606, failed
sign-off's `slack` by 0.033 ns at one endpoint; its cause lay in the ECO,
which commits 061cb51 and 86d628d changed (the record above, and trial
eco-a).

| target | specification | measured in run release-1.1b (commit 86d628d) | from |
|---|---|---|---|
| main clock, every mode | 7.299 ns (137 MHz) | setup +0.071 ns (slow corner, func and mbist), hold +0.064 ns (fast corner) | signoff `slack` |
| lock record latency | at most 15 cycles | 14 cycles | bench `workload` in signoff |
| throughput | at least 1.0 sample per cycle | 1.0 | bench `workload` in signoff |
| branches | 6 to 8 | 6 | RTL |
| cells | about 32,000; the `size` check allows 96,000 (1.5 times its setting of 64,000) | 60,799 synthesised cells with buffers and ties aside (64,440 with them), 83,347 placed | signoff `size`, `placement` |
| outline | 4:1, die at most 3,615,000 um2 | die 3,764.16 x 960.12 um (3,614,045 um2), core 3,744 x 937.44 um (3.99:1) | signoff `goals`, `placement` |
| utilization | 52% at the start | 60.8% of the core after routing, macros included, 1.335 mm2 of standard cells | signoff `placement` |
| clock insertion delay | at most 3.0 ns | 2.520 ns slow, 1.159 ns fast | `make clock` |
| clock skew | at most 0.6 ns | 0.505 ns slow, 0.199 ns fast, SRAM clock pins included | `make clock` |
| port registers | within 300 ps of the mean clock arrival | 0.163 ns slow, 0.087 ns fast | `make clock` |
| SRAM interface | no hold miss at either corner | input hold +0.219 ns slow, +0.064 ns fast, 577 delay cells; read paths +0.071 ns or more at the slow corner | `make macro` |
| port budgets | 2.9 ns in, 3.3 ns out, 11 ns register port, from the mean clock arrival | met in every mode at the slow and fast corners on the Liberty views | `make port-timing` |
| pin loads | the interface specification's limits | largest input 6.1 fF (`rec_ready`), largest output 7.7 fF (`rec_valid`) at slow | `tools/pin_loads.py` |
| setup uncertainty, hold | 0.22 ns, 50 ps | in every mode's SDC | signoff `sdc` |
| slew, capacitance, fanout | Liberty's limits | none over (worst slew 0.457 ns against 0.595 ns at history memory 3's `A_BM[15]`) | signoff `electrical` |
| power, power virus | | 147.1 mW (52.3 mW clock) | signoff `power` |
| static IR drop | 1.6% per rail at the virus power, taps as the only sources | 1.506% VDD (18.1 mV), 1.410% VSS (16.9 mV) | signoff `ir` |
| tap currents | | 22.6 to 26.5 mA a tap at the virus power, at most 33.1 mA at 1.25 times it | `make tap-currents` |
| DRC, LVS, antenna | clean | clean, the kit's extra DRC rules included | signoff `drc`, `lvs`, `antenna` |
| coverage | 90% of lines and branches | 99.6% of lines, 99.2% of branches | signoff `coverage` |
| mutants | 85% of 30, 70% of 20 | 86.7% and 80% | signoff `mutants` |
| memory BIST | every macro covered on the final netlist | a fault in each of the ten macros flagged by `mbist_fail` and its own status bit; the fault-free run passes | `tests/mbist/run.sh` |
| hand-off SDCs | read alone by a chip | all nine read in a bare OpenSTA session, 197 ports each | `tools/handoff_check.sh` |

Figures that release 1.1's scripts first gave on run release's database
(release 1.0), before run release-1.1b:

| figure | before | after | from |
|---|---|---|---|
| slow and fast parasitics | the flow's nominal SPEF with `C_UNIT` 1.12 and 0.88 | extracted again per corner, equal to sign-off's to 1e-5 of each net's capacitance | `runs/parasitics_1_cut_resistance.rst` |
| SRAM read path, slow (`make macro`) | +0.114 ns on the nominal SPEF | +0.049 ns on the slow SPEF | same |
| SRAM input hold, fast | +0.117 ns | +0.087 ns | same |
| `clk` mean in the views, slow and fast | 1.925 and 0.873 ns | 2.160 and 0.943 ns, as sign-off's | `runs/views_1_port_slack.rst` |

Closed:

- specification (`doc/plan.rst`, `doc/interface.rst`) and the review table
  (`doc/design_review.rst`, DR-1 to DR-17 and HR-1 to HR-7)
- RTL of every unit at full size, and the bench with its bit-exact reference
  model: all runs pass on the RTL and on the synthesised and final netlists
  (gatesim) in run release-1.1b
- coverage and mutant bars (99.6% and 99.2%, mutants 86.7% and 80%)
- the reset orders: `rst_n` alone, `ctl_rst_n` alone, both, and `ctl_rst_n`
  released before, during and after the `clk` reload (bench runs
  `clk_reset` and `ctl_reset`, on the RTL and on both netlists in run
  release-1.1b)
- for release 1.1 (run release-1.1b): one `make signoff` from a clean
  checkout, setup and hold in func, shift and mbist at every corner, slew,
  capacitance and fanout, clock skew and insertion, static IR drop with the
  five taps per rail as the only sources, DRC, LVS, routing, antenna, grid,
  macros, power, clocks, constraints, SRAM input hold and read paths, the
  scan shift through all 16 chains, the four-state reset check, the memory
  BIST of every macro on the final netlist, the views and their port
  timing, the per-corner extraction, the hand-off SDCs and their
  bare-session check, the single clock mean, the views' port slack beside
  sign-off's, the pin loads, the tap currents, the port cells, chain ends
  and spare cells (`tools/check_floorplan.tcl`)
- release 1.0 (run release)

Open:

- the block takes 1.88% of the 2% of IR drop on VDD at 1.25 times the virus
  power, measured from the taps (1.506% times 1.25), which leaves 1.4 mV
  for the chip's trunks and TopVia2 landings; four or five cuts a tap
  already drop 14.6 to 17.7 mV by the LEF's cut resistance, and 1.4 mV at
  32.1 mA would take 50 cuts (`doc/integration.rst`, "IR share")
- margins that are thin: setup +0.071 ns at branch 2's buffer read, hold
  +0.064 ns at branch 5's buffer input, IR drop on VDD 18.1 mV against
  19.2 mV, clock skew 0.505 ns against 0.6 ns at slow
- the `clk` scan chains start and end 300 to 458 um from their pins, at
  the nearest flops of their bands east of the register port section; only
  the `ctl_clk` chain lies within 54 um (the pins' own buffers stand at the
  pins)
- the size, 1.9 times the plan's estimate of about 32,000 cells
  (`doc/plan.rst`, "Size and floorplan")
- the SRAMs inside, which DRC and LVS take as black boxes, their timing
  models and the typical-only figures (power, IR), which are estimates
  (`doc/integration.rst`, "Estimates")
- the hand-off SDCs count input and output delays from the mean clock
  arrival, where sign-off counts an input's maximum and an output's setup
  from its reference register's late arrival, so they are up to 0.117 ns
  (`clk`) and 0.037 ns (`ctl_clk`) less strict on inputs at the slow corner
  than sign-off
- the reset bounds (`set_max_delay -ignore_clock_latency` from `rst_n` and
  `ctl_rst_n`) can be checked only by sign-off, since the views fold the
  clock latency into one arc for every mode
- the mode SDCs for sign-off still read `/opt/signoff/sdc.tcl` from the
  machine's sign-off installation; the hand-off SDCs read no file
- the changes of `test_mode`, `scan_en` and `mbist_en` are timed in no mode;
  in the flow's SDC, which leaves them free, setup after the ECO of run
  release-1.1b reads -0.342 ns at 89 endpoints
- the ECO has no sign-off configuration of its own with a `[frozen]`
  table, which an ECO after the release would need
- the premise that the flow's extraction used the platform's cut
  resistances did not hold: OpenRCX takes each via's resistance from its LEF
  definition, so the new extraction equals the old one net for net, and
  only the clock and SRAM scripts' figures moved (they had read the nominal
  SPEF at both corners)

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
- the register file's `decide` held at 1 in `reload_defaults` (new with
  release 1.1): once both domains have been in reset, the mutant loads the
  reset values as the committed set during the `ctl_clk` reset instead of
  at the decision after it. The set is the same, and only the cycle at which
  the reload ends moves, when both resets meet a commit handshake. The
  specification does not fix that cycle, so no check written from it tells
  the two apart. The "all" score is 86.7% with it, against a bar of 85%.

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
(`make eco`, into the variant `base_eco`) and then `tools/checks.sh
signoff` on the ECO's result. That starts the whole `signoff run` (every
check, mode and corner) in the background, and beside it runs the
four-state check, the scan shift simulation through all 16 chains
(`tests/scan/run.sh`), the memory BIST of each macro on the final netlist
(`tests/mbist/run.sh`), the clock script at both corners (`make clock`), the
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
