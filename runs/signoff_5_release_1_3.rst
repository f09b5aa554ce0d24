signoff-5: release 1.3, the snapshot's held copy (runs release-1.3 and release-1.3b)
====================================================================================

Release 1.3 changes the RTL of release 1.2 in one place, the ``clk`` side
of the snapshot crossing, and was laid out anew.

The fault
---------

The held copy in ``rtl/bre_clk_config.sv`` (the ``clk`` domain's copy of
registers 0x10 to 0x15, no reset) loaded under ``snap_capture`` from the
status counters, the search number, ``idle``, ``pending`` and the BIST
results, all cleared by the ``clk`` reset as the pin falls, while
``snap_capture`` came from ``settle`` and the request's synchronizer on the
same reset by another path. A ``rst_n`` fall just before a capture edge
could load some fields cleared and others not while the acknowledge still
rose, and the ``ctl_clk`` domain took that copy.

The mend (commit 190e2a4): the held copy loads only from registers on the
clocked reset, which asserts at the second ``clk`` edge after the pin
falls. The five counters take it; search control keeps copies of ``idle``
and the search number, the BIST controller copies of its done and fail
results (``macro_fail``, read only through the snapshot, moves to it), and
the ``clk`` configuration a copy of ``pending``. The snapshot request's
synchronizer and a settle shift register of its own take it too. The reset
synchronizer gives ``early_rst_n`` (its register ``second_seen``), which
blocks a capture from the first edge after the fall, when a source can
first load a value that the reset is clearing. This relies on the reset
reaching every source's inputs through the reset tree after it reaches
``second_seen``, which samples the synchronizer's output directly; no
timing check covers that order.

The test
--------

``tests/resets/run.sh snapshot`` simulates a netlist in Icarus with its
slow-corner cell delays (SDF from OpenSTA with the given parasitics; wire
delays, conditional arcs and timing checks left out). For each offset it
commits W 128, S 4 and THRESHOLD 0, makes one search of 832 cycles with
full-scale random samples, waits until ENGINE reads the engine drained,
makes 62 short searches, and reads registers 0x10 to 0x15 with the engine
idle: ENGINE 0000003f, LOCKS 5, FINES 5, the rest 0 in every trial below.
It then drops ``rst_n`` the offset before the ``clk`` pin edge at which the
snapshot request's synchronizer output is 1 and the acknowledge 0, and
requires the six registers read twice during the reset to be the state
before it or all 0.

On the design before the mend:

- the netlist after clock tree synthesis of run release-1.2 (commit db461fc,
  whose RTL equals that of 758c7e8) with parasitics estimated from placement
  (``tests/resets/cts_netlist.tcl``), offsets 0.55, 0.60 and 0.65 ns:
  ``SNAPSHOT CUT FAIL``.

  ::

     ERROR: trial 0, rst_n 0.550 ns before the edge: reads during the reset give ENGINE 0000003f, LOCKS 00000001, FINES 00000005, FINE_BUSY 00000000, LOCK_DROPS 00000000, FINE_DROPS 00000000, a mix of the state before (...) and the cleared one
     ERROR: trial 0, rst_n 0.600 ns before the edge: reads during the reset give ENGINE 0000003f, LOCKS 00000000, FINES 00000005, ...

  At 0.65 ns the reads held the state before the reset.
- the final netlist of run release-1.2b with its slow parasitics: no offset
  showed the fault, neither 0 to 3.05 ns by 0.05 ns (62 trials in four
  simulations, 73 minutes) nor 1.30 to 1.65 ns by 0.01 ns (36 trials; the
  sweep was stopped before 1.66 to 1.70 ns). OpenSTA on that netlist puts
  the clear of ``locks[0]`` 0.11 ns ahead of the settle count's
  and 0.27 ns ahead of ``search_num[0]``'s (3.19, 3.30 and 3.46 ns after the
  pin at slow), so a window about 1.4 to 1.6 ns before the edge was
  expected; the simulation, which leaves out wire delays, did not find it.
- the synthesised netlists, which have no reset tree, are not used: there
  the fine estimator of this bench made no record in Icarus and the engine
  did not drain within 100 ENGINE reads, on the netlists of both designs
  (not traced; sign-off's gatesim runs the bench on them and passes).

On the design after the mend:

- the netlist after clock tree synthesis of run release-1.3 with placement
  parasitics: the state before the reset at 0.55, 0.60 and 0.65 ns
  (``SNAPSHOT CUT PASS``, three simulations) and at 15 offsets of 0.4 to
  3.0 ns by 0.1 ns (a sweep of 31 offsets in eight simulations, of which
  four were stopped to free the machine; the other 15 kept the state)
- the final netlist of run release-1.3b with its slow parasitics, in
  ``make signoff``'s checks: the state before the reset at all 61 offsets
  from 0 to 3 ns (``61 trials``, ``SNAPSHOT CUT PASS``, six simulations)

Bench and mutants
-----------------

The control draw of the mutant check found a survivor in the new code:
``mbist.result_clear``'s ``state == DONE`` inverted (draw number 91), which
clears the copies of ``mbist_done`` and ``mbist_fail`` one cycle late, or
not at all when ``mbist_en`` is low in one cycle only and a new test
starts. Run ``mbist`` of the bench now drops ``mbist_en`` for one cycle
after a complete test and requires both outputs and ENGINE bits 10, 11 and
25:16 to read 0 while the new test runs, then 1 at its end (commit
41fd3f9). On the RTL with that mutant it failed (``index 10 reads
00000401, expected 00000000 under mask 03ff0c00``); on the design the
control draw caught 18 of 20. The draw over all modules caught 25 of 30, as
in release 1.2, with the same survivors (numbers 4, 6, 12, 21 and 30).

Run release-1.3 (commit 190e2a4)
--------------------------------

``SIGNOFF_RECORD=1 make signoff`` in a fresh clone with an empty build
folder on 12 threads, 12:24 to 14:46. Global route read -0.195 ns setup
and -0.058 ns hold in the flow's SDC (release-1.2: -0.271 and -0.046). The
project's scripts ended with ``signoff: 14 passed, 1 failed``. Sign-off's
own run printed ``SIGNOFF FAIL griffon_bre (not signed off): 27 passed;
failed: slack; open: mutants``:

::

   fail recovery/shift/slow_1p08V_125C: -1.1157 ns (at least 0), rst_n to branches[4].branch/slot_peak.first_test$_DFF_PN0_/RESET_B; 93 of 1416 endpoints miss, by 53.92 ns in all

In the shift mode ``test_mode`` is 1 and ``rst_n`` reaches every reset pin
through the test bypass, bounded to one clock period from the pin. The
path ran from the bypass's ``nand2_2`` driving 171 fF through two levels of
``buf_1`` fanout buffers with 0.7 to 0.9 ns slews. The ECO's setup repair
held ``test_mode`` and ``scan_en`` at 0, so neither round timed those
paths. Commit 35ad974 adds a second setup repair with ``test_mode`` and
``scan_en`` at 1 and ``mbist_en`` at 0, as the shift mode holds them.

Run release-1.3b (ECO of commit 35ad974)
----------------------------------------

In the clone of run release-1.3, brought to commit fe1a51a (flow inputs
those of 190e2a4 with the ECO script of 35ad974), the two ECO rounds of
``make signoff`` ran again on run release-1.3's routed database: ``make
eco`` (15:03 to 15:27) and ``make eco FLOW_VARIANT=base_eco`` (15:27 to
15:42). In the first round the shift-mode repair found 99 endpoints at
-1.659 ns in its own timing and ended them at +0.051 ns by resizing five
cells, adding one buffer and swapping one pin pair; the second round found
none. The clone was then brought to commit 1dbb73d (the reset cuts in the
background) and ``FLOW_VARIANT=base_eco_eco SIGNOFF_RECORD=1
tools/checks.sh signoff`` ran from 15:42, the step that ``make signoff``
ends with.

It ended at 17:08 with ``signoff: 15 passed, 1 failed``. Sign-off's own run
printed ``SIGNOFF OPEN griffon_bre (not signed off): 28 passed; open:
mutants`` (``drc`` with the kit's extra rules in 2,810 s, on a loaded
machine); shift recovery now reads +0.391 ns at slow. The failed step was
``tests/mbist/run.sh``: its fault-free run counted ``2 BIST ends and 1
status lines``, because run ``mbist`` of the bench now makes a second test
(the one-cycle fall of ``mbist_en``) and printed no status line for it. The
bench now prints it; the script run again on this netlist with that bench
(17:18 to 17:37) printed ``MBIST PASS`` for all 11 runs. The commit cut
took the new set at all 40 offsets and the snapshot cut passed (above).

.. list-table::
   :header-rows: 1

   * - figure
     - run release-1.2b (1.2)
     - run release-1.3b
   * - setup, slow corner, func and mbist / shift
     - +0.063 ns / passed
     - +0.064 ns / +0.391 ns
   * - hold, fast corner
     - +0.079 ns
     - +0.117 ns
   * - synthesised cells, placed cells
     - 64,449, 83,385
     - 64,545, 83,507
   * - cell area, utilization
     - 1.333 mm2, 60.7%
     - 1.335 mm2, 60.8%
   * - power, power virus (clock)
     - 146.9 mW (52.2 mW)
     - 147.1 mW (52.2 mW)
   * - static drop VDD / VSS
     - 1.515% / 1.426%
     - 1.512% (18.1 mV) / 1.401%
   * - ``clk`` insertion delay max, slow / fast
     - 2.671 / 1.258 ns
     - 2.400 / 1.092 ns
   * - ``clk`` skew, slow / fast
     - 0.579 / 0.314 ns
     - 0.499 / 0.235 ns
   * - port registers from the mean, slow / fast
     - 0.277 / 0.154 ns
     - 0.177 / 0.094 ns
   * - SRAM input hold, slow / fast
     - +0.279 / +0.079 ns
     - +0.335 / +0.121 ns
   * - SRAM read paths, slow
     - +0.083 ns or more
     - +0.064 ns or more
   * - pin loads, largest input / output at slow
     - 7.8 fF / 8.7 fF
     - 9.2 fF (``rec_ready``) / 9.6 fF (``rec_data[11]``)
   * - mutants, all / control
     - 83.3% / 90%
     - 83.3% / 90%

A CI rehearsal (clean clone, empty HOME, ``CI=true``) of commit 1dbb73d
printed ``ci: 5 passed, 0 failed`` beside these checks.

Not run
-------

``signoff run --release`` was not run: it allows nothing open, and the
mutant miss is. A clean ``make signoff`` of the landed commit was not
repeated: run release-1.3b's placement and routing are those of run
release-1.3 (commit 190e2a4), whose flow inputs before the ECO equal those
of the landed commit.
