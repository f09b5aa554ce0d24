signoff-1: make signoff from a clean checkout (run base)
========================================================

Commit 2accfa7 was cloned into an empty folder with an empty build folder,
and ``SIGNOFF_RECORD=1 make signoff`` ran there on 8 threads: the flow from
synthesis to GDS, then ``tools/checks.sh signoff``. The commit holds the
column bridges of ``ir_2_column_bridges.rst``, repair margins of 50% on slew
and capacitance, and the correlator's delay line as a packed array.

The flow took about 1 h 50 min from synthesis to GDS. Placement repair (13.5 min)
inserted 7,832 buffers, against 6,595 in run b6. After the tree the repair
took func mode from -2.644 to -0.193 ns in its own log; the repair at global
route ended at -0.077 ns with 3 endpoints. Global routing had no overflow,
and the detailed router ended with no marker and no antenna violation
without an antenna repair round.

Sign-off
--------

::

   OPEN  electrical   7 of 28 items passed, 251 s
           fail slew/func/slow_1p08V_125C: 10 pins over; worst fine_est.bank_mux/_571_/B 2.881 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 4 pins over; worst branches[1].branch/buffer.capture.dout_q[12]$_DFFE_PP_/Q 444.8 fF (at most 300)
           fail fanout/func/slow_1p08V_125C: 2 pins over; worst history/macros[0].sram/wire11309/X 15 (at most 8)
   OPEN  slack        58 of 60 items passed, 255 s
           fail setup/func/slow_1p08V_125C: -0.11579 ns (at least 0), record_link/fine_read[2]$_DFFE_PN0P_/Q to record_link/rec_data[31]$_DFFE_PN0P_/D; 5 of 19833 endpoints miss, by 0.199 ns in all
   FAIL  rtl          7 of 8 items passed, 718 s
           fail pending/*: nothing fails under the pending row griffon_bre:rtl: remove the row
   FAIL  ir           2 of 3 items passed, 748 s
           fail pending/*: nothing fails under the pending row griffon_bre:ir: remove the row
   FAIL  drc          3 of 6 items passed, 2970 s
           fail rule/M5.b: 13 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 um.'
           fail rule/TV1.a: 24 of '5.21. TV1.a : Min. and max. TopVia1 width: 0.42 um'
           fail rule/TV1.b: 68 of '5.21. TV1.b : Min. TopVia1 space: 0.42 um'
   SIGNOFF FAIL griffon_bre (not signed off): 24 passed; failed: rtl, ir, drc; open: slack, electrical

The other 24 checks passed, among them lvs, routing, antenna, crossings,
equiv, gatesim (24 of 24), coverage (99.6% of lines, 99.2% of branches) and
mutants (90% and 80%). The ``rtl`` and ``ir`` failures are the stale rows of
``signoff/pending``: the final netlist now matches the RTL (16 of 30,177
compare points rest on random cycles), and the static drop is 1.56% on VDD
and 1.40% on VSS at 143.9 mW. All DRC markers lie where a column bridge ends
beside a core strap of its own net at the same TopMetal1 strap, 0.055 um
from it or with the two vias overlapping. ``flow/bridge_conflicts.tcl`` now
fills such gaps and drops the bridge's via (commit 2d608a6).

.. list-table::
   :header-rows: 1

   * - figure
     - run b6
     - run base
   * - setup, func, slow corner
     - -0.443 ns, 43 endpoints
     - -0.116 ns, 5 endpoints
   * - hold, fast corner
     - +0.027 ns
     - +0.013 ns
   * - slew / capacitance / fanout pins over, slow corner
     - 787 / 397 / 2
     - 10 / 4 / 2
   * - static drop VDD / VSS
     - 1.95% / 2.04%
     - 1.56% / 1.40%
   * - power
     - 142.0 mW
     - 143.9 mW (50.3 mW clock)
   * - placed cells, cell area
     - 80,045, 1.278 mm2
     - 81,211, 1.303 mm2 (59.9% of the core)

Project scripts
---------------

All passed: the four-state check (``XPROP PASS``), the scan shift through
16 chains (15 on ``clk`` with 577 or 578 flops, one on ``ctl_clk`` with 483;
``SCAN PASS``), the floorplan check, and the hand-off views. ``make clock``
read 2.362 ns of insertion delay and 0.597 ns of skew at the slow corner
(limit 0.6 ns, with branch 2's derotator latest), 1.157 and 0.294 ns at the
fast one. Every SRAM clock pin arrived on the early side of the mean, except
branch 4's buffer at the fast corner, which arrived on the mean itself.
``make macro`` read a worst SRAM input hold slack of +0.080 ns at the slow
corner and +0.037 ns at the fast one, with 555 delay cells in front of the
macros, and read paths with +0.049 ns or more at the slow corner.

The skew at the slow corner stands 3 ps below its limit, against 0.404 ns in
run b6. This was not examined further in this run.
