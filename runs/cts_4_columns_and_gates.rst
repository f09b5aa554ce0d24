cts-4: clock skew, column crossings and gated branches (trials c1 and ebase_eco)
================================================================================

``make clock`` read 0.404 ns of skew at the slow corner on run b6, 0.597 ns
on run base and 0.575 ns on run base_eco, against 0.6 ns. Both ends of the
window moved between b6 and base:

.. list-table::
   :header-rows: 1

   * - run
     - earliest register
     - mean
     - latest register
     - skew
   * - b6
     - 1.839 ns, ``fine_est.compute_stage/offset[6]``
     - 2.067 ns
     - 2.243 ns, ``branches[2].branch/derotator.sine[9]``
     - 0.404 ns
   * - base
     - 1.765 ns, ``fine_est.compute_stage/offset[6]``
     - 2.081 ns
     - 2.362 ns, ``branches[2].branch/derotator.partial_sum_i[4]``
     - 0.597 ns

Late end
--------

The latest registers sit behind a leaf buffer whose input net crosses
branch 2's buffer column. In run base, the tree builder had put the branch
point ``clkbuf_8_22__f_clk_regs`` at the centre of its region, which fell on
the column, and legalization moved it to the west side (x = 1,055 um),
while all four leaf buffers that it drives lie east of the column (x =
1,399 to 1,450 um). The net went round the column:

::

   report_wire_length -net clknet_8_22__leaf_clk_regs -detailed_route (run base)
       Layer Metal2: 82.77um
       Layer Metal3: 500.90um
       Layer Metal4: 1036.20um

   capture clock path of branches[2].branch/derotator.partial_sum_i[4] (run base)
     4    0.319    0.080    0.150    9.136 ^ clkbuf_8_22__f_clk_regs/X (sg13g2_buf_16)
     8    0.051    0.058    0.403    9.540 ^ clkbuf_leaf_913_clk_regs/X (sg13g2_buf_16)

A leaf buffer takes 0.12 to 0.18 ns elsewhere. Run b6 had the same pattern
one level over (``clkbuf_8_27__f_clk_regs`` at x = 1,055 um driving
``clkbuf_leaf_91`` at x = 1,342 um over 1,216 um of wire, 0.295 ns in the
leaf). Nine clock buffers of run base lie on the far side of a column from
all their loads. The column bridges added in between change nothing here,
since neither net used Metal5, and no SRAM clock pin was at either end of
the window.

Early end
---------

The earliest registers are the fine estimator's, behind its clock gate. The
tree builder hangs the gates on the tree that serves no registers, which
has four levels against the register tree's eight to fifteen, and balances
their branches only coarsely. In run base the gate's clock pin arrived at
0.915 ns and its 799 registers at 1.765 to 1.944 ns (mean 1.901 ns), against
a mean of 2.081 ns over all registers. The same register was the earliest
in run b6, 74 ps later. The repair margins of 50% that came between b6 and
base changed the placement and with it the tree, which is how both ends
moved; the two mechanisms were already present in run b6.

Fix
---

- After the tree is built, a clock buffer whose loads all lie on the other
  side of a column moves to the centre of its loads (``flow/post_cts.tcl``).
  Only its input net then crosses the column, and that net carries the
  buffer's own load alone.
- A buffer goes in front of a clock gate while its registers' mean arrival
  leads the mean of all registers by more than 60 ps, one a round
  (``flow/clock_gates.tcl``). This is done at global route and again in the
  ECO on the extraction, not on placement estimates: at the clock tree
  stage of trial c1 the fine estimator's registers read 48 ps after the
  mean, while extracted they led it by 0.10 ns.

Trials
------

Trial c1 took run base's placement through the tree and global route. It
moved nine buffers, among them:

::

   Moved clkbuf_8_22__f_clk_regs from (1055.0, 419.6) to the centre of its 4 loads (1433.8, 352.4)
   Moved clkbuf_8_244__f_clk_regs from (3110.4, 574.6) to the centre of its 4 loads (3394.6, 580.2)
   Moved 9 clock buffers to the side of their loads

Trial ebase_eco ran the ECO, with the gate balancing, on run base's routed
database (whose tree was built without the move):

::

   fine_est.gate.gate_cell: 799 registers, 0.103 ns before the registers' mean
   clk_config/active_gate.gate_cell: 168 registers, 0.092 ns before the registers' mean
   ...
   fine_est.gate.gate_cell: 799 registers, -0.079 ns before the registers' mean

``make clock`` at the slow corner:

.. list-table::
   :header-rows: 1

   * - run
     - parasitics
     - earliest
     - mean
     - latest
     - skew
   * - base
     - global routes
     - 1.996 ns
     - 2.248 ns
     - 2.619 ns
     - 0.622 ns
   * - c1 (move, gates at the tree stage)
     - global routes
     - 2.052 ns (an SRAM clock pin; registers from 2.097 ns)
     - 2.251 ns
     - 2.468 ns
     - 0.416 ns
   * - base
     - extracted
     - 1.765 ns
     - 2.081 ns
     - 2.362 ns
     - 0.597 ns
   * - ebase_eco (gates in the ECO only)
     - extracted
     - 1.867 ns
     - 2.097 ns
     - 2.362 ns
     - 0.495 ns

The ECO alone lifted the early end by 0.10 ns and left the late end, which
only the move at the tree stage mends. The closing run has both from
synthesis on (``signoff_2_closing.rst``).
