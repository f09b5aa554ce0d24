signoff-6: release 1.4, wide-line spacing of the column bridges (runs release-1.3c and release-1.4)
===================================================================================================

Release 1.4 is the RTL of release 1.3 (commit 190e2a4) laid out anew with
one change to the power grid, at commit bf437a6.

The fault
---------

``flow/post_pdn.tcl`` extends each buffer column's Metal5 stripes over the
halo to the nearest TopMetal1 strap of their net (the column bridges), and
``flow/bridge_conflicts.tcl`` joins a bridge to a core Metal5 strap of the
same net that ends beside it on that TopMetal1 strap. It filled the gap
between the two only when it was below 0.21 um, the plain Metal5 spacing.
Both shapes are 1.4 um wide and run side by side over the TopMetal1 strap's
2.2 um, so rule M5.e (0.24 um beside a line wider than 0.39 um over a
parallel run of more than 1.0 um) applies. At eight places a bridge stood
0.215 um above a core strap (y 701.89 to 702.105 um, x 142.27, 612.77,
753.92, 1083.27, 1224.42, 2635.92, 3106.42 and 3576.92 um, each over
2.2 um).

Sign-off's ``drc`` runs the kit's KLayout deck and passed. The deck runs
the rule as a separation between Metal(n) and its wide part; where both
shapes of a pair are wide, each is in both layers and no marker is made.
The kit's ``run_drc.py --table metaln --run_mode flat`` on the GDS of run
release-1.3c also reported no violation (302 s).

The mend and the check
----------------------

Commit bf437a6 fills gaps below 0.24 um (``Bridge conflicts: 20 gaps
filled, 84 bridge vias removed`` in run release-1.4, against 12 and 76 in
run release-1.3c). A gap below 0.24 um holds no signal wire.

``tools/wide_spacing.py`` checks Mn.e on Metal2 to Metal5 of the final GDS:
every pair of merged shapes closer than 0.24 um over a projection of more
than 1.0 um with a shape wider than 0.39 um on either side of the gap.
Pairs whose two sides are both shapes of the kit's SRAM layouts are counted
apart and do not fail (230 in each run; on run release-1.3c's GDS a
version of the script without that filter listed them all on Metal3,
inside the buffer and history macros at 0.21 um). ``make signoff`` runs it as step
``wide-spacing``.

- run release-1.3c's GDS: the eight Metal5 gaps above at 0.215 um,
  ``WIDE SPACING FAIL 8``
- run release-1.4's GDS: ``0 marker(s)``, ``WIDE SPACING PASS``

Only Mn.e is checked this way. The deck's other rules that take a
separation between a layer and a part of itself (Mn.f among them, 0.60 um
beside a line wider than 10 um) were not examined for the same gap.

Bench
-----

A one-line fault of ``rtl/bre_search_ctrl.sv`` passed every bench run: the
reset value of ``drain_count`` changed from 0 to all ones. It keeps the
engine busy for 15 cycles after a ``clk`` reset, which shows only in ENGINE
bit 8 (search running or draining) of a snapshot taken then. Bench run
``clk_reset`` now ends with a ``clk`` reset of an idle engine with
``acq_req`` low and reads ENGINE back to back from the fall to 100 cycles
after the release; no read may show bit 8. On a copy of the RTL with the
fault: ``2 of 12 ENGINE reads around a clk reset of an idle engine show a
search running or draining``; on the RTL, 0 of 12, and ``signoff run
--only lock,design,bench,coverage,mutants`` passed all but the mutant bar,
with the mutant figures of release 1.3 (25 of 30, 18 of 20).

Run release-1.3c (commit 990f69c)
---------------------------------

``SIGNOFF_RECORD=1 make signoff`` in a fresh clone with an empty build
folder on 12 threads, 12:00 to 13:54. Sign-off printed ``SIGNOFF OPEN
griffon_bre (not signed off): 28 passed; open: mutants`` with setup
+0.064 ns and hold +0.117 ns, the figures of run release-1.3b. The
project's scripts printed ``signoff: 14 passed, 2 failed``: the commit and
snapshot cuts stopped at once on ``no parasitics
.../base_eco_eco/parasitics/slow.spef``. ``tools/checks.sh signoff``
started them before ``make views`` extracted that variant; run release-1.3b
had the files from its manual steps. Commit bf437a6 extracts them first.

Run release-1.4 (commit bf437a6)
--------------------------------

``SIGNOFF_RECORD=1 make signoff`` in a fresh clone with an empty build
folder on 12 threads, 14:58 to 17:23.

The power grid stage printed ``Bridge conflicts: 20 gaps filled, 84 bridge
vias removed``. In its own timing the first ECO round ended func and mbist
setup at +0.038 ns and the second at +0.051 ns, hold at +0.120 ns after
five hold buffers. Sign-off's own run printed ``SIGNOFF OPEN griffon_bre
(not signed off): 28 passed; open: mutants`` (``drc`` with the kit's extra
rules in 2,232 s; lvs, ir, crossings, gatesim and equiv pass). The
project's scripts printed ``signoff: 17 passed, 1 failed``:

::

   FAIL build/views/griffon_bre_slow.lib: output rec_data[10] 11.0 fF, limit 10.0 fF
   PIN LOADS FAIL: 1 pins over their limit

``wide-spacing`` printed ``WIDE SPACING PASS``, the commit cut took the new
set at all 40 offsets (``COMMIT CUT PASS``), and the snapshot cut kept the
state before the reset at all 61 offsets (``SNAPSHOT CUT PASS``). The tap
currents are 22.6 to 26.4 mA a tap; the views' port slack differs from
sign-off's by at most -0.108 ns on outputs and +0.107 ns on inputs with a
budget (2,022 of 2,364 port sides).

.. list-table::
   :header-rows: 1

   * - figure
     - run release-1.3c (1.3)
     - run release-1.4
   * - setup, slow corner, func and mbist / shift recovery
     - +0.064 ns / +0.391 ns
     - +0.051 ns / +0.577 ns
   * - hold, fast corner
     - +0.117 ns
     - +0.062 ns (``history/macros[1]``'s ``A_DIN[49]``)
   * - power, power virus (clock)
     - 147.1 mW (52.2 mW)
     - 147.0 mW (52.2 mW)
   * - static drop VDD / VSS
     - 1.512% (18.1 mV) / 1.401%
     - 1.510% (18.1 mV) / 1.395%
   * - ``clk`` insertion delay max, slow / fast
     - 2.400 / 1.092 ns
     - 2.318 / 1.044 ns
   * - ``clk`` skew, slow / fast
     - 0.499 / 0.235 ns
     - 0.395 / 0.190 ns
   * - port registers from the mean, slow / fast
     - 0.177 / 0.094 ns
     - 0.150 / 0.076 ns
   * - SRAM input hold, slow / fast
     - +0.335 / +0.121 ns
     - +0.252 / +0.062 ns
   * - SRAM read paths, slow
     - +0.064 ns or more
     - +0.053 ns or more
   * - pin loads, largest input / output at slow
     - 9.2 fF (``rec_ready``) / 9.6 fF (``rec_data[11]``)
     - 7.7 fF (``rec_ready``) / 11.0 fF (``rec_data[10]``), over the
       10 fF limit
   * - Mn.e markers (``tools/wide_spacing.py``)
     - 8
     - 0

The pin load of ``rec_data[10]`` in the slow view is 11.0 fF. The slow
SPEF gives its net 11.03 fF: 3.45 fF to ground, 3.65 fF coupling to
``rec_data[11]`` and 3.77 fF coupling to the net from ``record_link``'s
``rec_data[0]`` register to that port's buffer, a scan input and an
inverter, routed beside it. It is 8.7 fF at
fast. No repair was made: the ECO holds no pin-load limit, and a new ECO
round with all checks after it did not fit this session.
