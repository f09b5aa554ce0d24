cts-1: first clock tree and timing repair
=========================================

Commit 2c93d60 was taken through synthesis, floorplan, placement and the
clock tree stage with ``make cts``. The stage builds the tree, then the
project's hook reads the flow SDC again with the tree built and runs setup
and hold repair at both corners. The tree step's own report is written
before the hook, so its figures are those before repair:

::

   cts final report_wns
   wns max -4.43
   Clock clk
      2.91 source latency peak_select/det_valid$_DFF_PN0_/CLK ^
     -1.35 target latency fine_est.gate.gate_cell/CLK ^
      1.78 setup skew

The repair inside the hook ended at:

::

   final |  14 | 607 | 83 | 0 | 56 | +0.2% | -0.334 | -12.9 | -131.0 | 1247 |
        branches\[1\].branch/correlator.half_q\[13\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 391 hold buffers.

The saved database, timed in the func mode at the slow corner with
propagated clocks and placement parasitics (``tools/stage_timing.tcl``):

::

   worst slack max -1.511
   tns max -33.919
   worst slack min 0.111
   violating setup endpoints: 137
   violating hold endpoints: 0

Diagnosis, from the worst paths:

- ``branches[1].branch/uw_i`` through a rippled ones count into the
  correlator bias, -1.51 ns. The count is static during a search.
- the same branch's half sums, a chain of 16 additions that synthesis mapped
  into 14 XOR levels, -1.15 ns. The other branches mapped the same RTL
  better.
- a tail of paths at -0.2 to -0.4 ns: metric squares, the sine table of
  branch 3, the record link, and the capture of buffer 2's read data.
- the clock reaches the registers between about 2.5 and 3.1 ns after the
  pin, through a chain of about 20 buffers, against the insertion limit of
  3.0 ns. The fine estimator's gated branch arrives about 0.4 ns before the
  ungated flops around it.

Fixes: the ones count takes two register stages (commit c875734) and the half
sums are a balanced tree (commit 8636b35). The clock tree's structure, the
macro clock pins and the remaining tail are the next work; no routing was run
on this database.
