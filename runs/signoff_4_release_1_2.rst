signoff-4: release 1.2, the clocked resets (runs release-1.2 and release-1.2b)
==============================================================================

Release 1.2 changes the RTL of release 1.1 in two places, both about the
instant at which a reset is asserted, and was laid out anew.

The faults and their tests
--------------------------

``rst_n`` in mid-March cleared ``A_BIST_EN`` of every macro together with
the March accesses, so the macros saw their BIST enable change in the cycle
after an access. The bench's ``mbist_fault`` run now pulses ``rst_n`` at a
random phase between cycles 100 and 4,100 of the March test, holds it three
cycles with ``mbist_en`` high, and requires the test to run again in full.
On the RTL of commit 2dd1c71 it failed at the first ``clk`` edge after the
fall:

::

   NOTE cycle 2311: rst_n falls 2.263 ns before the clk edge that follows cycle 2315
   %Error: bre_sram_model.v:163: Assertion failed in griffon_bre_tb.dut.branches[0].branch.buffer.sram.core:
           access in the cycle before A_BIST_EN changed to 0

On commit db461fc it passes, with the second test ending 5,136 cycles after
the release (three edges for the pin register, then the 5,133 of a test).

A ``ctl_rst_n`` that fell shortly before the edge of a commit write cleared
the configuration registers before the commit's load enable had fallen, so
the committed set, which has no reset, could take reset values or a mix.
Zero-delay simulation cannot show it, so ``tests/resets/run.sh`` simulates a
netlist in Icarus with its slow-corner cell delays (SDF from OpenSTA, with
the parasitics when given, wire delays left out), cuts a commit at a series
of offsets before the acknowledging edge, pulses ``rst_n``, and requires the
committed set and then the active set to be the old or the new set in every
bit. On the synthesised netlist of commit 2dd1c71, whose reset nets are
unbuffered (5.3 ns from the synchronizer to the registers), three offsets
failed:

::

   ERROR: trial 22, ctl_rst_n 5.750 ns before the edge: the committed set holds neither set (87 bits differ from the old one, 91 from the new)
   ERROR: trial 23, ctl_rst_n 6.000 ns before the edge: the committed set holds neither set (96 bits differ from the old one, 92 from the new)
   ERROR: trial 24, ctl_rst_n 6.250 ns before the edge: the committed set holds neither set (92 bits differ from the old one, 96 from the new)
   39 trials: old set kept 14, new set taken 22, errors 3

The synthesised netlist of db461fc took the new set at all 39 offsets from
0.25 to 9.75 ns. Both mends use one mechanism: each reset synchronizer also
gives a clocked copy of its reset, asserted at the second edge after the pin
falls and released one edge after the synchronizer's output. ``A_BIST_EN``'s
register and every register of the register file except ``cfg_ack`` and
``cfg_rdata`` take it (commit db461fc; the interface specification, section
"Resets", says what it changes at the ports).

Run release-1.2 (commit db461fc)
--------------------------------

``SIGNOFF_RECORD=1 make signoff`` in a fresh clone with an empty build folder
on 12 threads, 04:29 to 06:56. Global route read -0.271 ns setup and -0.046
ns hold in the flow's SDC (release-1.1b: -0.610 and -0.051). The ECO ended
at +0.065 ns setup in the functional modes in its own timing and +0.120 ns
hold. The step summary was ``signoff: 12 passed, 3 failed``:

- sign-off's own run: ``SIGNOFF FAIL griffon_bre: 27 passed; failed:
  mutants, slack`` (``drc`` with the kit's extra rules in 2,344 s, ``lvs``,
  ``ir``, ``crossings``, ``gatesim``, ``equiv`` and the rest passed). Setup
  missed in ``func`` and ``mbist`` at the slow corner:

  ::

     fail setup/func/slow_1p08V_125C: -0.039289 ns (at least 0), search_ctrl/win_offset[2]$_DFFE_PN0P_/Q
          to search_ctrl/win_frame[10]$_DFFE_PN0P_/D; 5 of 19844 endpoints miss, by 0.1055 ns in all

  The path runs through ``fanout18383``, a ``sg13g2_buf_2`` driving 326 fF
  with a 1.04 ns slew, which the ECO's fanout repair had added and its
  setup repair had timed from placement estimates. ``mutants`` caught 25 of
  30 in the draw over all modules (bar 26): see "Mutants" below.
- ``tests/mbist/run.sh``: the ten faulted runs failed with ``3 BIST ends and
  2 status lines`` (each showed its planted fail bits), because the new test
  after the reset printed no status line. Commit 2ebc1ea adds it. The script
  run again on this run's final netlist with that bench printed ``MBIST
  PASS``, every macro flagged by its own bit and the fault-free run clean.
- ``tests/resets/run.sh`` on the final netlist with its slow parasitics: all
  40 offsets from 0.1 to 4.0 ns took the new set, but the step failed with
  ``the SDF was not applied in full``: Icarus matched no path from the
  second input of the 1,056 tied spare cells, which carry one net on two
  pins. Commit 7657948 leaves those cells' entries out; a run of one offset
  on this netlist then annotated with no error and took the new set.

The other steps passed: four-state check, scan shift through all 16 chains
(577 or 578 flops on ``clk``), clock and SRAM scripts at both corners,
floorplan check, views, hand-off SDCs (9), pin loads (largest input
``rec_ready`` 7.8 fF, largest output ``rec_data[59]`` 8.7 fF at slow), tap
currents and the port timing of the views in all six mode and corner pairs.

A second ECO round on this run's result, on its own extraction (``make eco
FLOW_VARIANT=base_eco``, 06:42 to 06:53), saw the failing path at -0.477 ns
after its ``repair_design`` had added three buffers for fanout, resized two
cells and ended at +0.064 ns setup and +0.120 ns hold in its own timing.
Commit f9a8be8 makes ``make signoff`` run the ECO twice.

Run release-1.2b (commit 7657948, the second round)
---------------------------------------------------

The clone of run release-1.2 was brought to commit 7657948, whose flow
inputs (RTL, flow scripts, constraints) equal those of db461fc, and
``FLOW_VARIANT=base_eco_eco SIGNOFF_RECORD=1 tools/checks.sh signoff`` ran
on the second round's variant from 07:29. This is the step that ``make
signoff`` of 7657948 ends with; the stages before it were made by run
release-1.2 and the second ECO round above.

It ended at 08:17 with ``signoff: 15 passed, 0 failed``. Sign-off's own run
printed ``SIGNOFF OPEN griffon_bre: 28 passed; open: mutants`` (``drc`` with
the kit's extra rules in 2,097 s); ``mutants`` is the listed miss below.
The commit-cut simulation on the final netlist with its slow parasitics
annotated with no error and took the new set at all 40 offsets from 0.1 to
4.0 ns, and the memory BIST script flagged each macro by its own bit in all
three tests of every faulted run.

.. list-table::
   :header-rows: 1

   * - figure
     - run release-1.1b (1.1)
     - run release-1.2 (one ECO round)
     - run release-1.2b (two rounds)
   * - setup, slow corner, func and mbist
     - +0.071 ns
     - -0.039 ns (5 endpoints)
     - +0.063 ns (branch 2's phase to its derotator)
   * - hold, fast corner
     - +0.064 ns
     - +0.080 ns
     - +0.079 ns (peak select to history memory 2's ``A_DIN[22]``)
   * - synthesised cells, placed cells
     - 64,440, 83,347
     - 64,449, 83,379
     - 64,449, 83,385
   * - cell area, utilization
     - 1.335 mm2, 60.8%
     - 1.333 mm2, 60.7%
     - 1.333 mm2, 60.7%
   * - power, power virus (clock)
     - 147.13 mW (52.3 mW)
     - 146.9 mW (52.2 mW)
     - 146.9 mW (52.2 mW)
   * - static drop VDD / VSS
     - 1.506% / 1.410%
     - not recorded here
     - 1.515% (18.2 mV) / 1.426% (17.1 mV)
   * - ``clk`` insertion delay max, slow / fast
     - 2.520 / 1.159 ns
     - not recorded here
     - 2.671 / 1.258 ns
   * - ``clk`` skew, slow / fast
     - 0.505 / 0.199 ns
     - not recorded here
     - 0.579 / 0.314 ns
   * - port registers from the mean, slow / fast
     - 0.163 / 0.087 ns
     - 0.277 ns slow
     - 0.277 / 0.154 ns
   * - SRAM input hold, slow / fast; delay cells
     - +0.219 / +0.064 ns; 577
     - not recorded here
     - +0.279 / +0.079 ns; 543
   * - SRAM read paths, slow
     - +0.071 ns or more
     - not recorded here
     - +0.083 ns or more
   * - pin loads, largest input / output at slow
     - 6.1 fF / 7.7 fF
     - 7.8 fF / 8.7 fF
     - 7.8 fF (``rec_ready``) / 8.7 fF (``rec_data[59]``)
   * - tap currents at the virus power
     - 22.6 to 26.5 mA
     - not recorded here
     - 22.6 to 26.5 mA (33.2 mA at most at 1.25 times)
   * - mutants, all / control
     - 86.7% / 80%
     - 83.3% / 85%
     - 83.3% / 90%

The clock skew at slow (0.579 of 0.6 ns) and the port registers' spread
(0.277 of 0.3 ns) rose from release 1.1 and are now thin margins; their
cause was not examined. The integration notes were not brought to these
figures.

A CI rehearsal (clean clone, empty HOME, ``CI=true``) of commit 7657948
printed ``ci: 5 passed, 0 failed`` in 25 minutes, beside the checks of run
release-1.2b on the same machine; one of bc2798f took 17 minutes.

Mutants
-------

The draw over all modules caught 25 of 30 (2 more proved equivalent),
against 26 in release 1.1. Four survivors stood before (the BIST enable
falling one cycle earlier, the fine compute stage's busy test, the register
file's ``decide`` held at 1, the fine estimator's clock-gate enable). The
new one is ``bre_sram_capture.sv:35``, ``mbist.bist_en`` stuck at 0 in
``!bist_en``. In release 1.1 sign-off proved it equivalent (PDR, invariant
found at frame 7 in 0.04 s). With ``A_BIST_EN`` on the clocked reset the PDR
was still open at frame 80 when its 19 s CPU limit ended; a trial run with
``patience = 16`` kept that limit. Read from the RTL and not proved: a
functional read needs the functional side out of reset and not blocked,
which it never is while ``A_BIST_EN`` is high under the inputs that the
interface specification allows, since ``test_mode`` is static. The miss is
listed in ``signoff/pending``. In the control draw the new survivor
``regfile.acked`` stuck at 0 got a test (a held register read in run
``regs``), which brought it to 18 of 20.

Not run
-------

``signoff run --release`` was not run: it allows nothing open, and the
mutant miss is.
