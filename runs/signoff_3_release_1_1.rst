signoff-3: release 1.1 (runs release-1.1 and release-1.1b, trial eco-a)
=======================================================================

Each run below is ``SIGNOFF_RECORD=1 make signoff`` in a fresh clone of
its commit with an empty build folder, on 12 threads: the flow from
synthesis to GDS (variant base), the ECO stage on its routed database
(variant base_eco), then ``tools/checks.sh signoff`` on the ECO's result.
Beside each, ``signoff run signoff/griffon_bre.toml -D variant=base_eco -j
6 --release`` ran on the same database with its own output folder, started
once the log reached the sign-off step.

Run release-1.1 (commit 3094606)
--------------------------------

The flow ran from 11:52 to 12:57, the ECO to 13:12, and ``make signoff``
ended at 13:44 with ``signoff: 13 passed, 1 failed``. The failed step was
sign-off's own run, and in it only ``slack``:

::

   setup, func and mbist, slow corner: -0.032657 ns, 1 of 19,834 endpoints
   search_ctrl/cancel$_DFF_PN0_/Q -> fine_est.read_stage/next_addr[7]$_DFFE_PN0P_/D
   hold, fast corner: +0.039172 ns

The ``--release`` run printed 29 passed and failed ``slack`` alone (``lvs``,
``drc``, ``ir`` and the rest passed). The ``cancel`` net leaves its
register through a ``sg13g2_buf_2`` (``fanout12011``) driving 150 fF and a
``sg13g2_buf_1`` (``fanout12009``).

Figures of run release-1.1 (sign-off's run and the project's scripts on
variant base_eco):

.. list-table::
   :header-rows: 1

   * - figure
     - run release (commit 0d0f130, release 1.0)
     - run release-1.1
   * - setup, slow corner, func and mbist
     - +0.049 ns
     - -0.033 ns (1 endpoint, above)
   * - hold, fast corner
     - +0.022 ns
     - +0.039 ns
   * - synthesised cells (``size``)
     - 64,226
     - 64,440
   * - cell area
     - 1.308 mm2
     - 1.334 mm2
   * - wire length
     - 5.087 m
     - 5.124 m
   * - power, power virus
     - 143.9 mW
     - 147.12 mW
   * - static drop VDD
     - 1.5625% (18.8 mV)
     - 1.505% (18.06 mV)
   * - ``clk`` insertion delay min / mean / max, slow
     - 1.858 / 2.107 / 2.257 ns
     - 2.004 / 2.329 / 2.511 ns
   * - ``clk`` skew, slow / fast
     - 0.400 / 0.204 ns
     - 0.507 / 0.212 ns
   * - ``clk`` mean, fast / typical
     - not recorded
     - 1.036 / 1.493 ns
   * - ``ctl_clk`` mean, slow / typical / fast
     - 0.674 ns slow
     - 0.745 / 0.481 / 0.335 ns (skew 0.048 ns slow)
   * - port registers from the mean, slow / fast
     - 0.117 / 0.073 ns
     - 0.165 / 0.089 ns
   * - SRAM input hold, fast (``make macro``)
     - +0.117 ns
     - +0.064 ns (``branches[5]`` ``A_DIN[43]``), 577 delay cells
   * - SRAM read paths, fast
     - not recorded
     - +4.500 ns or more
   * - largest pin load, slow, input / output
     - 664.5 fF (``scan_out``, run 2aaab8e)
     - 6.1 fF (``rec_ready``) / 7.7 fF (``rec_valid``)

The clock and SRAM figures of run release were read on the flow's nominal
parasitics; those of run release-1.1 on the per-corner extraction of ``make
parasitics``, and after the spare cells and the port cells at their pins.

``make clock`` at the slow corner counted 8,750 sinks and 2,195 buffers on
``clk`` at 10 to 18 levels, the earliest register
``fine_est.compute_stage/phase[5]``. The scan shift passed through 15
chains of 578 or 577 flops on ``clk`` and one of 484 on ``ctl_clk``; the
memory BIST passed its 11 cases on the final netlist; ``XPROP PASS``,
``FLOORPLAN CHECK PASSED``, ``HANDOFF CHECK PASS`` on the 9 SDCs, ``PIN LOADS
PASS`` (slow: 6.1 fF in, 7.7 fF out; fast: 5.5 and 6.0 fF), ``TAP CURRENTS
PASS`` and ``PORT TIMING PASS`` in all six mode and corner pairs. The taps
carried 122.615 mA per rail against the 122.596 mA that the power gives, a
VDD tap 23.39 to 25.70 mA, and 29.24 to 32.12 mA at 1.25 times the virus
power. Of the 2,364 port sides, 2,040 were compared with sign-off's port
slack; the largest output difference was -0.118 ns (``rec_data[8]``, shift,
slow), the largest input difference +0.117 ns (``scan_in[13]``, shift,
slow). The mutant survivors were those listed in the README.

Cause of the setup miss
-----------------------

The ECO repaired setup in the flow's SDC, where ``test_mode`` and
``scan_en`` are free so that hold repair sees the shift paths. Its setup
repair spent itself on recovery paths from the ``test_mode`` input through
the reset bypass, which no mode times since each holds ``test_mode``
constant: it stopped at -0.259 ns at ``history/next_valid[0]``'s reset pin
and ended at -1.156 ns at ``record_link/rec_data[14]``'s. Commit 061cb51
repairs setup with ``test_mode`` and ``scan_en`` held at 0 and hold with
both free.

Trial eco-a
-----------

Run release-1.1's routed database (variant base) with commit 061cb51's
ECO, in a clone of 3094606. The ECO found 9 failing endpoints in the
functional modes and left them at +0.070 ns in its own timing, with hold at
+0.120 ns (-0.192 ns in the flow's SDC, where the free test inputs stay
untimed by any mode). ``signoff run --only slack`` on the result still
failed: -0.036207 ns at the same endpoint, hold +0.040 ns.

The ECO's gated-branch balancing had put a ``sg13g2_buf_16``
(``gate_delay18298``) in front of the clock pin of
``fine_est.gate.gate_cell``. The repair's estimate counted that branch
0.135 ns later, so the path looked met. Once extracted, the gate's delay
from CLK to GCLK fell from 0.354 to 0.192 ns behind the buffer's sharper
edge, while the buffer took 0.164 ns: the capture clock arrived at 8.6098
ns against 8.6110 ns before, as if no buffer were there. Commit 86d628d
removes the balancing from the ECO (it stays at global route), so that the
repair sees that branch as extracted.

Run release-1.1b (commit 86d628d): the release run of 1.1
----------------------------------------------------------

``make signoff`` started at 16:42 and ended at 18:57 with ``signoff: 14
passed, 0 failed``; a CI rehearsal ran beside the flow for its first 15
minutes. The GDS of variant base was written at 18:05 and that of
base_eco at 18:21. Up to the routed database of variant base the run
repeated run release-1.1 (the same commit's flow; global route read -0.610
ns setup and -0.051 ns hold in the flow's SDC in both).

The ECO, on the per-corner extraction, buffered no long net, inserted 30
buffers for 15 fanout and 6 capacitance violations, split the bit-mask nets
of history memories 0 and 3 over two buffers each, and found 12 endpoints
failing setup in the functional modes, among them the path that failed
run release-1.1, which it now saw at -0.037 ns:

::

   Iter | Resized | Inserted | Pin swaps | WNS    | Worst endpoint
      0 |       0 |        0 |         0 | -0.247 | branches[2].branch/derotator.partial_sum_i[4]
      8 |       4 |        1 |         1 | -0.037 | fine_est.read_stage/next_addr[7]
  final |       5 |        2 |         1 | +0.070 | branches[2].branch/derotator.partial_sum_i[4]

(columns taken from the repair's table in the ECO log). Hold repair
inserted 18 buffers and ended at +0.120 ns. In the flow's SDC, where
``test_mode`` and ``scan_en`` are free, the worst setup slack was -0.342 ns
at 89 endpoints after the ECO. 242 cells were new or resized and 470 nets
were routed again; detailed routing ended with 0 violations.

Sign-off's own run printed ``SIGNOFF PASS griffon_bre: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record`` (``record`` wrote
``runs/signoff.csv``); its ``drc`` ran the kit's extra rules as well, in
2,155 s. The ``--release`` run started beside it (18:21 to 18:39) failed
only ``record``, because it compared with the figures of release 1.0
before the new ones were written:

::

   fail cell_area_um2: 1.3347e+06, recorded as 1.3079e+06 (within 2.62e+04)
   fail excepted_endpoints: 4484, recorded as 4472 (within 0.02)
   fail power_mw: 147.13, recorded as 143.93 (within 2.88)

Run again on the same database once sign-off had recorded the figures
(19:09 to 19:24, 8 threads), ``signoff run signoff/griffon_bre.toml -D
variant=base_eco --release`` printed ``SIGNOFF PASS griffon_bre: 30 passed;
not applicable: frozen, rebuilt, levels, faults`` with ``signoff/pending``
empty (its ``drc`` leaves out the kit's extra rules above 10,000 cells).
The area and power rose with the spare cells and the port cells (below).

.. list-table::
   :header-rows: 1

   * - figure
     - run release (1.0)
     - run release-1.1
     - run release-1.1b (1.1)
   * - setup, slow corner, func and mbist
     - +0.049 ns
     - -0.033 ns
     - +0.071 ns (branch 2's buffer ``A_DOUT[47]`` to its capture register)
   * - hold, fast corner
     - +0.022 ns
     - +0.039 ns
     - +0.064 ns (branch 5's buffer writer to ``A_DIN[43]``)
   * - worst setup or recovery check, shift, slow corner
     - not recorded here
     - not recorded here
     - +0.673 ns
   * - synthesised cells, placed cells
     - 64,226, 81,435
     - 64,440, not recorded
     - 64,440, 83,347
   * - cell area, utilization
     - 1.308 mm2, 60.0%
     - 1.334 mm2
     - 1.335 mm2, 60.8%
   * - wire length
     - 5.087 m
     - 5.124 m
     - 5.126 m
   * - power, power virus (clock)
     - 143.9 mW (50.2 mW)
     - 147.12 mW
     - 147.13 mW (52.3 mW)
   * - static drop VDD / VSS
     - 1.5625% / 1.397%
     - 1.505% VDD
     - 1.506% (18.1 mV) / 1.410% (16.9 mV)
   * - slew, capacitance, fanout misses
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0 (worst slew 0.457 ns of 0.595 ns, history memory 3 ``A_BM[15]``)
   * - ``clk`` insertion delay min / mean / max, slow
     - 1.858 / 2.107 / 2.257 ns
     - 2.004 / 2.329 / 2.511 ns
     - 2.015 / 2.334 / 2.520 ns
   * - ``clk`` skew, slow / fast
     - 0.400 / 0.204 ns
     - 0.507 / 0.212 ns
     - 0.505 / 0.199 ns
   * - ``clk`` mean, typical / fast
     - 1.378 / 0.943 ns
     - 1.493 / 1.036 ns
     - 1.500 / 1.043 ns
   * - ``ctl_clk`` mean, slow / typical / fast
     - 0.692 / 0.441 / 0.298 ns
     - 0.745 / 0.481 / 0.335 ns
     - 0.745 / 0.481 / 0.335 ns
   * - port registers from the mean, slow / fast (``make clock``)
     - 0.117 / 0.073 ns
     - 0.165 / 0.089 ns
     - 0.163 / 0.087 ns
   * - SRAM input hold, slow / fast (``make macro``)
     - +0.282 / +0.117 ns
     - not recorded / +0.064 ns
     - +0.219 / +0.064 ns (``branches[5]`` ``A_DIN[43]``), 577 delay cells
   * - SRAM read paths, slow
     - +0.114 ns or more (nominal parasitics)
     - not recorded
     - +0.071 ns or more (branch 2's buffer)
   * - SRAM read paths, fast
     - not recorded
     - +4.500 ns or more
     - +4.499 ns or more
   * - scan chains
     - 15 of 578 or 577, one of 483
     - 15 of 578 or 577, one of 484
     - 15 of 578 or 577, one of 484
   * - largest pin load, slow, input / output
     - 664.5 fF (``scan_out``, clean run of 2aaab8e)
     - 6.1 / 7.7 fF
     - 6.1 fF (``rec_ready``) / 7.7 fF (``rec_valid``)
   * - tap current at the virus power, VDD / VSS
     - 21.9 to 26.2 mA
     - 23.39 to 25.70 mA VDD
     - 23.39 to 25.70 mA / 22.60 to 26.50 mA
   * - coverage, lines / branches; mutants, all / control
     - 99.6% / 99.2%; 90% / 80%
     - not recorded
     - 99.6% / 99.2%; 86.7% / 80%

Run release's clock means in this table are those of the hand-off scripts
on its database (the notes' "Clocks" section before this release).

The project's scripts: ``XPROP PASS``; ``SCAN PASS`` through all 16
chains; ``MBIST PASS`` in its 11 cases on the final netlist (5,134 cycles
of BIST, each of the ten planted faults flagged by its own bit); ``CLOCK
PASS`` at slow and fast, every SRAM clock pin on the early side of the mean
at both; ``MACRO PASS`` at both; ``FLOORPLAN CHECK PASSED`` (44 spare
groups, chains ending 300 to 458 um from their pins on ``clk`` and within
54 um on ``ctl_clk``); ``HANDOFF CHECK PASS: 9 SDCs`` with 197 ports each;
``PIN LOADS PASS``; ``TAP CURRENTS PASS`` (VDD taps 122.605 mA against
122.608 mA from the power, VSS 122.625 mA); ``PORT TIMING PASS`` in all six
mode and corner pairs.

The views' port slack beside sign-off's is in
``views_2_port_slack_tables.rst`` (generated by ``tools/port_slack.py``):
2,040 of 2,364 port sides have a slack in both; the largest output
difference is -0.118 ns (``rec_data[22]`` setup, shift, slow; the views the
stricter), the largest input difference with a budget +0.116 ns
(``smp_i[0]`` setup, func, slow), which is half the derates' spread at the
reference register (5% of the 2.334 ns mean). Under the reset bounds the
views differ by up to +2.206 ns (``rst_n``, shift, slow), since their arc
holds the capture register's clock latency (the integration notes,
section "Port budgets and timing").

The clock pin driver's own delay, read on the routed database with each
corner's hand-off SDC at the input of the clock pin buffer, is 0.017 /
0.011 / 0.008 ns on ``clk`` and 0.013 / 0.008 / 0.006 ns on ``ctl_clk`` at
slow, typical and fast (0.143 ns on ``clk`` at slow in run release, where
the pin drove the tree without a buffer).

On the routed database, read with OpenROAD (``odb`` pin and cell
centres), every port net, the clocks included, joins its pin to one cell,
its buffer, at most 33.7 um away (``rec_data[10]``, in the south channel);
the samples' buffers stand within 16.6 um, the west-edge pins' within
13.0 um, and the clock pin buffers 39.8 um (``clk``) and 14.8 um
(``ctl_clk``) from their pins.

The layout picture ``griffon_bre_routed.png`` is this run's final DEF
(variant base_eco), drawn by ``tools/layout_picture.py``.

What was not checked
--------------------

- The kit's extra DRC rules in the ``--release`` run, which leaves them out
  above 10,000 cells; ``make signoff``'s own run included them and passed.
- The SRAMs inside, which DRC and LVS take as black boxes.
- The ECO's setup in the flow's SDC (-0.342 ns), on paths that change
  ``test_mode`` or ``scan_en``, which no mode times.
