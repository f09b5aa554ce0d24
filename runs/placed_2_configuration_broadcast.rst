placed-2: configuration into the correlator, and the stages behind it
=====================================================================

With the cancel registered, the next placement (commit fa2301f) moved the
worst path to the unique word's way from the centre into every branch:

::

   tns max -14741.26
   wns max -4.25
   Startpoint: clk_config/cfg_uw_i[21]$_DFF_PN0_
   Endpoint: branches[1].branch/correlator.half_i[13]$_DFF_P_
   Design area 1899255 um^2 54% utilization.

The correlator formed its unique-word bias from ``cfg_uw_i`` and ``cfg_uw_q``
each cycle, on wires up to 1.8 mm long. The path groups at this stage, by
unit, were:

.. list-table::
   :header-rows: 1

   * - start to end
     - endpoints
     - worst (ns)
   * - ``rec_ready`` to the record link
     - 456
     - -2.148
   * - branch phase generator to derotator
     - 294
     - -3.289
   * - configuration to the branch correlator
     - 239
     - -4.252
   * - reset synchronizer to the clk configuration (recovery)
     - 69
     - -0.890
   * - fine compute stage
     - 59
     - -2.061
   * - peak select
     - 40
     - -1.991
   * - history
     - 21
     - -2.166

A trial ``repair_timing -setup`` on a scratch copy of this database ended at
-0.535 ns, which showed that the rest needed RTL changes, not repair.

Fixes: each branch keeps a local copy of QUANT and the unique word (commit
fa2301f), the NCO runs one cycle further ahead so that the quarter-wave table
gets its own stage, the record link's queues became register arrays so that
``rec_ready`` drives 84 flops instead of 462, and peak select compares branch
pairs in the gather cycle (commit 0a1b6a4). The fine estimator was reworked
in commit 2c93d60. The lock latency stayed at 14 cycles and all bench runs
pass after each change.
