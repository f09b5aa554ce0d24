signoff-7: release 1.5, both resets at once and the south port wires (run release-1.5)
=====================================================================================

Release 1.5 is the design at commit 7e61c61: the RTL of release 1.4 with
one change to the register file, laid out anew (run release-1.5, commit
ddc736d) with the south pins over the channel's rows and the output buffers
fixed after placement, and finished by the ECO of commit 7e61c61 (run
release-1.5b).

Both domains in reset
---------------------

After a commit and a ``rst_n`` of several cycles, a ``ctl_rst_n`` that fell
up to about 28 ns before the ``clk`` edge at which the ``clk`` domain left
reset left the last committed set active, although both domains had been
in reset together and the specification gives the register reset values.
``ctl_alive``, the level by which the ``clk`` domain takes a reload only
from a running ``ctl_clk`` domain, fell with the clocked reset, up to two
``ctl_clk`` edges after the pin, and reached the ``clk`` domain two edges
later. The reload request raised before the fall still carried the old set,
the ``clk`` domain took it, and CLK_READY already read 1 when the ``ctl_clk``
domain judged it after its reset, so the reset values were never loaded.

Commit b617f13 gives ``ctl_alive`` the reset of the pin's synchronizer, so
it falls at once with the pin. The register port and the commit and
snapshot launches use a clocked copy (``serving``) as before, and
``ctl_alive`` rises one edge after it, once any reload of the reset values
is made. Bench run ``ctl_reset`` now ends with a sweep (commit 62789f8):
after a commit of a set with THRESHOLD 0 and a ``rst_n`` of eight cycles,
``ctl_rst_n`` falls at 41 points from 40 ns before to 10 ns after that edge
in steps of 1.25 ns. A fall before the edge must give the reset values,
judged by the first window's lock record, and a later fall the committed
set; the point at the edge is not judged.

- release 1.4's register file (aaefc89): ``ctl_reset`` failed at the 21
  points from 1.25 to 26.25 ns before the edge (``ctl_rst_n fell 26.25 ns
  before the clk domain left reset: the search ran on the committed set,
  expected the register reset values``), bench 15 of 16
- commit b617f13: bench 16 of 16; with ``coverage`` and ``mutants``, the
  coverage passed and the mutants stayed at 25 of 30 and 18 of 20

The sweep tells the two sets apart by THRESHOLD alone, meets ``ctl_clk`` at
whatever phase each fall lands on, and does not sweep ``rst_n`` falling
just before the ``ctl_clk`` domain leaves reset.

South port wires
----------------

In run release-1.4 the 67 south pins spread over the whole 80 um channel
between the middle history macros, while the halos leave its rows 39 um
wide (x 1,862.40 to 1,901.76 um). The outer pins stood up to 16 um beside
the last site of the rows, and after placement the output buffers stood up
to 43 um from their pins. The repair that follows global route then
inserted buffers in the channel, and its legalization (up to 151 um of
displacement) moved ``rec_data[10]``'s buffer from 28 to 46 um from its pin.
That wire took 11.0 fF at slow, over the 10 fF of an output's own load.

Commit ddc736d places the south pins over the channel's rows, found by
query (``PPL-0067 Restrict pins [ acq_req rec_data[0] ... ] to region
1862.40u-1901.76u at the BOTTOM edge``), and fixes every output buffer once
placement is legalized (``Output buffers: 116 fixed, the farthest 32.2 um
from its pin``). The ECO releases an output buffer that it resizes for its
own legalization and fixes it again; none was resized in this run (``193 new
or resized cells, 0 of them fixed before``). Commit 945dff5 holds every port
cell within 40 um of its pin in the floorplan check (``FLOORPLAN CHECK
FAILED: 5 problems`` on run release-1.4's placed database, ``FLOORPLAN
CHECK PASSED`` on this run's).

On the routed database before the ECO the largest output wire in the slow
SPEF was 5.32 fF (``rec_data[62]``), against 11.03 fF for ``rec_data[10]``
in run release-1.4.

Run release-1.5 (commit ddc736d)
--------------------------------

``SIGNOFF_RECORD=1 make signoff`` in a fresh clone with an empty build
folder on 12 threads, 21:41 to 00:53. In its own timing the second ECO
round ended func and mbist setup at +0.063 ns and hold at +0.120 ns.
Sign-off printed ``SIGNOFF FAIL griffon_bre (not signed off): 27 passed;
failed: clocks; open: mutants``, and the project's scripts ``signoff: 17
passed, 1 failed`` (sign-off's own run). Every other script passed: ``PIN
LOADS PASS`` with the largest output at 5.3 fF (``rec_data[62]``) and the
largest input at 6.0 fF (``rec_ready``) at slow, ``WIDE SPACING PASS``,
the commit cut (40 offsets) and the snapshot cut (61 offsets), the
floorplan check, the scan shift, the memory BIST and the hand-off SDCs.

::

   FAIL  clocks       21 of 24 items passed, 451 s
           fail slew/func/typ_1p20V_25C: 154.77 ps (at most 150), branches[0].branch/derotator.partial_sum_i[10]$_DFF_P_/CLK; 1 of 9246 pins over

Clock tree synthesis had left 43 registers on nets that also drive leaf
buffers. One of them, branch 0's ``derotator.partial_sum_i[10]``, hung on
``clknet_8_17__leaf_clk_regs`` 336 um from its ``sg13g2_buf_16``, whose
145 fF of wire gave it 186 ps at slow and 155 ps at typical. The other 42
had at most 104 ps at slow. Commit 7e61c61 makes the ECO move a register
whose clock pin is over 120 ps at slow to the nearest leaf buffer that the
same net drives (here ``clknet_leaf_38_clk_regs``, 69.5 um away). The
register had 2.29 ns of setup and 0.17 ns of hold slack at its worst
corner, so the later clock of one leaf buffer costs it nothing that counts.

Run release-1.5b (commit 7e61c61)
---------------------------------

The two ECO rounds were made again on run release-1.5's routed database
with the ECO of commit 7e61c61, and ``tools/checks.sh signoff`` followed at
that commit (``SIGNOFF_RECORD=1 make signoff`` in a copy of run
release-1.5's checkout whose flow stages before the ECO were up to date),
00:59 to 02:47, on 12 threads. The first round printed ``Clock pin of
branches\[0\].branch/derotator.partial_sum_i\[10\]$_DFF_P_ moved from
clknet_8_17__leaf_clk_regs to clknet_leaf_38_clk_regs, 69.5 um away``.
Sign-off printed ``SIGNOFF FAIL griffon_bre (not signed off): 27 passed;
failed: electrical; open: mutants``, and the project's scripts
``signoff: 17 passed, 1 failed`` (sign-off's own run). Every other
script passed, with the same pin loads as run release-1.5.

::

   FAIL  electrical   19 of 28 items passed, 236 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_38_clk_regs/X 9 (at most 8)

The same line stands for every mode and corner. The leaf buffer already
drove eight pins, and the ECO took the nearest leaf buffer without looking
at its load. The clocks check passed, with 81.6 ps as the largest
clock-pin slew at typical. ``signoff/pending`` lists the fanout with its
figure, and ``signoff run --only lock,electrical`` on the same database then
printed ``open: electrical``. Choosing the nearest leaf buffer that drives
fewer than eight pins is the next change; it was not made in this session,
since another two ECO rounds with the checks after them take about 1 h 45 min
here.

.. list-table::
   :header-rows: 1

   * - figure
     - run release-1.4
     - run release-1.5
     - run release-1.5b
   * - setup, slow corner, func and mbist / shift
     - +0.051 ns / +0.577 ns
     - +0.063 ns / +0.228 ns
     - +0.063 ns / +0.228 ns
   * - hold, fast corner
     - +0.062 ns
     - +0.099 ns
     - +0.099 ns
   * - largest clock-pin slew, typical (limit 150 ps)
     - not read
     - 154.77 ps
     - 81.57 ps
   * - largest fanout (limit 8)
     - within the limit
     - within the limit
     - 9
   * - pin loads at slow, largest input / output
     - 7.7 fF / 11.0 fF (``rec_data[10]``)
     - 6.0 fF / 5.3 fF (``rec_data[62]``)
     - 6.0 fF / 5.3 fF (``rec_data[62]``)
   * - port buffers from their pins, largest, after placement
     - 42.9 um
     - 32.2 um
     - 32.2 um
   * - power, power virus (clock)
     - 147.0 mW (52.2 mW)
     - 146.2 mW (51.5 mW)
     - 146.1 mW (51.5 mW)
   * - static drop VDD / VSS
     - 1.510% / 1.395%
     - 1.475% / 1.394%
     - 1.475% / 1.394%
   * - ``clk`` skew, slow / fast
     - 0.395 / 0.190 ns
     - 0.483 / 0.215 ns
     - 0.483 / 0.215 ns
   * - ``clk`` insertion delay max, slow / fast
     - 2.318 / 1.044 ns
     - 2.545 / 1.150 ns
     - 2.545 / 1.150 ns
   * - port registers from the mean, slow / fast
     - 0.150 / 0.076 ns
     - 0.193 / 0.098 ns
     - 0.136 / 0.070 ns
   * - SRAM input hold, slow / fast
     - +0.252 / +0.062 ns
     - +0.315 / +0.099 ns
     - +0.315 / +0.099 ns
   * - SRAM read paths, slow
     - +0.053 ns or more
     - +0.063 ns or more
     - +0.063 ns or more
   * - Mn.e markers (``tools/wide_spacing.py``)
     - 0
     - 0
     - 0

The bench of commit 62789f8 (with the sweep in ``ctl_reset``) also ran on
run release-1.5's synthesised and final netlists: ``signoff run --only
lock,design,bench,gatesim`` printed bench 16 of 16 and gatesim 24 of 24.
Run release-1.5b's own sign-off ran the same bench, at commit 7e61c61.
