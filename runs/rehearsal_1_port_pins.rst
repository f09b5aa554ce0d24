rehearsal-1: port pins and clock pins before the release run
============================================================

Three starts of ``SIGNOFF_RECORD=1 make signoff`` in one clean clone, on
12 threads, each from the first stage that its change touched. They are
trials, not the release run: the flow changed between them, and none ran
to sign-off inside the session.

What changed, and why
---------------------

Trial spares-b (``spares_1_spare_cells_and_port_cells.rst``) left three
misses of the pin loads and one setup miss, each traced on its database:

- ``clk`` (149.1 fF) drove two ``sg13g2_buf_16`` inputs, the tree's root
  880 um away, and ``ctl_clk`` (61.2 fF) its root 425 um away.
- Hold repair had put an ``sg13g2_dlygate4sd3_1`` between the pin and the
  port buffer on 36 inputs; on the sample inputs those delay cells stood
  33 to 52 um from their pins, which gave 10.2 to 13.1 fF.
- The setup miss of -0.133 ns (``func``, slow corner, own extraction) runs
  from ``mbist_q``, the register of ``mbist_en``, through the search
  control to ``nco/spacing_sum[24]``. The flow had put that register at
  the west edge (10.1, 480.1 um); in run release it stood at (1,583.0,
  257.0 um), beside its loads.

A standalone hold repair on spares-b's placed database with 1.5 ns of
hold forced on four sample inputs showed that a port net made dont_touch
keeps the delay cells behind the buffer (``smp_i[0]``: pin, buffer, then
the delay cell), while the inputs left free got the delay cell at the pin.

Rehearsal-a
-----------

Commit 6099aea (port nets dont_touch, port buffers placed before the pin
registers, a ``sg13g2_buf_8`` at each clock pin after the tree). The tree
step stopped with ``EST-0104 inconsistent parasitics state`` at the new
``insert_buffer``: the SRAM clock pins had been joined in the database
after the last estimate. Joining one SRAM clock pin on spares-b's tree
database repeated the error, and an estimate before the insertion removed
it (commit 7c4d43f). The run went on from the placed database to global
route. The clock pin buffers stood 55.2 um (``clk``) and 18.8 um
(``ctl_clk``) from their pins, and no delay cell stood at a pin. The input
buffers, which the flow releases after global placement, moved along the
crowded north row at each legalization:

.. list-table::
   :header-rows: 1

   * - stage
     - ``smp_i[3]`` buffer from its pin (x, um)
     - ``smp_i[5]``
   * - global placement
     - 0.9
     - 0.8
   * - detailed placement
     - 22.0
     - 25.8
   * - clock tree
     - 47.0
     - 56.5

The buffer of ``smp_i[5]`` stood 68.6 um from its pin (centre to centre)
after the tree. The run was stopped.

Rehearsal-b
-----------

Commit 3b44b71: every port buffer fixed and dont_touch through the flow,
and the register of ``mbist_en`` left to placement. Placement repair
stopped with ``RSZ-3006 Failed to insert buffer before loads`` on the net
that feeds a dont_touch output buffer. The CI rehearsal of the same commit
(clean clone, empty HOME, ``CI=true``) failed its flow step: the layout
check found the supply pins of the dont_touch buffers on no supply net
(``ci: 3 passed, 1 failed``), since ``global_connect`` leaves a
dont_touch cell alone.

Two repairs of rehearsal-b's placed database (``repair_design`` with the
flow's margins, 6 threads each) decided the next change:

- every port buffer fixed and free of dont_touch: the repair resized two
  fixed buffers in place (``mbist_en`` and ``rst_n``, ``sg13g2_buf_1`` to
  ``sg13g2_buf_2``), where they could overlap a fixed neighbour;
- input buffers fixed and dont_touch, output buffers free: no error, no
  port buffer resized, and ``mbist_en``'s net was buffered behind its
  buffer.

Rehearsal-c
-----------

Commit bc4af35 (input buffers fixed and dont_touch with their supplies
joined first, output buffers released as in spares-b, the clock pin
buffers joined to the supplies before dont_touch), from global placement
on. Its CI rehearsal passed: ``ci: 4 passed, 0 failed`` in 27 minutes.

- Global placement: 197 port buffers at their pins, the farthest 44.9 um
  away; 81 input buffers kept from repair; 17 pin registers placed again
  up to 14.7 um from their old places. The floorplan check passed on its
  database, and failed 22 times on the bad case
  (``checks_on_bad_inputs.rst``).
- After detailed placement the input buffers had not moved (``smp_i[3]``
  0.9 um, ``smp_i[5]`` 0.8 um in x from their pins). After the tree every
  first cell behind a pin was a port buffer (197 ``sg13g2_buf_1``, two ``sg13g2_buf_8``
  at the clock pins), and the farthest of them stood 50.4 um from its pin
  (the ``clk`` buffer; ``ctl_clk``'s 15.0 um). The last setup repair of
  the tree step ended at -0.000 ns in the flow's SDC.
- Global route: no overflow (28.68% usage), 6.46 m of wire. Gate
  balancing and the long-net step ran as in run release (8 nets buffered,
  one SRAM BIST clock pin 0.01 ns over its slew limit left). The flow's
  SDC read -0.610 ns setup and -0.051 ns hold at the end of the step;
  the flow's SDC leaves scan enable and test mode free, and the paths
  behind that figure were not read.

Detailed routing was running when the session ended, so the routed
figures, the ECO, sign-off, the views and their pin loads of this commit
have not been seen. The change of ``tools/checks.sh`` that runs sign-off
in the background beside the project's scripts (commit c277c4b) was in
the clone, and has not yet run to its end.
