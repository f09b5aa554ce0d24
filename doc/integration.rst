Griffon-BRE integration notes
=============================

Griffon-BRE is one flat hard block, ``griffon_bre``, in IHP SG13G2. It is a
strip of 3,764.16 x 960.12 um that sits between the channelizer (north) and
the burst demodulator (south) in the mesh receive chain. Samples enter at
the middle of the north edge, records leave at the middle of the south edge,
and the register port, the resets and the test pins sit on the west edge.
The behaviour at the ports is specified in the interface note (Griffon-BRE
interface). These notes give what the chip needs to place, feed, clock and
time the block.

The block is signed off. Run release was made by ``make signoff`` from a
clean checkout of commit 0d0f130, and its release sign-off
(``signoff run --release``) passes with nothing open. Its views are the ones
described here, and every figure in these notes is from run release. The
figures stand in two tables, the one below and the port timing under "Port
budgets and timing", and the text derives only a few numbers from them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run release
     - read from
   * - outline (die)
     - 3,764.16 x 960.12 um, 3.614 mm2
     - abstract, sign-off ``placement``
   * - core
     - (10.08, 11.34) to (3,754.08, 948.78) um, 3,744 x 937.44 um
     - abstract and floorplan
   * - cells, cell area, utilization
     - 81,435 placed cells, 1.308 mm2, 60.0% of the core
     - sign-off ``placement``
   * - worst setup slack, slow corner, every mode
     - +0.049 ns (``func`` and ``mbist``, from ``A_DOUT[47]`` of branch 2's
       buffer to its capture register)
     - sign-off ``slack``
   * - worst hold slack, every corner and mode
     - +0.022 ns (fast corner, from the fine estimator's read stage to a
       scan input of the fine record queue)
     - sign-off ``slack``
   * - power on the power virus, typical corner (1.2 V, 25 C)
     - 143.9 mW, of which 50.2 mW clock and 12.7 mW SRAM macros
     - sign-off ``power``, bench run ``workload``
   * - static IR drop, VDD, at the virus power
     - 1.5625% (18.8 mV) at (3,116.4, 559.9) um, limit 1.6% (19.2 mV)
     - sign-off ``ir``
   * - static IR drop, VSS, at the virus power
     - 1.397% (16.8 mV) at (2,928.2, 767.7) um, limit 1.6%
     - sign-off ``ir``
   * - ``clk`` insertion delay, slow and fast
     - 1.858 to 2.257 ns, and 0.866 to 1.070 ns, over 8,656 registers
     - ``make clock``
   * - ``clk`` skew, slow and fast, SRAM clock pins included
     - 0.400 ns and 0.204 ns (limit 0.6 ns)
     - ``make clock``
   * - ``clk`` mean arrival over all registers, slow and fast
     - 2.107 ns and 0.968 ns
     - ``make clock``
   * - ``clk`` mean arrival that the port budgets count from, slow, typical and fast
     - 2.160, 1.378 and 0.943 ns
     - sign-off ``clocks``
   * - ``clk`` port registers from that mean, slow
     - 0.128 ns at most (a capture register of history memory 2)
     - sign-off ``clocks``
   * - ``ctl_clk`` insertion delay, slow and fast
     - 0.657 to 0.689 ns, and 0.286 to 0.322 ns
     - ``make clock``
   * - ``ctl_clk`` mean arrival that the port budgets count from, slow, typical and fast
     - 0.692, 0.441 and 0.298 ns
     - sign-off ``clocks``
   * - scan chains
     - 16, of 578, 577 (chains 1 to 14) and 483 (chain 15) flops
     - ``tests/scan/run.sh``
   * - memory BIST
     - ``mbist_done`` 5,134 cycles after ``mbist_en``
     - bench run ``mbist``
   * - lock record latency
     - 14 cycles
     - bench run ``workload``
   * - slew and capacitance, slow corner
     - none over the limits, worst slew 0.504 ns against 0.595 ns (at
       ``A_BIST_ADDR[3]`` of branch 3's buffer)
     - sign-off ``electrical``

Outline and pins
----------------

The abstract is 3,764.16 x 960.12 um with its origin at the lower left
corner. Cells and macros lie in the core. The six sample buffers stand as
columns, one in each branch section, and the four history memories lie in a
row along the south edge.

Signal pins reach 0.72 um into the block and are 0.2 um wide, on Metal2 on
the north and south edges and on Metal3 on the west edge. ``clk`` is a
0.3 x 1.0 um pin on Metal4 at the middle of the north edge, at
x = 1,882.08 um. The samples lie just west of it. The 67 record and request
pins lie in the channel between the two middle history memories. No pin is
on the east edge.

The table below is generated from the abstract of run release by
``python3 tools/port_table.py build/views/griffon_bre.lef
doc/integration_ports.rst``. Positions are the centres of the pin shapes.

.. include:: integration_ports.rst

Supply
------

The block has one supply, VDD and VSS at 1.2 V. Its supply pins are the
TopMetal1 straps, which run north-south over the whole height. Each net has
79 straps, 2.2 um wide at a pitch of 47.05 um, and each VSS strap lies
4.4 um east of its VDD strap. Below them the grid has Metal5 straps running east-west
(1.4 um, a pair every 12 rows), Metal5 stripes over the SRAM macros and the
Metal1 followpins. TopMetal1 carries no signal.

The chip's TopMetal2 trunks feed each rail at five taps, at 10, 30, 50, 70
and 90% of the length. Sign-off takes each tap as an ideal source on the
strap named below, at half the height (y = 480.06 um), and no other feed.

.. list-table::
   :header-rows: 1

   * - tap
     - share of the length
     - VDD strap centre x (um)
     - VSS strap centre x (um)
     - y (um)
   * - 1
     - 10%
     - 374.22
     - 378.62
     - 480.06
   * - 2
     - 30%
     - 1,127.02
     - 1,131.42
     - 480.06
   * - 3
     - 50%
     - 1,879.82
     - 1,884.22
     - 480.06
   * - 4
     - 70%
     - 2,632.62
     - 2,637.02
     - 480.06
   * - 5
     - 90%
     - 3,385.42
     - 3,389.82
     - 480.06

The coordinates are the sources in the sign-off configuration, and each one
lies on the centre line of a strap of its net in the abstract. The chip
joins each trunk to its strap by TopVia2 cuts landed on the strap at the
tap. One column of 0.9 um cuts fits the 2.2 um strap with its 0.5 um
enclosure. TopMetal2 is free over the whole block, so the trunks may cross
it. A landing away from y = 480.06 um, or one that joins more straps, changes
the drop inside the block, and we have not analysed such a feed. To repeat
the analysis for the chip's own landings, they replace the power sources in
the sign-off configuration.

At the virus power each rail carries about 120 mA (143.9 mW at 1.2 V), on
average a fifth of it through each tap. The split between the taps was not
measured.

IR share
~~~~~~~~

The specification allows 2% per rail at 1.25 times the virus power, and the
block was signed off against all of it, as 1.6% at the virus power measured
from ideal sources at its taps. The drop in the chip's trunks and TopVia2
landings up to the taps adds to the block's drop and is the chip's to
budget. At 1.25 times the virus power the block's own drop is 1.95% on VDD
(23.4 mV) and 1.75% on VSS (21.0 mV). If the chip holds each rail to 2% from
its pads, 0.6 mV is left on VDD for the trunks. The chip must then budget
the trunks from a larger allowance, or the block's share must be cut, which
needs a change to the block's grid.

Layers
------

.. list-table::
   :header-rows: 1

   * - layer
     - inside the block
     - over the block for the chip
   * - Metal1
     - cells and followpins
     - blocked
   * - Metal2 to Metal4
     - signals, SRAM macros, signal pins
     - blocked
   * - Metal5
     - signals and the east-west supply straps, the only signal layer over
       the macros
     - blocked
   * - TopMetal1
     - supply straps only, which are the supply pins
     - blocked, except the landing on the straps
   * - TopMetal2
     - unused
     - free

The abstract obstructs Metal1 to TopMetal1 from x = 0 to 3,754.08 um over the
whole height. The 10.08 um at the east end carries no shape on any layer.

Clocks
------

``clk`` (137 MHz) enters on Metal4 at the middle of the north edge and
``ctl_clk`` (50 MHz, asynchronous to ``clk``) on Metal3 on the west edge at
y = 916.02 um. The ``clk`` tree has 2,075 buffers in 9 to 15 levels and
reaches 8,666 sinks. The ten SRAM clock pins are among them. All ten arrive
on the early side of the register mean at slow, and nine at fast, where the
clock pin of branch 0's buffer arrives at the mean (0.968 ns). The insertion
delay, skew and mean arrivals are in the figures. The specification allows
3.0 ns of insertion delay and 0.6 ns of skew at every corner.

The port budgets count from the mean clock arrival at the block's registers,
because the chip balances the neighbours' clocks to it. The chip therefore
brings the clock of each neighbour that exchanges data with the block to
its registers at the block's clock pin arrival plus that mean, and the
registers on the block's port paths lie close to it. A top timed from the
views counts from the means written beside them, which are lower than
sign-off's means in the figures (see "Port budgets and timing"). The ``make clock`` means, over all registers and midway
between early and late, differ from sign-off's by a few tens of
picoseconds.

The Liberty views also carry clock tree path arcs on ``clk``, from 1.680 to
2.149 ns at slow and from 0.776 to 1.004 ns at fast.

Port budgets and timing
-----------------------

The budgets are those of the mode SDCs. Every mode adds 0.22 ns setup and
0.05 ns hold uncertainty, 5% early and late derates on cells and nets, an
``sg13g2_buf_4`` driving every input and 10 fF on every output.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func`` and ``mbist``, max / min (ns)
     - ``shift``, max / min (ns)
   * - ``smp_i``, ``smp_q``, ``acq_req``, ``rec_ready``, ``mbist_en``
     - ``clk``
     - input 2.9 / 0.0
     - input 12.0 / 0.0
   * - ``rec_valid``, ``rec_data``, ``mbist_done``, ``mbist_fail``
     - ``clk``
     - output 3.3 / 0.0
     - output 12.0 / 0.0
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - ``ctl_clk``
     - input 11.0 / 0.0
     - input 12.0 / 0.0
   * - ``cfg_ack``, ``cfg_rdata``
     - ``ctl_clk``
     - output 11.0 / 0.0
     - output 12.0 / 0.0
   * - ``test_mode``, ``scan_en``, ``scan_in[14:0]``; ``scan_out[14:0]``
     - ``clk``
     - input 2.9 / 0.0; output 3.3 / 0.0
     - 12.0 / 0.0
   * - ``scan_in[15]``; ``scan_out[15]``
     - ``ctl_clk``
     - input 2.9 / 0.0; output 3.3 / 0.0
     - 12.0 / 0.0
   * - ``rst_n``, ``ctl_rst_n``
     - asynchronous
     - at most 7.299 ns to the reset synchronizer and its test bypass, no hold
     - the same

The periods are 7.299 ns (``clk``) and 20 ns (``ctl_clk``) in ``func`` and
``mbist``, and 40 ns for both in ``shift``. Paths between the two clocks are
held to 7.299 ns. Case analysis holds ``test_mode``, ``scan_en`` and
``mbist_en`` in every mode (0, 0, 0 in ``func``; 1, 1, 0 in ``shift``; 0, 0,
1 in ``mbist``), so sign-off times none of their changes. Their budgets hold
in the flow's SDC, which leaves them free, and the views carry their arcs.

The table below is the port timing of the Liberty views of run release,
read as a chip top reads them by ``make port-timing PORT_TIMING_CORNER=slow``
and ``fast`` (``tools/port_timing.tcl``). The script writes a top of one
``griffon_bre`` instance, reads the platform's technology and cell LEF, the
abstract and one corner's Liberty view, links, creates the clocks at the top
and reads every arc of the view. Each row is the worst bit of its bus. The
arcs are setup and hold for inputs, and the largest and smallest
clock-to-output for outputs, all from the block's clock pin. The margins
count from the mean arrivals that ``make views`` writes beside each view,
with the SDC's uncertainty taken off and no derate. Those means are 1.925 ns
(``clk``) and 0.555 ns (``ctl_clk``) at slow, and 0.873 and 0.256 ns at fast,
below sign-off's means in the figures by 0.235 and 0.137 ns at slow and by
0.070 and 0.042 ns at fast. The views are written without a driving cell on
the clock ports, because the chip drives them from its own tree, and without
derates, while sign-off's means count the SDC's ``sg13g2_buf_4`` on each
clock port and the 5% late derate. The share of each in the difference was
not measured. A late margin is the room left against the maximum budget,
an early margin the room against the minimum budget.

.. list-table:: Port timing of the views, ``func`` and ``mbist`` budgets, run release
   :header-rows: 1

   * - port
     - clock
     - pin, slow / fast (fF)
     - budget (ns)
     - slow, setup / hold or clock to output max / min (ns)
     - slow margin, late / early (ns)
     - fast, setup / hold or clock to output max / min (ns)
     - fast margin, late / early (ns)
   * - ``smp_i[7:0]``
     - ``clk``
     - 135.8 / 107.5
     - in 2.9 / 0.0
     - -0.550 / 1.361
     - 2.804 / 0.514
     - -0.310 / 0.647
     - 3.616 / 0.176
   * - ``smp_q[7:0]``
     - ``clk``
     - 115.7 / 91.7
     - in 2.9 / 0.0
     - -0.510 / 1.198
     - 2.764 / 0.677
     - -0.315 / 0.601
     - 3.621 / 0.222
   * - ``acq_req``
     - ``clk``
     - 11.1 / 9.2
     - in 2.9 / 0.0
     - -0.434 / 0.545
     - 2.688 / 1.330
     - -0.286 / 0.328
     - 3.592 / 0.495
   * - ``rec_ready``
     - ``clk``
     - 32.7 / 26.6
     - in 2.9 / 0.0
     - 1.676 / 0.929
     - 0.578 / 0.946
     - 0.459 / 0.481
     - 2.847 / 0.342
   * - ``mbist_en``
     - ``clk``
     - 342.6 / 270.1
     - in 2.9 / 0.0, held
     - -1.127 / 1.236
     - 3.381 / 0.639
     - -0.478 / 0.519
     - 3.784 / 0.304
   * - ``rec_valid``
     - ``clk``
     - 54.5 / 42.8
     - out 3.3 / 0.0
     - 3.018 / 2.929
     - 2.686 / 0.954
     - 1.252 / 1.220
     - 3.400 / 0.297
   * - ``rec_data[63:0]``
     - ``clk``
     - 92.9 / 73.0
     - out 3.3 / 0.0
     - 3.490 / 2.744
     - 2.214 / 0.769
     - 1.456 / 1.167
     - 3.196 / 0.244
   * - ``mbist_done``
     - ``clk``
     - 13.3 / 10.4
     - out 3.3 / 0.0
     - 4.170 / 3.960
     - 1.534 / 1.985
     - 1.766 / 1.703
     - 2.886 / 0.780
   * - ``mbist_fail``
     - ``clk``
     - 12.6 / 9.9
     - out 3.3 / 0.0
     - 3.956 / 3.766
     - 1.748 / 1.791
     - 1.646 / 1.587
     - 3.006 / 0.664
   * - ``cfg_req``
     - ``ctl_clk``
     - 14.1 / 11.9
     - in 11.0 / 0.0
     - 4.873 / 0.009
     - 3.352 / 0.496
     - 1.745 / 0.044
     - 6.779 / 0.162
   * - ``cfg_we``
     - ``ctl_clk``
     - 10.2 / 8.8
     - in 11.0 / 0.0
     - 4.544 / -0.567
     - 3.681 / 1.072
     - 1.617 / -0.169
     - 6.907 / 0.375
   * - ``cfg_addr[7:0]``
     - ``ctl_clk``
     - 12.7 / 10.8
     - in 11.0 / 0.0
     - 5.590 / -0.687
     - 2.635 / 1.192
     - 2.012 / -0.228
     - 6.512 / 0.434
   * - ``cfg_wdata[31:0]``
     - ``ctl_clk``
     - 18.5 / 15.3
     - in 11.0 / 0.0
     - 4.629 / 0.089
     - 3.596 / 0.416
     - 1.643 / 0.061
     - 6.881 / 0.145
   * - ``cfg_ack``
     - ``ctl_clk``
     - 7.8 / 6.1
     - out 11.0 / 0.0
     - 1.251 / 1.224
     - 8.084 / 0.619
     - 0.546 / 0.536
     - 8.490 / 0.230
   * - ``cfg_rdata[31:0]``
     - ``ctl_clk``
     - 16.5 / 12.9
     - out 11.0 / 0.0
     - 1.321 / 1.096
     - 8.014 / 0.491
     - 0.559 / 0.466
     - 8.477 / 0.160
   * - ``test_mode``
     - ``clk``
     - 22.4 / 18.9
     - in 2.9 / 0.0, held
     - 1.619 / 0.274
     - 0.635 / 1.601
     - 0.520 / 0.269
     - 2.786 / 0.554
   * - ``scan_en``
     - ``clk``
     - 20.0 / 21.6
     - in 2.9 / 0.0, held
     - 1.690 / 0.544
     - 0.564 / 1.331
     - 0.600 / 0.343
     - 2.706 / 0.480
   * - ``scan_in[14:0]``
     - ``clk``
     - 480.5 / 378.5
     - in 2.9 / 0.0
     - -0.048 / 1.376
     - 2.302 / 0.499
     - -0.172 / 0.596
     - 3.478 / 0.227
   * - ``scan_out[14:0]``
     - ``clk``
     - 664.5 / 522.1
     - out 3.3 / 0.0
     - 4.610 / 2.753
     - 1.094 / 0.778
     - 1.879 / 1.175
     - 2.773 / 0.252
   * - ``scan_in[15]``
     - ``ctl_clk``
     - 6.4 / 5.6
     - in 2.9 / 0.0
     - 0.489 / -0.361
     - 15.836 / 0.866
     - 0.157 / -0.118
     - 16.467 / 0.324
   * - ``scan_out[15]``
     - ``ctl_clk``
     - 14.6 / 11.5
     - out 3.3 / 0.0
     - 1.314 / 1.280
     - 15.721 / 0.675
     - 0.554 / 0.541
     - 16.182 / 0.235
   * - ``rst_n``
     - ``clk``
     - 24.5 / 20.2
     - max delay 7.299
     - 2.498 / none
     - not a budget
     - 0.744 / none
     - not a budget
   * - ``ctl_rst_n``
     - ``ctl_clk``
     - 14.7 / 12.3
     - max delay 7.299
     - 1.269 / none
     - not a budget
     - 0.460 / none
     - not a budget

Every margin is positive. In ``shift`` the budgets are 12 ns of a 40 ns
period. The late margins are then at least 21.6 ns at slow and 25.5 ns at
fast, and the early margins equal those above. ``test_mode`` and ``scan_en``
also have arcs to ``ctl_clk``, for which the SDC sets no budget because they
are static.

Points to note when the chip times the block from these views:

- The arcs hold neither the SDC's uncertainties nor its derates, so the chip
  applies its own. We wrote the slow view of run base_eco again without them,
  and every arc came out the same. This was not repeated on run release.
- The views give some input pins a large capacitance at slow (481 fF on
  ``scan_in[14:0]``, 343 fF on ``mbist_en``, 136 fF on ``smp_i``), which the
  chip's driver sees. Sign-off drove every input with ``sg13g2_buf_4``, so
  the chip's drivers need at least that strength.
- OpenSTA adds an output pin's own capacitance in the view (up to 665 fF on
  ``scan_out``, 93 fF on ``rec_data`` at slow) to the 10 fF load, and the
  figures above include it. Timed at 10 fF alone, the same tables give clock
  to output up to 0.41 ns earlier at slow and 0.13 ns earlier at fast on
  ``rec_data`` (0.85 and 0.27 ns on ``scan_out``). Whether the tables
  already hold the wire behind the pin was not examined, so for hold the
  earlier figure is the safe one. With it the smallest early margins at fast
  are 0.152 ns on ``cfg_rdata``, 0.197 ns on ``rec_data`` and 0.180 ns on
  ``scan_out``, all still positive. We read these from the tables with a
  scratch script, which is not part of the project.
- The views were written from the flow's single nominal extraction, and the
  fast view takes the SRAM models at -55 C beside the cells at -40 C.

Resets
------

``rst_n`` and ``ctl_rst_n`` are asynchronous, active low, and released
through a two-flop synchronizer in their own domain. Either may be pulsed
alone while the other domain runs. The interface note (section "Resets")
gives what each does alone, and these are the points the chip relies on.

.. list-table::
   :header-rows: 1

   * - reset alone
     - at the ports
     - after it ends
   * - ``rst_n``
     - ``rec_valid``, ``mbist_done`` and ``mbist_fail`` fall, the search
       and the record queues are cleared and a memory test is aborted.
       The register port goes on.
     - The ``clk`` domain reloads the committed configuration from the
       ``ctl_clk`` domain, which must run, and only then accepts a rising
       edge of ``acq_req``. CLK_READY (register COMMIT, bit 1) shows it.
   * - ``ctl_rst_n``
     - ``cfg_ack`` stays low and the registers return to their reset
       values. The search, the record link and a memory test go on.
     - The port acknowledges a request at the seventh rising edge of
       ``ctl_clk`` at the earliest. A ``cfg_req`` that is still high from
       before the reset is served again then, on the reset registers.

At power-up both clocks run, both resets are asserted and then released in
any order. The chip waits for CLK_READY, writes the configuration, commits it,
waits for COMMIT_BUSY to read 0 and then raises ``acq_req``.

Modes and memory BIST
---------------------

``test_mode``, ``scan_en`` and ``mbist_en`` are 0 in functional operation.
``test_mode`` and ``scan_en`` are static and change only while the clocks are
stopped or both resets are asserted. ``mbist_en`` is taken by a single
register without a synchronizer, so the chip drives it from ``clk``.

The memory test runs in functional mode (``test_mode`` and ``scan_en`` 0):

1. Raise ``mbist_en`` and hold it. The search stops at once, and records
   already queued still leave on the link.
2. Wait for ``mbist_done``. It rises at the 5,133rd ``clk`` edge after the
   one at which ``mbist_en`` is first sampled high, about 37.5 us at
   137 MHz.
3. Read ``mbist_fail``, which is valid while ``mbist_done`` is high. The fail
   bit of each macro is in register ENGINE (0x10), with the buffers of
   branches 0 to 5 in bits 16 to 21 and the history memories 0 to 3 in bits
   22 to 25. It is read over the register port while ``mbist_done`` is high.
   The register is a snapshot that follows ``mbist_done`` some ``ctl_clk``
   cycles late, so the fail bits are taken from a read whose bit 10
   (``mbist_done``) is 1.
4. Drop ``mbist_en``. ``mbist_done`` and ``mbist_fail`` fall at the ``clk``
   edge after the one that samples ``mbist_en`` low.
5. Start a search with a new rising edge of ``acq_req``. The memories hold
   test data, which a new search never reads.

Dropping ``mbist_en`` before ``mbist_done`` aborts the test. The macros
return to the search at most seven cycles after the edge that samples the
fall, so ``acq_req`` must not be first sampled high at that same edge (see
the interface note, section "Memory BIST").

Scan chains
-----------

The flow inserts 16 scan chains and stitches them by location. Chain i runs
from ``scan_in[i]`` to ``scan_out[i]``, no chain inverts, and no chain mixes
clocks. All 9,139 flops are on a chain, the synchronizers included.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - ports (west edge)
   * - 0
     - ``clk``
     - 578
     - ``scan_in[0]``, ``scan_out[0]``
   * - 1 to 14
     - ``clk``
     - 577
     - ``scan_in[1:14]``, ``scan_out[1:14]``
   * - 15
     - ``ctl_clk``
     - 483
     - ``scan_in[15]``, ``scan_out[15]``

Shift runs with ``test_mode`` and ``scan_en`` at 1 and both clocks at 25 MHz
or slower. In test mode the reset synchronizers are bypassed and the reset
pins reach every flop that has a reset, so ``rst_n`` and ``ctl_rst_n`` are
held high during shift. The chains also drive ``scan_out`` in functional
operation, where it toggles and carries no meaning.

Requests that meet
------------------

The interface note (section "Requests that meet") lists every case with its
outcome, checked against the RTL. These are the ones that the chip's own
logic can cause.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - register write and commit
     - serial on the one port. A commit copies the registers as written
       before it. A commit written while COMMIT_BUSY reads 1 is ignored.
   * - commit and a rising edge of ``acq_req``
     - the new set is applied before the search starts if it has arrived at
       or before the ``clk`` edge that first samples ``acq_req`` high,
       otherwise it waits until the search ends or the next restart. Once
       COMMIT_BUSY reads 0, it has arrived.
   * - commit during a memory test
     - applied as soon as it arrives, because the engine is idle.
   * - snapshot refresh and a read of registers 0x10 to 0x15
     - the read returns the value before the refresh. Each register read
       comes from one snapshot, and two reads may come from different ones.
   * - ``acq_req`` while ``mbist_en`` is high or rises
     - ignored; a search after the test needs a new rising edge.
   * - ``acq_req`` at the edge at which ``mbist_en`` falls
     - a normal start after a complete test. After an aborted test the first
       buffer write of the search can be lost, so ``acq_req`` is first
       sampled high at least one cycle later.
   * - ``rec_ready`` low (backpressure)
     - the presented record is held for any time. Behind it two lock records
       and four fine records wait, lock records first. A record that finds
       its queue full is dropped and counted (LOCK_DROPS, FINE_DROPS).
   * - rising edge of ``acq_req`` with a record presented
     - the presented record stays until taken; queued records of the old
       search are discarded and not counted as drops. If the engine is
       already idle, nothing is discarded and the queued records leave first.

Views
-----

``make views`` writes the views into ``build/views`` from the routed
database. They are built, never committed. The views of run release were
made as follows.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made from
   * - layout
     - ``griffon_bre.gds``
     - the flow's final GDS, with the kit's SRAM layouts merged
   * - abstract
     - ``griffon_bre.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the routed database:
       signal pins, the TopMetal1 straps as supply pins, one obstruction per
       layer; the antenna gate and diffusion areas of the cells behind each
       signal pin are added to it
   * - timing, slow, typical and fast
     - ``griffon_bre_slow.lib``, ``griffon_bre_typ.lib``,
       ``griffon_bre_fast.lib``
     - ``write_timing_model`` on the routed database with that corner's
       parasitics and the routed SDC less its driving cells, one session per
       corner with that corner's cell and SRAM Liberty
   * - clock means
     - ``griffon_bre_slow_clock_means.txt``, and the same for typical and
       fast
     - the mean arrival of each clock over its registers in the same
       session, from which ``make port-timing`` counts the budgets
   * - netlist
     - ``griffon_bre.v``
     - ``write_verilog`` of the routed database without the filler cells,
       antenna diodes kept
   * - parasitics
     - ``griffon_bre_slow.spef``, ``griffon_bre_typ.spef``,
       ``griffon_bre_fast.spef``
     - the flow's extraction, with the wire capacitance of each corner
       (``C_UNIT`` 1.12 PF at slow, 1 PF at typical and 0.88 PF at fast, as
       sign-off reads them)
   * - constraints
     - ``griffon_bre_func.sdc``, ``griffon_bre_shift.sdc``,
       ``griffon_bre_mbist.sdc``, ``griffon_bre_interface.sdc``
     - copies of the mode SDCs that sign-off reads
   * - constraints of the timing views
     - ``griffon_bre_views.sdc``
     - the flow's routed SDC less ``set_driving_cell``, kept to show what
       the timing views were written with

The mode SDCs source the sign-off helper ``/opt/signoff/sdc.tcl`` for the mean
clock arrival, which exists only on the machine that signs the block off.
Elsewhere ``{*}$main_clock`` and ``{*}$control_clock`` in
``griffon_bre_interface.sdc`` become ``-clock clk`` and ``-clock ctl_clk``,
with the corner's mean arrival added to every input delay and taken off every
output delay.

Estimates
---------

These figures rest on the SRAMs' abstract or typical-only models and are
estimates:

- The power (143.9 mW) and the static IR drop are computed at the typical
  corner only. The SRAMs' power comes from the kit's scalar internal-power
  values per access, and the activity from a simulation without cell
  delays, so glitch power is left out.
- The macros enter the grid analysis as abstracts, so the drop inside them is
  not analysed.
- DRC and LVS treat the ten macros as black boxes and do not check inside
  them.
- The bench, gate-level simulation and the memory test runs use the
  project's behavioural SRAM models.

Open and not checked
--------------------

Open:

- the kit's extraction rules are nominal only, so the slow and fast
  parasitics are the nominal extraction with its capacitance times 1.12 and
  0.88, as sign-off reads them
- the output pin capacitances in the timing views, which OpenSTA adds to the
  load (see "Port budgets and timing")
- the handed-off SDCs depend on ``/opt/signoff/sdc.tcl``
- ``mbist_en`` presents 342.6 fF at the slow corner in the views (270.1 fF
  at fast), which is high for a pin that feeds one input buffer and an
  antenna diode in the netlist. The cause was not looked into.

Not checked:

- the drop with the chip's own landing points in place of the ideal taps
- scan capture (``test_mode`` 1, ``scan_en`` 0), which is no signed-off mode,
  and the changes of ``test_mode``, ``scan_en`` and ``mbist_en``, which every
  mode holds constant
- the port timing with the OCV derates applied to the views
