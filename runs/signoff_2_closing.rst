signoff-2: closing and release run (run release)
=================================================

Commit 0d0f130 was cloned into an empty folder with an empty build folder,
and ``SIGNOFF_RECORD=1 make signoff`` ran there on 12 threads: the flow
from synthesis to GDS (variant base), the ECO stage on its routed database
(variant base_eco), then ``tools/checks.sh signoff`` on the ECO's result.
The commit holds the long-net buffering of ``eco_2_long_nets.rst``, the
clock buffer moves and gated-branch balancing of
``cts_4_columns_and_gates.rst``, the ECO's own per-corner parasitics, and
the hand-off steps (memory BIST on the final netlist, views with antenna
data, port timing of the views). While the project's scripts ran,
``signoff run signoff/griffon_bre.toml --release`` ran on the same database
with its own output folder.

The same commit's flow had run once before in another clone (commit
f6e7bee, whose flow, ECO and sign-off scripts are those of 0d0f130), and
that machine was shut down while sign-off was in ``drc``. Every flow figure
below repeated that run's exactly, down to the ECO's slack before and after
repair, as expected at a fixed thread count.

Flow
----

Synthesis started at 12:49 and the GDS of variant base was written at
15:16. The ECO took it to a new GDS by 15:50.

- Placement repair inserted 7,832 buffers (1,099 slew, 589 capacitance and
  1,091 fanout violations found).
- After the tree, nine clock buffers were moved to the side of their loads,
  among them ``clkbuf_8_22__f_clk_regs`` from x = 1,055 to 1,434 um.
- At global route, one round of gate balancing put a buffer in front of
  three clock gates, and the long-net step buffered eight nets:

  ::

     Pins over the slew limit 31, over the capacitance limit 5
     Buffered 1 of the 5 loads of fine_est.rd_data\[40\] beside its driver sg13g2_sdfrbpq_2
     ...
     Pins over the slew limit 3, over the capacitance limit 1

- Detailed routing ended with no violation, and with no antenna violation
  after its repair round. The wire length is 5.087 m.
- The ECO, on its own extraction, balanced the gated branches again,
  buffered no long net (none was over a limit on the routed parasitics),
  inserted 21 buffers for 13 fanout and 1 capacitance violations and 20
  hold buffers, and routed 483 nets again with no violation. Its setup
  slack in the flow's SDC fell from -0.052 to -0.588 ns at scan-enable pins
  that the flow's SDC leaves free and sign-off's modes hold by case
  analysis. Hold went from -0.085 to +0.120 ns.

Sign-off
--------

The ``signoff run`` of ``make signoff`` printed ``SIGNOFF PASS griffon_bre:
29 passed; not applicable: frozen, rebuilt, levels, faults, record``
(``record`` writes the figures there rather than comparing them). Its
``drc`` ran the kit's extra rules as well and took 4,599 s. Every other
check passed in the ``--release`` run too, from which:

::

   PASS  electrical   28 of 28 items passed, 515 s
   PASS  slack        60 of 60 items passed, 604 s
   PASS  drc          3 of 3 items passed, 1734 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  ir           2 of 2 items passed, 1910 s
   PASS  lvs          11 of 11 items passed, 1933 s
   PASS  mutants      2 of 2 items passed, 2028 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF PASS griffon_bre: 30 passed; not applicable: frozen, rebuilt, levels, faults

The recorded figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - run base_eco
     - run release
   * - setup, slow corner, func and mbist
     - +0.041 ns
     - +0.049 ns (branch 2's buffer read, ``A_DOUT[47]`` to its capture register)
   * - hold, fast corner
     - +0.044 ns
     - +0.022 ns (``fine_est.read_stage/record_slot[2]`` to a fine FIFO scan input)
   * - slew, capacitance and fanout misses, slow corner
     - 6, 2, 0
     - 0, 0, 0 (worst slew 0.504 ns against 0.595 ns at an SRAM BIST address pin)
   * - static drop VDD / VSS
     - 1.56% / 1.40%
     - 1.5625% (18.8 mV) / 1.397% (16.8 mV)
   * - power, power virus
     - 144.0 mW
     - 143.9 mW (50.2 mW clock)
   * - placed cells, cell area
     - 81,450, 1.307 mm2
     - 81,435, 1.308 mm2 (60% utilization)
   * - coverage, lines and branches
     - 99.6%, 99.2%
     - 99.6%, 99.2%
   * - mutants, all and control
     - 90%, 80%
     - 90%, 80%

Project scripts
---------------

``tools/checks.sh signoff`` ended with ``signoff: 11 passed, 0 failed``. The
four-state check printed ``XPROP PASS``. The scan shift passed through all
16 chains (15 on ``clk`` of 578 or 577 flops, one on ``ctl_clk`` of 483).
The memory BIST passed on the final netlist with a fault planted in each of
the ten macros in turn (``mbist_1_final_netlist.rst``). The views were
written, and their port timing in a top of one instance printed ``PORT
TIMING PASS`` at the slow and fast corners. The floorplan check passed.

``make clock`` at the slow corner:

::

   clock     sinks  buffers levels     min    mean     max    skew  gated
   clk        8666     2075   9-15   1.858   2.107   2.257   0.400   1256
   ctl_clk     483       90    4-4   0.657   0.674   0.689   0.032      0
   port registers 116, worst 0.117 from the mean at mbist/mbist_done$_DFFE_PN0P_/CLK (output)

.. list-table::
   :header-rows: 1

   * - figure
     - run base_eco
     - run release
   * - ``clk`` insertion delay, slow / fast
     - 2.355 / 1.151 ns
     - 2.257 / 1.070 ns
   * - ``clk`` skew, slow / fast
     - 0.575 / 0.279 ns
     - 0.400 / 0.204 ns
   * - port registers from the mean, slow / fast
     - 0.146 / 0.051 ns
     - 0.117 / 0.073 ns
   * - SRAM input hold, slow / fast
     - +0.215 / +0.070 ns
     - +0.282 / +0.117 ns
   * - delay cells in front of the SRAMs
     - 606
     - 634
   * - SRAM read paths, slow
     - +0.106 ns or more
     - +0.114 ns or more

The skew at the slow corner is back at run b6's 0.404 ns, with the
earliest register now in the fine estimator's read stage (1.858 ns) and
the latest in branch 0's metric unit (2.257 ns). All ten SRAM clock pins
arrive on the early side of the mean at the slow corner.

What was not checked
--------------------

- The kit's extra DRC rules, which the ``--release`` run leaves out above
  10,000 cells (``make signoff``'s own run does include them).
- The SRAMs inside, which DRC and LVS take as black boxes.
- Density, which sign-off does not check.
- ``make signoff`` was not repeated on the commits after 0d0f130, which
  change only the README, the documents and the run records.
