parasitics-1: cut resistance and corner scaling of the extraction (run base_eco, trial ecut_eco)
==============================================================================================

The views, the ECO and the clock and SRAM scripts read the parasitics that
``make parasitics`` writes. Until now that target copied the flow's
``6_final.spef`` and rewrote its ``C_UNIT`` to 1.12 PF for the slow corner
and 0.88 PF for the fast one. The flow had extracted after the platform's RC
script, which sets the cut layers Via1 to Via4 to 2 ohm a cut, TopVia1 to 0.4
and TopVia2 to 0.22, where the technology LEF gives 20, 4 and 2.2 ohm. The
concern was that the long nets of the strip, where the worst setup slack is
+0.049 ns, were extracted with a tenth of the via resistance.

Cause
-----

The via resistance of the flow's SPEF was the LEF's already. OpenRCX takes
the resistance of a fixed via from its own definition in the technology LEF
(``RESISTANCE 20.00`` on every Via1 to Via4 via, 4 and 2.2 on the top vias),
and reads a cut layer's resistance only for generated vias, which no signal
net of this block has. Wire resistance comes from the rules' tables. We
extracted run base_eco's ``6_final.odb`` with the kit's rules in five
sessions:

.. list-table::
   :header-rows: 1

   * - change to the database before extraction
     - SPEF against the flow's ``6_final.spef``
   * - none (cut layers at 2, 0.4 and 0.22 ohm, as the database holds them)
     - identical past the header
   * - cut layers at the LEF's 20, 4 and 2.2 ohm
     - identical
   * - cut layers at 200, 40 and 22 ohm
     - identical
   * - Metal1 to Metal5 resistance times 10
     - identical
   * - every via definition's resistance times 10
     - changed, for example a 40 ohm segment of two vias at a pin became two
       segments of 200 ohm

Sign-off's own SPEFs of run release (``slow_1p08V_125C.spef`` and
``fast_1p32V_m40C.spef``) hold the flow's nominal values with ``C_UNIT`` 1.12
and 0.88 PF and ``R_UNIT 1 OHM``. The slow corner is the nominal extraction
with every capacitance 12% higher, the fast corner 12% lower, and the
resistance is not scaled at either.

One fault was real. ``make clock`` and ``make macro`` read
``6_final.spef`` itself at both corners, so their figures were nominal. The
worst SRAM read path at the slow corner (branch 2's buffer, ``A_DOUT[47]``)
read +0.114 ns there, against +0.049 ns at sign-off.

Change
------

``tools/extract.tcl`` extracts one corner a session from the variant's
``6_final.odb``. It sets the cut layers back to the technology LEF's values,
stops if a via of the database holds a resistance other than the LEF's, runs
``extract_parasitics`` with the platform's ``rcx_patterns.rules``, scales
ground and coupling capacitance by 1.12 (slow), 1 (typical) or 0.88 (fast)
with ``adjust_rc``, and writes the SPEF. ``make parasitics`` builds
``slow.spef``, ``typ.spef`` and ``fast.spef`` under the variant's
``parasitics`` folder from it, keeps a file only when its session passed and
the file is not empty, and extracts again when the database or the script is
newer. ``make clock`` and ``make macro`` now read ``parasitics/CORNER.spef``
of their corner and build it first. ``make eco`` and ``make views`` read the
same files as before.

``make parasitics FLOW_VARIANT=base_eco`` took 2 min 50 s (three sessions
of about 55 s each, one thread). Over all 81,149 nets, the new slow and fast
files match sign-off's SPEFs of run release to within 1e-5 of each net's
total capacitance (print rounding), with equal resistances:

.. list-table::
   :header-rows: 1

   * - corner
     - total capacitance, sign-off
     - total capacitance, new
     - summed resistance, both
   * - slow
     - 980.443 pF
     - 980.443 pF
     - 13.011 Mohm
   * - typical
     - 875.395 pF (flow's SPEF)
     - 875.395 pF
     - 13.011 Mohm
   * - fast
     - 770.348 pF
     - 770.348 pF
     - 13.011 Mohm

Long nets
---------

Slow corner, func mode, late delays with the SDC's 5% derate, on run
base_eco's database. The old figures are from the copied
``parasitics/slow.spef`` that the views and the ECO read, the nominal ones
from ``6_final.spef`` as the clock and SRAM scripts read it. Each net is
timed from its driver's output to its farthest load on the path shown.

The old and the new extraction gave the same delay on every net below, to
the picosecond, so they share a column.

.. list-table::
   :header-rows: 1

   * - net (routed length, of it on Metal5)
     - farthest load
     - wire delay, nominal
     - wire delay, old and new
     - driver and wire, nominal
     - driver and wire, old and new
   * - ``fine_est.rd_data[47]``, branch 0's capture register to the bank
       mux (1,536 um, 600 um)
     - ``fine_est.bank_mux/_879_/B``
     - 0.206 ns
     - 0.230 ns
     - 0.999 ns
     - 1.066 ns
   * - ``fine_est.rd_data[95]``, branch 1 (322 um, none)
     - ``fine_est.bank_mux/wire17647/A``
     - 0.012 ns
     - 0.013 ns
     - 0.628 ns
     - 0.655 ns
   * - ``fine_est.bank_mux/net17630``, that buffer on (631 um, 451 um)
     - ``fine_est.bank_mux/_878_/B``
     - 0.057 ns
     - 0.064 ns
     - 0.355 ns
     - 0.375 ns
   * - ``fine_est.rd_data[239]``, branch 4 (187 um, none)
     - ``fine_est.bank_mux/wire14980/A``
     - 0.009 ns
     - 0.010 ns
     - 0.543 ns
     - 0.560 ns
   * - ``fine_est.bank_mux/net14963``, that buffer on (782 um, 625 um)
     - ``fine_est.bank_mux/_882_/B``
     - 0.060 ns
     - 0.064 ns
     - 0.341 ns
     - 0.361 ns
   * - ``fine_est.rd_data[287]``, branch 5 (1,546 um, 1,220 um)
     - ``fine_est.bank_mux/_884_/B``
     - 0.151 ns
     - 0.171 ns
     - 1.031 ns
     - 1.212 ns
   * - ``branches[2].branch/buffer.capture.sram_dout[47]``, branch 2's
       ``A_DOUT[47]`` on the worst setup path (32 um, none)
     - ``branches[2].branch/wire15655/A``
     - 0.000 ns
     - 0.000 ns
     - 5.583 ns
     - 5.587 ns
   * - ``branches[2].branch/net15637``, the same path two buffers on
       (330 um, none)
     - ``branches[2].branch/wire15652/A``
     - 0.014 ns
     - 0.015 ns
     - 0.275 ns
     - 0.295 ns
   * - ``fine_est.rd_addr[26]``, across the columns of branches 3 to 5
       (1,742 um, 1,501 um)
     - ``branches[5].branch/_07968_/A``
     - 0.213 ns
     - 0.238 ns
     - 1.334 ns
     - 1.443 ns
   * - ``history/mem_dout[220]`` (1,655 um, 1,542 um)
     - ``history/_2013_/A2``
     - 0.178 ns
     - 0.198 ns
     - 1.094 ns
     - 1.176 ns
   * - ``clknet_2_1_0_clk_regs``, a trunk of the register tree (1,124 um,
       none)
     - ``clkbuf_3_3_0_clk_regs/A``
     - 0.070 ns
     - 0.077 ns
     - 0.207 ns
     - 0.217 ns

"Driver and wire" adds the driver's own delay (clock to output for a
register or the SRAM) to the wire delay. Branches 2 and 3 stand beside the
bank mux, so their read nets are short (0.002 ns of wire). Lengths are from
the routed DEF.

Timing
------

``read_sdc constraints/griffon_bre_func.sdc`` with ``clock_tree_built`` set,
then the SPEF, one session per corner with that corner's cell and SRAM
Liberty (``report_worst_slack``, ``report_tns``):

.. list-table::
   :header-rows: 1

   * - figure
     - old SPEF
     - new SPEF
     - sign-off, run release
   * - setup, slow
     - +0.0488 ns, TNS 0
     - +0.0488 ns, TNS 0
     - +0.049 ns
   * - hold, fast
     - +0.0223 ns, TNS 0
     - +0.0223 ns, TNS 0
     - +0.022 ns

On the nominal ``6_final.spef``, as the clock and SRAM scripts read it,
setup at slow was +0.1141 ns.

The clock and SRAM scripts on run base_eco, before (``6_final.spef``) and
after (the corner's own file):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``clk`` insertion delay and skew, slow
     - 2.257 ns, 0.400 ns
     - 2.324 ns, 0.405 ns
   * - ``clk`` insertion delay and skew, fast
     - 1.070 ns, 0.204 ns
     - 1.038 ns, 0.192 ns
   * - ``clk`` mean arrival, slow and fast
     - 2.107 ns, 0.968 ns
     - 2.160 ns, 0.943 ns
   * - worst SRAM read path, slow (branch 2's buffer)
     - +0.114 ns
     - +0.049 ns
   * - worst hold at an SRAM input, slow
     - +0.282 ns
     - +0.339 ns
   * - worst hold at an SRAM input, fast (history macro 1, ``A_BM[54]``)
     - +0.117 ns
     - +0.087 ns

All four runs printed ``CLOCK PASS`` or ``MACRO PASS``.

ECO
---

Trial ecut_eco is ``make eco FLOW_VARIANT=ecut NUM_CORES=4`` on a copy of run
base's routed database, with the new parasitics of that database. It took
82 minutes on a shared machine. Its log is identical to run base_eco's up to
the detailed route:

::

   worst slack max -0.052
   worst slack min -0.085
   Endpoints failing setup 9, hold 13
   ...
   worst slack max -0.588
   worst slack min 0.120
   Endpoints failing setup 326, hold 0
   Pins over the slew limit 0, over the capacitance limit 0, over the fanout limit 0
   258 new or resized cells
   483 nets to route again

The figures after repair rest on placement estimates of the new nets. The
router, on 4 threads where run base_eco had 12, left 1,909 violations after
its first pass (1,911 in base_eco) and none at the end, and the antenna
step found none. The flow's final report gave setup +0.114 ns and hold
+0.024 ns, as for base_eco (it reads the nominal SPEF). With
``make parasitics FLOW_VARIANT=ecut_eco`` (2 min 4 s) and the sessions above,
setup is +0.0488 ns at slow and hold +0.0223 ns at fast, again as for
base_eco.

Not run
-------

- ``make views`` and ``make port-timing`` on the new files. Their SPEFs hold
  the same values as before to within print rounding, so the views should
  not move.
- The typical corner was extracted but not timed, and the shift and mbist
  modes were not timed on the new files.
- A full ``make signoff`` with the change.
