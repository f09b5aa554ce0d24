Griffon-BRE design review
=========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each working concrete cases through it. A second
review of the plan and the requirements followed with the same rules. Every
finding is kept below with its case, its severity, what changed in the
specification (or why nothing did), and the bench run or sign-off item that
covers it. Bench runs are named by their ``+test`` plusarg.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or disposition
     - covered by
   * - DR-1
     - The configuration is committed and ``rst_n`` is pulsed alone in
       mid-traffic. The shadow registers return to their reset values while
       the register file still reads back the programmed ones, and a search
       started in the first cycle after the reset runs on the wrong set.
     - serious
     - After a ``clk`` reset the ``clk`` domain reloads the committed set over
       the commit crossing, and ``acq_req`` is not accepted until the reload
       is done. CLK_READY shows it.
     - ``clk_reset``
   * - DR-2
     - A search runs at W = 256 with the offset counter at 200 and W = 128 is
       committed. The slot is cut short, and for three frames the voter
       compares peaks on two grids.
     - serious
     - A commit becomes active only when the engine is idle or at the next
       accepted ``acq_req`` edge.
     - ``commit``
   * - DR-3
     - A window ends at cycle E and ``acq_req`` rises again at E + 5. The old
       lock record leaves at E + 13 and its fine record well into the new
       search, with old slot numbers.
     - serious
     - Every record carries a search number. A restart cancels the old
       search's work and drops its queued records, except the one already
       presented.
     - ``restart``
   * - DR-4
     - ``mbist_en`` rises in mid-traffic. A buffer write falls in the cycle
       next to the change of ``A_BIST_EN``, which the SRAM datasheet forbids,
       and fine estimates in flight read BIST data.
     - serious
     - BIST stops the search and idles the writer, history and fine
       estimator. The memory enables are low in the cycle before and after
       every change of ``A_BIST_EN``. A search after BIST needs a new
       ``acq_req`` edge.
     - ``mbist``, and ``mbist_fault`` with ``rst_n`` in mid-March; the SRAM
       models assert the rule in every run
   * - DR-5
     - W = 160 and a burst whose unique word ends at offset 0 of slot 37 with
       slot 36 empty. Slot 36 reports the shoulder at offset 159 every frame
       and locks on it. A burst that jitters across the edge splits its
       history between two slots.
     - serious
     - A candidate must beat its neighbours across slot edges. The vote
       compares absolute positions and looks at the neighbouring slots.
     - ``lock``, ``edges``
   * - DR-6
     - ``acq_req`` is high in the first cycle after ``rst_n`` ends and slot 0
       peaks at offset 20. The correlator and the fine estimator use samples
       from before the search.
     - minor
     - The first window opens 64 samples after the start of the search.
     - ``clk_reset``
   * - DR-7
     - Four CORDIC vectorings and a divide in series take about 138 cycles,
       more than W = 128 in the power virus, so estimates fall behind.
     - serious
     - Read and compute stages of at most 72 cycles each, which overlap. The
       squares use a multiplier and the divide runs beside the CORDIC. Busy
       detections are counted.
     - ``workload`` (every fine record checked, FINE_BUSY = 0)
   * - DR-8
     - Counted from the clock port, a record register at 3.0 ns insertion
       leaves about 0.03 ns of the 3.3 ns output budget.
     - serious as reported, no change
     - Port budgets count from the mean clock arrival at the block's
       registers, and port registers stay within 300 ps of that mean.
     - sign-off timing (port budgets, clocks) and ``make clock``, which
       gives the port registers' distance from the mean arrival
   * - DR-9
     - A buffer write from a flop beside the macro misses hold by 0.69 ns at
       the slow corner, and 4,800 pins would need delay cells.
     - serious
     - ``A_BM`` of the buffers and every ``A_BIST_BM`` are tied high. A
       history entry drives both halves of ``A_DIN`` from one net set, and
       two nets drive each macro's ``A_BIST_DIN``. About 660 timed nets are
       left. The macro clock pins sit early in the skew window.
     - ``make macro`` at the slow and the fast corner, which gives the worst
       hold at the macro inputs and the delay cells in front of them
   * - DR-10
     - The plan used 5.15 ns for the read, the 256x64 at minimum slew and
       load. The 256x48 at 0.19 ns clock slew and 10 fF gives 5.35 ns.
     - minor
     - The plan uses 5.35 ns, and read data is registered at the macro pins.
     - ``make macro``, read paths at the slow corner after the clock tree
       and on the routed database
   * - DR-11
     - 67 south pins in a 40 um channel fill 82% of it, with every wire 139 um
       long between macros.
     - minor
     - The central channel is at least 80 um wide.
     - ``tools/check_floorplan.tcl`` in CI (channel width, south pins in
       the channel)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or disposition
     - covered by
   * - DR-12
     - ``rst_n`` alone is pulsed during a search while ``acq_req`` stays high.
       Its edge is lost during the reload, so the demodulator waits for
       records that never come.
     - serious
     - The edge detector holds its previous value at 0 until the reload is
       done, so a high ``acq_req`` then starts a search.
     - ``clk_reset``
   * - DR-13
     - A commit waits for the next ``acq_req`` edge while software writes a
       new set, or ``ctl_rst_n`` restores the reset values. The ``clk``
       domain then copies registers that are changing.
     - serious
     - A commit copies the registers into a committed set that changes only
       at a commit, and sends it at once to a waiting set in the ``clk``
       domain. A ``ctl_clk`` reset leaves the committed set alone, and a
       reload takes it.
     - ``commit``, ``ctl_reset``, and a commit cut by ``ctl_rst_n`` on the
       netlists with their cell delays (``tests/resets/run.sh``)
   * - DR-14
     - ``acq_req`` falls two cycles after a lock record. Whether the fine
       record still comes, and whether a commit may change the unique word
       under the estimator, was undefined.
     - serious
     - A fall closes the open window. Complete windows finish their lock and
       fine records, and the engine counts as searching until they have.
     - ``fall``
   * - DR-15
     - One net drives every ``A_BIST_DIN`` bit of a macro, so March C- never
       writes unequal neighbours and a short between two data bits passes.
     - serious
     - Two nets per macro drive the even and the odd bits, and March C- runs
       again with alternating data.
     - ``mbist_fault``
   * - DR-16
     - W = 128, S = 8 and a burst with equal metrics at samples 1023 and 1024.
       Both pass a non-strict neighbour test, so one burst is found in two
       slots and counted in two frames, and lock comes after two bursts.
     - serious
     - A candidate must be above the sample before and at least the sample
       after. The vote selects history by elapsed frame periods across the
       frame edge.
     - ``edges``
   * - DR-17
     - S = 5 and a burst at slot 0, offset 0 arrives one sample early, at
       slot 4. Slots 3, 4 and 0 lie in three words, but only two were read.
     - serious
     - The prefetch reads a third word for the last slot when S is odd.
     - ``edges``

Hand-off review of release 1.0
-------------------------------

The release 1.0 package (integration notes, constraints, views and their
scripts, run records) was read as chip integration would take it, with the
port figures of a clean ``make signoff`` of the release. The findings and
what release 1.1 changed are below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or disposition
     - covered by
   * - HR-1
     - The mode SDCs source the sign-off helper from its installation path,
       and the views copied them as they are. A chip team's ``read_sdc``
       stops at that line and sets no port delay, and the helper's
       ``-reference_pin`` names an inner register chosen at read time.
     - serious
     - The hand-off SDCs, one for each mode and corner, carry the port
       delays as plain numbers and read no other file. A generator writes
       them from the signed-off database with its own parasitics.
     - ``make views`` (``tools/handoff_sdc.tcl``), the bare timing session
       of ``tools/handoff_check.sh`` in ``make signoff`` (run release-1.1b:
       9 SDCs pass)
   * - HR-2
     - The views and the ECO read the flow's extraction, made with 2 ohm
       on Via1 to Via4, 0.4 ohm on TopVia1 and 0.22 ohm on TopVia2, where
       the technology LEF gives 20, 4 and 2.2 ohm. Slow and fast differed
       only in the capacitance unit, so the views were optimistic on the
       long Metal5 nets.
     - serious
     - Each corner is extracted from the final database with the kit's
       rules and the LEF's cut resistances, scaled per corner. The ECO, the
       views and the clock and SRAM scripts read those files.
     - ``make parasitics`` (``tools/extract.tcl``),
       ``runs/parasitics_1_cut_resistance.rst``
   * - HR-3
     - The notes gave 2.160 ns at the slow corner as the ``clk`` mean that
       port budgets count from, while the views' port timing passed against
       1.925 ns. A chip balanced as the notes say clocks its neighbours
       0.235 ns later than any run checked.
     - serious
     - One mean for each clock and corner, taken with the chip's clock
       driver on the pin and the 5% derates, is used by the SDCs, the views
       and the notes. The views now carry the driver's transition, and the
       port timing of the views runs with the derates.
     - ``make port-timing``, ``runs/views_1_port_slack.rst``; run
       release-1.1b beside sign-off in ``runs/views_2_port_slack_tables.rst``
   * - HR-4
     - The slow view showed 664.5 fF on ``scan_out``, 480.5 fF on
       ``scan_in``, 342.6 fF on ``mbist_en`` and 135.8 fF on ``smp_i``. The
       chip's drivers and the block's last flops drove wires across the
       block.
     - serious
     - Each port's buffer or register is placed at its pin, and each scan
       chain starts and ends beside its pins. The interface specification
       states the pin loads that the chip can count on.
     - the port-cell and chain-end checks of ``tools/check_floorplan.tcl``,
       ``tools/pin_loads.py`` in ``make signoff`` (run release-1.1b: largest
       input 6.1 fF, output 7.7 fF at slow)
   * - HR-5
     - ``rst_n`` drops ``rec_valid``, ``mbist_done`` and ``mbist_fail`` at
       any phase of the neighbour's clock. A ``ctl_rst_n`` released while
       CLK_READY reads 0 loaded the reset values as the committed set, so a
       waiting ``acq_req`` started a search with the unique word at 0.
     - serious
     - The interface specification states what the chip must do while a
       reset drops an output. The committed set returns to its reset values
       only when both domains are in reset together, so every reload after
       ``rst_n`` delivers the last committed set.
     - ``clk_reset`` (the three reset orders), ``ctl_reset``, in the bench
       and on the synthesised and final netlists (sign-off ``gatesim``, run
       release-1.1b)
   * - HR-6
     - The chip could not size its trunks and TopVia2 landings, and the
       block takes 1.95% of the 2% at 1.25 times the virus power (1.88% in
       run release-1.1b).
     - minor
     - The integration notes give each tap's current at the virus power
       and at 1.25 times it, the landing that the drop analysis assumed,
       and the share that is left to the chip.
     - ``make tap-currents`` in ``make signoff`` (run release-1.1b)
   * - HR-7
     - The block had no spare cells, so any later fix needed new base
       layers.
     - minor for 1.0
     - Spare groups over every section, tied, fixed, named, outside repair
       and the scan chains.
     - the spare-cell check of ``tools/check_floorplan.tcl`` (run
       release-1.1b: 44 groups)
