Project checks on bad inputs
============================

Every check that the project writes was run once on an input that it must
reject. These runs used scratch copies of the RTL, the configuration or the
placed database; nothing of them is committed except the cases in
``tests/cases``.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - ``tests/xprop/run.sh``
     - copy of the RTL with the reset of ``rec_valid`` replaced by a hold
     - ``XPROP FAIL after reset: rec_valid=x ...`` then ``XPROP FAIL 2``
   * - ``flow/ci_constraints.tcl``
     - ``tests/cases/ci_constraints_unmatched_port.sdc``
     - ``FAIL: ... get_ports smp_x matches nothing`` and
       ``FAIL: ... check_setup reports unconstrained or unclocked paths``
   * - ``tools/check_floorplan.tcl``
     - ``tests/cases/check_floorplan_narrow_halo.mk``
     - ``FAIL: macro halo 10 10 is below 20 um`` and
       ``FAIL: signals route up to TopMetal1, not Metal5``
   * - ``tools/check_floorplan.tcl``
     - placed database with buffer 0 turned the wrong way and history
       macro 2 moved 50 um west
     - ``FAIL: buffer 0 has its pins facing west, not east``,
       ``FAIL: centre history channel is 29.997 um``, rows and cells in the
       halo, south pins outside the channel (48 problems)
   * - ``flow/ci_layout.tcl``
     - the same database, with one supply pin left unconnected
     - ``FAIL: macro history/macros\[2\].sram/sram at (1872077, 11340) is off
       the manufacturing grid`` and ``FAIL: supply pin fanout10885/VDD is not
       on a POWER net``
   * - ``tests/scan/run.sh``
     - the cts-2 netlist with one scan flop's scan input moved to its D net
       (``tests/cases/scan_break_chain.py``)
     - ``chain 6 clk broken, starts at acq_req``, ``chain 6 clk length 0
       FAIL expected 0, 574 mismatches``, then ``SCAN FAIL`` (exit 1); the
       unbroken netlist gave ``SCAN PASS`` with 15 chains of 555 or 556
       flops on ``clk`` and 483 on ``ctl_clk``
   * - ``tools/clock_tree.tcl``
     - the cts-2 database with four delay cells in front of one register's
       clock pin (``tests/cases/clock_late_sink.tcl``), and the placed
       database without a tree
     - ``clk insertion delay (slow) 4.933 3.000 fail``, ``clk skew (slow)
       2.554 0.600 fail``, ``CLOCK FAIL``; and ``FAIL clk reaches 8336 sinks
       without a buffer ... so no tree is built``
   * - ``tools/macro_pins.tcl``
     - the b3 database with the delay cells removed in front of one buffer
       input (``tests/cases/macro_hold_break.tcl``), and with four delay
       cells on one buffer's clock pin (``tests/cases/macro_late_clock.tcl``)
     - ``FAIL branches[0].branch/buffer.sram misses hold by 0.173 ns at an
       input``, ``MACRO FAIL``; and ``... read path misses setup by 2.106
       ns``, ``MACRO FAIL``
   * - ``tools/port_table.py``
     - ``tests/cases/port_table_pin_without_rect.lef``, and a LEF path that
       does not exist
     - ``port_table: ...:20: pin clk has no PORT with a RECT`` (exit 1); and
       ``... not found`` (exit 1)
   * - ``tools/port_timing.tcl``
     - run base_eco's views with a mean ``clk`` arrival of 9.0 ns given in
       place of 2.130 ns
     - ``FAIL 318 port margins below 0 at the slow corner ...``, ``PORT
       TIMING FAIL``; with 2.130 ns, ``PORT TIMING PASS``
   * - ``tools/views.tcl`` (antenna data of the abstract)
     - run base_eco's routed database with an extra ``PIN spare_in`` written
       into the abstract (``tests/cases/views_pin_without_port.tcl``)
     - ``FAIL PIN spare_in of the abstract has no port in the block``,
       ``VIEWS FAIL`` (exit 1); without the case, 83 pins with
       ``ANTENNAGATEAREA`` and 126 with ``ANTENNADIFFAREA``
   * - ``tests/mbist/run.sh``
     - run base_eco's netlist with a fault planted in branch 3's buffer and
       branch 4's bit expected (``tests/cases/mbist_wrong_macro_bit.txt``);
       a copy of the netlist with the D input of branch 3's capture fail
       bit tied to 0; a netlist path that does not exist
     - ``buffer3 mbist_fail 1 fail bits 0000001000 expected 0000010000 ...
       FAIL``, ``MBIST FAIL``; ``mbist_fail stays low with a planted
       fault``, ``MBIST FAIL``; ``no netlist /nonexistent/6_final.v``

The bench's own checks were seen to fail on planted faults in a behavioural
stand-in of the top (18 faults, each failing its run), and the sign-off
mutant check draws further faults from the RTL itself.
