ir-1: static drop before any hot-spot fix
=========================================

This is the "before" entry of the hot-spot log. Sign-off's ``power`` and
``ir`` checks were run on the routed database of run b6 (RTL of commit
6e8f278, flow of commit 7928097) with the power-virus workload of the bench
and the five taps per rail as the only sources
(``signoff run ... -D variant=b6 --only power,ir``):

::

   PASS  power        4 of 4 items passed, 205 s
   FAIL  ir           0 of 2 items passed, 457 s
           fail drop/VSS: 2.037 % (at most 1.6), 24.4 mV at clkbuf_8_217__f_clk_regs (3123.6, 654.329)
           fail drop/VDD: 1.9506 % (at most 1.6), 23.4 mV at clkbuf_4_13_0_clk_regs (3104.4, 756.507)
   figures: power_mw=142.04

The power is 142.0 mW, of which 49.9 mW is clock power, 58.5 mW sequential,
21.0 mW combinational and 12.7 mW in the macros. ``tools/ir_map.py`` drew
``ir_drop_before.png`` from sign-off's voltage files (VDD above, VSS below;
blue is no drop, yellow the limit of 19.2 mV, red twice the limit; the black
marks are the taps). The worst drop in each 200 um stretch of the strip, in
mV:

.. list-table::
   :header-rows: 1

   * - x from (um)
     - 0
     - 400
     - 600
     - 800
     - 1,800
     - 2,000
     - 2,600
     - 2,800
     - 3,000
     - 3,400
   * - VDD
     - 19.4
     - 16.9
     - 22.1
     - 22.2
     - 15.6
     - 14.9
     - 20.4
     - 23.1
     - 23.4
     - 16.5
   * - VSS
     - 19.9
     - 17.1
     - 24.0
     - 22.2
     - 15.9
     - 15.1
     - 21.0
     - 23.8
     - 24.4
     - 16.8

The hot spots lie midway between taps, over the logic of branch 4 (x from
2,820 to 3,130 um, the correlator cluster beside its buffer column, with
both worst points on its clock buffers) and of branch 1 (x from 760 to
1,070 um). The centre section, which holds the fine estimator and the record
link around the middle tap, stays near 15 mV. Even beside a tap the drop is
about 15 mV, so a fix has to lower the grid's resistance near the taps as
well as between them.

Worst setup slack of the same database (``slack``): -0.443 ns in func and
mbist mode at the slow corner. No fix was made in this run.
