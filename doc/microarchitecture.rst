Trumpeter-BPU predictor microarchitecture
=========================================

The predictor side of Trumpeter-BPU turns a start address from the back end
into a stream of predicted fetch blocks for the fetch target queue. It holds
the L1 BTB (four 256x64 macros), the direction counters (four 256x64 macros),
the L2 BTB (eight 256x128 macros), the global history, the return stack, the
fill buffer for predecode results and the update queue for resolved branches.
This note describes how these units work cycle by cycle. What is seen at the
ports is defined by the interface specification, and where that document
leaves a choice open, the choice we made is listed at the end.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - function
   * - ``bpu_lookup``
     - redirect register, epoch, lookup address (P1), way compare and
       next-address mux (P2), prediction register and queue write (P3), wait
       for a fill
   * - ``bpu_way``
     - tag compare, slot check and counter select of one L1 way (four
       instances in ``bpu_lookup``)
   * - ``bpu_history``
     - 14-bit global history, shifted at P2, repaired from the redirect
   * - ``bpu_ras``
     - 16-entry circular return stack with pointer repair
   * - ``bpu_l2_lookup``
     - L2 pipeline L2a to L2d and the L1 refill
   * - ``bpu_fill``
     - 8-beat fill buffer and the restart after a fill
   * - ``bpu_update``
     - training register and 8-entry update queue
   * - ``bpu_sram_arbiter``
     - initialization sweep and the port arbitration of all 16 macros

The macros are instantiated in the top level through their wrappers.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - instance
     - use
   * - ``u_l1_way0`` to ``u_l1_way3``
     - L1 BTB way k, set ``line[7:0]``
   * - ``u_counter0`` to ``u_counter3``
     - counter bank k, serving L1 way k
   * - ``u_l2_way0`` to ``u_l2_way7``
     - L2 BTB way j, row ``line[8:1]``, half ``line[0]``

Each wrapper holds the macro as ``u_macro``, so the full name of the first
L1 way is ``u_l1_way0/u_macro``. The lookup address flops are
``u_lookup/lookup_address`` (46 bits, line and entry slot) and the prediction
register is ``u_lookup/pr_entry`` with ``u_lookup/pr_valid``.

Lookup pipeline
---------------

A lookup takes two cycles, and the queue write follows in a third.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - P1
     - The lookup address flops send the set ``line[7:0]`` to the four BTB
       ways and the counter row to the four counter banks, through the
       arbiter. The lookup starts only when the queue has room for it.
   * - P2
     - The macros return the four BTB entries and four counter rows. Each way
       compares its 13-bit tag, checks that its branch lies at or after the
       entry slot and selects its counter. The first taken branch picks the
       next address out of the sequential line, the branch target and the top
       of the return stack. The next address goes into the lookup address
       flops, and the block's queue entry into the prediction register.
   * - P3
     - The prediction register is written to the queue.

While block A is in P2, its sequential successor A+1 is already in P1. If A
ends in a taken branch, the lookup of A+1 is cancelled and the target is
looked up next, so a taken branch costs one bubble. If A misses in L1, P1
stops and the L2 pipeline takes over the block.

Everything that does not depend on the read data is formed from flops in
parallel with the macro access: the sequential address ``line + 1``, the slot
mask of the entry slot, the counter column, the top of the return stack and
the candidates from a redirect or a resume. P2 itself holds only the compare,
a 4:1 slot-mask select, a one-hot first-taken select and the final one-hot
mux. The first-taken select compares the slots of the four ways pairwise.
Because the slot of way k is ``{slot_high, k}``, each compare is two bits wide
and needs no adder.

The counter row of the block in P1 needs care. The block must be hashed with
the history that follows the block in P2, and that history is known only at
the end of P2. When the P2 block is not taken, its history is either
unchanged or shifted by a zero, depending on whether a conditional branch hit
at or after its entry slot. In every other case P1 is cancelled. We form both
rows from flops and let the P2 signal "conditional branch seen" pick one,
directly in front of the counter macros' address pins. This is the second
critical path of the design, next to the loop into the lookup address flops.

Queue room
~~~~~~~~~~

A lookup starts only if ``ftq_free`` exceeds the number of blocks in P2 and
P3, which may still be written without showing in ``ftq_free`` (it counts
every write up to the last cycle). A block that misses in L1 keeps its place
through the L2 pipeline, because no lookup starts while it is there.

Restarts
~~~~~~~~

The lookup address is loaded from the first of these that applies:

#. a redirect, from the redirect register, one cycle after the port took it
#. an L2 resume, from L2d
#. a fill restart, one cycle after the last beat of the awaited block was
   granted
#. the taken target of the P2 block
#. the sequential line, when P1 started a lookup

A redirect cancels P1, P2 and the queue write of that cycle, raises
``ftq_flush``, sets history and return-stack pointer from the redirect, ends
any wait and marks every block in the L2 pipeline stale. The epoch counts
every redirect taken at the port, including those during initialization.

History and return stack
~~~~~~~~~~~~~~~~~~~~~~~~

The history shifts at P2 by the rule of the interface specification (section
Prediction). The return stack pointer moves at P2 for a call or return. A
pushed return address is written one cycle later, so that its 46-bit
increment stays out of P2. The next P2 that could read it is two cycles later,
since a call is always taken. An entry that was not written since the core
reset reads as zero.

L2 pipeline
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - L2a
     - The row ``line[8:1]`` goes to all eight L2 macros. If an L2
       read-modify-write is in its write cycle, L2a waits one cycle.
   * - L2b
     - Each way's half row (``line[0]`` picks bits 127:64) is captured in
       flops beside its macro, behind a clock gate per way.
   * - L2c
     - Eight tag compares. L1 way k takes L2 way k if it hits, else L2 way
       k+4. The block is predicted from these four entries with the counters
       of the missed lookup, and its queue entry is loaded into the
       prediction register.
   * - L2d
     - The queue write, the restart of the lookup at the next address, the
       history and stack updates, and the L1 refill of every way that has an
       entry.

The queue write of an L2 hit comes four cycles after the cycle in which the
L1 lookup missed (five if an L2 write was under way), within the limit of
six. The next block is written three cycles after the L2 block. When the L2
misses too, L2c queues a ``miss`` entry and the predictor waits for the fill.
A stale block (one overtaken by a redirect) still refills L1 but is neither
queued nor resumed.

Fill buffer
-----------

A fill beat lands in one of eight buffer entries straight from the port. The
head beat is written to L1 way ``slot[1:0]`` (one write) and to L2 way
``slot[2:0]`` (a read-modify-write that keeps the other set's half of the
row). Both happen on one grant, so a beat takes two cycles of the L2 macros.
When the last beat of the awaited block is granted and its ``line`` and
``epoch`` match the ``miss`` entry, the predictor restarts one cycle later at
that block with ``refill`` set. The refill block is queued five cycles after
its last beat is taken when the macros are free, and *b* + 4 cycles when *b*
beats come back to back, since each beat holds the L2 macros for two cycles
(seven cycles for three beats).

Every beat that is in the buffer when a redirect is applied, or is taken in
that cycle, is marked stale. It is still written to the BTBs but never
restarts prediction, because it can wait in the buffer long enough for the
epoch to wrap and match a later miss of its line.

``fetch_fill_ready`` is a flop. It is low during reset and initialization
(and in the first cycle after it), and whenever the buffer would be full.

Update queue
------------

A training record is registered at the south edge and decoded in the next
cycle. A record that changes nothing (a counter already saturated in its
direction, or neither a counter step nor an insert) is dropped there. The
others enter the queue as one of two operations:

* a counter step: a read of one counter row, then a write of the row with the
  counter moved one step from the value read, in the next cycle
* a BTB insert: the same writes as a fill beat

``be_train_ready`` is a flop, low during reset and initialization and
whenever the queue and the training register together hold eight records.

Arbiter
-------

After the core reset the arbiter writes row 0 to 255 of all sixteen macros in
parallel, one row a cycle: L1 and L2 entries invalid, counters 01. The sweep
takes 256 cycles from the end of reset. A redirect taken meanwhile is applied
in the cycle after the sweep, and the ready outputs rise one cycle later.

Then, in each cycle, the macros are given out in this order.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - group
     - order
   * - L1 BTB ways
     - L1 refill from L2d, lookup, fill beat, BTB insert
   * - counter banks
     - write cycle of a counter step, lookup, read of a counter step
   * - L2 ways
     - write cycle of a read-modify-write, L2a read, fill beat read, BTB
       insert read

A lookup needs all eight L1 macros, so a refill or the write cycle of a
counter step holds it back. The write cycle of a read-modify-write always
follows its read, and no other write reaches the row between them.

Fills and updates normally use cycles in which no lookup runs: while the
predictor waits for an L2 result or a fill, while the queue has no room, or
while ``CONTROL.predict`` is 0. Two cases take lookup cycles:

* While the fill buffer is full, a fill beat goes ahead of the lookup in
  every cycle that the L2 macros allow, which is every other cycle.
* From the moment the update queue is full until it is half full again,
  an update goes ahead of the lookup, and then the lookup gets as many cycles
  as the update held (two after a counter step, one after an insert). This
  gives about one lookup cycle in two.

Timing
------

We synthesized the design at the slow corner with LVT cells and without
layout, with stand-ins for the queue and the configuration crossing. At the
1,111 ps clock the synthesis spends the slack on area, so it shows little of
the depth. Built for a trial period of 800 ps, which it met by its own
estimate, the paths timed as follows against the real clock, before placement
and without the buffers that layout adds to large fanouts.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - path
     - arrival (ps)
     - slack (ps)
   * - P2 loop, BTB macro output to the lookup address flops
     - 851
     - 217
   * - late counter row, BTB macro output to the counter macros' address
     - 735
     - 291
   * - BTB macro output to the prediction register
     - 801
     - 253

The arrival times include the macro's 218 ps clock to output. The wire to the
middle of the macro rows, the hold buffers on the macro inputs and the
derates must fit in the slack, so these figures are estimates until placed
timing replaces them. The predictor units came to about 12,500 cells, of
which about 3,800 are flops, at synthesis.

Decisions left open by the interface specification
---------------------------------------------------

* Training way. The training record names the way as ``pc[3:2]``, "the
  slot's low bits". Since ``pc`` is bits 47:2 of the address, the slot's low
  bits are ``pc[1:0]``, and we use those for the counter bank and the way.
* Way ``hit`` in the queue entry. It is set only for an entry of a branch
  type (1 to 4). An entry of type 0 or 5 to 7 makes the block an L1 hit but
  sets no way ``hit``. When ``hit`` is clear, the slot and type fields of the
  way are 0, and the counter field always holds the value read.
* L2 prediction. An L2 hit is predicted from the four entries that refill L1
  (way k, else way k+4), so that the next lookup of the block in L1 predicts
  the same way.
* Source 3 is used for blocks queued while ``CONTROL.predict`` is 0, and for
  a block that misses in both levels right after its own fill (a refill
  block whose entries were overwritten meanwhile). That block is queued
  without a lookup and the predictor continues with the next line instead of
  waiting for a second fill.
* Fill beats of type 0 go to way 0 of both levels, whatever their slot.
  Reserved types 5 to 7 are stored in the way of their slot and never
  predicted.
* A lookup and a fill write never meet on one macro in one cycle. The lookup
  goes first, and the fill is written in the next cycle the arbiter gives to
  it. Until then lookups of that set read the old entry.
* An entry of the return stack that was not written since the core reset
  reads as zero.
* ``ftq_flush`` is also raised when a redirect held during initialization is
  applied.
