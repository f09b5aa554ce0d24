spares-1: spare cells and port cells at the pins
================================================

The slow Liberty view of run release presented large loads at some pins, up
to 664.5 fF on ``scan_out``. We traced each port of the routed database of
run base (and its ECO, run base_eco, which differs only by a hold cell on
``acq_req``) from its pin to the first or last cell and on to the first
register. Distances are Manhattan, pin centre to cell centre. The wire
capacitances are from the slow extraction of run base_eco.

.. list-table::
   :header-rows: 1

   * - pins
     - first or last cell from the pin (um)
     - register from the pin (um)
     - largest port wire (fF)
     - cause
   * - ``scan_out``
     - up to 3,349 (``scan_out[14]``)
     - 145 to 3,603
     - 664.5 (``scan_out[11]``, buffer 2,773 um away)
     - chains cut into 15 slices along the strip, each ending where its
       slice ends, and the port buffer placed beside its flop
   * - ``scan_in``
     - up to 1,979 (``scan_in[9]``)
     - 82 to 3,217
     - 477.3 (``scan_in[8]``)
     - as above; on ``scan_in[10]`` to ``[14]`` repair split the port
       wire with a buffer 128 to 1,358 um out, which left the first
       segment long
   * - ``mbist_en``
     - 1,515
     - 1,607
     - 339.3
     - the pin register is a free top-level cell, pulled to the BIST
       controller in the centre, with the buffer beside it
   * - ``smp_i``, ``smp_q``
     - 42 to 1,272
     - 527 to 1,896
     - 133.7, 113.5
     - the pin registers are free top-level cells, spread along the strip
       towards the six branches that they feed
   * - ``rec_data``, ``rec_valid``
     - 282 to 474
     - 455 to 923
     - 92.9 (``rec_data[15]``)
     - the output registers lie in the record link in the centre fence,
       above the band, and the buffer halfway
   * - ``cfg_``
     - 24 to 96
     - 36 to 143
     - 16.5
     - the register port lies at the west edge already

In every case the flow's port buffer was inserted just before global
placement and placed freely like any other cell. A buffer with one pin on a
port and one on a register lies anywhere on the line between them as far as
wire length goes, and the placer left them next to the register. No port
buffer was removed by repair in run base.

Fix
---

- Before global placement the flow inserts the port buffers itself and puts
  each one on the free site nearest its pin, fixed for that placement and
  free again after it, so that repair can size it
  (``flow/port_cells.tcl``, ``flow/free_sites.tcl``).
- Before the first placement the top-level pin registers (the 16 sample
  registers, ``acq_req``'s and ``mbist_en``'s) are put at their edges, so
  that the pins land beside them and the chains are stitched with them
  there (``flow/pin_registers.tcl``).
- Each ``clk`` chain now takes one band of the strip by height and runs east
  along its lower half and back along its upper half. The ``ctl_clk``
  chain runs up the register port section and back (``flow/scan_stitch.tcl``).
- 44 groups of spare cells are placed after global placement while the
  fences still mark the sections (``flow/spares.tcl``), 4 beside each
  buffer column, 8 in the centre, 2 in the west section and 10 along the
  band above the history row. Each group has 4 ``inv_2``, 4 ``nand2_1``, 4
  ``nor2_1``, 2 ``a21oi_1``, 2 ``o21ai_1``, 2 ``mux2_1``, 2 ``xor2_1``, 2
  ``dfrbp_1``, 2 ``buf_4``, 6 ``tielo`` and 1 ``tiehi``, 16,446 um2 in all.
- ``tools/check_floorplan.tcl`` holds the placed design to all of this: each
  port's first or last cell and each pin register within 60 um of its pin,
  each chain's ends within 500 um of its pins, and the spares by section,
  mix, status, ties, open outputs, clock and share of the cell area.

Runs
----

A first attempt stopped at the end of global placement, because the spare
script read the macro halo from a variable that the flow does not pass to
the placement stage:

::

   Error: global_place.tcl, 78 can't read "::env(MACRO_PLACE_HALO)": no such variable

The script now takes the column and history row positions from the fences
and macros alone. Run spares-a took this flow without the pin registers
through global routing on 8 threads, from a synthesis of the RTL as it then
stood, which already held a change of the register file's reset (9,140
flops). Its placement failed the new chain check:

::

   FAIL: chain 1 starts 409 um from scan_in and ends 558 um from scan_out
   FAIL: chain 2 starts 1839 um from scan_in and ends 471 um from scan_out

Chain 2 ended on a sample register, which the first placement had put near
the west edge and the full placement then pulled to its buffer at the north
pins. With the pin registers placed at their edges first, run spares-b (the
whole flow of this record, same RTL, 4 threads, in a build of its own)
passed the floorplan, layout and constraint checks of ``make ci-flow`` on
its placement, and ``signoff run --early`` on it gave 4 passed (lock,
constrained, exceptions, sdc). Its chains end 291 to 458 um from their pins
(``clk``) and 40 to 44 um (``ctl_clk``):

::

   chain 2: 577 flops on clk, first 450 um from scan_in, last 454 um from scan_out
   chain 15: 484 flops on ctl_clk, first 44 um from scan_in, last 40 um from scan_out
   spares: 44 groups, 16446 um2, 1.45% of the cell area
   FLOORPLAN CHECK PASSED

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - spares-a
     - spares-b
   * - cells and macros over the core after detailed placement
     - 57%
     - 57%
     - 57%
   * - after the clock tree step's repair: WNS (ns), failing endpoints
     - -0.097, 209
     - +0.001, 0
     - -0.256, 465
   * - global route, setup repair's last line: WNS (ns), failing endpoints
     - -0.080, 3
     - +0.002, 0
     - -0.038, 3
   * - global route report: WNS, TNS (ns)
     - -0.24, -2.36
     - -0.11, -1.16
     - -0.42, -3.05
   * - global route: worst hold slack of the flow's last report (ns)
     - -0.192
     - -0.027
     - not finished
   * - global route overflow
     - 0
     - 0
     - 0
   * - global route wire length (um)
     - 6,470,416
     - 6,393,384
     - 6,479,301
   * - design area at global route, cells and macros (um2)
     - 2,100,557 (60%)
     - 2,125,316 (61%)
     - 2,128,379 (61%)
   * - farthest first or last port cell from its pin (um)
     - 3,349 (``scan_out[14]``)
     - 46.9 (``rec_ready``)
     - 48.0 after the clock tree step (``smp_i[3]``)
   * - largest port wire in the placement estimate (fF)
     - 579.5 (``scan_out[14]``)
     - 8.3 (``rec_ready``)
     - 8.6 after the clock tree step (``smp_i[3]``)

Run spares-b's global route step had written its report and was still
buffering the gated branches and long nets when this record was written, so
its last hold figure is missing. Its hold repair ended at -0.021 ns on
``record_link/rec_data[21]`` (D, RSZ-0064). Its worst setup path at global
route lies inside branch 0, from ``phase_gen.phase[2]`` to
``derotator.cosine[8]`` (-0.42 ns), away from the pins. It was not traced
further, and whether the spares beside column 0 moved that logic is open. The base figures are from the
logs and reports of run release. The clock tree step's slack is the repair
table's last line in its log, since the step's own report is written before
that repair. Spares-a needed a second repair after 49 rebuffer cells were
removed, and spares-b none. At global route, spares-a left one hold endpoint
of a shift path unrepaired (``clk_config/locks[8]``, SCD, RSZ-0064) for the
ECO's hold repair.

Structure in sign-off (``--only structure``) passed on a placed database
with the spares (6 of 6 items), with no listed case.

Spares-b routed
---------------

Spares-b was then taken from its clock tree database through global route,
detailed route, antenna repair, fill and the final report on 12 threads,
with the scripts of commit 7a4169c (global route 37 min, detailed route with
two antenna rounds 64 min). Global route ended without overflow (28.8% of
the resources), and detailed routing with 0 violations and 0 antenna
violations. Its parasitics were then extracted with ``make parasitics``, and
each mode's sign-off SDC was read on them in one session a corner, before
any ECO:

.. list-table::
   :header-rows: 1

   * - figure
     - spares-b, routed
     - run base, routed (before its ECO)
   * - flow's final report (flow SDC, nominal SPEF)
     - -0.07 ns, TNS -0.14 ns
     - not read
   * - setup, func and mbist, slow
     - -0.133 ns (``nco/spacing_sum[24]`` D)
     - -0.052 ns
   * - setup, shift, slow
     - -0.052 ns (recovery at ``RESET_B`` of the reset tree)
     - not read
   * - hold, func, fast
     - -0.002 ns (``branches[5].branch/buffer.sram/A_ADDR[0]``)
     - -0.085 ns
   * - standard-cell area, utilization
     - 1,331,370 um2, 61%
     - 1,307,890 um2 after the ECO, 60%

Both setup misses and the hold miss are of the size that the ECO stage
repaired on run base. The NCO's ``spacing_sum`` adder stands in the centre,
beside the sample pin registers and the centre's spare groups, and was not
traced further.

``make views`` on this database wrote the views and the nine hand-off SDCs,
and ``tools/handoff_check.sh`` read them alone (``HANDOFF CHECK PASS: 9
SDCs``). ``tools/pin_loads.py`` failed on 11 pins::

   FAIL .../griffon_bre_slow.lib: input clk 149.1 fF, limit 25.0 fF
   FAIL .../griffon_bre_slow.lib: input ctl_clk 61.2 fF, limit 25.0 fF
   FAIL .../griffon_bre_slow.lib: input smp_i[3] 13.1 fF, limit 10.0 fF
   .../griffon_bre_slow.lib: 199 pins, largest input smp_i[3] 13.1 fF, largest output rec_data[57] 9.1 fF
   PIN LOADS FAIL: 11 pins over their limit

Every data pin came down from up to 664.5 fF in run release to at most
13.1 fF, and every output to at most 9.1 fF. The two clock pins have no
port buffer: their first clock buffers are not placed at the pins, which
this change does not cover, and five sample inputs stand 0.2 to 3.1 fF
over the 10 fF limit.

On the same database, ``signoff run --only crossings,structure`` and
``--only gatesim`` (each with its own ``--out``) passed: structure 6 of 6,
crossings 10 of 10 (the clk reset into the committed-set flag is listed and
printed as not verified, scheme other), and gatesim 24 of 24 (every bench
run on the synthesised and the final netlist, the reset orders included).
``tests/scan/run.sh`` on its final netlist printed ``SCAN PASS`` for all 16
chains (577 or 578 flops on each ``clk`` chain, 484 on the ``ctl_clk`` chain, 9,140 flops in all).

Not run: the ECO on a database with spares, sign-off's DRC, LVS, equiv and
rtl, the port timing of these views, and memory BIST on a netlist with
spares.
