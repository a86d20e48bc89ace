Queue, prefetch and configuration
=================================

The fetch target queue (``bpu_ftq``) sits between the predictor and fetch.
The predictor writes one block per cycle into it, and fetch takes one block per
cycle from an output register at the east edge. Beside fetch, the prefetch
scanner (``bpu_scanner``) reads the queue a few entries ahead, probes the
instruction cache tags for each block and sends the lines that miss to the L2,
through the recent-request filter (``bpu_pf_filter``). The configuration
registers live in the ring domain (``bpu_ring_node``), and ``bpu_config_sync``
carries them into the core clock and brings the status counters back.

Fetch target queue
------------------

The queue holds ``FTQ_DEPTH`` entries of 112 bits (16 to 32, 32 as built) in
flops. Each entry has its own clock gate, opened only in the cycle that writes
it. Four pointers walk the entries in order, each with a lap bit so that a full
queue differs from an empty one:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - pointer
     - points at
   * - write
     - the next entry the predictor writes
   * - read
     - the next entry that moves into the output register
   * - take
     - the entry that fetch takes next (the output register's entry, if any)
   * - reclaim
     - the oldest entry that may not be written yet

The output register is loaded whenever it is empty or fetch takes its entry in
that cycle. It is loaded from the read entry, or straight from the write data
when the queue behind it is empty. A block written into an empty queue in cycle
*t* is therefore offered to fetch in cycle *t* + 1, and a stream of writes and
takes moves one block per cycle in both directions. The output register never
drops its entry before fetch takes it.

An entry is written again only when fetch has taken it and the scanner no longer
holds it for a probe reply. Otherwise a late reply could read a newer block
through the miss port. The scanner reports the slot of the
oldest probe that still waits for its reply, and the reclaim pointer stops
there. Otherwise it follows the take pointer one cycle behind. ``ftq_free`` is
registered and counts from the reclaim pointer, so a slot shows up as free two
cycles after fetch takes it. With a full queue, a predictor that keeps two
blocks in flight, and fetch taking every cycle, the queue still passes one block
per cycle.

A flush (``ftq_flush``) moves the write pointer back to the read pointer, which
drops every entry behind the output register. The entry in the output register
stays until fetch takes it. A write in the flush cycle belongs to the old path
and is dropped, and nothing moves into the output register in that cycle.

Scanner
-------

The scanner keeps a probe pointer into the queue and a count (``ahead``) of the
entries between the entry that fetch takes next and the probe pointer. It
offers a probe for the entry at the probe pointer when all of these hold:

* ``CONTROL.prefetch`` is 1 and no flush is applied in this cycle,
* the entry is written and fetch has not taken it, nor takes it in this cycle,
* ``ahead`` is at most ``RUNAHEAD`` (0 counts as 1),
* fewer than eight probes are offered or outstanding,
* no probe is offered, or fetch takes the offered one in this cycle.

With ``RUNAHEAD`` = *R*, the scanner therefore probes the *R* + 1 entries
starting at the one that fetch takes next. An entry that fetch takes first is skipped.
The probe is driven from a register, one cycle after the decision, and stays
offered with the same address until fetch takes it, even if fetch takes the
entry or a redirect arrives in the meantime. While entries wait in the window
and ``fetch_probe_ready`` is high, one probe leaves every cycle.

Each probe that fetch takes goes into an eight-place list, in order, with its
queue slot. Replies arrive in the same order. A flush marks every probe that is
offered or outstanding at that moment as stale, and a stale reply is counted
and dropped. We keep a count of stale probes at the head of the list rather
than an epoch per probe, because a three-bit epoch would wrap after eight
redirects with a probe still outstanding.

A reply that misses and is not stale goes through three registers:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - cycle
     - work
   * - *t*
     - reply at the port (``fetch_probe_resp_valid``)
   * - *t* + 1
     - reply registered, list popped, entry read through the miss port
   * - *t* + 2
     - line compared with the 32 filter lines and the four waiting lines
   * - *t* + 3
     - line waits for a credit
   * - *t* + 4
     - earliest request at the port (``l2_pf_valid``)

A reply is used only if no flush is applied from the first cycle its probe is
offered up to cycle *t* + 1. Since a flush follows the redirect at the port by
one cycle, a reply that arrives in the same cycle as a redirect is dropped.

Four places hold missed lines that wait for a credit. A line that is already in
the filter or already waiting is dropped, and so is a line that finds all four
places taken at the start of the cycle. The oldest waiting line leaves when the
credit count is above zero and ``CONTROL.prefetch`` is 1. It is written into the
filter at the same edge, and ``l2_pf_req`` carries it with a six-bit sequence
number that starts at 0 after each core reset. While prefetch is off, probes and
requests stop, but replies of probes already made are still handled and their
lines wait.

The credit count starts at ``cfg.l2_credits`` at the end of the core reset. In
each cycle it adds the change of ``cfg.l2_credits`` since the previous cycle,
adds a returned credit and subtracts a request. ``l2_pf_credit`` is registered
first, so a credit returned in cycle *t* allows a request at the port in cycle
*t* + 3. The count is six bits with a sign, which covers every value that a
well-behaved L2 can cause (-15 to 15).

Recent-request filter
---------------------

The filter keeps the last 32 requested lines, each with a valid bit, behind one
clock gate per entry. A new line replaces the oldest entry. All 32 lines are
compared in parallel with the missed line of cycle *t* + 2 above. A line
inserted at one edge is seen by the comparison in the next cycle. The gates are
open while the core is in reset, so the valid bits take their reset.

Configuration ring
------------------

``bpu_ring_node`` forwards every byte of ``ring_in`` to ``ring_out`` one
``ring_clk`` cycle later. In its idle state a byte with bit 7 set starts a frame
and every other byte passes unchanged. The byte after the header is the hop
count, which leaves decremented by one (0 leaves as 0xFF). When the incoming hop
count is 0 the frame belongs to this block. A write is committed to its register
at the ``ring_clk`` edge after the one that samples its data byte, and a read
replaces the data byte with the register value.

.. list-table::
   :header-rows: 1
   :widths: 14 20 14 52

   * - address
     - register
     - reset
     - read and write
   * - 0x00
     - ``CONTROL``
     - 0x03
     - bits 3:0 write and read, others read 0
   * - 0x01
     - ``RUNAHEAD``
     - 0x08
     - bits 4:0 write and read, others read 0
   * - 0x02
     - ``L2_CREDITS``
     - 0x04
     - bits 3:0 write and read, others read 0
   * - 0x10 to 0x17
     - status counters
     - 0
     - read only, from the latest snapshot
   * - others
     -
     -
     - read 0, writes ignored

Each byte of a status counter is read from the snapshot that is current when
its frame passes, so the two bytes of one counter can come from two snapshots.
``ring_out`` is cleared at the first ``ring_clk`` edge after ``ring_rst_n``
falls, because the ring flops have a synchronous reset. It stays 0 until the
reset ends.

Crossing between the clocks
---------------------------

``bpu_config_sync`` runs one toggle handshake in both directions without pause.
A round goes as follows:

#. At a ``ring_clk`` edge where the acknowledge has caught up, the ring side
   copies the register values after that edge (including a write committed at
   that edge) into a hold register and toggles its request.
#. The request crosses a two-flop synchronizer. When the core sees it toggle,
   it copies the hold register into ``cfg``, copies its four counters into a
   snapshot register and toggles the acknowledge.
#. The acknowledge crosses a two-flop synchronizer into the ring domain. There
   the snapshot is copied into the registers that reads use, and the next round
   starts at the same edge.

Each hold register stays still from the edge that loads it until the other side
has copied it, so both are qualified data behind a synchronizer. A round takes
three ``ring_clk`` cycles, or four when a synchronizer resolves late.

The table sets the simulated worst against the bounds of *Trumpeter-BPU
interface*, section Configuration ring.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - figure
     - interface bound
     - simulated worst
   * - ring data-byte edge to ``cfg``
     - 16 ``clk`` + 3 ``ring_clk``
     - 32.8 ns at 1.0 ns, 33.3 ns at 1.111 ns (3 ``ring_clk`` + 3 ``clk``)
   * - first edge of a ring reset to the reset values in ``cfg``
     - 16 ``clk`` + 3 ``ring_clk``
     - 32.8 ns at 1.0 ns, 33.3 ns at 1.111 ns
   * - age of a status snapshot at a read
     - 12 ``ring_clk``
     - 6 ``ring_clk``
   * - least age of a status count at a read, from the handshake (no
       interface bound)
     - 3 ``ring_clk``, 2 just after a ring reset
     - 4 ``ring_clk``, 3 just after a ring reset
   * - edge R of a core reset to ``cfg`` reloaded
     - 16 ``clk`` + 3 ``ring_clk``
     - 29.0 ns at 1.0 ns, 28.9 ns at 1.111 ns

The simulated figures come from ``make lp-crossing`` on release 1.5, which runs
the bench runs ``ring``, ``resets``, ``reset_sweep``, ``handshake_resets`` and
``stress`` at a core clock of 1.0 and 1.111 ns and a ring period of 10 ns. A
probe beside the testbench measures each write from the ``ring_clk`` edge that
takes its data byte to the first ``clk`` edge at which ``cfg`` holds the
written configuration. A write that a ring reset overtakes counts until ``cfg``
holds its value or the reset values. Each ring reset is measured from the edge
that takes it to the ``clk`` edge after which ``cfg`` holds the reset values
for the rest of the reset, and each core reset from edge R to the ``clk`` edge
at which ``cfg`` equals the ring registers. At each period the runs give about
1,200 writes, 200 ring resets and 280 core resets, against bounds of 46.0 ns at
1.0 ns and 47.8 ns at 1.111 ns. The worst write waits one ``ring_clk`` cycle for
its commit and two more for the next round, then three ``clk`` edges for the
request's synchronizer and the copy. The probe also compares every handshake
round with the registers on either side of its edge, and none of the 10,574
rounds at 1.0 ns and 11,046 at 1.111 ns carried a value that the registers
never held. The age of the snapshot is the testbench's own figure from the
same runs. So is the least age: a count that a read returns must have been
counted at least three ``ring_clk`` edges before the read's data byte, since
the snapshot is taken before the acknowledge crosses its synchronizer, and at
least two within 12 edges after a ring reset, for the copy at the reset's
end. The simulator has no metastability, so it never shows the extra
synchronizer cycle of a round.

Only the ring side of the handshake is reset. The core side (the acknowledge and
its two synchronizers) follows the ring side's request and is not reset by
``rst_n``. A core reset can be as short as 8 ``clk`` cycles, which is less than
one ``ring_clk`` cycle, so a handshake reset on the core side could change the
acknowledge while the ring side is still copying the snapshot. Left alone, the
handshake never notices a core reset. ``cfg`` returns to its reset values and
takes the ring registers again at the first round after the reset ends, and the
counters restart from 0 in the next snapshot.

The ring node keeps a copy of the synchronized ring reset, taken at every
``ring_clk`` edge. Only that copy resets the configuration registers, selects
the reset values into the crossing and resets the ring side of the handshake,
so an assertion that arrives just before an edge never mixes old and reset
values. A ring reset works on the handshake like a write of the reset values at
its first edge, the edge that takes the reset. The hold register is loaded with
the reset values from the second edge on, and the rounds go on for five edges.
Rounds start at most four edges apart, so one of them starts in the second to
the fifth edge and carries the reset values into ``cfg`` within the bound of a
write. A round at the first edge still carries the registers, with a write
committed at that edge, and a write whose data byte comes at the first edge is
lost. A write just before the reset is therefore replaced in ``cfg`` within its
own bound, by its value or by the reset values, instead of waiting for the end
of the reset. From the sixth edge on the request is held at 0, which is also
what brings the handshake out of its unknown state at power-up. When the reset
ends, its copy rises at the next edge, and the first round can start at the
edge after that and carry the registers into ``cfg`` again. Releases 1.0 to
1.4.1 select the reset values with the synchronized reset itself and commit a
write at the edge of its data byte, so in those releases the reset values are
loaded from the first edge, the request is held from the fifth and the snapshot
is copied at the first edge after the reset.

The ring side copies no snapshot while the ring is in reset, and the core, which
sees the reset through a third synchronizer, refreshes its snapshot every cycle.
The second ``ring_clk`` edge after the end of the reset copies the snapshot
without waiting for a round, because the acknowledge of the request that the
reset cleared may still be on its way back. That copy is safe and at most two
``ring_clk`` cycles old. The refresh stops within three ``clk`` cycles of the
end of the reset, well before the copy two ``ring_clk`` cycles later, and the
request has not changed since the sixth edge of the reset. This relies on the
minimum length of the ring reset (4 ``ring_clk`` cycles), which keeps the
synchronized reset low for at least six edges.

Decisions
---------

These points are open in the interface specification and are settled here:

* The run-ahead window reaches ``RUNAHEAD`` entries past the entry that fetch
  takes next, so ``RUNAHEAD`` = 1 (or 0) probes that entry and the one after.
* An entry counts as probed once its probe is offered. Since a valid is never
  withdrawn, such a probe still goes out if fetch takes the entry first.
* A reply is used only if no flush is applied between the first cycle its probe
  is offered and the cycle after the reply.
* A line that finds the four waiting places taken at the start of a cycle is
  dropped, even if a line leaves in that cycle.
* While ``CONTROL.prefetch`` is 0, missed lines still wait and leave when it
  returns to 1.
* A queue write in the cycle of a flush is dropped.
* A probe reply that arrives with no probe outstanding, such as one for a probe
  made before a core reset, is ignored. Fetch is expected to be reset with
  ``rst_n``.
