Runs
====

Every run below is a flow run of the full design on this machine, on 8 threads
unless its row says otherwise.
Timing is at the slow corner (1.08 V, 125 C). Placement figures have ideal
clocks and placement parasitics; cts figures have propagated clocks. The SDC
named is the one the figure was read with.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - placed-1
     - 691bf8f
     - detailed placement
     - -7.41 (flow SDC)
     - -14,382.85
     - not read
     - not routed
     - not routed
     - not read
     - ``placed_1_cancel_fanout.rst``
   * - placed-2
     - fa2301f
     - detailed placement
     - -4.25 (flow SDC)
     - -14,741.26
     - not read
     - not routed
     - not routed
     - 1,899,255 um2, 54%
     - ``placed_2_configuration_broadcast.rst``
   * - placed-3
     - 2c93d60
     - detailed placement
     - -3.951 (func)
     - -732.1
     - -0.553
     - not routed
     - not routed
     - 1,950,301 um2, 56%
     - ``cts_1_clock_tree_trial.rst``
   * - cts-1
     - 2c93d60
     - clock tree, setup and hold repair
     - -1.511 (func)
     - -33.9
     - +0.111
     - not routed
     - not routed
     - not read
     - ``cts_1_clock_tree_trial.rst``
   * - placed-4
     - 8636b35
     - detailed placement
     - -5.724 (func)
     - -446.1
     - -0.523
     - not routed
     - not routed
     - 1,967,380 um2, 56%
     - ``cts_2_correlator_fixes.rst``
   * - cts-2
     - 8636b35
     - clock tree, setup and hold repair
     - -0.737 (func)
     - -26.2
     - +0.092
     - not routed
     - not routed
     - not read
     - ``cts_2_correlator_fixes.rst``
   * - route-1
     - 8636b35
     - global route of the cts-2 database, four settings
     - not read
     - not read
     - not read
     - 1,659, then 0 with per-layer adjustments
     - not routed
     - not read
     - ``route_1_global_route_congestion.rst``
   * - b3
     - 6e8f278
     - clock tree, repair, global route
     - -1.005 (func)
     - -5.2
     - +0.115
     - 73, then 51 (pin edges)
     - not routed
     - not read
     - ``cts_3_macro_clocks_and_repair.rst``
   * - b4 cts
     - 6e8f278 with the floorplan and repair hooks of the next commit
     - clock tree, setup and hold repair
     - -0.076 (func)
     - -0.29
     - +0.088
     - not routed
     - not routed
     - not read
     - ``cts_3_macro_clocks_and_repair.rst``
   * - b5
     - RTL 6e8f278, flow dbc2c41
     - clock tree, global route, detailed route (see record)
     - -0.419 after the tree, -4.480 at global route (func)
     - -1.8, -34.2
     - +0.090, +0.148
     - 0 (60 extra iterations)
     - 1,014 markers after 6 iterations, stopped
     - not read
     - ``route_2_first_detailed_route.rst``
   * - b6
     - RTL 6e8f278, flow 7928097
     - detailed route, antenna repair, fill, final report, GDS
     - -0.412 after the tree, -0.489 at global route (func); routed in ``route_2``
     - -3.7, -1.9
     - +0.109, +0.137
     - 0
     - 0 router markers, 0 antenna violations
     - see ``route_2``
     - ``route_2_first_detailed_route.rst``
   * - b6g
     - run b6's routed database with the column bridges of commit 2accfa7 added
     - sign-off ``power`` and ``ir`` only
     - -0.443 (b6's wiring)
     - -8.1
     - +0.027
     - 0
     - not read
     - as b6
     - ``ir_2_column_bridges.rst``
   * - base
     - 2accfa7, ``make signoff`` in a clean checkout
     - whole flow to GDS, whole sign-off, own scripts
     - -0.116 (func, sign-off)
     - -0.199
     - +0.013
     - 0
     - 0 router markers; sign-off drc 105 markers (M5.b, TV1.a, TV1.b at the column bridges)
     - 1,303,403 um2, 59.9%
     - ``signoff_1_clean_checkout.rst``
   * - base_eco
     - ``make eco`` of ef68913 on run base, then ``flow/bridge_conflicts.tcl`` of 2d608a6
     - ECO repair and reroute, antenna repair, report, GDS, whole sign-off, own scripts
     - +0.041 (func, sign-off)
     - 0
     - +0.044
     - not run (incremental)
     - 0 router markers, 0 antenna violations; sign-off drc clean
     - 1,307,106 um2, 60.0%
     - ``eco_1_routed_repair.rst``
   * - c1
     - run base's placement, clock tree and global route scripts just before 6ae2573
     - clock tree, global route with the long-net step
     - -0.139 (flow SDC, global routes)
     - not read
     - +0.041
     - 0
     - not routed
     - not read
     - ``cts_4_columns_and_gates.rst``, ``eco_2_long_nets.rst``
   * - ebase_eco
     - ``make eco`` of 6ae2573 on run base (4 threads)
     - ECO on its own extraction, GDS; sign-off ``electrical``, ``slack``, ``clocks``
     - +0.040 (func, sign-off)
     - 0
     - +0.044
     - not run (incremental)
     - sign-off drc not run
     - not read
     - ``eco_2_long_nets.rst``, ``cts_4_columns_and_gates.rst``
   * - release
     - 0d0f130, ``make signoff`` in a clean checkout (12 threads), and ``signoff run --release``
     - whole flow to GDS, ECO stage, whole sign-off, own scripts
     - +0.049 (func and mbist, sign-off)
     - 0
     - +0.022
     - 0
     - 0 router markers, 0 antenna violations; sign-off drc clean, the kit's extra rules included
     - 1,307,890 um2, 60%
     - ``signoff_2_closing.rst``
   * - ecut_eco
     - ``make eco`` (4 threads) on a copy of run base with the per-corner extraction of ``tools/extract.tcl``
     - ECO, GDS; its own extraction timed at slow and fast
     - +0.049 (func, own extraction)
     - 0
     - +0.022
     - not run (incremental)
     - 0 router markers, 0 antenna violations; sign-off drc not run
     - not read
     - ``parasitics_1_cut_resistance.rst``
   * - spares-a
     - port buffers at the pins, spare cells and the scan chains in bands (8 threads)
     - global route
     - -0.113 (flow SDC)
     - -1.16
     - -0.027
     - 0
     - not routed
     - 2,125,316 um2, 61%
     - ``spares_1_spare_cells_and_port_cells.rst``
   * - spares-b
     - 7a4169c with the RTL of 9edc21f (4 threads to the tree, 12 after)
     - detailed route, fill, final report, views; no ECO
     - -0.133 (func, own extraction); -0.42 at global route (flow SDC)
     - not read
     - -0.002
     - 0
     - 0 router markers, 0 antenna violations; sign-off drc not run
     - 1,331,370 um2, 61%
     - ``spares_1_spare_cells_and_port_cells.rst``
   * - rehearsal-a
     - 6099aea, then 7c4d43f from the placed database (12 threads)
     - tree step (stopped with EST-0104), then global route; stopped
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
     - ``rehearsal_1_port_pins.rst``
   * - rehearsal-b
     - 3b44b71 from the first placement (12 threads)
     - placement repair, stopped with RSZ-3006
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - ``rehearsal_1_port_pins.rst``
   * - rehearsal-c
     - bc4af35 from global placement (12 threads)
     - global route; detailed route still running at the session's end
     - -0.610 at global route (flow SDC)
     - not read
     - -0.051
     - 0
     - not routed
     - not read
     - ``rehearsal_1_port_pins.rst``
   * - release-1.1
     - 3094606, ``make signoff`` in a clean checkout (12 threads), and ``signoff run --release``
     - whole flow to GDS, ECO stage, whole sign-off, own scripts
     - -0.033 (func and mbist, sign-off, 1 endpoint)
     - -0.033
     - +0.039
     - 0
     - sign-off drc clean, the kit's extra rules included
     - 1,334,300 um2 of cells
     - ``signoff_3_release_1_1.rst``
   * - eco-a
     - 061cb51's ECO on release-1.1's routed database (12 threads)
     - ECO stage, sign-off ``slack`` only
     - -0.036 (func and mbist, sign-off, same endpoint)
     - not read
     - +0.040
     - 0
     - not read
     - not read
     - ``signoff_3_release_1_1.rst``
   * - release-1.1b
     - 86d628d, ``make signoff`` in a clean checkout (12 threads), and ``signoff run --release``
     - whole flow to GDS, ECO stage, whole sign-off, own scripts
     - +0.071 (func and mbist, sign-off)
     - 0
     - +0.064
     - 0
     - 0 router markers; sign-off drc clean, the kit's extra rules included
     - 1,334,747 um2, 60.8%
     - ``signoff_3_release_1_1.rst``
   * - release-1.2
     - db461fc, ``make signoff`` in a clean checkout (12 threads)
     - whole flow to GDS, one ECO round, whole sign-off, own scripts
     - -0.039 (func and mbist, sign-off, 5 endpoints)
     - -0.106
     - +0.080
     - 0
     - 0 router markers; sign-off drc clean, the kit's extra rules included
     - 1,332,730 um2, 60.7%
     - ``signoff_4_release_1_2.rst``
   * - release-1.2b
     - second ECO round on release-1.2, then ``tools/checks.sh signoff`` at 7657948
     - ECO stage, whole sign-off, own scripts
     - +0.063 (func and mbist, sign-off)
     - 0
     - +0.079
     - 0
     - 0 router markers; sign-off drc clean, the kit's extra rules included
     - 1,332,811 um2, 60.7%
     - ``signoff_4_release_1_2.rst``
   * - release-1.3
     - 190e2a4
     - sign-off, FAIL (shift recovery)
     - -1.116 (sign-off, shift)
     - not read
     - +0.116
     - none
     - 0
     - 1.335 mm2
     - ``signoff_5_release_1_3.rst``
   * - release-1.3b
     - 1dbb73d (ECO of 35ad974)
     - sign-off, OPEN (mutants)
     - +0.064 (sign-off)
     - not read
     - +0.117
     - none
     - 0
     - 1.335 mm2
     - ``signoff_5_release_1_3.rst``
   * - release-1.3c
     - 990f69c
     - sign-off, OPEN (mutants)
     - +0.064 (sign-off)
     - not read
     - +0.117
     - none
     - sign-off drc clean; 8 Mn.e markers (``tools/wide_spacing.py``)
     - 1.335 mm2
     - ``signoff_6_release_1_4.rst``
   * - release-1.4
     - bf437a6
     - sign-off, OPEN (mutants)
     - +0.051 (sign-off)
     - not read
     - +0.062
     - none
     - 0
     - 1.333 mm2
     - ``signoff_6_release_1_4.rst``
   * - release-1.5
     - ddc736d
     - sign-off, FAIL (clocks: one clock pin 154.77 ps at typical, limit 150 ps; mutants)
     - +0.063 (sign-off)
     - not read
     - +0.099
     - none
     - 0
     - 1.332 mm2
     - ``signoff_7_release_1_5.rst``
   * - release-1.5b
     - 7e61c61 (ECO of run release-1.5's routed database)
     - sign-off, FAIL (electrical: fanout 9 at one clock leaf buffer, limit 8; mutants)
     - +0.063 (sign-off)
     - not read
     - +0.099
     - none
     - 0
     - 1.332 mm2
     - ``signoff_7_release_1_5.rst``
The cell count by unit of the first synthesis is in the plan, section "Size
and floorplan". The checks that the project writes were each run once on a
bad input; ``checks_on_bad_inputs.rst`` lists them.
