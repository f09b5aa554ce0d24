cts-3: macro clocks, trunk spacing and rebuffer chains
=====================================================

Runs b3 and b4 took the RTL of commit 6e8f278 (carry-save metric and half
sums, the quantizer's discarded-bit test, carry-select CORDIC adders) through
the clock tree. Three flow changes came with it.

The tree builder had balanced the SRAM clock pins to the registers' mean, so
six of the ten macros were clocked after it. The pins now leave the clock net
while the tree is built (``flow/pre_cts.tcl``) and join the input net of the
nearest leaf buffer of the register tree afterwards (``flow/post_cts.tcl``).
``CTS_BUF_DISTANCE`` went from 100 to 250 um, because the trunk had twenty
``sg13g2_buf_16`` in series whose wires took only 0.01 to 0.02 ns each.

The first repair of b3 then read -0.235 ns in its own log, but the database
read -1.005 ns in func mode. The path ran through 42 ``sg13g2_buf_1`` in
series that the repair had put on one CORDIC input:

::

   fine_est.compute_stage/cordic/_2868_/Y (sg13g2_o21ai_1)      5.399
   fine_est.compute_stage/cordic/rebuffer15454/X (sg13g2_buf_1)  5.630
   ...                                                        (40 more)
   fine_est.compute_stage/cordic/rebuffer15408/X (sg13g2_buf_1)  9.519
   fine_est.compute_stage/cordic/x[3]$_DFFE_PP_/D                10.009
   slack (VIOLATED)                                              -1.005

Before legalization the same chain read 0.09 ns a cell. Legalization spread
the cells and each became 0.02 ns slower, which the repair never saw. Three
ways of removing such chains were tried:

.. list-table::
   :header-rows: 1

   * - after the first repair
     - func WNS (ns)
   * - nothing removed (b3)
     - -1.005
   * - every rebuffer cell next to another removed, second repair with all moves (b3)
     - -0.801, the chain came back
   * - the same, second repair without the rebuffering move, tried on the b3 database
     - -0.168
   * - no rebuffering move at all (b4, first try)
     - -2.182 in the repair's own log, on the derotator's fan-out
   * - every rebuffer pair removed as well (b4, second try)
     - -2.002 in the repair's own log
   * - runs of four or more removed, second repair without the rebuffering move (b4)
     - -0.076

The last is in the flow. b4 also has the floorplan that puts each buffer
column's pin edge in the middle of a routing tile (``route_1_global_route_congestion.rst``).

.. list-table::
   :header-rows: 1

   * - figure, func mode, after the tree and repair
     - cts-2 (8636b35)
     - b3, first repair
     - b4
   * - WNS, slow corner
     - -0.737 ns
     - -1.005 ns
     - -0.076 ns
   * - TNS, slow corner
     - -26.2 ns
     - -5.2 ns
     - -0.29 ns
   * - violating endpoints
     - 127
     - 36
     - 8
   * - worst hold
     - +0.092 ns
     - +0.115 ns
     - +0.088 ns
   * - clk insertion delay, slow (``make clock``)
     - 2.811 ns
     - 2.397 ns
     - 2.400 ns
   * - clk skew, slow
     - 0.432 ns
     - 0.352 ns
     - 0.339 ns
   * - clk insertion delay and skew, fast
     - 1.450, 0.245 ns
     - 1.279, 0.287 ns
     - 1.284, 0.279 ns
   * - macros early of the register mean, slow
     - 4 of 10
     - 10 of 10
     - 10 of 10 (9 of 10 at the fast corner, branch 0 +0.016 ns)
   * - hold buffers inserted
     - 1,007
     - 742
     - 784

The worst b4 paths are the derotator's products in branches 0 and 5
(-0.08 ns) and a quantizer output. At the SRAMs (``make macro``, b4) the
worst input hold is +0.088 ns at the slow corner, 434 delay cells stand in
front of macro inputs, and the read paths keep 0.37 to 0.74 ns. Parasitics
are placement estimates throughout.
