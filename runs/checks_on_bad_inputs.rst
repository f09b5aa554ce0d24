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
   * - ``tools/tap_currents.py``
     - run release's grid analysis with the segments at the third VDD
       landing removed, with one segment current replaced by text, and with
       the power figure raised by 5% (``tests/cases/tap_currents_bad_ir.py``),
       and a run folder that does not exist
     - ``FAIL tap 3 of VDD at x = 1879.820 um: no segment crosses its
       landing``, ``FAIL VDD taps carry 94.711 mA, -21.038% off the rail's
       119.945 mA (at most 0.5%)``, ``TAP CURRENTS FAIL`` (exit 1);
       ``...VDD.current.csv:11: unparsed line`` (exit 1); ``FAIL VDD taps
       carry 119.942 mA, -4.764% off the rail's 125.942 mA``, ``TAP
       CURRENTS FAIL``; and ``.../report.json not found`` (exit 1). No table
       was left behind. On run release itself, ``TAP CURRENTS PASS`` with
       the taps -0.002% (VDD) and +0.009% (VSS) from the rail's 119.945 mA
   * - ``tools/handoff_check.sh`` (hand-off SDCs in a bare session)
     - ``tests/cases/handoff_unknown_port_slow.sdc``, whose sample delays
       name a port ``smp_valid`` that the block does not have, and
       ``tests/cases/handoff_sourced_helper_slow.sdc``, which sources the
       sign-off helper, both against the slow view of run release
     - ``Warning 366: handoff_unknown_port_slow.sdc line 5, port
       'smp_valid' not found.``, ``FAIL 744 port delays missing ...``,
       ``FAIL handoff_unknown_port_slow: exit 1, 2 warnings while reading
       the SDC``; ``FAIL handoff_sourced_helper_slow.sdc:2 reads another
       file``; ``HANDOFF CHECK FAIL: 2 of 2 SDCs`` (exit 1). A bus pattern
       that matches nothing (``smp_x[*]``) stops OpenSTA with ``Error:
       stoi``, which fails the session too. The nine hand-off SDCs of run
       release: ``HANDOFF CHECK PASS: 9 SDCs``, 197 ports each
   * - ``tools/pin_loads.py``
     - the slow and fast views of run release, and
       ``tests/cases/pin_loads_large_input.lib`` (one input of 30.4 fF)
     - ``FAIL build/views/griffon_bre_slow.lib: output scan_out[11] 664.5
       fF, limit 10.0 fF``, ``... input scan_in[8] 480.5 fF ...``, ``...
       input mbist_en 342.6 fF ...``, ``PIN LOADS FAIL: 281 pins over their
       limit`` (exit 1); ``FAIL tests/cases/pin_loads_large_input.lib: input
       smp_i[0] 30.4 fF, limit 10.0 fF`` (exit 1); a view path that does not
       exist, ``No such file or directory`` (exit 1)
   * - ``tools/port_timing.tcl`` (timed with the hand-off SDCs)
     - the functional hand-off SDC of run release's slow corner with the
       ``clk`` mean taken as 9.0 ns in every input delay
       (``tests/cases/port_timing_late_mean.sdc``, given as
       ``PORT_TIMING_SDC``)
     - ``smp_i[0] input -4.250``, ``FAIL 33 port slacks below 0 in mode
       func at the slow corner``, ``PORT TIMING FAIL`` (exit 1); with the
       SDCs as written, ``PORT TIMING PASS`` in every mode at slow and fast
   * - ``tools/port_slack.py``
     - a sign-off folder without timing reports
     - ``port_slack: 0 timing facts of sign-off for func at slow under
       build/signoff/griffon_bre/timing`` (exit 1), which also fails
       ``make port-timing``
   * - ``tools/extract.tcl`` (``make parasitics``)
     - ``tests/cases/extract_cut_without_resistance.lef`` as the technology
       LEF and a rules path that does not exist, on run base_eco's database;
       through ``make parasitics``, an empty ``6_final.odb``, its first
       100,000 bytes only, and a variant without a database
     - ``FAIL no resistance of cut layer Via3 in
       tests/cases/extract_cut_without_resistance.lef``, ``EXTRACT FAIL``
       (exit 1); ``FAIL /nonexistent/rcx_patterns.rules not found or
       empty``, ``EXTRACT FAIL``; ``FAIL .../6_final.odb not found or
       empty`` and ``ORD-0054 ... odb file ... is invalid`` followed by a
       segmentation fault, each ending in make's ``Error 1``; and ``No rule
       to make target .../parasitics/slow.spef`` (exit 2). No SPEF was left
       behind. On run base_eco itself, ``EXTRACT PASS`` at each corner
   * - ``tools/check_floorplan.tcl`` (spare cells, port cells, port
       nets, pin registers, chain ends)
     - the placed database of trial rehearsal-c (``3_3_place_gp.odb``)
       changed by ``tests/cases/check_floorplan_spares_and_ports.tcl``:
       spare groups removed from the history row and branches 3 to 5,
       multiplexers removed from a west group, single spares unfixed, not
       dont_touch, unclocked, untied, renamed or moved, an input buffer
       moved away from its pin and unfixed, another input buffer and a
       port net no longer dont_touch, a pin register moved away from its
       pin, a chain's first flop moved
     - 22 failures, with every change reported, among them ``input8632
       stands 310 um from pin cfg_req``, ``input buffer input8632 of pin
       cfg_req is PLACED``, ``input buffer input8665 of pin cfg_we is FIRM,
       dont_touch 0``, ``the net of pin cfg_addr[0] is not dont_touch``,
       ``pin register smp_i_q[0] stands 522 um``, ``chain 3 starts 3599 um
       from scan_in``, ``section history has 0 spare groups`` and ``spares
       take 0.73%``; the unchanged database passes (trial spares-b's
       database, before the check held port nets, gave the 19 failures of
       the changes then made)
   * - ``tests/resets/run.sh`` (commit cut by ``ctl_rst_n``)
     - the synthesised netlist of commit 2dd1c71, before the clocked resets
       (``make synth`` there), at offsets of 0.25 to 9.75 ns before the
       acknowledging edge
     - ``COMMIT CUT FAIL`` with ``3 errors``: at 5.75, 6.0 and 6.25 ns ``the
       committed set holds neither set (87 bits differ from the old one, 91
       from the new)`` and the like; at 6.5 ns and beyond the old set, below
       5.75 ns the new one. The netlist of commit db461fc takes the new set
       at all 39 offsets
   * - bench run ``mbist_fault`` (``rst_n`` in mid-March)
     - the RTL of commit 2dd1c71 with the bench of commit db461fc
     - ``access in the cycle before A_BIST_EN changed to 0`` from the SRAM
       model of ``branches[0]`` at the clk edge after ``rst_n`` fell
       (2.263 ns before the edge that follows cycle 2315)
   * - bench run ``regs`` (held read)
     - the RTL with ``acked`` left out of the access decode, as the control
       mutant that holds it at 0
     - ``cfg_rdata changed from 00000003 to 00000002 while the read was
       held``
   * - ``tests/resets/run.sh snapshot`` (snapshot cut by ``rst_n``)
     - the netlist after clock tree synthesis of run release-1.2, the design
       before the mend (commit db461fc, whose RTL equals that of 758c7e8),
       with parasitics estimated from placement
       (``tests/resets/cts_netlist.tcl``), at 0.55, 0.60 and 0.65 ns before
       the capture edge, three simulations
     - ``SNAPSHOT CUT FAIL``: at 0.55 ns ``reads during the reset give ENGINE
       0000003f, LOCKS 00000001, FINES 00000005, ...`` and at 0.60 ns ``ENGINE
       0000003f, LOCKS 00000000, FINES 00000005, ...``, each ``a mix of the
       state before (ENGINE 0000003f, LOCKS 00000005, FINES 00000005, ...)
       and the cleared one``; at 0.65 ns the state before the reset
   * - ``tests/resets/cts_netlist.tcl``
     - no ``CTS_RESULTS`` in the environment
     - ``cts_netlist: CTS_RESULTS is not set``, exit status 1
   * - bench run ``mbist``, the one-cycle fall of ``mbist_en``
     - a copy of the RTL with ``mbist.result_clear``'s ``state == DONE``
       inverted (the mutant check's control draw number 91)
     - ``ENGINE in the test after a one-cycle fall of mbist_en: index 10
       reads 00000401, expected 00000000 under mask 03ff0c00``
   * - bench run ``clk_reset``, the clk reset of an idle engine
     - a copy of the RTL with ``drain_count``'s reset value in
       ``bre_search_ctrl`` changed from 0 to all ones (line 163)
     - ``2 of 12 ENGINE reads around a clk reset of an idle engine show a
       search running or draining``
   * - ``tools/wide_spacing.py`` (Mn.e on Metal2 to Metal5)
     - the final GDS of run release-1.3c (a clean ``make signoff`` of
       commit 990f69c), where column bridges stand 0.215 um from core
       straps
     - eight ``Metal5 gap ... space 0.215 um`` lines, among them ``Metal5
       gap 142.270 701.890 144.470 702.105``, then ``WIDE SPACING FAIL 8``;
       230 pairs inside the SRAM layouts were counted apart
   * - ``tools/check_floorplan.tcl`` (port cells within 40 um of their
       pins)
     - the placed database of run release-1.4 (``3_3_place_gp.odb``),
       whose south pins spread over the whole 80 um channel
     - ``FAIL: output8797 stands 43 um from pin rec_data[58]``,
       ``FAIL: input8673 stands 47 um from pin rec_ready`` and three more,
       then ``FLOORPLAN CHECK FAILED: 5 problems``
   * - bench run ``ctl_reset`` (``ctl_rst_n`` swept around the edge at
       which the ``clk`` domain leaves reset)
     - release 1.4's ``rtl/bre_regfile.sv`` (commit aaefc89) with the
       bench of commit 62789f8
     - ``ctl_rst_n fell 26.25 ns before the clk domain left reset: the
       search ran on the committed set, expected the register reset
       values`` and the same at the other 20 points from 1.25 to 25.00 ns,
       then ``BENCH FAIL``

The bench's own checks were seen to fail on planted faults in a behavioural
stand-in of the top (18 faults, each failing its run), and the sign-off
mutant check draws further faults from the RTL itself.
