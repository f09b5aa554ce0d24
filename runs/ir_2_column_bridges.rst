ir-2: bridges over the buffer columns
====================================

The drop map of run b6 (``ir_1_before.rst``) is flat inside each section
and steps up at the buffer columns. Along the row of the taps (y = 480 um)
sign-off's VSS voltages read, in mV:

.. list-table::
   :header-rows: 1

   * - x (um)
     - 2,600
     - 2,650
     - 2,800
     - 2,950
     - 3,100
     - 3,250
     - 3,350
   * - run b6
     - 7.3
     - 5.1
     - 22.7
     - 22.7
     - 23.0
     - 10.0
     - 9.4

Column 3 stands from x = 2,682 to 2,801 um and column 4 from 3,150 to
3,269 um, and no tap lies between them. In the layout, the core's Metal5
straps end at the TopMetal1 strap beside each column, and the column's own
Metal5 stripes end at its edges, so nothing joins them. East-west current
into the section between two columns flows only through the bands above and
below the columns. The sections of branches 1 and 4 are such sections, and
so is the west end beyond column 0.

Fix: each column stripe continues over the halo on both sides to the
nearest TopMetal1 strap of its net and is joined to it by the grid's own
Metal5 to TopMetal1 via, unless a strap of the other net lies within 0.5 um
(``flow/post_pdn.tcl``). The columns also carry a stripe on every second
supply pin instead of every fourth (``flow/pdn.tcl``).

Trial on run b6
---------------

The bridges alone (every fourth pin, 190 stripe ends joined, 51 left out
beside a strap of the other net) were added to a copy of run b6's routed
database, and sign-off's ``power`` and ``ir`` checks were run on it
(variant b6g, ``signoff run ... -D variant=b6g --only power,ir``). The signal
wiring is b6's, so the worst setup slack is b6's as well; the bridges were
not routed around in this trial.

::

   PASS  power        4 of 4 items passed, 202 s
   OPEN  ir           0 of 2 items passed, 510 s
           fail drop/VSS: 1.6175 % (at most 1.6), 19.4 mV at clkbuf_8_77__f_clk_regs (790.32, 669.449)
           fail drop/VDD: 1.6397 % (at most 1.6), 19.7 mV at clkbuf_4_12_0_clk_regs (3120.72, 755.492)

.. list-table::
   :header-rows: 1

   * - database
     - power (mW)
     - VSS drop
     - VDD drop
     - worst setup slack (ns)
   * - b6
     - 142.0
     - 2.04%
     - 1.95%
     - -0.443
   * - b6 with bridges (b6g)
     - 142.0
     - 1.62%
     - 1.64%
     - -0.443 (same wiring)

Along the same row the step at column 3 fell from 17.6 to 12.1 mV, and the
sections between columns stayed flat at about 17 mV. The remaining step is
the resistance of the column stripes themselves (about 13 stripes of 1.4 um
per net over 143 um), which the denser stripes halve.

Full run
--------

Run base (commit 2accfa7, ``signoff_1_clean_checkout.rst``) carries both
changes from the floorplan on: 399 stripe ends joined, 96 left out beside a
strap of the other net. Sign-off's ``ir`` passed there:

.. list-table::
   :header-rows: 1

   * - database
     - power (mW)
     - VSS drop
     - VDD drop
     - worst setup slack (ns)
   * - b6, before
     - 142.0
     - 2.04%, 24.4 mV
     - 1.95%, 23.4 mV
     - -0.443
   * - base, after
     - 143.9
     - 1.40%, 16.8 mV
     - 1.56%, 18.7 mV
     - -0.116
   * - base_eco, after the ECO
     - 144.0
     - 1.40%, 16.8 mV
     - 1.56%, 18.8 mV
     - +0.041

The worst points are still in the section of branch 4 between columns 3
and 4 (VDD 18.7 mV at x = 3,085 um), now 0.5 mV under the limit. The setup
figure moved for other reasons (the repair margins of the same commit),
and the stripes over the columns left global routing without overflow.
Where a bridge ends beside a core strap of its own net, sign-off's drc
found Metal5 spacing and TopVia1 markers; ``flow/bridge_conflicts.tcl``
mends them (``eco_1_routed_repair.rst``), and drc passed on run base_eco.
The drop map after the fix is ``ir_drop_after.png``, drawn from run
base_eco's voltage files.
