eco-2: long nets round the buffer columns (trials c1 and ebase_eco)
===================================================================

Run base_eco ended sign-off with one miss, ``electrical`` at the slow corner:

::

   slew/func/slow_1p08V_125C  6 pins over; worst fine_est.bank_mux/_571_/B 2.867 ns (at most 2.507),
                              branches[1].branch/buffer.capture.dout_q[43]$_DFFE_PP_/SCD 2.791 ns (at most 2.507)
   capacitance/func/slow_1p08V_125C  2 pins over; worst branches[1].branch/buffer.capture.dout_q[12]$_DFFE_PP_/Q 442.7 fF (at most 300),
                              branches[0].branch/slot_peak.peak_metric[15]$_DFFE_PN0P_/Q 310.3 fF (at most 300)

Cause
-----

The worst three pins lie on one net, ``fine_est.rd_data[60]``, which branch
1's capture register drives at x = 1,067 um to a local mux and scan input
and to the bank mux in the centre section at x = 1,564 um. Branch 2's
buffer column stands between them (x = 1,087 to 1,206 um, y = 242 to 838
um), and the driver and the far load both lie within its height. The
router took the net down into the band below the column and back:

::

   report_wire_length -net fine_est.rd_data[60] -detailed_route (run base_eco)
       Layer Metal2: 584.30um
       Layer Metal3: 1182.44um
       Layer Metal4: 161.23um
       Layer Metal5: 26.88um

That is 1,955 um of wire for a Steiner length of about 530 um. The resizer
judges a violation on the net's parasitics but builds its buffering on a
Steiner tree of the pins, which knows no macro. On that tree the net stays
under its limit, so neither the repair at global route (166 capacitance and
118 slew misses found in run base, 186 buffers inserted) nor the ECO's
repair_design touched it, and its capacitance at sign-off was the same
before and after the ECO (444.8 fF in run base, 442.7 fF in run base_eco).
The three attempts so far:

.. list-table::
   :header-rows: 1

   * - attempt
     - run
     - slow corner misses
   * - repair aimed at half the limits (``SLEW_MARGIN``, ``CAP_MARGIN`` 50)
     - base
     - 10 slew, 4 capacitance, 2 fanout
   * - ECO repair_design on sign-off's parasitics, new nets estimated from placement
     - base_eco
     - 6 slew, 2 capacitance
   * - a buffer beside the driver of each net still over a limit on its
       routed parasitics, at global route and in the ECO (this record)
     - ebase_eco
     - none

Fix
---

``flow/long_nets.tcl`` lists the pins that ``report_check_types -violators``
gives on the current parasitics and, for the net of each, inserts a
``sg13g2_buf_8`` beside the driver that takes the loads more than 100 um
away, antenna diodes included. The buffer has a capacitance limit of 2.4 pF
and drives the long wire at a low slew. The flow runs it after the stock
repair at global route (``flow/post_global_route.tcl``), on global-route
parasitics with the wire capacitance scaled by 1.25, because sign-off reads
the slow corner 12% above the extraction's nominal and global routes
estimate the long nets somewhat below the extraction. The ECO runs it on
its own extraction (``make parasitics``: the flow's SPEF with C_UNIT 1.12
PF at the slow corner and 0.88 PF at the fast one, as sign-off's SPEF
headers read), so the ECO no longer needs a folder of an earlier sign-off
run.

Trials
------

Trial c1 took run base's placement through the clock tree and global route
with the scripts as they stood just before commit 6ae2573 (its clock tree
stage also balanced the gated branches, which the commit moved to global
route; see ``cts_4_columns_and_gates.rst``). Before and after the
long-net step, from its log:

::

   Pins over the slew limit 25, over the capacitance limit 0
   Buffered 2 of the 4 loads of committed_threshold\[13\] beside its driver sg13g2_sdfrbpq_2
   Buffered 7 of the 8 loads of history/net17502 beside its driver sg13g2_buf_1
   Buffered 6 of the 8 loads of history/net17509 beside its driver sg13g2_buf_1
   Buffered 1 of the 8 loads of history/macros\[3\].sram/net17504 beside its driver sg13g2_buf_1
   Pins over the slew limit 1, over the capacitance limit 0
   worst slack max -0.139
   worst slack min 0.041

The pin left is branch 5's ``A_BIST_CLK`` at 0.41 ns against 0.38 ns, read
with the heavier wire.

Trial ebase_eco is ``make eco FLOW_VARIANT=ebase NUM_CORES=4`` on run base's
routed database, with the ECO's own extraction. From its log:

::

   Buffered 2 of the 4 loads of held_fine_drops\[1\] beside its driver sg13g2_sdfrbpq_2
   Buffered 2 of the 4 loads of held_lock_drops\[9\] beside its driver sg13g2_sdfrbpq_2
   Buffered 1 of the 4 loads of peak_metric\[15\] beside its driver sg13g2_sdfrbpq_1
   Buffered 1 of the 5 loads of fine_est.rd_data\[60\] beside its driver sg13g2_sdfrbpq_1
   ...
   Pins over the slew limit 0, over the capacitance limit 0, over the fanout limit 0
   188 new or resized cells
   355 nets to route again

``signoff run signoff/griffon_bre.toml --only electrical,slack,clocks -D
variant=ebase_eco`` on the result:

.. list-table::
   :header-rows: 1

   * - figure
     - base_eco
     - ebase_eco
   * - slew misses, slow corner
     - 6 (worst 2.867 ns)
     - 0 (worst 0.525 ns against 0.595 ns, an SRAM mask pin)
   * - capacitance misses, slow corner
     - 2 (worst 442.7 fF)
     - 0
   * - worst setup slack, every mode and corner
     - +0.041 ns
     - +0.040 ns
   * - worst hold slack
     - +0.044 ns
     - +0.044 ns
   * - clocks
     - pass
     - pass, 24 of 24

``electrical`` printed 28 of 29 items passed; the 29th was the pending row
of base_eco's miss, under which nothing failed any more, and it was
removed. The closing run carries the fix from synthesis on
(``signoff_2_closing.rst``).
