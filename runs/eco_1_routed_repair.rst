eco-1: repair on the routed database (run base_eco)
===================================================

The ECO stage (``make eco``, ``flow/eco.tcl``) was first tried on run b6's
routed database. With sign-off's parasitics it took the slow corner from 787
slew, 397 capacitance and 2 fanout misses and -0.443 ns of setup slack to
19, 8, 0 and +0.063 ns, measured in OpenSTA with sign-off's SPEF, with no
router or antenna violation. It left 4 hold misses (-0.062 ns) on branch 4's
SRAM address pins, where the hold repair had seen +0.031 ns from its
estimates, so the hold margin of the stage went from 30 to 120 ps.

On run base (``signoff_1_clean_checkout.rst``) the stage ran as committed in
54ff22c, with sign-off's slow and fast SPEF of that run (``make eco
FLOW_VARIANT=base ECO_SPEF_SLOW=... ECO_SPEF_FAST=...``, 6 threads). The
first try stopped in setup repair, where removing a buffer left a pin
without a global route segment:

::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Setup repair now skips buffer removal (commit ef68913). The second try ran
through. From its log:

::

   before repair   worst slack max -0.116, min 0.013
                   Endpoints failing setup 5, hold 0
                   Pins over the slew limit 10, over the capacitance limit 4
   repair          31 buffers in 24 nets (repair_design), 17 hold buffers,
                   15 loads of two history mask nets split over 2 buffers each
   after repair    worst slack max 0.009, min 0.120
                   Endpoints failing setup 0, hold 0
                   Pins over the slew limit 6, over the capacitance limit 2
   237 new or resized cells, 453 nets to route again

Detailed routing of the rerouted nets ended with no violation after five
iterations. The antenna step needed two rounds (7 nets, then 1) and ended
clean. The bridge conflicts of the grid were then mended on this database
with ``flow/bridge_conflicts.tcl`` (13 gaps filled, 80 bridge vias removed),
and the report and GDS were written again.

The six slew and two capacitance misses that the repair saw before and
after lie on a few nets, among them the capture registers of branch 1's
buffer (their Q and scan input pins) and an input of the fine estimator's
bank mux. The stage estimates every net that it touches from placement, and
it left these nets as they were; why the estimate keeps them under their
limits was not examined. A buffer inserted by name at each such driver is
the next step, and it has not been written yet.

Sign-off
--------

The first sign-off of run base_eco (``FLOW_VARIANT=base_eco tools/checks.sh
signoff``) could not run size, equiv and gatesim, because the ECO variant
had no synthesised netlist:

::

   SIGNOFF FAIL griffon_bre (not signed off): 25 passed; failed: gatesim, size, equiv; open: electrical

Its drc passed, so the bridge conflicts are mended, and the project's
scripts passed on the ECO's database (clock skew 0.575 ns slow, 0.279 ns
fast; SRAM input hold +0.215 ns slow, +0.070 ns fast with 606 delay cells;
scan shift through all 16 chains). ``make eco`` now copies the synthesised
netlist of its source, and with it in place the whole sign-off ran again:

::

   PASS  drc          3 of 3 items passed, 3359 s
   OPEN  electrical   16 of 28 items passed, 312 s
           fail slew/func/slow_1p08V_125C: 6 pins over; worst fine_est.bank_mux/_571_/B 2.867 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst branches[1].branch/buffer.capture.dout_q[12]$_DFFE_PP_/Q 442.7 fF (at most 300)
   figures: ... cell_area_um2=1.3071e+06 ... power_mw=143.96 period_ns=7.299 setup_slack_ns=0.04052 hold_slack_ns=0.043802 ...
   SIGNOFF OPEN griffon_bre (not signed off): 28 passed; open: electrical

Every check but ``electrical`` passes, and its misses stand in
``signoff/pending``. The figures are recorded in ``runs/signoff.csv``.
