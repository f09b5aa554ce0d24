mbist-1: memory BIST of every macro on the final netlist
========================================================

The BIST controller runs March C- on all ten macros in parallel, and the
capture register beside each macro keeps a sticky compare fail bit. At the
end of a test ``mbist_done`` rises, ``mbist_fail`` is the OR of the ten bits,
and the ENGINE register shows each bit on its own (bits 16 to 21 for the
buffers of branches 0 to 5, bits 22 to 25 for history macros 0 to 3). We ran
the testbench on the routed netlist of run base_eco, once with fault-free
macros and once with a fault planted in each macro in turn, to show that
every macro is tested and reports on its own bit and on no other.

What was run
------------

- Netlist: ``build/flow/results/ihp-sg13g2/griffon_bre/base_eco/6_final.v``
  of the release build folder (the ECO netlist, md5
  ``27ceabd1dc6649f2f0bd75cf7c821d12``).
- Testbench: ``tb/griffon_bre_tb.sv`` of f6e7bee with the status note added
  to its ``mbist`` and ``mbist_fault`` runs, and the project's SRAM model
  in ``tb/models``, which plants the fault.
- Cells: the kit's standard-cell Verilog, with its timing checks dropped
  and 10 ps on every flop output, simulated by Verilator 5.046 without
  delays otherwise.
- Command: ``tests/mbist/run.sh NETLIST /var/cache/griffon-bre/mbist/base_eco``
  with the run list ``tests/mbist/runs.txt``, three runs at a time.

The fault-free run is the bench's ``mbist`` run. It raises ``mbist_en``
during a search with records in flight, aborts one test, runs a complete
one, and then checks a new search against the model. Each fault run is the
bench's ``mbist_fault`` run, which runs two complete tests after power-up.
After every test the bench checks ``mbist_fail`` at the pin, reads ENGINE
and fails unless bits 10 and 11 are set and bits 25 to 16 equal the run's
``+fault_mask`` exactly. The script then checks the printed status again,
and that exactly one macro took the planted fault.

Results
-------

The fail bits are ENGINE bits 25 to 16, printed with history macro 3 on
the left and the buffer of branch 0 on the right. Both tests of a fault run
gave the same bits. A test takes 5,134 cycles from the rise of ``mbist_en``
to ``mbist_done`` in every run.

.. list-table::
   :header-rows: 1

   * - run
     - planted fault
     - ``mbist_fail``
     - fail bits
     - cycles
     - result
   * - clean
     - none
     - 0
     - 0000000000
     - 9,501
     - pass
   * - buffer0
     - branch 0 buffer, bit 0 stuck at 1, word 0
     - 1
     - 0000000001
     - 10,536
     - pass
   * - buffer1
     - branch 1 buffer, bit 47 stuck at 0, word 255
     - 1
     - 0000000010
     - 10,536
     - pass
   * - buffer2
     - branch 2 buffer, bits 23 and 24 shorted, every word
     - 1
     - 0000000100
     - 10,536
     - pass
   * - buffer3
     - branch 3 buffer, bit 24 stuck at 1, word 128
     - 1
     - 0000001000
     - 10,536
     - pass
   * - buffer4
     - branch 4 buffer, bit 46 stuck at 0, word 1
     - 1
     - 0000010000
     - 10,536
     - pass
   * - buffer5
     - branch 5 buffer, bits 46 and 47 shorted, word 200
     - 1
     - 0000100000
     - 10,536
     - pass
   * - history0
     - history macro 0, bit 63 stuck at 0, word 255
     - 1
     - 0001000000
     - 10,536
     - pass
   * - history1
     - history macro 1, bits 31 and 32 shorted, word 0
     - 1
     - 0010000000
     - 10,536
     - pass
   * - history2
     - history macro 2, bit 0 stuck at 1, word 77
     - 1
     - 0100000000
     - 10,536
     - pass
   * - history3
     - history macro 3, bit 32 stuck at 0, every word
     - 1
     - 1000000000
     - 10,536
     - pass

The script ended with ``MBIST PASS``. Lines from its output::

    clean      mbist_fail 0   fail bits 0000000000 expected 0000000000  BIST 5134 cycles  run 9501 cycles  114 s  PASS
    buffer3    mbist_fail 1   fail bits 0000001000 expected 0000001000  BIST 5134 cycles  run 10536 cycles  75 s  PASS
    history1   mbist_fail 1   fail bits 0010000000 expected 0010000000  BIST 5134 cycles  run 10536 cycles  77 s  PASS

The build of the bench on the netlist takes about 13 minutes, and each run
53 to 114 s on one thread. The whole script took 17 min 24 s, and 5 min
40 s when it kept its build for a second pass.

Bad inputs
----------

The script was run on three inputs that it must reject, and each ended with
``MBIST FAIL`` and exit 1:

- ``tests/cases/mbist_wrong_macro_bit.txt``, a fault in the buffer of
  branch 3 with the bit of branch 4 expected, on the same netlist.
  ``buffer3 mbist_fail 1 fail bits 0000001000 expected 0000010000 ... FAIL
  (ERROR at 38583.1 ns, cycle 5285: ENGINE reads 00080c00, fail bits
  0000001000, expected 0000010000)``.
- A scratch copy of the netlist in which the D input of the fail flop of
  branch 3 (``branches[3].branch/buffer.capture.bist_fail$_DFFE_PN0P_``) is
  tied to 0, with the runs buffer3 and buffer4. ``buffer3 mbist_fail 0 fail
  bits 0000000000 expected 0000001000 ... FAIL (ERROR at 37942.8 ns, cycle
  5197: mbist_fail stays low with a planted fault)``, while buffer4 passed.
- A netlist path that does not exist, which gave ``no netlist
  /nonexistent/6_final.v``.

Run release
-----------

In run release (``signoff_2_closing.rst``) the list ran as the ``mbist``
step of ``tools/checks.sh signoff`` on the final netlist (md5
``84db91f047f5d70d040884de6de717de``, the same file as the one that the
interrupted run of commit f6e7bee had written). Every run passed with the
same bits as above:

::

   clean      mbist_fail 0   fail bits 0000000000 expected 0000000000  BIST 5134 cycles  run 9501 cycles  146 s  PASS
   buffer0    mbist_fail 1   fail bits 0000000001 expected 0000000001  BIST 5134 cycles  run 10536 cycles  130 s  PASS
   buffer1    mbist_fail 1   fail bits 0000000010 expected 0000000010  BIST 5134 cycles  run 10536 cycles  133 s  PASS
   buffer2    mbist_fail 1   fail bits 0000000100 expected 0000000100  BIST 5134 cycles  run 10536 cycles  108 s  PASS
   buffer3    mbist_fail 1   fail bits 0000001000 expected 0000001000  BIST 5134 cycles  run 10536 cycles  108 s  PASS
   buffer4    mbist_fail 1   fail bits 0000010000 expected 0000010000  BIST 5134 cycles  run 10536 cycles  107 s  PASS
   buffer5    mbist_fail 1   fail bits 0000100000 expected 0000100000  BIST 5134 cycles  run 10536 cycles  105 s  PASS
   history0   mbist_fail 1   fail bits 0001000000 expected 0001000000  BIST 5134 cycles  run 10536 cycles  105 s  PASS
   history1   mbist_fail 1   fail bits 0010000000 expected 0010000000  BIST 5134 cycles  run 10536 cycles  104 s  PASS
   history2   mbist_fail 1   fail bits 0100000000 expected 0100000000  BIST 5134 cycles  run 10536 cycles  137 s  PASS
   history3   mbist_fail 1   fail bits 1000000000 expected 1000000000  BIST 5134 cycles  run 10536 cycles  139 s  PASS
   MBIST PASS

The runs took 104 to 146 s each, while other runs of the machine went on beside them.

Place in CI
-----------

The sweep stays in ``tests/mbist/run.sh`` and is not in the bench's run
list in ``design.json``. That list already holds twelve runs, the most that
sign-off takes. Time would not have stopped it, because an ``mbist_fault``
run takes 0.26 s on the RTL and the twelve runs take 2.7 s together. The
``mbist_fault`` run with two faults at once (buffer of branch 2 and history
macro 1) stays in that list, so sign-off's gatesim runs it on every netlist.

Not checked
-----------

- One fault per macro, at one bit and word. The fault coverage of March C-
  over other bits, words and fault types was not measured here.
- Timing. The cells have no delays, and the timing of the BIST paths is left
  to sign-off's ``mbist`` mode.
- The macros are the project's functional model, not the kit's behavioural
  model, which cannot hold a planted fault.
- One start from a zero state. Random starts were not run, nor was the
  views netlist (``build/views/griffon_bre.v``).
- Faults seen by the functional port, and two faulty macros in one test,
  were not part of this sweep.
