Griffon-BRE plan
================

Griffon-BRE is a blind TDMA burst reacquisition engine in the mesh receive
chain of a mobile satcom terminal modem. After a blockage the demodulator
raises a reacquire request and the engine searches the whole frame blind. It
takes one complex sample (8-bit I and Q) per cycle of a 137 MHz clock,
derotates it in ``BRANCHES`` frequency branches (6), correlates every sample
against the 32-symbol unique word (UW) in every branch, keeps each slot's best
peak, votes the peaks over four frames and returns a lock record for every
detection and a fine estimate of timing, frequency and phase behind it. The
block is one flat level, ``griffon_bre``, in IHP SG13G2, with ten SRAM
macros. The ports, registers and records are given in the interface note.

Signal processing
-----------------

This section is the bit-exact definition that the reference model and the RTL
both follow. All arithmetic is on integers. ``>>>`` is an arithmetic right
shift (rounding towards minus infinity), and ``sat(x, lo, hi)`` clamps x.

Search positions
~~~~~~~~~~~~~~~~

Sample n of a search (interface note, "Sample timing") has position
p = n - 64. Positions below 0 belong to no window, so the correlator and the
fine estimator see only samples of this search. With the active slot length W
(128 to 320, even) and slot count S (4 to 512):

- frame f = p div (S x W)
- slot s = (p div W) mod S
- offset o = p mod W

The window of slot s in frame f is the set of positions with that frame and
slot. The correlator output at sample n scores a UW whose last symbol is at
sample n.

NCO and phase
~~~~~~~~~~~~~

Two 32-bit accumulators start at 0 with sample 0 and add NCO_START and
NCO_SPACING once per sample. The phase of branch k at sample n is

  P(k, n) = (n x NCO_START + k x n x NCO_SPACING) mod 2^32

and its index is a = P(k, n) >> 22 (10 bits). The quarter-wave table holds
Q[i] = floor(511 x sin(2 pi (i + 0.5) / 1024) + 0.5) for i = 0 to 255. With
quadrant a[9:8] and i = a[7:0]:

- sin(a) = Q[i], Q[255 - i], -Q[i], -Q[255 - i] for quadrants 0, 1, 2, 3
- cos(a) = sin((a + 256) mod 1024)

Derotation
~~~~~~~~~~

With sample x = I + jQ (8 bits each), c = cos(a) and s = sin(a):

- DI = (I x c + Q x s) >>> 6
- DQ = (Q x c - I x s) >>> 6

The magnitude of DI and DQ stays below 1,450 (the sample's magnitude is at
most 181 and the table's 511), so they are held as 12-bit values. They are
written to the branch's buffer, which keeps the last 512 samples.

Quantizer and correlator
~~~~~~~~~~~~~~~~~~~~~~~~

- qI = sat(DI >>> QUANT, -4, 3), qQ = sat(DQ >>> QUANT, -4, 3)
- symbol j of the UW has a(j) = +1 if UW_I[j] is 0, else -1, and b(j) from
  UW_Q in the same way
- symbol j is aligned with sample m(j) = n - 62 + 2j, so symbol 31 is at n
- CI(n) = sum over j of a(j) qI(m) + b(j) qQ(m)
- CQ(n) = sum over j of a(j) qQ(m) - b(j) qI(m)
- metric M(n) = CI^2 + CQ^2, at most 131072, held in 18 bits

Slot peak and detection
~~~~~~~~~~~~~~~~~~~~~~~

Position p is a peak candidate in branch k when M(p) > M(p - 1) and
M(p) >= M(p + 1), with M of a position meaning M at sample p + 64. The
neighbours are taken across slot and frame edges. The strict test on the
earlier neighbour keeps a burst with two equal metrics from being found in
two slots.

The peak of a slot in a branch is its candidate with the largest metric, the
earliest offset winning a tie. Across branches the peak with the largest
metric wins, the lowest branch winning a tie. A slot whose winning peak has
a metric of at least THRESHOLD is a detection; a slot with no candidate in
any branch is not.

History and vote
~~~~~~~~~~~~~~~~

Every completed window writes one history entry for its slot and frame,
valid only for a detection, with the peak's branch, offset and metric. For a
detection at slot s, offset o and branch b in frame f, with absolute position
A = f x S x W + s x W + o, lag L (1, 2 or 3) matches when some valid entry of
this search at absolute position E, with branch e, has

- |E - (A - L x S x W)| <= 2, and
- |e - b| <= 1.

The entry may lie in the neighbouring slot, and across the frame edge, so
slot 0 looks at slot S-1 of frames f-2 to f-4 and slot S-1 at slot 0 of
frames f to f-2. Entries with a negative frame do not exist. The votes are 1
plus the number of lags that match, and the record is locked at 3 or 4
votes.

Fine estimator
~~~~~~~~~~~~~~

For a detection whose peak is at sample e = p + 64, the estimator reads the
derotated samples y(e - 63) to y(e + 1) of the winning branch from its
buffer. For symbol j, with a(j) and b(j) as above, the term of sample m is
t(m, j) = (yI a + yQ b) + j (yQ a - yI b). The sums are:

- early Ze = sum over j = 0 to 31 of t(e - 63 + 2j, j)
- on time, first half A = sum over j = 0 to 15 of t(e - 62 + 2j, j)
- on time, second half B = sum over j = 16 to 31 of t(e - 62 + 2j, j)
- late Zl = sum over j = 0 to 31 of t(e - 61 + 2j, j)
- Z0 = A + B

Timing:

- Ee = (ZeI >>> 5)^2 + (ZeQ >>> 5)^2 and El alike from Zl
- timing = 0 if Ee + El is 0, else the quotient 128 (El - Ee) / (El + Ee)
  rounded towards zero, with 128 replaced by 127

Angles are found by a vectoring CORDIC on (x, y) with 16-bit angle units
(65536 for a turn):

1. if x < 0, x = -x, y = -y and z = 32768, else z = 0
2. for i = 0 to 13, with x and y taken before the step: if y >= 0,
   x = x + (y >>> i), y = y - (x >>> i), z = z + T[i]; else
   x = x - (y >>> i), y = y + (x >>> i), z = z - T[i]
3. z is taken modulo 65536, and the result is z >> 4 as a signed 12-bit angle

T = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1. The
operands need 27 bits; nothing overflows.

- phase = CORDIC(Z0I, Z0Q)
- with A' = A >>> 5 and B' = B >>> 5 per component,
  frequency = CORDIC(B'I A'I + B'Q A'Q, B'Q A'I - B'I A'Q), the angle of
  B' times the conjugate of A', which is the rotation over 32 samples

The estimator takes one detection at a time in each of its two stages. A
detection that finds the read stage busy is counted in FINE_BUSY and gets no
fine record; with W of at least 128 this does not happen.

Size and floorplan
------------------

The first synthesis of the full RTL gave 58,848 cells without buffers and
ties, about 1.8 times the estimate of 33,400 taken from the plan of units, so
``BRANCHES`` stays at 6, the lowest accepted value. The branches are the bulk.

.. list-table::
   :header-rows: 1

   * - unit
     - cells, first synthesis
   * - six branches
     - 38,898
   * - fine estimator and bank mux
     - 7,879
   * - history control and wrappers, peak select, voter
     - 5,121
   * - record link
     - 2,273
   * - register file, clk configuration, search control, NCO
     - 4,341
   * - memory BIST, reset synchronizers, top
     - 336

The macros take 0.798 mm2 (six 256x48 at 596.48 x 118.78 um and four
256x64 at 784.48 x 118.78 um). The cells took 0.892 mm2 at synthesis. Scan
adds about 14.5 um2 a flop over 7,954 flops and hold repair about 1,000
delay cells, so we plan for 1.024 mm2 of cells. At the starting utilization
of 52% the core is 3.51 mm2, and at 4:1 it is 3,744 x 937.44 um (7,800
sites by 248 rows). The die adds a margin of 10 um for the ring.

Six 256x48 macros side by side would need 3,579 um, so the buffers stand as
columns rotated by 90 degrees, 118.78 um wide and 596.48 um tall, one in each
branch section with its pins facing the branch's logic. The four history
macros lie in a row on the south edge with their pins facing north, with
40 um channels and an 80 um central channel under the centre section for the
67 ``rec_`` and ``acq_`` pins (DR-11). Halos are 20 um. The columns sit
above a band of at least 60 um in which Metal1 to Metal4 run the length of
the strip. Over the macros only Metal5 is free for signals.

Section widths follow the cell area of each section's units, so that every
section has the same density. The centre holds the active configuration,
search control, NCO, peak select, history control, voter, fine estimator,
record link and BIST controller, because the configuration, the start and
cancel strobes and the BIST signals fan out from there to every branch and
macro. In the first placement it needed about 820 um, twice the first cut,
and the west section holding the register file needed about 150 um. The
units are held in their sections by fences during global placement, which
are released before legalization.

Pipeline and lock latency
-------------------------

The lock record must be on ``rec_data`` within 15 cycles of the cycle in
which the window's last sample is on the north pins. Let t be that cycle. The
pipeline below gives 14, which leaves one cycle for a wire stage that
placement may still ask for.

.. list-table::
   :header-rows: 1

   * - stage
     - register valid in cycle
   * - input register at the north pins
     - t + 1
   * - broadcast to the branches
     - t + 2
   * - sine and cosine from the quarter-wave table
     - t + 2
   * - derotator products
     - t + 3
   * - derotator sums (DI, DQ)
     - t + 4
   * - quantizer into the delay line
     - t + 5
   * - correlator partial sums
     - t + 6
   * - correlator sums (CI, CQ)
     - t + 7
   * - metric
     - t + 8
   * - metric of the next sample, for the neighbour test
     - t + 9
   * - slot peak
     - t + 10
   * - gather to the centre
     - t + 11
   * - peak select and threshold
     - t + 12
   * - vote against the prefetched history
     - t + 13
   * - record register at the south pins
     - t + 14

The NCO runs three cycles ahead of the sample path, so that the phase and
the table lookup have a cycle each before the multiply. It holds 0 in the
start cycle and loads the sample 1 values from the configuration that becomes
active at the end of that cycle, which is why sample 0 is the second sample
after the ``acq_req`` edge is seen.

Buffer depth
------------

A detection's fine estimate needs samples e - 63 to e + 1, and e lies at
most W - 1 samples before the window's last sample. The read stage issues
its first read about 14 cycles after that sample, when the oldest sample it
needs is at most W + 76 samples old, 396 at W = 320. The reads then move
forward two samples every two cycles, as fast as the writes. The buffer holds
512 samples, so 116 samples are in hand at the largest W. A read stage takes
at most 72 cycles and a window at least 128, so a detection never finds the
read stage busy.

SRAM budgets
------------

The 256x48 macro's clock-to-data is 5.35 ns at the slow corner with a
0.19 ns clock slew and 10 fF. Every read data bus is registered at the
macro's pins, and no logic sits in that cycle:

- period 7.299 ns less 0.22 ns setup uncertainty leaves 7.08 ns
- read with 5% late derate, 5.62 ns, and capture setup of about 0.15 ns
- 1.31 ns remain for clock skew between the macro and the capture
  register; the clock tree puts macro clock pins on the early side

The macros' input hold times are 1.09 ns at the slow corner and 0.42 ns at
the fast one, against a register clock-to-output of about 0.45 ns and
0.18 ns, so every timed macro input needs about one delay cell. We keep those
nets few:

.. list-table::
   :header-rows: 1

   * - macro inputs
     - nets per macro
     - macros
     - nets
   * - buffer address, data, enables
     - 59
     - 6
     - 354
   * - history address, one 32-bit data set, two masks, enables
     - 45
     - 4
     - 180
   * - BIST address, two data nets, enables, BIST enable
     - 14
     - 10
     - 140
   * - total
     -
     -
     - 674

The buffers' ``A_BM`` and every ``A_BIST_BM`` are tied high, and ``A_DLY``
is tied high as the datasheet recommends.

Clocking
--------

``clk`` (137 MHz, 7.299 ns) enters at the middle of the north edge. An
east-west trunk with a tap in each section feeds the local trees. Insertion
delay stays within 3.0 ns and main-domain skew within 0.6 ns at every corner,
counting the SRAM clock pins, so that the block matches its synchronous
neighbours. Port budgets count from the mean clock arrival at the block's
registers, and the registers on port paths stay within 300 ps of that mean.

The trunk's buffers stand 250 um apart, since a strong buffer drives that
much wire with little loss and the strip is 3.7 mm long. The SRAM clock pins
are left off the clock net while the tree is built and are then joined to
the input net of the nearest leaf buffer of the register tree. Each macro is
therefore clocked about one buffer ahead of the registers around it, which
gives the read path that margin and eases hold at the macro inputs.

``ctl_clk`` (50 MHz) is asynchronous to ``clk`` and has a small tree at the
west end. Every signal between the two domains crosses through a two-flop
synchronizer, or as held data qualified by a synchronized handshake, and
each path between them is bounded at one ``clk`` period.

Clock gates (``sg13g2_slgcp_1``, test enable on ``scan_en``) serve the fine
estimator, the history prefetch registers, the shadow configuration and the
BIST controller. The delay lines shift every cycle and are not gated.

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - clocks
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0, ``mbist_en`` 0
     - ``clk`` 7.299 ns, ``ctl_clk`` 20 ns
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1, ``mbist_en`` 0
     - ``clk`` and ``ctl_clk`` 40 ns
   * - ``mbist``
     - ``test_mode`` 0, ``scan_en`` 0, ``mbist_en`` 1
     - ``clk`` 7.299 ns, ``ctl_clk`` 20 ns

Scan uses 16 chains that never mix clocks, 15 on ``clk`` and one on
``ctl_clk``, stitched by location. In test mode the reset synchronizers are
bypassed so that the reset pins control every flop. No chain ends on a
synchronizer's first stage.

Power grid and IR budget
------------------------

Signals use Metal1 to Metal5. The grid uses Metal1 followpins, Metal5 straps
running east-west and TopMetal1 straps running north-south. TopMetal1
carries no signals and holds the block's supply pins. The chip's TopMetal2
trunks feed each rail at five taps, at 10, 30, 50, 70 and 90% of the
block's length, and those taps are the sources of the static IR analysis.

The limit is 2% per rail at 1.25 times the power-virus power. Static drop
scales with current, so at the virus power the limit is 2 / 1.25 = 1.6%,
19.2 mV at 1.2 V. This is the whole of the block's share. The chip-level
drop in the TopMetal2 trunks up to the taps is not part of it.

Current from a tap runs north-south on TopMetal1 (0.021 ohm/sq) and spreads
east-west on Metal5 (0.103 ohm/sq), so the drop is largest midway between
taps. The correlator clusters of branches 2 and 4 lie there. Metal5 straps
over the macros take the only signal layer there, so they are added only
where the drop map asks for them, and every such change is logged with the
drop and the worst slack before and after.

The buffer columns cut the core's Metal5 straps, so in the first routed
layout the sections between two columns were fed only through the bands
above and below the columns, and the drop there reached 2.04%. Each column
therefore carries a Metal5 stripe on every second supply pin, and each
stripe continues over the halo to the nearest TopMetal1 strap of its net on
both sides. Over a column these stripes take an eighth of Metal5.

The power virus is full-scale random input every cycle with THRESHOLD at 0
and W = 128, with ``rec_ready`` high. Every slot then gives a lock record and
a fine estimate, every buffer is written every second cycle and read by the
fine estimator, and the history macros are read and written every slot. The
bench's ``workload`` run is this case, and its activity gives the sign-off
power.
