placed-1: the cancel strobe across the strip
============================================

The first placement of the full RTL (commit 691bf8f with the flow as it was
then) reached detailed placement. Timing at the slow corner, ideal clocks,
before any timing repair:

::

   tns max -14382.85
   wns max -7.41
   Startpoint: clk_config/ready$_DFFE_PN0P_
   Endpoint: fine_est.read_stage/next_addr[7]$_DFFE_PN0P_
   ...  start (net) ... restart (net) ... cancel (net) ...
   14.14   data arrival time
   -7.41   slack (VIOLATED)

The start decision (``ready``, the ``acq_req`` edge and ``mbist_q``) went
through ``restart`` into a combinational ``cancel``, which was buffered across
the 3.7 mm strip into every unit and then through the fine estimator's
address logic. The unit interfaces had allowed the cancel in the start
cycle itself.

Fix (commit 5659c42): ``cancel`` and ``restart`` come from registers one cycle
after the start cycle, and ``start`` drives only the units that must act in
that cycle. The interface note now says that a record of the old search may
be presented as late as the cycle of sample 0. In synthesis the paths from
the start registers went from +2.67 to +5.11 ns of slack, and the endpoints
they drive from 840 to 138. The bench passes all twelve runs after the
change.

Not read in this run: the other path groups, hold, and anything after
placement.
