cts-2: correlator fixes through the clock tree
==============================================

The RTL of commit 8636b35 (the two-stage ones count and the balanced half
sums) was taken through ``make cts`` again. Its placed database, before any
timing repair, reads far worse than cts-1's did, because the area mapping
leaves weak cells on high fan-out nets until repair sizes them:

::

   placed, func mode, ideal clocks
   worst slack max -5.724
   Startpoint: branches[2].branch/phase_gen.phase[7]$_DFF_P_
   Endpoint: branches[2].branch/derotator.sine[7]$_DFF_P_
     8    0.197    2.496    2.178    6.794 ^ branches[2].branch/_07594_/Y (sg13g2_nor2_1)

After the tree and the repair in the project's hook:

::

   final |  18 | 900 | 94 | 0 | 57 | +0.3% | -0.412 | -11.4 | -104.2 | 860 |
        branches\[3\].branch/correlator.half_q\[6\]$_DFF_P_/D
   [INFO RSZ-0046] Found 1008 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1007 hold buffers.

   cts database, func mode, propagated clocks (tools/stage_timing.tcl)
   worst slack max -0.737
   tns max -26.215
   worst slack min 0.092
   violating setup endpoints: 127

.. list-table::
   :header-rows: 1

   * - figure (func, slow corner, after repair)
     - cts-1 (2c93d60)
     - cts-2 (8636b35)
   * - WNS
     - -1.511 ns
     - -0.737 ns
   * - TNS
     - -33.9 ns
     - -26.2 ns
   * - violating endpoints
     - 137
     - 127
   * - worst hold
     - +0.111 ns
     - +0.092 ns

The correlator bias left the list. The worst path is now branch 4's metric,
``correlator.corr_i[9]`` to ``metric_unit.metric[16]``, where the launching
flop is clocked at 2.916 ns and the capturing one at 2.635 ns, so 0.28 ns of
the 0.737 ns is skew inside one branch. Behind it come the half sums of
branches 3 and 4 (-0.42 to -0.62 ns), the quantizer and the CORDIC step
(-0.39 ns).

Still open: the clock tree (skew inside a branch, the gated branches, an
insertion delay close to 3.0 ns), the metric and half-sum stages, and the
count of hold buffers at the macro pins, which the flow log gives only as a
total. No routing was run.
