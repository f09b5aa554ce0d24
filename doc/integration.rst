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

The figures in these notes are those of run release-1.5b. It made the two
ECO rounds again, with the ECO of commit 7e61c61, on the routed database of
run release-1.5 (a clean ``make signoff`` of commit ddc736d), and then ran
``tools/checks.sh signoff`` at commit 7e61c61. At the end of its log
sign-off printed ``SIGNOFF FAIL griffon_bre (not signed off): 27 passed;
failed: electrical; open: mutants; not applicable: frozen, rebuilt, levels,
faults, record``, and the scripts printed ``signoff: 17 passed, 1 failed``,
the failed step being sign-off's own run. Release 1.5 is not signed off.
The mutant check is open, and the electrical check failed on fanout. The
clock leaf buffer ``clkbuf_leaf_38_clk_regs`` drives nine loads, over the
limit of eight, in every mode and corner.

Every figure here is from run release-1.5b, its routed database or views
written from it, and names its run where it comes from elsewhere (run
release is the sign-off of release 1.0, commit 0d0f130). Run release-1.5b
reused the flow stages of run release-1.5 up to the ECO, so the placement,
the pins and the port cells are those of run release-1.5. The figures stand
in two tables, the one below and the port timing under "Port budgets and
timing", and the text derives only a few numbers from them. The open items
of the block are listed once, in the README.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run release-1.5b
     - read from
   * - outline (die)
     - 3,764.16 x 960.12 um, 3.614 mm2
     - abstract, sign-off ``placement``
   * - core
     - (10.08, 11.34) to (3,754.08, 948.78) um, 3,744 x 937.44 um
     - abstract and floorplan
   * - cells, cell area, utilization
     - 83,258 placed cells, 1.332 mm2, 60.7% of the core
     - sign-off ``placement``
   * - worst setup slack, slow corner, every mode
     - +0.063 ns (``func`` and ``mbist``, from ``A_DOUT[46]`` of branch 1's
       buffer to its capture register)
     - sign-off ``slack``
   * - worst hold slack, every corner and mode
     - +0.099 ns (fast corner, in every mode, from ``det_metric[14]`` of the
       peak selection to ``A_DIN[14]`` of history memory 3)
     - sign-off ``slack``
   * - power on the power virus, typical corner (1.2 V, 25 C)
     - 146.1 mW, of which 51.5 mW clock and 12.7 mW SRAM macros
     - sign-off ``power``, bench run ``workload``
   * - static IR drop, VDD, at the virus power
     - 1.475% (17.7 mV) at (3,116.4, 559.9) um, limit 1.6% (19.2 mV)
     - sign-off ``ir``
   * - static IR drop, VSS, at the virus power
     - 1.394% (16.7 mV) at (96.2, 593.1) um, limit 1.6%
     - sign-off ``ir``
   * - ``clk`` insertion delay, slow and fast
     - 2.062 to 2.545 ns, and 0.935 to 1.150 ns, over 8,754 registers
     - ``make clock``
   * - ``clk`` skew, slow and fast, SRAM clock pins included
     - 0.483 ns and 0.215 ns (limit 0.6 ns)
     - ``make clock``
   * - ``clk`` mean arrival that the port budgets count from, slow, typical and fast
     - 2.330, 1.486 and 1.027 ns (section "Clocks")
     - sign-off ``clocks``, ``tools/handoff_sdc.tcl``
   * - ``clk`` port registers from that mean, slow
     - 0.136 ns at most (``acq_q``)
     - sign-off ``clocks``
   * - ``ctl_clk`` insertion delay, slow and fast
     - 0.717 to 0.749 ns, and 0.307 to 0.332 ns
     - ``make clock``
   * - ``ctl_clk`` mean arrival that the port budgets count from, slow, typical and fast
     - 0.731, 0.466 and 0.320 ns
     - sign-off ``clocks``, ``tools/handoff_sdc.tcl``
   * - scan chains
     - 16, of 578 (chains 0 to 14) and 488 (chain 15) flops
     - ``tests/scan/run.sh``
   * - memory BIST
     - ``mbist_done`` 5,134 cycles after ``mbist_en``
     - bench run ``mbist``
   * - lock record latency
     - 14 cycles
     - bench run ``workload``
   * - slew, capacitance and fanout, slow corner
     - no slew or capacitance over the limits, worst slew 0.555 ns against
       0.595 ns (at ``A_BIST_ADDR[2]`` of branch 2's buffer). One pin over
       the fanout limit of 8 at every corner (``clkbuf_leaf_38_clk_regs``,
       9).
     - sign-off ``electrical``

Outline and pins
----------------

The abstract is 3,764.16 x 960.12 um with its origin at the lower left
corner. Cells and macros lie in the core. The six sample buffers stand as
columns, one in each branch section, and the four history memories lie in a
row along the south edge.

Signal pins reach 0.72 um into the block and are 0.2 um wide, on Metal2 on
the north edge, on Metal2 and Metal4 on the south edge and on Metal3 on the
west edge. ``clk`` is a 0.3 x 1.0 um pin on Metal4 at the middle of the
north edge, at x = 1,882.08 um. The samples lie on both sides of it. The 67
record and request pins lie over the rows of the channel between the two
middle history memories (section "Port cells"). They take 41 places at a
pitch of 0.96 um, and at 26 of them a Metal4 pin lies above a Metal2 pin. No
pin is on the east edge.

The table below is generated from the abstract and the slow and fast
timing views of run release-1.5b by ``python3 tools/port_table.py
build/views/griffon_bre.lef build/views/griffon_bre_slow.lib
build/views/griffon_bre_fast.lib doc/integration_ports.rst``. Positions are
the centres of the pin shapes. The capacitance of an input is what the
chip's driver sees, and that of an output is the block's own load at the
pin, to which the chip's load adds. The interface note (section "Ports")
gives the limits that the chip can count on. In the views of run
release-1.5b every data pin is within them, as ``tools/pin_loads.py`` found.
The largest input is ``rec_ready`` (6.0 fF at slow, 5.5 fF at fast) and the
largest output ``rec_data[62]`` (5.3 fF at slow, 4.2 fF at fast). ``clk``
presents 12.8 fF at slow, the input of its pin buffer.

.. include:: integration_ports.rst

Port cells
~~~~~~~~~~

Every signal pin has its own buffer standing at the pin, so the port's net
inside the block is a short stub. An input buffer drives the wire to its
registers, and an output buffer is driven from the block's last register
over the block's own wiring. The flow inserts the data pins' buffers before
global placement and puts each one on the free site nearest its pin.

- An input buffer is fixed and dont_touch through the whole flow, so
  repair neither sizes nor moves it.
- An output buffer is released for the repair that follows global
  placement, which may size it, and is fixed again once placement is
  legalized.
- An output buffer that the ECO resizes is legalized again to the nearest
  free site and fixed there.

Repair leaves every port's own net alone, so a hold delay goes behind the
input buffer, never between the pin and it. The input registers of the
samples and ``acq_req`` stand beside their buffers, as the first stage of
the pipeline. They are placed before the buffers and give up the sites at
the pins to them. The register of ``mbist_en`` stands by its loads in the
centre, behind its buffer at the west edge. The 67 record and request pins
lie over the rows of the channel between the two middle history memories
(x = 1,862.40 to 1,901.76 um), so the south buffers stand up to about 32 um
from their pins. The clock pins get their buffer, an ``sg13g2_buf_8`` named
``clk_pin_buffer`` or ``ctl_clk_pin_buffer`` with a numeric suffix, once the
clock tree stands. It drives the tree's root and stands on the free site
nearest the pin, fixed.

The figures below are from the routed database of run release-1.5b
(Manhattan distance from the centre of the pin shape to the centre of the
cell, read with OpenROAD). Every port net, the clocks included, joins its
pin to one cell, its buffer. Against the detailed placement of run
release-1.5, no port buffer has moved or changed size in that database.
Five output buffers (``mbist_done``, ``rec_data[5]``, ``rec_data[25]``,
``rec_data[33]`` and ``scan_out[3]``) lost their fixed status in the global
and detailed routing steps of run release-1.5, and they stand on the sites
where placement fixed them. Every other port buffer is fixed.

.. list-table::
   :header-rows: 1

   * - pins
     - first or last cell from its pin, largest (um)
   * - ``smp_i``, ``smp_q``
     - 16.65
   * - ``rec_data``, ``rec_valid``, ``rec_ready``, ``acq_req``
     - 32.25
   * - ``cfg_``
     - 17.67
   * - ``scan_in``, ``scan_out``
     - 17.19
   * - ``mbist_en``, ``mbist_done``, ``mbist_fail``, ``test_mode``, ``scan_en``, resets
     - 15.99
   * - ``clk``, ``ctl_clk``
     - 45.61, 13.05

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
the drop inside the block, and no such feed has been analysed. To repeat
the analysis for the chip's own landings, they replace the power sources in
the sign-off configuration.

Tap currents
~~~~~~~~~~~~

The figures below come from sign-off's grid analysis in run release-1.5b
(146.1 mW at 1.2 V).
``make tap-currents`` adds up, for each tap, the currents of the grid
segments that leave the landing which the analysis held at the supply. The
five taps of each rail carry the whole rail current to within 0.02% (VDD
121.78 mA and VSS 121.77 mA, against 146.149 mW / 1.2 V = 121.79 mA). The
analysis is static and linear, so the currents at 1.25 times the virus
power are the measured ones times 1.25. Each tap carries between 22.6 and
26.2 mA, within 10% of a fifth of the rail.

.. list-table::
   :header-rows: 1

   * - rail
     - tap
     - strap centre x (um)
     - current at the virus power (mA)
     - at 1.25 times (mA)
     - TopVia2 cuts at the DC limit
   * - VDD
     - 1
     - 374.22
     - 23.42
     - 29.27
     - 4
   * - VDD
     - 2
     - 1,127.02
     - 23.78
     - 29.73
     - 4
   * - VDD
     - 3
     - 1,879.82
     - 25.31
     - 31.64
     - 4
   * - VDD
     - 4
     - 2,632.62
     - 23.75
     - 29.69
     - 4
   * - VDD
     - 5
     - 3,385.42
     - 25.53
     - 31.91
     - 4
   * - VDD
     - all
     -
     - 121.78
     - 152.23
     -
   * - VSS
     - 1
     - 378.62
     - 22.58
     - 28.22
     - 4
   * - VSS
     - 2
     - 1,131.42
     - 25.58
     - 31.98
     - 4
   * - VSS
     - 3
     - 1,884.22
     - 23.67
     - 29.59
     - 4
   * - VSS
     - 4
     - 2,637.02
     - 26.23
     - 32.79
     - 5
   * - VSS
     - 5
     - 3,389.82
     - 23.71
     - 29.64
     - 4
   * - VSS
     - all
     -
     - 121.77
     - 152.21
     -

Sign-off models each tap as a box on the TopMetal1 strap and holds every
grid node inside the box at the supply. In run release-1.5b every box is 2.2 um
wide, the width of the strap, and between 2.2 and 5.04 um long. Each one
holds exactly one node of the strap, at most 3.94 um from y = 480.06 um, so
the analysed feed is a point on the strap. From that node most of the
current flows north and south along the strap, and at most 15% of it goes
down to Metal5 at the landing itself.

.. list-table::
   :header-rows: 1

   * - tap
     - VDD box, y (um)
     - VDD node, y (um)
     - VSS box, y (um)
     - VSS node, y (um)
   * - 1
     - 478.960 to 483.841
     - 481.400
     - 478.960 to 481.160
     - 480.060
   * - 2
     - 478.960 to 481.160
     - 480.060
     - 476.119 to 481.160
     - 476.120
   * - 3
     - 478.960 to 483.841
     - 481.400
     - 478.960 to 481.160
     - 480.060
   * - 4
     - 478.960 to 483.841
     - 481.400
     - 478.004 to 481.160
     - 478.005
   * - 5
     - 478.960 to 483.841
     - 481.400
     - 478.960 to 481.160
     - 480.060

The technology LEF gives TopVia2 a DC limit of 10 mA per square um of cut,
which is 8.1 mA for one 0.9 um cut, and a resistance of 2.2 ohm a cut. At
1.25 times the virus power every tap needs four cuts, and VSS tap 4 needs
five. The analysed box has room for one or two cuts, which would carry 18.1
to 40.5 mA per square um. A single column of five cuts is 9.74 um
long with its enclosure, so the chip's landing will be longer than the box
that was analysed. Sign-off does not judge current density, and no run of
the project judges it inside the block.

IR share
~~~~~~~~

The specification allows 2% per rail at 1.25 times the virus power, and the
block is held to all of it in sign-off, as 1.6% at the virus power measured
from ideal sources at its taps. At 1.25 times the virus power the block's
own drop is 1.84% of the 2% on VDD (1.475% in run release-1.5b, times
1.25, which is 22.1 mV) and 1.74% on VSS (20.9 mV). Both are measured from
the taps, so the drop in the chip's TopMetal2 trunks and TopVia2 landings
comes on top of them. That leaves 1.87 mV on VDD and 3.09 mV on VSS for the
trunks and landings together. By the LEF's cut resistance, four or five
cuts at a tap already drop 14.4 to 17.6 mV at these currents, and a VDD
landing that drops no more than 1.87 mV at 31.9 mA would need 38 cuts. The
chip must therefore budget its trunks and landings from a larger allowance,
or the block's share must be cut, which needs a change to the block's grid.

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
y = 920.22 um. The ``clk`` tree has 2,146 buffers in 10 to 18 levels and
reaches 8,764 sinks. The ten SRAM clock pins are among them, and all ten
arrive on the early side of the register mean at both slow and fast. The
insertion delay and skew are in the figures. The specification allows
3.0 ns of insertion delay and 0.6 ns of skew at every corner.

The port budgets count from the mean clock arrival at the block's
registers, because the chip balances the neighbours' clocks to it. There is
one mean for each clock and corner. The hand-off SDCs, the views' port
timing and these notes use it, and the mode SDCs count from the register
nearest to it. It is defined as follows:

- Each register's clock arrival is taken midway between its early and late
  arrival, and the mean is taken over every register that the clock
  reaches. SRAM clock pins and clock gates are left out.
- The time counts from the clock's edge as ``create_clock`` sets it on the
  clock port. The port is driven by ``sg13g2_buf_4``, the driver that the
  SDCs set on every input, so the mean holds that buffer's own delay into
  the pin and the transition that it gives there.
- The SDCs' 5% early and late derates are set. They cancel in the midpoint.

This is what ``mean_clock_arrival`` of the sign-off helper returns once the
SDC's drivers and derates are set. Sign-off's reference registers lie within
1 ps of it.

.. list-table:: Mean clock arrival, run release-1.5b
   :header-rows: 1

   * - clock
     - slow (ns)
     - typical (ns)
     - fast (ns)
     - of which the driver's own delay, slow / typical / fast (ns)
   * - ``clk``
     - 2.330
     - 1.486
     - 1.027
     - 0.017 / 0.011 / 0.008
   * - ``ctl_clk``
     - 0.731
     - 0.466
     - 0.320
     - 0.012 / 0.008 / 0.006

The driver stands for the chip's last clock buffer in front of the pin. A
chip therefore brings the clock of each neighbour that exchanges data with
the block to its registers at the arrival at the input of that buffer plus
the mean. Where the chip's buffer differs from ``sg13g2_buf_4``, it times
the difference with the views. The registers on the block's port paths lie
close to the mean (at most 0.136 ns from it for ``clk`` at slow, sign-off
``clocks``). The driver's own delay is the arrival midway between early and
late at the input of the clock pin buffer, read in OpenSTA on the routed
database with each corner's hand-off SDC. It is small because the pin buffer
stands at the pin.

The Liberty views also carry clock tree path arcs on ``clk``, from 2.046
to 2.530 ns at slow and from 0.929 to 1.143 ns at fast (rising edge). They
count from the pin with the driver's transition, so they leave out the
driver's own delay.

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
1 in ``mbist``), so sign-off times none of their changes. The flow's SDC
leaves them free, so that the flow repairs shift and BIST paths too, but
their budgets do not hold there. In the second ECO round of run release-1.5b
its worst setup slack after repair was -0.455 ns at 129 endpoints, while the
ECO's own timing with both held at 0 read +0.063 ns. ``test_mode`` and
``scan_en`` must therefore change only as the section "Modes and memory
BIST" says, and a change of ``mbist_en`` is not timed against its budget by
any run.

The table below is the port timing of the views as a chip reads them.
``make port-timing`` writes a top of one ``griffon_bre`` instance from the
abstract, reads the platform's technology and cell LEF, the abstract, the
kit's cell Liberty and one corner's Liberty view, and times the top with
that corner's hand-off SDC of each mode, derates included
(``tools/port_timing.tcl``). It fails on a negative slack and on a port
that no case analysis holds and no check reaches. Each row is the worst bit
of its bus in ``func``. The slack counts from the mean (section "Clocks").
The figures are from the views of run release-1.5b.

.. list-table:: Port slack of the views in ``func``, run release-1.5b
   :header-rows: 1

   * - port
     - clock
     - budget (ns)
     - slow, setup / hold (ns)
     - fast, setup / hold (ns)
   * - ``smp_i[7:0]``
     - ``clk``
     - in 2.9 / 0.0
     - 2.862 / 0.769
     - 3.640 / 0.300
   * - ``smp_q[7:0]``
     - ``clk``
     - in 2.9 / 0.0
     - 2.886 / 0.746
     - 3.647 / 0.293
   * - ``acq_req``
     - ``clk``
     - in 2.9 / 0.0
     - 2.871 / 0.848
     - 3.629 / 0.338
   * - ``rec_ready``
     - ``clk``
     - in 2.9 / 0.0
     - 0.386 / 0.978
     - 2.731 / 0.350
   * - ``mbist_en``
     - ``clk``
     - in 2.9 / 0.0
     - held
     - held
   * - ``rec_valid``
     - ``clk``
     - out 3.3 / 0.0
     - 2.244 / 0.997
     - 3.248 / 0.290
   * - ``rec_data[63:0]``
     - ``clk``
     - out 3.3 / 0.0
     - 2.186 / 0.569
     - 3.202 / 0.162
   * - ``mbist_done``
     - ``clk``
     - out 3.3 / 0.0
     - 1.510 / 1.578
     - 2.843 / 0.640
   * - ``mbist_fail``
     - ``clk``
     - out 3.3 / 0.0
     - 1.637 / 1.488
     - 2.877 / 0.616
   * - ``cfg_req``
     - ``ctl_clk``
     - in 11.0 / 0.0
     - 3.906 / 0.465
     - 6.976 / 0.156
   * - ``cfg_we``
     - ``ctl_clk``
     - in 11.0 / 0.0
     - 4.360 / 0.875
     - 7.148 / 0.310
   * - ``cfg_addr[7:0]``
     - ``ctl_clk``
     - in 11.0 / 0.0
     - 2.505 / 1.099
     - 6.525 / 0.400
   * - ``cfg_wdata[31:0]``
     - ``ctl_clk``
     - in 11.0 / 0.0
     - 4.659 / 0.478
     - 7.266 / 0.160
   * - ``cfg_ack``
     - ``ctl_clk``
     - out 11.0 / 0.0
     - 8.138 / 0.448
     - 8.518 / 0.152
   * - ``cfg_rdata[31:0]``
     - ``ctl_clk``
     - out 11.0 / 0.0
     - 8.039 / 0.401
     - 8.484 / 0.123
   * - ``test_mode``, ``scan_en``
     - ``clk``
     - in 2.9 / 0.0
     - held
     - held
   * - ``scan_in[14:0]``
     - ``clk``
     - in 2.9 / 0.0
     - 2.475 / 0.694
     - 3.518 / 0.182
   * - ``scan_out[14:0]``
     - ``clk``
     - out 3.3 / 0.0
     - 2.217 / 0.472
     - 3.208 / 0.119
   * - ``scan_in[15]``
     - ``ctl_clk``
     - in 2.9 / 0.0
     - 15.772 / 0.788
     - 16.431 / 0.298
   * - ``scan_out[15]``
     - ``ctl_clk``
     - out 3.3 / 0.0
     - 15.811 / 0.467
     - 16.216 / 0.151
   * - ``rst_n``
     - ``clk``
     - max delay 7.299
     - 2.682 / none
     - 5.506 / none
   * - ``ctl_rst_n``
     - ``ctl_clk``
     - max delay 7.299
     - 5.746 / none
     - 6.655 / none

Every slack is positive. ``mbist`` gives the same figures. In ``shift`` the
hold slacks and the resets' figures are the same, and the setup slacks are
larger, by 23.6 ns on the ``clk`` inputs, 24.0 ns on the ``clk`` outputs,
19.0 ns on the register port, 10.9 ns on ``scan_in[15]`` and 11.3 ns on
``scan_out[15]``.

In run release-1.5b, ``tools/port_slack.py`` (the last step of ``make
port-timing``) sets these figures beside sign-off's for every port, mode and
corner. Of the 2,364 port sides, 2,019 have a slack in both. The outputs of
the views are within 0.117 ns of sign-off's and the stricter of the two
(``rec_data[36]`` setup in ``shift`` at slow). The inputs with a budget are
up to 0.116 ns less strict (``scan_in[8]`` setup in ``func`` at slow,
2.725 ns in the views and 2.609 ns in sign-off). That is the whole of
half the derates' spread at the reference register, 0.116 ns for ``clk`` at
slow. The hand-off SDC counts from the mean, while sign-off counts an
input's maximum from its reference register's late arrival and the minimum
from the early one (section "Views"). With every port cell at its pin, the
lumped pin load adds nothing to it. Inputs whose sign-off figure lies far
above the views' (down to -3.740 ns on ``cfg_req`` setup at slow, 15 of the
615 input sides with a budget) are those that sign-off lists only through
endpoints whose worst path starts there, which are not their worst, so the
views are the stricter there.

``rec_ready`` has the least setup slack, 0.386 ns in the views and 0.271 ns
in sign-off at slow. The resets' bound of 7.299 ns is checked by sign-off
only. The views' arc for a reset holds the capture register's clock
latency, which ``-ignore_clock_latency`` cannot take out, and serves every
mode, so the views' figure says nothing about the bound (2.682 ns at slow,
where sign-off has 3.404 ns in ``func`` and 0.228 ns in ``shift``).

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
     - ``rec_valid``, ``mbist_done`` and ``mbist_fail`` fall as soon as the
       pin falls, the search and the record queues are cleared and a memory
       test is aborted. The register port goes on.
     - The ``clk`` domain reloads the committed configuration from the
       ``ctl_clk`` domain, which must run, and only then accepts a rising
       edge of ``acq_req``. CLK_READY (register COMMIT, bit 1) shows it.
   * - ``ctl_rst_n``
     - ``cfg_ack`` and ``cfg_rdata`` fall as soon as the pin falls, and the
       registers return to their reset values at the second ``ctl_clk`` edge
       after it. A commit that the reset cuts leaves the old or the new
       committed set, never a mix. The search, the record link and a memory
       test go on.
     - The port acknowledges a request at the seventh rising edge of
       ``ctl_clk`` at the earliest. A ``cfg_req`` that is still high from
       before the reset is served again then, on the reset registers.

Because those outputs fall at any phase of the neighbour's clock, the chip
resets the burst demodulator's record input with ``rst_n`` and the register
requester with ``ctl_rst_n``, or has each of them ignore the block's outputs
while the block's reset pin is low. The same applies to the memory test
controller and ``mbist_done`` and ``mbist_fail``.

A reset of one domain alone keeps the committed configuration, in any order
with the other reset, so the reload after ``rst_n`` always makes the last
committed set active and software need not commit again. Only when both
domains are in reset at the same time does the committed set return to the
register reset values.

At power-up both clocks run, both resets are asserted and then released in
any order. The chip waits for CLK_READY, writes the configuration, commits it,
waits for COMMIT_BUSY to read 0 and then raises ``acq_req``. It does the same
after any later reset of both domains together.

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
clocks. Every flop of the design is on a chain, the synchronizers included
(9,158 in run release-1.5b). The spare flops are on none.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each (run release-1.5b)
     - ports (west edge)
   * - 0 to 14
     - ``clk``
     - 578
     - ``scan_in[0:14]``, ``scan_out[0:14]``
   * - 15
     - ``ctl_clk``
     - 488
     - ``scan_in[15]``, ``scan_out[15]``

Each scan chain leaves its ``scan_in`` pin eastward along the lower half of
its own band of the strip and returns westward along the upper half, so both
its ends lie at the west end of the band. The ``clk`` chains start and end
east of the register port section and the first buffer column, where their
nearest flops are, 298 to 457 um from the pins. The ends of the ``ctl_clk``
chain are 41 and 65 um from its pins. Both figures are those of the
floorplan check of run release-1.5b, on the global placement of run
release-1.5.

Shift runs with ``test_mode`` and ``scan_en`` at 1 and both clocks at 25 MHz
or slower. In test mode the reset synchronizers are bypassed and the reset
pins reach every flop that has a reset, so ``rst_n`` and ``ctl_rst_n`` are
held high during shift. The chains also drive ``scan_out`` in functional
operation, where it toggles and carries no meaning.

Spare cells
-----------

The base layers carry 44 groups of spare cells for a fix in metal only. Each
group holds 31 cells in three abutted rows about 37 um long, fixed in place.

.. list-table::
   :header-rows: 1

   * - cell
     - kind in the name
     - per group
   * - ``sg13g2_inv_2``
     - ``inv``
     - 4
   * - ``sg13g2_nand2_1``
     - ``nand2``
     - 4
   * - ``sg13g2_nor2_1``
     - ``nor2``
     - 4
   * - ``sg13g2_a21oi_1``
     - ``aoi21``
     - 2
   * - ``sg13g2_o21ai_1``
     - ``oai21``
     - 2
   * - ``sg13g2_mux2_1``
     - ``mux2``
     - 2
   * - ``sg13g2_xor2_1``
     - ``xor2``
     - 2
   * - ``sg13g2_dfrbp_1``
     - ``flop``
     - 2
   * - ``sg13g2_buf_4``
     - ``buf``
     - 2
   * - ``sg13g2_tielo``
     - ``tielo``
     - 6
   * - ``sg13g2_tiehi``
     - ``tiehi``
     - 1

.. list-table::
   :header-rows: 1

   * - section
     - groups
     - place
   * - ``west``
     - 2
     - middle of the register port section
   * - ``branch0`` to ``branch5``
     - 4 each
     - beside the buffer column on its pin side, at 1/8, 3/8, 5/8 and 7/8
       of its height
   * - ``centre``
     - 8
     - two columns of four over the centre section
   * - ``history``
     - 10
     - the band above the history row, two over each memory and one at
       each end

The spares take 16,446 um2, 1.45% of the cell area of run release-1.5 at
global placement (the floorplan check of run release-1.5b). A cell is named
``spare_<section>_<group>_<kind>_<index>`` (for example
``spare_branch2_1_nand2_3``), and the tie nets of a group
``spare_<section>_<group>_low_<index>``. Every input is tied low through the
group's ``tielo`` cells, each driving at most eight inputs, and every output
is open. The ``tiehi`` cell is free for a fix that needs a constant one.

The spare flops have D and RESET_B tied low, so they are held in reset. Their
clock pins are on the clock tree, ``clk`` in every section but the west one,
where they take ``ctl_clk``, so they are timed like any register and a fix
needs no new clock wire. The gates and ties are dont_touch, which keeps
repair from sizing or removing them. The flops are not, because the tree
builder must connect their clock pins to its leaves, and a dont_touch sink
stops it. The flops are plain ``sg13g2_dfrbp_1`` cells, so they are on no
scan chain.

An ECO script finds the group nearest its fix by the cells' names and
locations (for example every ``spare_branch4_*_mux2_*`` and its distance to
the gates that it joins). It clears dont_touch on the spare and on the tie
net, disconnects the spare's inputs from the tie net, connects them and the
output to the fix, and routes the changed nets. Tie cells that lose all their
loads stay in place.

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
       already idle, nothing is discarded. Each kind of record of the earlier
       search then leaves ahead of the new search's records of that kind, and
       a lock record of the new search may pass a waiting fine record of the
       earlier one.

Parasitics
----------

Each corner's SPEF is extracted afresh by ``make parasitics`` (script
``tools/extract.tcl``) from the final routed database of the variant
(``6_final.odb``), one OpenROAD session per corner. The ECO, the clock and
SRAM scripts and the hand-off views read these files, never the flow's own
``6_final.spef``.

- Rules: the platform's OpenRCX rules (``rcx_patterns.rules`` in the
  flow's ``ihp-sg13g2`` platform), which hold one nominal corner. Wire
  resistance comes from their tables, not from the database's layers.
- Cut resistances: those of the technology LEF, 20 ohm a cut on Via1 to
  Via4, 4 ohm on TopVia1 and 2.2 ohm on TopVia2. OpenRCX takes the
  resistance of a fixed via from its own LEF definition, which carries these
  values. The platform's RC script writes 2, 0.4 and 0.22 ohm into the cut
  layers of the database, and the script sets those layers back to the
  LEF's values before it extracts. It stops if any via of the database holds
  a resistance other than the LEF's.
- Extraction settings: the defaults of ``extract_parasitics`` (coupling
  below 0.1 fF grounded, segments merged up to 50 ohm).
- Corner scaling, applied with ``adjust_rc`` after extraction:

  .. list-table::
     :header-rows: 1

     * - corner
       - capacitance (ground and coupling)
       - resistance
       - file
     * - slow
       - times 1.12
       - as extracted
       - ``slow.spef``
     * - typical
       - as extracted
       - as extracted
       - ``typ.spef``
     * - fast
       - times 0.88
       - as extracted
       - ``fast.spef``

  Every SPEF is written with ``C_UNIT 1 PF`` and ``R_UNIT 1 OHM``, the
  scaling being in the values.

This matches sign-off. Its SPEFs of run release-1.5b hold the nominal
extraction with ``C_UNIT`` 1.12 PF at slow and 0.88 PF at fast and
``R_UNIT`` 1 OHM. Over all 81,886 nets of that database, the project's
files agree with them to within 1e-5 of each net's total capacitance (print
rounding), with the same summed resistance on every net. The totals are
987.27 pF at slow, 881.49 pF typical and 775.71 pF at fast, and 13.10 Mohm
of summed segment resistance at every corner.

Views
-----

``make views`` writes the views into ``build/views`` from the routed
database. They are built, never committed. The table gives how each view is
made. The port timing and pin figures in these notes come from the views of
run release-1.5b.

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
       parasitics, one session per corner with that corner's cell and SRAM
       Liberty. The constraints are the routed SDC less its driving cells,
       and every input, the clocks included, takes the transition that
       ``sg13g2_buf_4`` gives at its pin. ``write_timing_model`` leaves the
       derates out, so each input's setup and hold checks are then made
       larger by what the 5% derates cost the slack of its worst path to
       that clock.
   * - constraints, one for each mode and corner
     - ``griffon_bre_func_slow.sdc`` and so on, nine files
     - the mode SDCs resolved by ``tools/handoff_sdc.tcl`` (see below)
   * - clock means
     - ``griffon_bre_slow_clock_means.txt``, and the same for typical and
       fast
     - the mean of each clock (section "Clocks"), from the same session
   * - input transitions and derate shares
     - ``griffon_bre_slow_input_transitions.sdc`` and
       ``griffon_bre_slow_check_derates.txt``, and the same for typical and
       fast
     - the transition of each input's driving cell at its pin, and the
       derates' share of each input's checks, from the same session, read
       when the timing view is written
   * - netlist
     - ``griffon_bre.v``
     - ``write_verilog`` of the routed database without the filler cells,
       antenna diodes kept
   * - parasitics
     - ``griffon_bre_slow.spef``, ``griffon_bre_typ.spef``,
       ``griffon_bre_fast.spef``
     - ``make parasitics``: each corner extracted from the routed database
       with the kit's rules and the technology LEF's via resistances, with
       the capacitance times 1.12 at slow and 0.88 at fast and the
       resistance as extracted (see "Parasitics"). The views, the hand-off
       SDCs and their means are made from these files.
   * - constraints of the timing views
     - ``griffon_bre_views.sdc``
     - the flow's routed SDC less ``set_driving_cell``, kept to show what
       the timing views were written with

Hand-off SDCs
~~~~~~~~~~~~~

The mode SDCs in ``constraints`` count the port delays from a reference
register that the sign-off helper ``/opt/signoff/sdc.tcl`` picks at read
time, and that helper exists only on the machine that signs the block off.
They stay as they are for sign-off. For the chip, ``make views`` runs
``tools/handoff_sdc.tcl`` once for each corner on the routed database
with that corner's parasitics. It reads the functional SDC, takes the mean
of each clock from ``mean_clock_arrival`` with the SDC's drivers and
derates set, and then writes each mode's SDC again with every command
resolved:

- port delays as plain numbers, the mean added to every input delay and
  taken off every output delay (``clk`` at slow: input ``-max`` 5.230 and
  ``-min`` 2.330 ns, output ``-max`` 0.970 and ``-min`` -2.330 ns)
- the same clocks, clock uncertainties, case analysis, drivers, loads,
  derates, maximum delays and false paths as the mode SDC, each with the
  comment that gives its reason
- ``set_propagated_clock`` on every clock, because the mean counts the
  tree's delays

The same session writes the input transitions and derate shares that the
timing views are made with.

A hand-off SDC sources no file, names only ports and clocks and uses no
reference pin. ``tools/handoff_check.sh``, a step of the sign-off suite,
reads each of the nine in a bare OpenSTA session that holds only the Liberty
view of its corner, the kit's cell Liberty for the driving cell and a top
of one ``griffon_bre`` instance. A session fails on an error, on any warning
while the SDC is read (OpenSTA only warns when a name matches nothing), on a
sourced file, a reference pin or a query other than ports and clocks in the
text, and on any port other than a clock that lacks an input or output delay
for both edges, early and late. On the views of run release-1.5b all nine
passed, with 197 ports each.

Note that a hand-off SDC counts the port delays from the mean itself,
while sign-off counts them from its reference register's late arrival for
an input's maximum and an output's setup, and from the early arrival
otherwise. The two differ by half the derates' spread at that register, so
the hand-off SDC is less strict on the inputs and stricter on the outputs.
In run release-1.5b the views' port slack on the inputs with a budget lies at
most 0.116 ns above sign-off's on ``clk`` and 0.036 ns on ``ctl_clk`` at
slow (0.052 and 0.016 ns at fast). On run release's database, the flat
routed database timed with the functional hand-off SDC differed from
sign-off's slack by exactly this half spread (run record views-1).

Timing views in a chip
~~~~~~~~~~~~~~~~~~~~~~

- The arcs hold none of the SDC's uncertainties, and the chip applies its
  own. Its derates reach only the clock-to-output arcs and the drivers. The
  setup and hold checks of the inputs already hold the block's 5% derates,
  which a chip's timer cannot apply to a scalar check.
- The views take every input's transition from ``sg13g2_buf_4`` and hold no
  driver's delay. A chip that drives a pin with another cell times that
  cell's delay itself, while the arcs keep the transition of
  ``sg13g2_buf_4``.
- OpenSTA adds an output pin's own capacitance in the view to the chip's
  load. Every pin's figure is in the table under "Outline and pins", and
  ``tools/pin_loads.py`` holds them to the interface note's limits
  (section "Ports") in the sign-off suite.
- The fast view takes the SRAM models at -55 C beside the cells at -40 C.

Estimates
---------

These figures rest on the SRAMs' abstract or typical-only models and are
estimates:

- The power (146.1 mW) and the static IR drop are computed at the typical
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

The open items of the block are kept in one list, in the README. These
analyses were not made:

- corner-specific extraction rules: the kit has nominal rules only, so the
  slow and fast parasitics are the nominal extraction with every
  capacitance times 1.12 and 0.88 and the resistance unscaled, as sign-off
  extracts them

- the drop with the chip's own landing points in place of the ideal taps
- scan capture (``test_mode`` 1, ``scan_en`` 0), which is no signed-off mode,
  and the changes of ``test_mode``, ``scan_en`` and ``mbist_en``, which every
  mode holds constant
- the hand-off SDCs timed on the flat database in ``shift`` and ``mbist``,
  and at the typical corner (``func`` at slow and fast was, for the run
  record views-1)
