Trumpeter-BPU interface
=======================

This is what the block shows at its ports and in its configuration registers.
It is written to verify from: every field, handshake, reset and ordering rule
that a testbench needs is given here once. Addresses are 48-bit virtual byte
addresses. A fetch block is one aligned 64-byte line (line address
``addr[47:6]``, 42 bits) of sixteen 4-byte instruction slots (``addr[5:2]``).
A 46-bit instruction address means ``addr[47:2]``.

Ports
-----

Every output leaves from a flop and every input lands in a flop after at most a
short cone, so no path runs from an input port to an output port.

.. list-table::
   :header-rows: 1
   :widths: 8 26 6 8 52

   * - edge
     - port
     - dir
     - width
     - meaning
   * - north
     - ``clk``
     - in
     - 1
     - core clock, 1.111 ns (release 1.2: 1.0 ns)
   * - north
     - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - north
     - ``ring_clk``
     - in
     - 1
     - configuration ring clock, 10 ns, asynchronous to ``clk``
   * - north
     - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asserted asynchronously
   * - east
     - ``fetch_q_valid``
     - out
     - 1
     - queue output holds an entry
   * - east
     - ``fetch_q_ready``
     - in
     - 1
     - fetch takes the entry in this cycle
   * - east
     - ``fetch_q_data``
     - out
     - 112
     - queue entry, see `Queue entry`_
   * - east
     - ``fetch_fill_valid``
     - in
     - 1
     - predecode fill beat offered
   * - east
     - ``fetch_fill_ready``
     - out
     - 1
     - the block takes the beat in this cycle
   * - east
     - ``fetch_fill_data``
     - in
     - 96
     - fill beat, see `Fill beat`_
   * - east
     - ``fetch_probe_valid``
     - out
     - 1
     - tag probe offered
   * - east
     - ``fetch_probe_ready``
     - in
     - 1
     - fetch takes the probe in this cycle
   * - east
     - ``fetch_probe_addr``
     - out
     - 42
     - line address to probe
   * - east
     - ``fetch_probe_resp_valid``
     - in
     - 1
     - probe reply, one cycle, in probe order
   * - east
     - ``fetch_probe_hit``
     - in
     - 1
     - the probed line is in the instruction cache
   * - south
     - ``be_redirect_valid``
     - in
     - 1
     - redirect, taken in every cycle from the end of reset (no ready)
   * - south
     - ``be_redirect_data``
     - in
     - 64
     - see `Redirect`_
   * - south
     - ``be_train_valid``
     - in
     - 1
     - resolved branch offered
   * - south
     - ``be_train_ready``
     - out
     - 1
     - the block takes the training record in this cycle
   * - south
     - ``be_train_data``
     - in
     - 128
     - see `Training record`_
   * - west
     - ``l2_pf_valid``
     - out
     - 1
     - prefetch request in this cycle, consumes one credit
   * - west
     - ``l2_pf_req``
     - out
     - 48
     - see `L2 prefetch request`_
   * - west
     - ``l2_pf_credit``
     - in
     - 1
     - one credit returned in each cycle that it is high
   * - north
     - ``ring_in``
     - in
     - 8
     - configuration ring byte, on ``ring_clk``
   * - north
     - ``ring_out``
     - out
     - 8
     - configuration ring byte, on ``ring_clk``
   * - north
     - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - north
     - ``scan_mode``
     - in
     - 1
     - test mode; bypasses the reset synchronizers
   * - north
     - ``scan_in``
     - in
     - 20
     - scan chain inputs (chain 19 holds the ring domain)
   * - north
     - ``scan_out``
     - out
     - 20
     - scan chain outputs, low while ``scan_en`` is low

In functional use ``scan_en`` and ``scan_mode`` are held low.

Handshakes
----------

``fetch_q``, ``fetch_fill``, ``fetch_probe`` and ``be_train`` are valid/ready
links: a transfer happens at a rising edge of ``clk`` at which both valid and
ready are high. Once an output valid is high it stays high, with its data
unchanged, until the transfer. Ready may change freely. The block never
depends on an input ready to raise an output valid.

``be_redirect_valid`` has no ready. A redirect is taken at every rising edge
at which it is high, from the end of the core reset on.

``fetch_probe_resp_valid`` has no ready. Fetch returns exactly one reply for
each probe, in probe order, at least one cycle after the probe's transfer.
The block has at most eight probes outstanding.

``l2_pf_valid`` is a one-cycle request. The L2 has room for a request only
when the block holds a credit. ``l2_pf_credit`` returns one credit in each
cycle in which it is high, and can be high in the same cycle as a request.

Queue entry
-----------

``fetch_q_data`` carries one predicted fetch block with the checkpoint that the
back end returns in the redirect and in training.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - bits
     - field
     - meaning
   * - [41:0]
     - ``line``
     - line address of the block
   * - [45:42]
     - ``start_slot``
     - first slot to deliver (the entry point)
   * - [49:46]
     - ``end_slot``
     - slot of the predicted taken branch, else 15
   * - [50]
     - ``taken``
     - the block ends in a predicted taken branch
   * - [53:51]
     - ``taken_type``
     - type of that branch (`Branch types`_), 0 when not taken
   * - [54]
     - ``miss``
     - L2 miss: fetch fetches and predecodes the block, returns its fill and
       delivers none of its instructions
   * - [57:55]
     - ``epoch``
     - number of redirects taken since the core reset, modulo 8
   * - [61:58]
     - ``ras_ptr``
     - return-stack pointer at the start of the block
   * - [75:62]
     - ``history``
     - global history at the start of the block (14 bits)
   * - [76+8k+7 : 76+8k]
     - ``way[k]``, k = 0..3
     - for L1 way k: bit 0 ``hit`` (the way holds a branch of type 1 to 4 of
       this block at or after ``start_slot``; an entry of type 0 makes the
       block an L1 hit but sets no ``hit`` bit), bits 2:1 ``slot[3:2]`` of that branch
       (``slot[1:0]`` is k), bits 5:3 its type, bits 7:6 the counter value
       read from counter bank k (0 in an entry queued while
       ``CONTROL.predict`` is 0)
   * - [109:108]
     - ``source``
     - 0 L1 hit, 1 L2 hit, 2 L2 miss, 3 no lookup (predictor disabled, or a
       ``refill`` block that neither level predicts)
   * - [110]
     - ``first``
     - first block after a redirect
   * - [111]
     - ``refill``
     - first block predicted after the fill of a ``miss`` entry

The next block's address is the next entry's ``line`` and ``start_slot``. A
block without a taken branch is followed by ``line + 1`` at slot 0.

Fetch keeps its own count of redirects modulo 8 (it sees ``be_redirect_valid``
too, since the back end flushes it in the same cycle). It takes and discards
every entry whose ``epoch`` differs from its count. The block never withdraws
``fetch_q_valid``. For a redirect taken at edge t, the entry that the output
register holds after edge t (one that waited there, or one loaded at edge t
when fetch took its predecessor) stays until fetch takes it. Every other entry
queued before the redirect is dropped, and every entry presented after that
one carries the new epoch.

A ``miss`` entry has ``taken`` 0, ``end_slot`` 15, every ``way[k].hit`` 0
and the counter values read in the missed lookup. It ends the predicted
stream. The block predicts nothing more
until the fill of that block arrives (with the entry's ``epoch`` and
``line``), or a redirect. The epoch has three bits, so fetch must take the
entry that waits in the output register before the eighth redirect after it
was queued; the back end can't redirect that often without fetch running.
After the fill the block predicts the same block
again, from the entry's ``start_slot``, and queues it with ``refill`` set;
fetch delivers that entry's instructions. With ``CONTROL.predict`` at 0 the
refill entry is queued without a lookup, with ``source`` 3 and ``refill`` set.

Fill beat
---------

``fetch_fill_data`` carries one branch of a block that fetch predecoded for a
``miss`` entry. A block's beats carry every branch of the block (all sixteen
slots, not only those after the entry point), in slot order, and end with a
beat that has ``last`` set. A block without branches is sent as a single beat
of type 0, slot 0, with ``last`` set; it is stored in way 0 of both levels.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - bits
     - field
     - meaning
   * - [41:0]
     - ``line``
     - line address of the block
   * - [45:42]
     - ``slot``
     - slot of the branch
   * - [48:46]
     - ``type``
     - branch type, 0 for the beat of a block without branches
   * - [91:49]
     - ``target``
     - target address bits [44:2]; bits [47:45] are the branch's own
   * - [92]
     - ``last``
     - last beat of the block
   * - [95:93]
     - ``epoch``
     - the ``epoch`` of the ``miss`` entry

The block takes every fill beat into its fill buffer (8 beats). It lowers
``fetch_fill_ready`` while the buffer is full and during reset and
initialization. Each beat is written to the L1 BTB way ``slot[1:0]`` and the
L2 BTB way ``slot[2:0]`` of the block's sets, also when it is stale. A beat of
type 0 is stored in way 0 of both levels, whatever its slot, and so is a
training insert of type 0. A fill
restarts prediction only when its ``line`` and ``epoch`` match the ``miss``
entry that the predictor waits for, and only after its last beat is written.

Redirect
--------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - bits
     - field
     - meaning
   * - [45:0]
     - ``target``
     - the new fetch address bits [47:2]
   * - [59:46]
     - ``history``
     - global history to continue from (the back end shifts the resolved
       direction of a conditional branch into the entry's ``history``)
   * - [63:60]
     - ``ras_ptr``
     - return-stack pointer to continue from (the entry's ``ras_ptr``, plus 1
       after a call, minus 1 after a return, modulo 16)

The redirect is registered at the south edge and used one cycle later. For a
redirect taken at edge t whose first block hits in L1, with the output
register free, that block is offered in the cycle after edge t+4, so that
fetch can take it at edge t+5. An L1 refill, a fill beat or a training update
that takes the cycle of its lookup delays it. The redirect advances the epoch,
drops every queue entry that is not yet in the output register, ends any wait
for an L2 result or a fill, and drops the replies of every outstanding probe.
The return stack is repaired by its pointer alone; its entries keep their
contents. After every core reset the predictor is idle until a redirect gives
the start address, so the back end sends one after each reset. A redirect
taken during initialization is held, and the last one taken is applied when
initialization ends.

Training record
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - bits
     - field
     - meaning
   * - [45:0]
     - ``pc``
     - branch address bits [47:2]
   * - [91:46]
     - ``target``
     - resolved target bits [47:2]
   * - [94:92]
     - ``type``
     - branch type
   * - [95]
     - ``taken``
     - resolved direction
   * - [109:96]
     - ``history``
     - the block entry's ``history``
   * - [111:110]
     - ``counter``
     - the entry's counter value for way ``pc[1:0]`` (the slot's low bits)
   * - [112]
     - ``hit``
     - the entry's ``way[pc[1:0]].hit`` with a matching slot
   * - [113]
     - ``mispredict``
     - direction or target was mispredicted
   * - [127:114]
     - reserved
     - zero; not read

Training records go into the update queue (8 entries). ``be_train_ready`` is
low while the queue is full and during reset and initialization. A record
changes the predictor as follows, in queue order.

* Conditional branch with ``hit`` set: the counter in bank ``pc[1:0]`` at the
  index of `Direction counters`_ moves one step toward ``taken``, saturating.
  The step is taken from the stored counter, which the update reads; the
  record's ``counter`` only decides whether to write. When ``counter`` is
  already saturated in that direction nothing is written.
* Any branch with ``mispredict`` set and ``taken`` set, and either ``hit``
  clear or a type other than conditional: the branch is written to the L1 and
  L2 BTBs as a fill beat would write it (with the target's bits [44:2]).
* Anything else changes nothing.

Branch types
------------

.. list-table::
   :header-rows: 1

   * - code
     - type
     - predicted
   * - 0
     - none (marks a block without branches)
     - never
   * - 1
     - conditional
     - taken when the counter is 2 or 3
   * - 2
     - jump (direct or indirect)
     - always taken, to the stored target
   * - 3
     - call
     - always taken, to the stored target; pushes the return address
   * - 4
     - return
     - always taken, to the top of the return stack, which it pops
   * - 5 to 7
     - reserved (stored in the way of their slot like a branch)
     - never, though such an entry makes the block an L1 hit without a way
       ``hit``

Prediction
----------

A lookup of a block reads the four L1 BTB ways and the four counter banks.
An L1 BTB entry is valid, holds the 13-bit tag ``line[20:8]`` and describes one branch
(slot, type and target bits [44:2]); its set is ``line[7:0]``. Way k hits when
its entry is valid and its tag matches. The block is an L1 hit when any way
hits. Of the hitting ways whose branch has a slot at or after ``start_slot``,
the one with the lowest slot that is predicted taken ends the block. A taken
block is followed by its target (the branch address bits [47:45] above the stored bits [44:2], or the top of
the return stack for a return), else by ``line + 1`` at slot 0. A call pushes
the address of the slot after the call, a return pops.

Global history is 14 bits. A block that ends in a taken conditional branch
shifts in 1, and a block that ends in another taken type leaves it unchanged,
whatever conditional branches come before. A block without a taken branch
shifts in 0 when one of its hitting ways holds a conditional branch at or
after ``start_slot``, and otherwise leaves it unchanged.

Direction counters
~~~~~~~~~~~~~~~~~~

Each counter bank holds 8,192 two-bit counters as 256 rows of 32. The index of
a block is ``line[12:0] XOR {history[12:0]}``, whose bits [12:5] select the
row and [4:0] the counter. All four banks use the same index; bank k serves L1
way k. After initialization every counter is 1 (weakly not taken).

L2 BTB
~~~~~~

An L1 miss looks the block up in the L2 BTB: eight ways of 512 sets
(``line[8:0]``) with the 13-bit tag ``line[21:9]`` and the same entry layout. Its
result is written to the queue at most 6 cycles after the cycle in which the
L1 lookup missed, with ``source`` 1, and predicted as an L1 hit would be, with
the counter values read in the missed lookup. L1 way k is refilled from L2
way k if that hits, else from L2 way k+4; ways without an L2 hit are left as
they are. When the L2 misses too, a ``miss`` entry is queued and runahead
stops until the fill.

A block that misses in L1 again in the lookup after its own fill (the
``refill`` lookup) is never queued as a second ``miss`` entry. It is queued
with ``refill`` set, from the L2 when that hits, else with ``source`` 3, and
prediction goes on from the next block.

A block without branches is stored as an entry of type 0 in L1 way 0 and L2
way 0, so that it hits next time.

The L2 lookup can be switched off with ``CONTROL.l2_disable``. While the
core's copy of the bit is 1, an L1 miss still runs the L2 lookup through its
stages, but no L2 macro is read for it and the L2 is taken to miss. The
macros then see only the reads and writes of fills and training records,
which read the L2 row that they write. The ``miss``
entry is therefore queued in the same cycle as for a real L2 miss, with the
counter values of the missed lookup, no L1 way is refilled, and runahead
stops until the fill. ``MISS_COUNT`` counts these entries like any other.
A ``refill`` lookup that misses in L1 gives a ``source`` 3 entry, as above.

Each lookup takes the bit once, from the core's copy in the cycle in which
its L1 lookup misses, and keeps it to its queue write. A change of the
core's copy therefore never splits a lookup: one that started with the bit at
0 ends as an L2 hit or miss by the L2's contents, one that started with 1
ends with a ``miss`` entry, and every later L1 miss takes the new value.
Fills and training records write both levels whatever the bit, so entries
written while it is 1 are found in the L2 once it is 0 again. The
initialization sweep clears both levels whatever the bit.

Prefetch
--------

The scanner probes the queue's entries in queue order, each once, while at
most ``RUNAHEAD`` entries stand between the entry and the one that fetch takes
next (so ``RUNAHEAD`` + 1 entries can be probed ahead of fetch). No probe is
started for an entry that fetch has taken, but a probe already offered goes
out even when fetch takes its entry first. Probes
stop while ``CONTROL.prefetch`` is 0. A reply with ``fetch_probe_hit`` low for
a probe of the current epoch asks the L2 for the line, unless the line is
among the 32 lines most recently requested (the recent-request filter). A
request consumes a credit and is written into the filter, replacing the
oldest line. At most four missed lines wait for a credit; a miss that finds
that queue full is dropped, since a prefetch is only a hint. Replies to
probes made before a redirect are dropped. A probe offered in the cycle of a
redirect or the one after may belong to either epoch, and a missed line that
already waits for a credit is still requested after a redirect.

The filter can be switched off with ``CONTROL.filter_disable``, for bring-up
and performance work. The L2 may drop a request, since a prefetch is only a
hint, and with the filter on the same line is not asked for again until 32
other requests have pushed it out. With the bit at 1 it can be asked for at
the next miss, and the filter's benefit can be measured by running a workload
with the bit at 0 and at 1.

While the core's copy of the bit is 1, a reply with ``fetch_probe_hit`` low
for a probe of the current epoch is no longer dropped because the filter
holds its line. The other rules stay as they are. A line that already waits
for a credit is not queued a second time, and a miss that finds the four
places full is dropped. Every request consumes a credit and is written into
the filter, replacing the oldest line, so the filter holds the 32 most recent
requests when the bit returns to 0 and filters again at once. Probes
still stop while ``CONTROL.prefetch`` is 0.

A reply takes the bit once, from the core's copy in the cycle in which its
accept is decided, which is the second cycle after the one in which
``fetch_probe_resp_valid`` is high for it. A change of the core's copy acts
on the replies decided from that cycle on. The bit reaches the core through
the same configuration handshake as the other bits, within the write bound
of `Configuration ring`_.

L2 prefetch request
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - bits
     - field
     - meaning
   * - [41:0]
     - ``line``
     - line address to prefetch
   * - [47:42]
     - ``sequence``
     - request number since the core reset, modulo 64

Credits start at ``L2_CREDITS`` when the core reset ends. The L2 side of the
link is reset with ``rst_n``: it returns no credit for a request made before
the reset. A change of ``L2_CREDITS`` adds the difference to the credits held
(the count can fall below zero, and no request leaves until it is above zero
again); the counter is never reloaded.

Configuration ring
------------------

The ring carries one byte per ``ring_clk`` cycle. Each block forwards every
byte one cycle later. Byte 0x00 is idle. A frame is three consecutive bytes:
a header (bit 7 set, bit 6 write, bits 5:0 register address), a hop count and
a data byte. A block whose incoming hop count is zero owns the frame: it
writes the data byte into the register, or for a read replaces the data byte
with the register's value. Every block forwards the hop count less one.
Writes to read-only or unknown addresses are ignored; reads of unknown
addresses return 0. A hop count reaches at most 255 blocks. A frame that is
in the ring when a block's ring reset is asserted is lost. The two bytes of a
status counter are separate reads and need not come from one snapshot.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - address
     - register
     - reset
     - fields
   * - 0x00
     - ``CONTROL``
     - 0x03
     - bit 0 ``predict`` (0 queues blocks sequentially without lookups),
       bit 1 ``prefetch``, bit 2 ``l2_disable`` (1 skips the L2 BTB lookup,
       see `L2 BTB`_), bit 3 ``filter_disable`` (1 lets a missed line that
       the recent-request filter holds be requested again, see
       `Prefetch`_); bits 7:4 read 0
   * - 0x01
     - ``RUNAHEAD``
     - 0x08
     - bits 4:0, how many entries the scanner may run ahead of fetch (0 acts
       as 1); other bits read 0
   * - 0x02
     - ``L2_CREDITS``
     - 0x04
     - bits 3:0, the L2's request buffer size; other bits read 0
   * - 0x10, 0x11
     - ``HIT_COUNT``
     - 0
     - blocks queued from an L1 hit, low byte first (16 bits, wraps); like
       ``MISS_COUNT``, it counts blocks written into the queue, also those
       that a redirect drops later
   * - 0x12, 0x13
     - ``MISS_COUNT``
     - 0
     - ``miss`` entries queued
   * - 0x14, 0x15
     - ``FILL_COUNT``
     - 0
     - fill beats taken with ``last`` set
   * - 0x16, 0x17
     - ``REDIRECT_COUNT``
     - 0
     - redirects taken

The configuration registers live in the ring domain. The core copies them
through a request and acknowledge handshake behind two-flop synchronizers.
The status counters count in the core domain, are cleared by the core reset
and are copied to the ring domain the same way. The crossing is bounded as
follows.

.. list-table::
   :header-rows: 1
   :widths: 14 34 30 22

   * - bound
     - counted from
     - until
     - limit
   * - write
     - the ``ring_clk`` edge that takes the data byte
     - the core's copy holds the written value
     - 16 ``clk`` + 3 ``ring_clk`` cycles
   * - ring reset
     - the ``ring_clk`` edge that takes the reset
     - the core's copy holds the reset values
     - 16 ``clk`` + 3 ``ring_clk`` cycles
   * - reload
     - edge R of a core reset (see `Resets`_)
     - the core's copy holds the ring's values
     - 16 ``clk`` + 3 ``ring_clk`` cycles
   * - status age
     - the snapshot that a status read returns
     - the ``ring_clk`` edge that takes the read's data byte
     - 12 ``ring_clk`` cycles

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset
     - effect and timing
   * - ``rst_n``
     - Clears every core-domain flop but the acknowledge side of the
       configuration handshake (which the ring reset initializes), the queue, the return stack, the update
       queue, the fill buffer, the filter, credits and status counters. The
       ring's registers keep their values. The core's copy restarts from the
       reset values (``l2_disable`` and ``filter_disable`` 0) and takes the ring's values within
       the reload bound of `Configuration ring`_, so they
       are in force before initialization ends. Minimum low time: 8 ``clk`` cycles. The reset ends at
       the third rising edge of ``clk`` after ``rst_n`` rises (edge R): from
       R on, redirects are taken. The initialization sweep then writes all 256
       rows of the 16 SRAMs (256 cycles); ``fetch_fill_ready`` and
       ``be_train_ready`` stay low until it ends and rise between 256 and 260
       cycles after R, and the predictor starts at
       the last redirect taken.
   * - ``ring_rst_n``
     - Returns the ring registers to their reset values and the ring to idle.
       The core takes the defaults through the normal handshake, within the
       ring reset bound of `Configuration ring`_. Minimum low
       time: 4 ``ring_clk`` cycles. The reset ends at the third rising edge of
       ``ring_clk`` after ``ring_rst_n`` rises; bytes are read from that edge
       on. ``ring_out`` is 0 during the reset.

A reset is asserted asynchronously at its synchronizer, and the flops behind
it take it at the next rising edge of their clock. From that edge on every
output valid and ready of the domain is low. A transfer at that first edge is
not taken, so a peer must treat the assertion of ``rst_n`` as the end of every
transfer in flight (the peers of the core links are reset with it). The end
of reset is counted from the first rising edge at which the pin is sampled
high, which needs the usual setup time before that edge and hold time after
it (the release's recovery and removal checks at the synchronizer, which the
block's timing models carry).

Each reset acts alone: a core reset during a ring frame leaves the frame to
complete in the ring domain, and a ring reset during core traffic changes only
the configuration, as a write of the reset values would. Both resets are
asserted asynchronously and released through their own synchronizer.

In test mode (``scan_mode`` high) each reset pin bypasses its synchronizer.
The reset is asserted as above and ends at the first rising edge at which the
pin is sampled high, two edges earlier than in functional use; every time
above that counts from the end of a reset counts from that edge.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - requests in one cycle
     - outcome
   * - lookup and fill write on one L1 or L2 set
     - the order is free: each macro does one of them per cycle, and the
       lookup sees the old or the new entry
   * - lookup and update of one counter row
     - the order is free, as above; the update's read-modify-write is never
       split by another write of that row
   * - a fill and a training write on one set or L2 row
     - the fill buffer is served first; each L2 write is a read-modify-write,
       done one after the other
   * - queue write and read of one entry
     - cannot happen: an entry is written only after fetch has taken it and
       its probe reply has returned
   * - filter insert and lookup of one line
     - the lookup sees the inserted line in the next cycle; two misses of one
       line that wait together send one request
   * - redirect and a fill, L2 result or training in one cycle
     - the redirect wins the restart: the fill and the L2 result are written
       to the BTBs and restart nothing; training goes on as usual
   * - credit return and request in one cycle
     - both count: the credits held change by the return minus the request
   * - return-stack push at full
     - overwrites the oldest entry (the stack is circular)
   * - return-stack pop at empty
     - returns the entry under the pointer, whatever it holds
   * - update queue full
     - ``be_train_ready`` is low; updates then take one lookup cycle in two
       until the queue is half full
   * - fill buffer full
     - ``fetch_fill_ready`` is low; fills then take lookup cycles until the
       buffer has room
   * - ring write during a core reset
     - the ring register changes; the core takes its value when the reset
       ends
   * - L1 miss with ``CONTROL.l2_disable`` 1 in the core
     - no L2 macro is read; the ``miss`` entry is queued when an L2 miss's
       would be, no L1 way is refilled, and the predictor waits for the fill
   * - change of the core's copy of ``l2_disable`` in the cycle of an L1
       miss, in any stage of the L2 lookup or in the cycle of its queue write
     - the lookup ends with the value it took at its L1 miss (the value held
       in that cycle); the next L1 miss takes the new one
   * - that change while the predictor waits for a fill
     - the wait and the fill are unchanged; the ``refill`` lookup and those
       after it take the new value when they miss in L1
   * - that change in the cycle of a redirect
     - each lookup of the new epoch takes the value held in the cycle of its
       own L1 miss
   * - that change while a fill beat or a training record is written, during
       the read of its L2 row or its write
     - the write completes as usual in both levels and keeps the other set
       of the L2 row
   * - that change during the initialization sweep
     - the sweep clears both levels as usual; the first lookups take the
       value held when they miss
   * - ``refill`` lookup that misses in L1 with ``l2_disable`` 1
     - queued with ``refill`` set and ``source`` 3, as in release 1.0 when
       the L2 misses; never a second ``miss`` entry
   * - core reset around a change of ``l2_disable``
     - the core's copy is 0 from the reset and takes the ring's value within
       the reload bound, before initialization ends
   * - ring reset around a change of ``l2_disable``
     - the register returns to 0 and the core takes that within the ring
       reset bound; a write after the reset takes effect as any other
   * - current-epoch miss of a line that the filter holds, with
       ``CONTROL.filter_disable`` 1 in the core
     - the line is queued for a credit unless it already waits or the four
       places are full; its request is written into the filter again
   * - change of the core's copy of ``filter_disable`` between a reply and
       its accept
     - the reply takes the value held in the cycle of its accept, the second
       after the reply
   * - core or ring reset around a change of ``filter_disable``
     - as for ``l2_disable``: the core's copy is 0 from a core reset, and a
       ring reset returns the register to 0

Release 1.1
-----------

Release 1.1 adds ``CONTROL`` bit 2, ``l2_disable``, which switches the L2 BTB
lookup off (see `L2 BTB`_). Its reset value is 0, so ``CONTROL`` still resets
to 0x03 and a write made to the release 1.0 map, with bits 7:2 zero, leaves
the L2 lookup on. Everything else at the ports and in the registers is as in
release 1.0.

Release 1.2
-----------

Release 1.2 runs ``clk`` at 1.0 ns. Its ports, registers and behaviour are
those of release 1.1, every latency is counted in the same ``clk`` cycles,
and the port budgets in picoseconds are unchanged.

Release 1.3
-----------

Release 1.3 is the layout of release 1.2 with spare cells, and serves the
0.9 GHz and the 1.0 GHz part. Its ports, registers and behaviour are those of
release 1.1. The scan chains are longer by the spare flops, and their lengths
are given in *Trumpeter-BPU integration notes*, section Scan.

Release 1.4
-----------

Release 1.4 adds ``CONTROL`` bit 3, ``filter_disable``, which lets the
prefetcher ask again for a line that the recent-request filter holds (see
`Prefetch`_). The bit reads back as written. Its reset value is 0, so
``CONTROL`` still resets to 0x03, and a write made to the map of release 1.1,
with bits 7:3 zero, leaves the filter on. Nothing else changes at the
interface. The change is made in the metal layers of the 1.3 layout, which
keeps its die and every pin, so the ports, their timing budgets and the pins
are those of release 1.3. Release 1.4 serves both parts, the 1.0 GHz and the
0.9 GHz part.
