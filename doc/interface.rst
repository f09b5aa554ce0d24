Griffon-BRE interface
=====================

Griffon-BRE takes one complex sample per cycle of ``clk``, searches every
slot of the TDMA frame in ``BRANCHES`` frequency branches, and returns lock
and fine records on a valid/ready link. Software configures it through a
request/acknowledge register port on ``ctl_clk``. The processing behind the
records is defined in the plan (section "Signal processing"); this note gives
what is seen at the ports.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - main clock, 137 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - ``clk`` domain reset, active low
   * - ``ctl_clk``
     - in
     - 1
     -
     - control clock, at most 50 MHz, asynchronous to ``clk``
   * - ``ctl_rst_n``
     - in
     - 1
     - async
     - ``ctl_clk`` domain reset, active low
   * - ``smp_i``, ``smp_q``
     - in
     - 8, 8
     - ``clk``
     - two's complement sample, one every cycle
   * - ``acq_req``
     - in
     - 1
     - ``clk``
     - search request level; an accepted rising edge starts or restarts a search
   * - ``rec_valid``
     - out
     - 1
     - ``clk``
     - record presented
   * - ``rec_ready``
     - in
     - 1
     - ``clk``
     - record taken when high together with ``rec_valid``
   * - ``rec_data``
     - out
     - 64
     - ``clk``
     - lock or fine record
   * - ``cfg_req``
     - in
     - 1
     - ``ctl_clk``
     - register access request
   * - ``cfg_we``
     - in
     - 1
     - ``ctl_clk``
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 8
     - ``ctl_clk``
     - register index
   * - ``cfg_wdata``
     - in
     - 32
     - ``ctl_clk``
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``ctl_clk``
     - access done
   * - ``cfg_rdata``
     - out
     - 32
     - ``ctl_clk``
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``mbist_en``
     - in
     - 1
     - ``clk``
     - memory BIST request level; a rise starts a test, a fall ends or aborts it
   * - ``mbist_done``
     - out
     - 1
     - ``clk``
     - BIST finished
   * - ``mbist_fail``
     - out
     - 1
     - ``clk``
     - a macro failed BIST, valid while ``mbist_done`` is high
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test; bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - both
     - scan chains 0 to 14 on ``clk``, chain 15 on ``ctl_clk``; ``scan_out`` follows the last flop of
       its chain in every mode

``smp_i``, ``smp_q`` and ``acq_req`` are sampled by registers at the pins,
without a synchronizer, so they must be driven from ``clk``. ``mbist_en`` is
taken by one register without a synchronizer, placed near its loads, so it
must be driven from ``clk`` as well. Its timing is given in the integration
notes (section "Port budgets and timing").
The register port inputs have no pin registers. They go straight into the
access decode, the register writes and the read multiplexer ahead of
``cfg_rdata``, so they must be driven from ``ctl_clk``. ``rec_ready`` is
used in the cycle in which it is presented. Outputs come straight from
registers. ``test_mode``, ``scan_en`` and ``mbist_en`` are 0 in functional
operation. ``test_mode`` and ``scan_en`` are static: they change only while
both clocks are stopped or both resets are asserted. ``mbist_en`` rises to
start a memory test and falls to end it, and it stays 0 in scan test (see
"Memory BIST").

``ctl_clk`` may stop while ``clk`` runs. The search, the record link and a
memory test go on, and the register port, the snapshot and a reload after
``rst_n`` wait until it runs again. A commit transfer that started before the
stop still reaches the ``clk`` domain, and if ``rst_n`` comes before the
``clk`` domain has taken it, it serves as the reload.

The scan chains are inserted in the layout and drive ``scan_out`` from the
last flop of each chain, so ``scan_out`` changes in functional operation as
well and carries no meaning there. In the RTL the chains do not exist yet,
``scan_in`` is unused and ``scan_out`` is tied to 0.

Pin loads
~~~~~~~~~

The chip can count on these loads at every corner:

.. list-table::
   :header-rows: 1

   * - pins
     - limit
   * - every input except ``clk`` and ``ctl_clk``
     - at most 10 fF of input capacitance
   * - ``clk``, ``ctl_clk``
     - at most 25 fF of input capacitance
   * - every output
     - at most 10 fF of the block's own load at the pin, to which the chip's
       load adds; timing is signed off with 10 fF of the chip's load

The block's timing assumes that every input, the clocks included, is driven
by a driver of the strength of ``sg13g2_buf_4``. An output drives a larger
load than 10 fF only as the chip times it from the Liberty views, whose
clock-to-output tables reach 300 fF. Each pin's own figure from the views is
given in the integration notes (section "Outline and pins").

Sample timing
-------------

A search counts its samples from 0. If the rising edge of ``acq_req`` that
starts the search is first sampled high at rising edge E of ``clk``, sample 0
is the one on ``smp_i`` and ``smp_q`` at edge E + 2, and sample n the one at
edge E + 2 + n. Every cycle carries a sample; there is no valid signal.

A search that starts when the configuration reload after a ``clk`` reset
ends (see "Ready after reset") has E at the edge at which the ``clk`` domain
becomes ready. No pin shows that edge. A requester that needs to know
sample 0 keeps ``acq_req`` low until CLK_READY reads 1 and raises it then.

Search control
--------------

The ``clk`` domain accepts a rising edge of ``acq_req`` (0 at one edge, 1 at
the next) only when it is ready and ``mbist_en`` is low.

- **Start.** An accepted edge starts a search on the active configuration. A
  commit that has arrived and is not applied yet is applied first. The search
  number steps by one (modulo 64) and is carried by every record of the
  search, so the first search after a ``clk`` reset is number 1. An edge
  that finds the engine idle cancels nothing. Records of the earlier search
  are kept, and each kind leaves ahead of the new search's records of that
  kind. A lock record of the new search may pass a waiting fine record of the
  earlier one.
- **Restart.** An accepted edge during a search, or while the engine drains,
  cancels all work of the old search. Records of the old search that are
  queued are discarded, except a record already presented on ``rec_data``,
  which stays until it is taken. A record of the old search may be presented
  as late as the cycle of sample 0. Every later record belongs to the new
  search, and records discarded by a restart are not counted as drops.
- **Fall of acq_req.** A fall closes the open window without a result.
  Windows that are complete still give their lock records, fine estimates and
  history writes; this is the drain. A window is complete when its last
  sample and the sample after it were both taken with ``acq_req`` high
  (``acq_req`` sampled high at the edge at which that sample is on ``smp_i``
  and ``smp_q``). The drain ends at most 120 cycles after the edge that
  samples the fall, and the engine is then idle.
- **Ready after reset.** After a ``clk`` reset the edge detector holds its
  previous value at 0 until the configuration reload is done. An ``acq_req``
  that is sampled high at the edge at which the ``clk`` domain becomes ready
  starts a search, however long it has been high. One that rose during the
  reset or the reload and fell again before that edge starts nothing.
- **Memory BIST.** While ``mbist_en`` is high no edge is accepted and the
  previous value follows ``acq_req``, so a search after BIST needs a new
  rising edge. An edge of ``acq_req`` sampled at the same clock edge as the
  rise of ``mbist_en`` is not accepted either.

Record link
-----------

``rec_valid``, ``rec_ready`` and ``rec_data`` follow the usual valid/ready
rules. A record is taken at a rising edge at which both are high.
``rec_valid`` never falls and ``rec_data`` never changes without a transfer,
except at a ``clk`` reset. ``rec_ready`` may be held low for any time.

Every detection gives one lock record and, unless the fine estimator's read
stage is busy, one fine record. The lock records of a search leave in the
order of their windows, and so do its fine records. Behind the presented
record there is a two-entry lock buffer and a four-entry fine FIFO. A lock
record, waiting or arriving in that cycle, is always presented before a
waiting fine record, so the interleaving of the two kinds is free. A record
that finds its queue full is dropped and counted (LOCK_DROPS, FINE_DROPS).
With ``rec_ready`` held high no record is ever dropped.

Lock record latency: with ``rec_ready`` high, the lock record of a window is
on ``rec_data`` with ``rec_valid`` high at most 15 cycles after the cycle in
which the window's last sample is on ``smp_i`` and ``smp_q``. A lock record
reaches the link (presented, queued or dropped) 14 cycles after that cycle,
whatever ``rec_ready`` does, and a fine record 116 cycles after that cycle.

Lock record:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 63:62
     - kind
     - ``01``
   * - 61:56
     - search
     - search number
   * - 55:47
     - slot
     - slot of the window, 0 to S-1
   * - 46:38
     - offset
     - offset of the peak in the slot, 0 to W-1
   * - 37:35
     - branch
     - branch of the peak
   * - 34
     - locked
     - 1 when votes is 3 or 4
   * - 33:31
     - votes
     - frames, 1 to 4, among this one and the three before whose peak matches
   * - 30:18
     - frame
     - frame number since the start of the search, modulo 8192
   * - 17:0
     - metric
     - metric of the peak, unsigned

The fine record fields are defined bit-exact in the plan (section "Fine
estimator").

Fine record:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 63:62
     - kind
     - ``10``
   * - 61:56
     - search
     - search number
   * - 55:47
     - slot
     - as in the lock record
   * - 46:38
     - offset
     - as in the lock record
   * - 37:35
     - branch
     - as in the lock record
   * - 34:27
     - timing
     - signed timing estimate 128 (El - Ee) / (El + Ee), -128 to 127
   * - 26:15
     - frequency
     - signed angle over 32 samples, units of 2 pi/4096
   * - 14:3
     - phase
     - signed carrier phase at the unique word, units of 2 pi/4096
   * - 2:0
     - frame
     - frame number, modulo 8

Register port
-------------

Each access is a four-phase handshake on ``ctl_clk``. The requester raises
``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable and keeps
them so until ``cfg_ack`` rises. The block raises ``cfg_ack`` at the first
rising edge of ``ctl_clk`` at which it samples ``cfg_req`` high, and loads
``cfg_rdata`` at the same edge for a read. The requester then drops
``cfg_req``, and the block drops ``cfg_ack`` at the first edge at which it
samples ``cfg_req`` low. The next request must wait until ``cfg_ack`` is
low, because a ``cfg_req`` that rises again before the block has sampled it
low is not seen as a new access. ``cfg_rdata`` is 0 while ``cfg_ack`` is
low and after a write. A write takes effect at the edge at which ``cfg_ack``
rises, so a read that follows returns the written value. Accesses are
serial, so two of them never meet.

After ``ctl_rst_n`` rises, the port samples ``cfg_req`` from the seventh
rising edge of ``ctl_clk`` on: three edges for the reset synchronizer and its
clocked copy (see "Resets") and three for the domain's start-up count. A
request raised in the first cycle after the reset is acknowledged at the
seventh edge. A ``ctl_rst_n`` during an access drops ``cfg_ack`` at once,
and a ``cfg_req`` that is still high when the reset ends is served again at
the seventh edge, as a new access on the reset registers. The registers keep
running up to the second edge after the fall, so a request first sampled at
the first or the second edge after it is carried out, a write included, but
never acknowledged.

Registers
---------

Indices not listed read 0 and ignore writes; their access is acknowledged.
Bits not listed read 0. Reset values apply after ``ctl_rst_n``.

.. list-table::
   :header-rows: 1

   * - index
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x47420106
     - [31:16] 0x4742, [15:8] version 1, [7:0] ``BRANCHES``
   * - 0x01
     - COMMIT
     - W, RO
     - 0
     - write with bit 0 set: commit; read [0] COMMIT_BUSY, [1] CLK_READY
   * - 0x02
     - FRAME
     - RW
     - 0x02000080
     - [8:1] W/2 (slot length W, 128 to 320, bit 0 reads 0), [25:16] S (slots, 4 to 512)
   * - 0x03
     - THRESHOLD
     - RW
     - 0x10000
     - [17:0] detection threshold on the metric
   * - 0x04
     - NCO_START
     - RW
     - 0
     - [31:0] frequency word of branch 0, turns per sample times 2^32
   * - 0x05
     - NCO_SPACING
     - RW
     - 0
     - [31:0] frequency word between adjacent branches
   * - 0x06
     - QUANT
     - RW
     - 8
     - [3:0] right shift ahead of the 3-bit quantizer
   * - 0x07
     - UW_I
     - RW
     - 0
     - [31:0] bit j is 1 where symbol j of the unique word has a negative I
   * - 0x08
     - UW_Q
     - RW
     - 0
     - [31:0] bit j is 1 where symbol j has a negative Q
   * - 0x10
     - ENGINE
     - RO
     - 0
     - [5:0] search number, [8] search running or draining, [9] commit or reload waiting in the ``clk`` domain,
       [10] mbist_done, [11] mbist_fail, [BRANCHES+19:16] BIST fail per macro, buffers of branches 0 to
       ``BRANCHES``-1 first, then history macros 0 to 3 (bits 25:16 at 6 branches), valid while bit 10 is 1
       and 0 otherwise
   * - 0x11
     - LOCKS
     - RO
     - 0
     - [15:0] lock records made, dropped and discarded ones included
   * - 0x12
     - FINES
     - RO
     - 0
     - [15:0] fine records made, dropped and discarded ones included
   * - 0x13
     - FINE_BUSY
     - RO
     - 0
     - [15:0] detections that found the fine estimator's read stage busy
   * - 0x14
     - LOCK_DROPS
     - RO
     - 0
     - [15:0] lock records dropped on a full buffer
   * - 0x15
     - FINE_DROPS
     - RO
     - 0
     - [15:0] fine records dropped on a full FIFO

Symbol j of the unique word is sent j symbols after symbol 0, so symbol 31 is
the last. Values of W or S outside their ranges give undefined results.

COMMIT_BUSY is 1 from the commit write until the four-phase transfer of the
committed set to the ``clk`` domain has returned to rest, and also while a
reload after a ``clk`` reset is in flight or waits for the ``clk`` domain to
leave reset. A commit written then is ignored. The reload request is raised
at the one edge at which CLK_READY and COMMIT_BUSY both read 0 (at power-up,
the first edge at which the port serves an access). A commit written at that
edge is taken, because COMMIT_BUSY still reads 0. It loads the committed set
at the same edge, so the reload carries it, and a second transfer of the same
set follows. Once COMMIT_BUSY reads 0 after a commit, the ``clk`` domain
holds the committed set as its waiting set or has already made it active. CLK_READY is a synchronized copy of the ``clk``
domain's ready flag. Both are live.

While both clocks run, CLK_READY reads 1 at most 20 ``ctl_clk`` cycles after
both domains have left reset, and from then until the next reset COMMIT_BUSY
reads 0 at most 10 ``ctl_clk`` cycles after a commit write.

Registers 0x10 to 0x15 are a snapshot of ``clk`` domain state that the
register file refreshes continuously over a handshake; a value is at most
12 ``ctl_clk`` cycles old while both domains run. All six registers are
loaded at one ``ctl_clk`` edge from one copy of the state. A read at the edge
of a refresh returns the value before it, and two reads in turn may come from
different snapshots. While the ``clk`` domain is in reset the snapshot keeps
its last value. After a ``ctl_clk`` reset the six registers read 0 until the
first refresh. The counters count from the last ``clk`` reset and wrap
modulo 2^16. LOCKS and FINES step at the ``clk`` edge after the one at
which the record reaches the link (presented, queued or dropped), and
LOCK_DROPS and FINE_DROPS two edges after the one at which the record found
its queue full, so a snapshot can lag a record already seen on
``rec_data``.

Configuration commit
--------------------

The ``clk`` domain runs on an active configuration (W, S, THRESHOLD,
NCO_START, NCO_SPACING, QUANT, UW_I, UW_Q). A write to the registers does not
change it. A commit copies the registers into a committed set in the
``ctl_clk`` domain, which changes at no other time except as described under
"Resets", and sends that set to a
waiting set in the ``clk`` domain. The waiting set becomes active as soon as
the engine is idle, or at the next accepted rising edge of ``acq_req``,
whichever comes first. A search therefore runs on one configuration from
start to end, and the records of a search follow the set that was active when
it started.

- A commit written while COMMIT_BUSY is 1 is ignored, so software reads
  COMMIT_BUSY as 0 before every commit.
- A register write during a transfer changes the registers only; the set in
  flight is unchanged.
- A commit that arrives during a search waits, and a second arrival replaces
  the first. A commit arrives at the ``clk`` edge at which the waiting set is
  loaded. An accepted ``acq_req`` edge first sampled at that edge or later
  applies it and starts on it. An edge sampled one edge earlier starts the
  search on the old set, and the commit then waits for the end of that
  search or the next restart.
- A commit that arrives while the engine is idle, also during a memory test,
  is made active at the next ``clk`` edge.
- The commit write loads the committed set at once and starts the transfer at
  the next ``ctl_clk`` edge. A ``ctl_rst_n`` that falls before the commit
  write's edge or between the two edges leaves the committed set with the old
  or the new values in every bit. A transfer due at the first edge after the
  fall is still sent. A commit written at the second edge after the fall
  leaves the committed set with the new values but sends nothing, and
  COMMIT_BUSY then reads 0. The ``clk`` domain keeps its set until the next
  commit, or until a ``clk`` reset reloads the committed set.

Resets
------

``rst_n`` and ``ctl_rst_n`` are asserted asynchronously and released through
a synchronizer in their own domain, which leaves reset at the second rising
edge of its clock after the pin rises. A domain is in reset from the fall of
its pin until then. No port accepts a transfer while the logic behind it is
in reset.

The registers of the register file, except ``cfg_ack`` and ``cfg_rdata``,
the BIST enable of the macros, and the ``clk`` domain registers from which
the snapshot of registers 0x10 to 0x15 is taken (the status counters, copies
of the search number, of the running and waiting flags and of the BIST
results, and the snapshot request's synchronizer) take a clocked copy of
their domain's reset. It is asserted at the second rising edge after the pin
falls and released one edge after the rest of the domain. The committed set
and the commit request have no reset and load from those registers, so a
reset that falls just before such a load changes neither its data nor its
enable at that edge. The snapshot's held copy in the ``clk`` domain also has
no reset and loads from them, at the first edge after ``rst_n`` falls at the
latest, so a refresh that meets the fall of ``rst_n`` takes the state before
the fall in every register. In the first cycles after a reset:

- the pin registers take ``acq_req`` and ``mbist_en`` from the third rising
  edge of ``clk`` after ``rst_n`` rises, and a rising edge of ``acq_req`` is
  accepted only once the reload is done (see "Ready after reset");
- the register port acknowledges a request at the seventh rising edge of
  ``ctl_clk`` after ``ctl_rst_n`` rises at the earliest (see "Register port").

A reset of the ``clk`` domain alone:

- clears the search, the record queues and the counters, drops ``rec_valid``,
  ``mbist_done`` and ``mbist_fail``, clears the BIST fail bits, and sets the
  search number to 0. A memory test in progress or completed is aborted. If
  ``mbist_en`` is high when the reset ends, a new test starts from the
  beginning with ``mbist_en`` first sampled high at the third edge after
  ``rst_n`` rises, without waiting for the reload;
- once it ends, reloads the committed set from the ``ctl_clk`` domain over the
  commit crossing and makes it active. CLK_READY rises when the reload is
  done, and only then is ``acq_req`` accepted (see "Ready after reset"). The
  reload waits while the ``ctl_clk`` domain is in reset.

A reset of the ``ctl_clk`` domain alone:

- holds ``cfg_ack`` low and returns the registers to their reset values at
  the second ``ctl_clk`` edge after the fall. Registers 0x10 to 0x15 read 0 until the first snapshot after the reset. The
  ``clk`` domain, a search and a memory test go on;
- leaves the committed set as it is, so the search goes on with its active
  configuration and a later ``clk`` reload gets the last committed set. A
  transfer in flight when the reset starts completes with the set it carried.

Outputs at the assertion
~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` clears ``rec_valid``, ``mbist_done`` and ``mbist_fail``, and
``ctl_rst_n`` clears ``cfg_ack`` and ``cfg_rdata``, as soon as the pin falls.
The fall can come at any phase of the neighbour's clock, so the neighbour may
take either level at its next edge. The chip must therefore do one of the
following for each link:

- reset the neighbour's side of the link from the same reset as the block
  (the burst demodulator's record input with ``rst_n``, the register
  requester with ``ctl_rst_n``);
- have the neighbour ignore the link while the block's reset pin is low
  (``rec_valid`` and ``rec_data``, ``mbist_done`` and ``mbist_fail``, or
  ``cfg_ack`` and ``cfg_rdata``).

We keep the asynchronous clear and do not make these outputs fall on a clock
edge. An output that fell only at the next edge would still be high at that
edge, and the demodulator could take a record, or the requester an
acknowledge, from logic that is already in reset. The record or access in
progress is lost in both cases.

Committed set across resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The committed set has no reset of its own. It returns to the register reset
values only when both domains have been in reset at the same time, as at
power-up. The ``ctl_clk`` domain then loads the reset values as the committed
set when it leaves reset, before it serves any reload, and the ``clk`` domain
makes them active. A reset of one domain alone never changes the committed
set, whatever the other domain does before or after it, so every ``clk``
reload after ``rst_n`` delivers the last set committed. A search that waits
for that reload (``acq_req`` high during or after ``rst_n``) starts on it.

.. list-table::
   :header-rows: 1

   * - resets
     - active set after them
   * - ``rst_n`` alone
     - the last committed set, made active by the reload
   * - ``ctl_rst_n`` alone
     - unchanged, with no reload; a later reload gets the last committed set
   * - ``ctl_rst_n`` ends, and ``rst_n`` falls just after the ``ctl_clk``
       domain has left reset
     - the last committed set, made active by the reload
   * - ``ctl_rst_n`` falls and ends while the ``clk`` domain waits for its
       reload after ``rst_n``
     - the last committed set; the reload waits for the ``ctl_clk`` domain
       and runs when it has left reset
   * - ``ctl_rst_n`` after CLK_READY reads 1 again
     - the last committed set, already active; the search goes on
   * - both domains in reset at the same time, released in any order
     - the register reset values
   * - one pin falls at the clock edge at which the other domain leaves reset
     - either of the two; the order is free

The bench run ``clk_reset`` covers ``rst_n`` alone and the three orders of
``ctl_rst_n`` around its reload. ``ctl_reset`` covers ``ctl_rst_n`` alone and
both resets together, through the synchronizers and in test mode.

Memory BIST
-----------

While ``mbist_en`` is high the search is stopped, as by a fall of
``acq_req`` without a drain: work in flight is cancelled and only the
presented and queued records remain. Records that reach the link up to the
edge after the one at which ``mbist_en`` is first sampled high still leave,
and later work of the search is cancelled. The controller then runs
March C- on all ten macros in parallel, twice: with solid data (all 0, all 1) and with
alternating data (0101 and 1010 across the bits of each word). At the end
``mbist_done`` rises, ``mbist_fail`` shows whether any macro failed, and
the ENGINE fail bits give the macro. Both outputs hold until ``mbist_en`` falls,
and then return to 0. The memories are not used functionally in the cycle
before and after each change of their BIST enable. The memory contents are
lost.

``mbist_done`` rises at the 5,133rd rising edge of ``clk`` after the edge at
which ``mbist_en`` is first sampled high: 5,120 March accesses and 13 cycles
to hand the macros over and back. It falls at the first edge after the one
at which ``mbist_en`` is first sampled low. The ENGINE fail bits reach the
register port through the snapshot some ``ctl_clk`` cycles after
``mbist_done`` rises, so they are taken from an ENGINE read whose bit 10 is
1, made while ``mbist_done`` is high and with ``ctl_clk`` running.

A fall of ``mbist_en`` before ``mbist_done`` aborts the test, and
``mbist_done`` stays 0. A fall first sampled at the 5,133rd edge completes
the test. ``mbist_done`` rises at that edge and falls at the next. The test
also completes, with ``mbist_done`` rising at the 5,133rd edge, when
``mbist_en`` is sampled low at the 5,126th edge only and high again at the
next. The controller hands the macros back to the search
at the seventh edge after the one at which the fall is sampled, or at the
5,133rd edge after the one at which ``mbist_en`` was first sampled high if
that comes first (a fall in the last six cycles of the test). A rising edge
of ``acq_req`` sampled at the same edge as a fall that is handed back at the
seventh edge starts a search whose first buffer write (samples 0 and 1) is
blocked. The buffer word of those samples then holds test data, so the fine
record of a detection at offset 0 of slot 0 in frame 0 of that search is
undefined. An edge one cycle later, or any edge after a complete test,
starts a normal search. A new rise of ``mbist_en`` after an abort starts the
test from the beginning. A rise first sampled before the macros are handed
back starts the test as if ``mbist_en`` were first sampled high at the
hand-back edge, so ``mbist_done`` then rises up to six edges later.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - register write and commit
     - serial on the port; a commit copies the registers as written before it
   * - commit while COMMIT_BUSY
     - the commit is ignored
   * - commit arrival and ``acq_req`` edge
     - an edge first sampled at the arrival edge or later starts on the new set;
       one sampled an edge earlier starts on the old set, and the commit waits
   * - commit at the edge at which a reload request is raised
     - taken, since CLK_READY and COMMIT_BUSY both still read 0; the reload
       carries it
   * - commit during a memory test
     - made active at the ``clk`` edge after it arrives, because the engine is idle
   * - commit and ``ctl_rst_n``
     - a transfer in flight completes with its set; registers return to reset values
   * - commit and ``rst_n``
     - the ``clk`` domain reloads the committed set after its reset
   * - ``acq_req`` edge and a presented record
     - the presented record stays until taken; queued records of the old search are dropped
   * - ``acq_req`` edge during the drain
     - a restart
   * - ``acq_req`` edge while idle with records still queued
     - records of the earlier search are kept, and each kind leaves ahead of the
       new search's records of that kind, but a lock record of the new search
       may pass a waiting fine record of the earlier one
   * - ``mbist_en`` rise during a search
     - the search stops; records already queued still leave
   * - ``acq_req`` edge while ``mbist_en`` is high, or at the edge of its rise
     - ignored
   * - ``acq_req`` edge at the edge at which a fall of ``mbist_en`` aborts a test
     - the search starts, but its first buffer write is blocked unless the fall
       came in the last six cycles of the test (see "Memory BIST"); an edge one
       cycle later is unaffected
   * - ``acq_req`` edge at the fall of ``mbist_en`` after ``mbist_done``
     - the search starts normally
   * - ``rst_n`` during a memory test
     - the test is aborted, and starts again if ``mbist_en`` is high when the reset ends;
       the macros' BIST enable falls at the second ``clk`` edge after the fall, two
       idle cycles after the last March access
   * - ``ctl_rst_n`` around a commit write
     - the committed set holds the old or the new set in every bit; a commit written
       at the second ``ctl_clk`` edge after the fall is not sent, and COMMIT_BUSY then
       reads 0 (see "Configuration commit")
   * - ``ctl_rst_n`` during a register access
     - ``cfg_ack`` falls at once; a request first sampled at the first or second edge
       after the fall is carried out without an acknowledge, and a ``cfg_req`` still
       high at the end of the reset is served again at the seventh edge
   * - ``rst_n`` and ``ctl_rst_n``, never in reset at the same time
     - the committed set is kept in any order, and the reload after ``rst_n``
       makes the last committed set active (see "Resets")
   * - ``rst_n`` and ``ctl_rst_n`` in reset at the same time
     - the committed and the active set take the register reset values
   * - ``ctl_rst_n`` during the reload after ``rst_n``
     - the reload waits for the ``ctl_clk`` domain and carries the last committed set
   * - read of registers 0x10 to 0x15 at the edge of a snapshot refresh
     - the value before the refresh; each register read comes from one snapshot
   * - ``rst_n`` falling at a snapshot refresh
     - registers 0x10 to 0x15 hold one state of the ``clk`` domain from before the
       fall, in every register, until the first refresh after the reset
   * - status read and a record on the link
     - the counters step one or two ``clk`` edges after the record, so the read may
       not count it yet
   * - ENGINE read and the rise of ``mbist_done``
     - the read may come from a snapshot before the rise; its fail bits are valid
       only where bit 10 reads 1
   * - lock and fine record ready in one cycle
     - the lock record is presented first; the order between the two kinds is free
   * - ``rec_ready`` low with a queue full
     - the presented record is held, and a new record of that kind is dropped and counted
