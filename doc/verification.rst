Trumpeter-BPU verification
==========================

The top-level testbench ``trumpeter_bpu_tb`` drives the block only through its
ports, as the core around it would, and checks every transfer against the
interface specification. It was written from that document alone, without
reading the RTL. Around the single ``dut`` instance it has four models of the
neighbours and one reference model of the block:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - part
     - what it does
   * - fetch
     - takes queue entries, discards those of an older epoch, fetches
       ``miss`` entries and returns their fill beats from the program image,
       answers probes in order from an instruction-cache tag model after 1 to
       30 cycles
   * - back end
     - executes the synthetic program along its correct path, compares every
       delivered instruction with that path, sends a redirect with the
       corrected history and return-stack pointer after each mispredict,
       sends training records, and sends the start redirect after every
       core reset
   * - L2
     - holds each prefetch request for 4 to 400 cycles and then returns its
       credit; it is reset with ``rst_n`` and returns nothing for requests made
       before a core reset
   * - ring master
     - sends frames with hop count 0 (and 1, 2 and 255 to check forwarding),
       reads registers back and checks every byte that leaves the block
   * - reference model
     - ``model/bpu_model.sv``: the L1 and L2 BTBs, counters, return stack,
       the rules that tie one queue entry to the next, the recent-request
       filter, credits, request numbers and the ring registers

The synthetic program (``tb/bpu_program.sv``) is built from the run's seed. A
main loop calls three levels of functions with loops, forward branches of
several biases, indirect jumps, calls and returns, spread over about 1,500
lines, with some functions 1,024 or 1,536 lines apart so that they meet in L1
and L2 sets. Small directed regions sit beside it: straight lines for the hit
stream, a chain of taken branches, lines that lose their L1 entries to a jump
chain, pairs of lines that share an L2 row, cold lines for fills, and a call
chain 20 deep. All lines lie in one window of 2\ :sup:`21` lines, so partial
tags never alias two lines of the program. The address bits above the window
are drawn from the run's name and seed, so that across the runs every bit of
a line address, a target and a return address is seen at one and at zero.

Checks
------

Every entry that fetch takes is checked in three ways. The structural checks
hold at all times. The exact checks compare the entry with the model's lookup,
but only where the model knows every table element that the lookup reads.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - check
     - rule
     - section
   * - handshakes
     - valid and data held until the transfer on ``fetch_q`` and
       ``fetch_probe``, no transfer on any port at an edge in reset or during
       initialization, ready back within 80 cycles after initialization
     - Handshakes, Resets
   * - epochs
     - epochs never go back, at most one entry of an older epoch after a
       redirect, ``first`` exactly on the first entry of an epoch, which
       starts at the redirect's address with its history and pointer
     - Queue entry, Redirect
   * - one entry
     - ``end_slot``, ``taken`` and ``taken_type`` follow from the entry's own way
       fields, ``miss`` goes with source 2, no way hits in a source 2 or 3
       entry
     - Queue entry, Prediction
   * - the next entry
     - history shifted as the previous entry's way fields say, pointer moved
       by a call or return, ``line + 1`` after a block without a taken branch,
       refill of the same block after a ``miss`` entry and only after the last
       beat of its fill
     - Prediction, Queue entry
   * - program
     - every hit way names a branch of the program with its type, every
       taken branch goes to a target of that branch, every return to an
       address after a call
     - Prediction
   * - exact lookup
     - source, way fields, counter values, taken slot and target equal the
       model's lookup; a return goes to the model's top of stack whenever
       the model knows that slot, whatever it knows of the BTBs
     - Prediction, Direction counters, L2 BTB
   * - probes
     - probes in queue order, each within ``RUNAHEAD`` of fetch (``RUNAHEAD``
       in force when the probe was raised), none while ``CONTROL.prefetch``
       is 0, at most eight outstanding
     - Prefetch
   * - L2 requests
     - each one for a missed probe of the current epoch, none for one of the
       last 32 lines requested, numbered from 0 after each core reset, never
       more outstanding than ``L2_CREDITS``, and a missed line that may wait
       is asked for within 64 cycles while credits are free
     - Prefetch, L2 prefetch request
   * - ring
     - every byte forwarded one ``ring_clk`` cycle later, hop count less one,
       read data from the owned register, ``ring_out`` 0 in reset
     - Configuration ring
   * - status counters
     - exact where the predictor waits for a fill and nothing was dropped,
       lower bounds elsewhere, ``FILL_COUNT`` and ``REDIRECT_COUNT`` exact
       whenever traffic has stopped, and a ``REDIRECT_COUNT`` read while
       redirects go on returns a value held within the last 12 ``ring_clk``
       cycles
     - Configuration ring

The model knows a table element while no write to it can still be on its way.
Fills and training records are applied to the model when the block takes
them, and the elements they write become known again after the bench has
held the predictor idle for 160 cycles (fetch stopped, so that the queue
fills) and then sent a redirect. The refill entry after a fill proves that the
fill's beats have landed. Blocks that a redirect drops may have looked up and
refilled L1 ways and pushed the return stack without showing at the ports, so
a redirect marks those elements unknown, except when the predictor was
waiting for a fill that had not started. Tests that check tables exactly
therefore drain the block first and then redirect it.

Configuration writes reach the core at some point within 16 ``clk`` cycles
plus three ``ring_clk`` cycles (44 cycles at 1.111 ns, rounded up to whole
``clk`` cycles), counted from the ``ring_clk`` edge that takes the write's own
data byte. Until then both the old and the new value are allowed. Where other
frames are queued ahead of a write, the bench still counts from that write's
data byte, not from the first write of the queue. An entry is judged by every
setting of ``CONTROL.predict`` since its epoch began, because it may have
waited in the queue since then.

Runs
----

Every run starts with both resets at their minimum length and ends with
``BENCH PASS`` as its last line. A failure prints ``BENCH FAIL``, the run, the
cycle and the rule, and the run ends with ``$error``, so that the simulator's
exit status shows it too. Each sub-test prints a ``SUBTEST`` line with its
figures.

.. list-table::
   :header-rows: 1
   :widths: 14 50 18 18

   * - run
     - what it covers
     - case
     - section
   * - ``workload``
     - 12,000 cycles of the program from a cold start, then the measured
       phases below, then mixed traffic for the power activity, ending with
       exact ``FILL_COUNT`` and ``REDIRECT_COUNT`` (40,000 cycles in all)
     - R2, b
     - all
   * - ``resets``
     - core reset alone in mid-traffic with a ring read across it, ring
       reset alone cutting a write frame and followed by a read in its first
       cycle (prediction and prefetch, turned off before, must come back),
       both together, the start redirect in each of the first four
       cycles after the reset ends and one a cycle too early, four redirects
       in those cycles, both resets in test mode (see `Mutants`_), long
       resets, a core reset during initialization, fill and training offered
       during every reset and initialization
     - R6
     - Resets, Redirect
   * - ``random_start``
     - the first reset from a random state of every flop and macro row (run
       with random initial values), then traffic, a core reset and a ring
       reset
     - R3
     - Resets
   * - ``reset_sweep``
     - a core reset asserted in each core cycle from the header of a
       ``CONTROL`` write to past its arrival in the core (70 resets), then a
       ring reset in each of those cycles; the core's prediction setting is
       then read from the entries' source
     -
     - Resets, Configuration ring
   * - ``handshake_resets``
     - a ring reset alone, a core reset alone and both together, each
       asserted in every core cycle from 9 cycles before to 44 after the edge
       that takes the data byte of a ``CONTROL`` write (54 resets of each
       kind), with a redirect every 25 cycles so that ``REDIRECT_COUNT``
       moves; the ring registers are read back, the core's prediction setting
       is read from the entries' source, a status read is made across each
       reset and ``REDIRECT_COUNT`` is compared exactly once redirects stop
     -
     - Resets, Configuration ring
   * - ``redirects``
     - mispredicts resolved 40 blocks after their block left the queue, an
       entry waiting in the output register when a redirect is taken (also at
       the edge where fetch takes it), a redirect in each cycle around an L2
       lookup, and a redirect in each cycle around the last beat of a fill,
       whose lines must then hit in the L1
     - R1, R8, a
     - Redirect, L2 BTB
   * - ``fills``
     - miss entries, fills and refills from a cold start, 72 beats offered
       every cycle while lookups run (ready must fall, every line then hits),
       lines sharing an L2 row filled in both orders and then found in the L2,
       L2 hits of two lines with a taken branch in every way entered at each
       of the 16 slots, and an L2 hit that ends in a return, which must go on
       after its call
     - R4, b, c
     - Fill beat, L2 BTB
   * - ``prefetch``
     - the recent-request filter with loops of 20 and 40 lines, probe order
       for ``RUNAHEAD`` 0, 1, 3, 31 and 8, prefetch off, a probe taken at the
       edge where fetch takes its block with the queue full, a redirect with
       eight probes outstanding, ``L2_CREDITS`` changed in mid-traffic, a core
       reset and a ring reset with requests outstanding, and 32 lines that
       filled the filter in a chain's order missing again in that order after
       a core reset, so that each is probed as its filter entry is the next to
       be replaced
     - R5, R7, R9
     - Prefetch, L2 prefetch request
   * - ``ring``
     - reset values, writable bits, unknown addresses, hop counts,
       back-to-back frames, a frame cut by a ring reset, a write during a core
       reset, the latency of a write alone and after back-to-back writes, the
       latency of a write in the first cycle after a ring reset (with one and
       with two writes before the reset), status reads while the count moves
       and across a ring reset, status counters read where the predictor
       waits for a fill
     -
     - Configuration ring
   * - ``training``
     - counter steps and saturation against the model (records offered with
       random gaps and junk on the bus between them), BTB writes by
       mispredicted taken branches, records that change nothing, three
       pending counter updates, three pending BTB writes and one fill that
       must take no cycle from an L1-hit stream, 160 records offered every
       cycle while lookups run (each moves a counter of its own, and every one
       of those counters is then checked against the model), calls 20 deep
       with return targets checked against the model's stack
     - R2
     - Training record, Direction counters
   * - ``stress``
     - 16 phases of random settings (ready rates, latencies, hit rates,
       ``RUNAHEAD``, ``L2_CREDITS``, ``CONTROL``), with occasional resets
     -
     - all
   * - ``stress`` with ``+seed=48``
     - the same phases from another seed, which leaves a stale fill beat in
       the fill buffer across eight redirects, so that the epoch wraps and a
       new miss on the same line must not restart on it
     - c
     - Fill beat, Redirect

R9's clock gates are covered through their effect at the ports: the filter
must let every line through again after a core reset, with credits to spare,
within 64 cycles of its missed probe. The four-state reset
simulation covers the rest of R3 and R9.

Two rules come from *Trumpeter-BPU specification*, section Port arbitration,
rather than from the interface: updates take lookup cycles only once the
update queue is full, and fills only while the fill buffer is full. The
``training`` run checks both with three counter updates, three BTB writes and
one fill during an L1-hit stream. The stream is first run until every one of
its lines hits again, because a miss leaves idle cycles in which an update
may be done without taking anything.

Throughput figures
------------------

The ``workload`` run prints these figures. Each gap is counted between the
edges at which fetch takes the two entries, with fetch ready in every cycle
since the redirect that began the epoch. The queue then never holds more than
the entry just written, so a gap at the port equals the gap between the two
queue writes. No training record or fill beat may have been taken in the 64
cycles before.

.. list-table::
   :header-rows: 1
   :widths: 28 56 16

   * - FIGURE
     - measured on
     - limit
   * - ``hit_block_interval``
     - 40 straight lines after a warm pass, no training (188 pairs of blocks)
     - 1
   * - ``taken_block_interval``
     - a chain of 16 taken jumps, calls and returns after a warm pass
     - 2
   * - ``probe_interval``
     - ``RUNAHEAD`` 16, queue filled with fetch and probes stopped, then probes
       taken every cycle with replies after 1 or 2 cycles
     - 1
   * - ``l2_resume_cycles``
     - lines whose L1 entries were taken by a jump chain, each after an L1-hit
       block without a taken branch, so that the earlier block's queue write
       falls in the cycle of the later block's L1 lookup
     - 6
   * - ``trained_block_rate_pct``
     - 6,000 cycles of the program with fetch always ready, training every
       conditional branch and every mispredict
     -
   * - ``training_records_per_100_blocks``
     - the training rate of that window
     -

The bench fails when a limit is exceeded.

Readings of the specification
-----------------------------

Where the specification leaves a point open, the bench takes the reading that
a fetch unit needs, or accepts both:

* A block that ends in a taken jump, call or return while its hit ways also
  hold a conditional branch may leave the history unchanged or shift in 0.
* An L2 hit is predicted on the four ways that refill the L1. The prediction
  over all eight L2 ways is also accepted, and counted.
* ``counter`` in a training record only decides whether a write is needed;
  the step is taken from the counter as stored.
* A waiting miss may still be requested after a redirect.
* A no-branch entry (type 0) may report its way as hit or not.
* A probe belongs to the epoch in which it was raised. Probes raised in the
  two cycles after a redirect may be of either epoch and are not ordered.

Running
-------

The bench is built with Verilator (``--binary --timing``) from ``tb/bench.f``
and run from the project root, one run per ``+test=NAME``, with
``+period_ns=1.111``. ``+seed=N`` changes the program and every random
choice, ``+max_failures=N`` keeps going after a failure and ``+verbose=1`` (or
2, with probes and requests) prints every transfer. All runs take about
5 seconds of simulation together. The same file list runs in the four-state
simulator, which starts every flop and macro row unknown. Together the runs
reach every line and every branch of the RTL (100% of 729 lines and 314
branches in the full sign-off runs of commit 0612333).

Mutants
-------

The mutant check of the sign-off command, run on the present RTL and bench,
caught 28 of 30 mutants over all modules and 18 of 20 in control logic (bars
26 and 14). Mutant 17 was set aside by the sign-off's own rule. Four mutants
survive, and no proof ruled on any of them within its time, so they stay
listed survivors. The draw follows the RTL, so the synchronizer mutant that
was 15 before the reset synchronizer's test mux became kit cells is now 16.

We gave four of them a test of their own, taken from the interface, and ran
every run with each mutant in place. None of them changed anything at the
ports.

.. list-table::
   :header-rows: 1
   :widths: 8 28 34 30

   * - mutant
     - change
     - test added
     - why the ports don't show it
   * - 7
     - ``wait_epoch`` in the lookup is loaded in every cycle but the one that
       loads a miss
     - ``redirects``, sub-test ``stale_fill_order``: a line misses, a redirect
       sends the predictor back to the same line, and the older epoch's fill
       is let through from 6 cycles before the redirect to 15 after it, one
       cold line for each step. No refill may follow the older fill in the
       new epoch, and the newer fill must restart prediction. In 16 steps the
       new miss entry waited for its own fill, and in 6 the new lookup found
       the older fill's entries.
     - The register differs from the awaited epoch only in the cycle after a
       miss is loaded right after a change of epoch. Every change of epoch
       comes with a redirect, which also ends the L2 lookup that would load
       the miss, so that cycle never comes.
   * - 101
     - the training register is loaded in every cycle
     - ``training``: while ``be_train_valid`` is low, and while it is high
       with ``be_train_ready`` low, the bus carries decoys, either random bits
       or the waiting record with its direction turned. The counters are then
       checked against the model, which takes only the records of transfer
       edges.
     - The register is read only in the cycle after a transfer, and then
       holds the transferred record either way.
   * - 16
     - the first stage of the synchronizer that brings the ring reset into
       the core side is stuck at 0, so the core refreshes its status snapshot
       in every cycle
     - ``handshake_resets``, described below
     - Reads return a fresher snapshot than the handshake's. The interface
       bounds only the age of a snapshot, and a simulation without delays
       samples a changing snapshot cleanly.
   * - 103
     - the ring side's reset of the handshake is stuck inactive, so the
       request keeps toggling through a ring reset
     - ``handshake_resets``, described below
     - The rounds go on through the reset and carry the reset values, which
       the core takes just as it does from the single round that the design
       lets run. Write latency and status age are unchanged at the ports.

Mutant 14 came with the kit-cell test mux. It holds ``scan_mode`` at 0 on the
core reset's mux input, so that in test mode the core reset never ends. It is
now caught by ``resets``, sub-test ``test_mode``, which is the only place
where the bench raises ``scan_mode``.

The interface says only that test mode bypasses the reset synchronizers, so
we added to its section Resets what that means at the ports: each reset then
ends at the first rising edge at which its pin is sampled high, two edges
earlier than in functional use. The sub-test pulls both pins low, raises
``scan_mode`` while they are low (``scan_en`` stays low) and releases the
pins early in a cycle. A redirect is offered at every edge in reset, the
start redirect only at the first edge with ``rst_n`` high, and a
``RUNAHEAD`` read waits so that its header meets the first ``ring_clk`` edge
with ``ring_rst_n`` high. The first entry must come from the start redirect,
both readies must rise 256 to 260 cycles after that first edge, and the read
must return the reset value of ``RUNAHEAD``. Both resets are then asserted and released again in test
mode at a random point of the cycle, and a last pair, with ``scan_mode``
lowered while the pins are low, brings the block back to functional mode
under the same checks, two edges later. The run then goes on as before.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - copy of the RTL
     - ``resets``
   * - mux input ``A1`` of the core reset tied low, as mutant 14
     - fails: ``fetch_fill_ready`` still low 80 cycles after initialization
   * - core reset's ``scan_mode`` tied low
     - fails: the start redirect at the first edge is not taken
   * - ring reset's ``scan_mode`` tied low
     - fails: ``ring_out`` 00 where the forwarded header 81 is due
   * - core reset's test-mode path taken from the synchronizer through four
       more flops
     - fails: the start redirect at the first edge is not taken, and the
       readies rise 263 edges after the first edge with ``rst_n`` high
   * - present RTL
     - passes; ``fetch_fill_ready`` rose 257 edges after the first edge with
       ``rst_n`` high in test mode and 259 in functional mode

The second copy shows why the redirect is the sharp check: the readies'
window of 256 to 260 cycles is wider than the two missing edges.

Resets across the crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~

``handshake_resets`` asserts a ring reset alone, a core reset alone and both
together at a random point of every core cycle from 9 cycles before to 44
cycles after the ``ring_clk`` edge that takes the data byte of a ``CONTROL``
write of 0x02. That is 54 resets of each kind, alternately at the minimum
length and longer. The window covers the whole time the write may take to
reach the core, so every cycle of the handshake rounds and status transfers
that run meanwhile is hit. A redirect every 25 cycles keeps
``REDIRECT_COUNT`` moving, and fetch takes 85% of the cycles, so that probes
and L2 requests go on. The run checks what the interface states for each
case.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - outcome checked
   * - ring alone
     - ``RUNAHEAD`` and ``L2_CREDITS``, written to 3 and 2 before, and
       ``CONTROL`` read back at their reset values. Every epoch begun from 44
       cycles after the edge that took the reset is looked up, so the reset
       values are in force in the core. The first status read, sent at the
       edge that ends the reset, returns a ``REDIRECT_COUNT`` held within the
       last 12 ``ring_clk`` cycles. ``REDIRECT_COUNT`` is exact once
       redirects stop, so the ring reset cleared no counter.
   * - core alone
     - ``CONTROL`` keeps the written 0x02, and every entry after
       initialization is queued without a lookup, so the core reloaded the
       ring's value. A status read sent when the reset is asserted completes
       and returns a value held within the last 12 ``ring_clk`` cycles.
       ``REDIRECT_COUNT`` is exact, counted from the reset.
   * - both
     - ``CONTROL`` reads 0x03, every entry after initialization is looked
       up, and ``REDIRECT_COUNT`` is exact, counted from the reset.

The interface bounds the ring reset on its own (*Trumpeter-BPU interface*,
section Configuration ring) at 16 ``clk`` and 3 ``ring_clk`` cycles from the
edge that takes the reset, the same as a write, and the run holds the reset
values in the core to that bound. The bench's configuration model in the other
runs is looser and allows the old value until that bound after the reset ends.
Whether a write taken just before a ring reset reaches the core ahead of the
reset values is not stated, and the run accepts either. The interface asks only the block's
outputs to hold their data until the transfer, so the training decoys on an
input whose ready is low stay within it.

Each new check was seen to fail on a broken copy of the RTL. With the
handshake held from the first edge of a ring reset, prediction stayed off past
the bound after 19 of the 54 ring resets, most of them the longer ones. With the status snapshot also frozen through
the reset, the first reads after it were older than 12 cycles. With the ring
registers cleared by the core reset as well, the read-back and the status
reads failed. A record taken from data offered at an earlier edge while ready
was low moved counters the wrong way, and the ``training`` run without
decoys passed that copy. A fill restart that ignores the epoch let the older fill restart
the newer epoch in 15 steps of ``stale_fill_order``.

The bench checks the copies into ``cfg`` against their bounds without
measuring them. On release 1.5 ``make lp-crossing`` measures them, with a probe
beside the testbench in five of the runs at 1.0 and 1.111 ns, and fails on a
write, ring reset or reload latency over its bound or on a handshake round that
carries a write the registers dropped.

Release 1.1: the L2 lookup switch
---------------------------------

Release 1.1 adds ``CONTROL.l2_disable`` (bit 2), and is verified with the same
bench, patched for the new bit. The release 1.0 bench is kept as it was and
still runs on release 1.0.

The patch makes three changes to what the bench expects. The ring model keeps
bit 2 of ``CONTROL``. The reference model's lookup treats an L1 miss as an L2
miss while the bit is 1, and blocks dropped at a redirect refill no L1 way
when the bit was 1 for their whole epoch. The bench follows the settings that
the core may hold, as it does for ``CONTROL.predict``, and judges an entry by
every setting since its epoch began. Where both settings may hold, the entry
is compared with the model's lookup under the setting that its own source
names, so a lookup must end exactly as an L2 hit or exactly as a miss entry.
An L2 hit in an epoch with the bit at 1 throughout is a failure, whatever the
model knows of the tables. The bench's existing ``CONTROL`` writes (0x00 to
0x03) run unchanged, so every L2 hit that release 1.0 checks is now also a
check that those writes leave the L2 lookup on.

Most new cases use a loop of 15 lines without branches, each with a partner
256 lines on that shares its L1 set and way 0 but not its L2 set. We fill the
loop, let training records of the partners take the lines' L1 entries, and
look the loop up again. With the bit at 0 every line must come from the L2,
and with the bit at 1 every line must be a miss entry followed by its fill
and refill. We call this the loop test below.

The sweeps need to know where the core's copy changes. The handshake runs in
rounds of three ``ring_clk`` cycles, so the bench sends each sweep's
``CONTROL`` write at one ``ring_clk`` phase modulo 3. The core's copy then
changes at a fixed delay after the data byte, and moving the event one cycle
a step moves it one cycle against the change.

.. list-table::
   :header-rows: 1
   :widths: 14 22 48 16

   * - run
     - sub-test
     - what it does
     - review row
   * - ``resets``
     - ``r17_switch_start``
     - ``CONTROL`` 0x07, then a core reset. The start redirect's block must be
       a miss entry, followed by its refill, and 800 cycles later at least
       40 entries, 5 miss entries and 5 refills must have been taken. The
       loop test then shows every line as a miss entry.
     - R17
   * - ``resets``
     - ``switch_resets``
     - core resets 5.5 cycles before, 14.5 and 39.5 cycles after the data
       byte of ``CONTROL`` writes of 0x03, 0x07 and 0x03; a ring reset after
       0x07 has reached the core; a ring reset 2.5 ``ring_clk`` cycles after
       the data byte of 0x07; 0x07 written in the first cycle after a ring
       reset. The loop test after each shows the ring's final value.
     -
   * - ``random_start``
     - ``r18_switch``, ``r18_switch_with_stall``
     - the first 6 lines of the loop lose their L1 entries, and a redirect
       into the loop comes from 16 cycles before to 46 cycles after the data
       byte of a write that turns the bit over, 63 steps, twice so that each
       step is run both ways, with fetch ready and with fetch stopped for 40
       cycles after the redirect. Each of the 6 lookups must be an L2 hit or
       a miss entry, they must change over at most once and in the direction
       of the write, and the loop must reach its seventh line. Of the 126
       steps, 50 (fetch ready) and 48 (fetch stopped) split the six lookups,
       and at least 8 must.
     - R18
   * - ``reset_sweep``
     - ``init_switch_sweep``
     - a jump is trained into a line, so that both levels hold it, and a core
       reset follows. Ten ``CONTROL`` writes, one in each handshake round,
       turn the bit over ten times, and the reset ends from 47 cycles after
       to 30 cycles before the first data byte (78 resets). After
       initialization and with the bit at 0, the line must miss in both
       levels.
     -
   * - ``fills``
     - ``switch_fills``
     - the loop test with the bit at 1, so that the fills are made with it
       set, then with the bit cleared, without new fills: every line must
       come from the L2.
     -
   * - ``ring``
     - ``r19_control_bit2``
     - ``CONTROL`` 0x04 and 0x00 read back; 0x05 turns the L2 lookup off and
       0x01 turns it on again, both shown by the loop test.
     - R19
   * - ``training``
     - ``switch_training``
     - one training record a step, each to a line of its own (pairs share an
       L2 row), offered from 16 cycles before to 46 after the data byte of a
       write that turns the bit over (63 steps). With the bit at 0 and the
       lines' L1 entries taken by partners, every line must then be an L2 hit
       that ends in its trained jump.
     -

Every run also watches the enables of the eight L2 macros. The patched copy
of the macros' simulation model, which belongs to the bench and which the
sign-off configuration names for ``fakeram_256x128``, counts each read that
is not followed in the next cycle by a write to the same row, that is each
read other than the first half of a read-modify-write. The count sits in a
small package of the model file, so the bench reads it without reaching
into the design, in RTL, mutant and gate-level runs alike. Once every copy
of the bit that the core may hold is 1, and has been for more than 8 cycles
(a lookup waits at most a cycle for its grant), the count must not move
while the core runs. The 8 cycles after a core reset are left out too,
because a reset drops the write of a read-modify-write in flight. The count
must also move in every run while the bit is 0, so that the check is seen
to work.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - cycles checked with the bit at 1, miss entries taken in them, and
       macro reads counted with the bit at 0
   * - ``resets``
     - 4,681 cycles, 119 miss entries, 7,936 reads
   * - ``random_start``
     - 44,404 cycles, 488 miss entries, 5,704 reads
   * - ``fills``
     - 1,154 cycles, 31 miss entries, 2,648 reads
   * - ``ring``
     - 1,176 cycles, 33 miss entries, 1,688 reads
   * - ``training``
     - 884 cycles, no miss entry (fetch is parked while training records
       write the L2), 2,392 reads

The other runs never hold the bit at 1 long enough and check only that the
count moves. Each lookup reads all eight macros, so a lookup counts 8.

The random start run holds the R18 sweep because, there, an L2 macro read
without its enable returns random data. The random data never matches a tag,
so in two-state simulation a lookup that is split by a change still looks like
a miss. The four-state simulator shows it: a capture of such a read with its
valid bit kept puts unknown bits into the queue entry, which the bench fails
as ``fetch_q_data`` unknown while valid.

Where the changes landed
~~~~~~~~~~~~~~~~~~~~~~~~

We measured this once on a scratch build of the bench with an internal probe
of the core's copy and the pipeline state. The probe is not part of the bench,
since the sign-off's bench rules forbid reaching inside the design.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - cycle in which the core's copy changed
     - fetch ready
     - fetch stopped
   * - L1 miss (the L2 lookup's start)
     - 7
     - 7
   * - L2a, waiting for the macros
     - 8
     - 5
   * - L2a, macro grant
     - 8
     - 5
   * - L2b, capture
     - 7
     - 5
   * - L2c, compare
     - 5
     - 5
   * - L2d, resume and refill
     - 4
     - 4
   * - queue write
     - 47
     - 5
   * - waiting for a fill
     - 14
     - 21
   * - redirect applied
     - 2
     - 2

In ``switch_training``, one change landed in the cycle of the L2 row's read
and one in the cycle of its write, the two cycles of a training record's L2
write. In ``init_switch_sweep``, 699 of the 758 changes landed during an
initialization sweep and 25 during a reset, and every one of the 256 rows of
the sweep saw at least one change.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each new check was run on a broken copy of the 1.1 RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - copy of the RTL
     - result
   * - the L2 lookup not started while the bit is 1 (R17)
     - ``resets`` fails: no entry after the start redirect; ``fills``,
       ``ring`` and ``random_start`` fail too
   * - macro read enable from the core's live copy (R18)
     - every two-state run passes; four-state ``random_start`` fails:
       ``fetch_q_data`` unknown while valid
   * - captured valid bits cleared by the live copy (R18)
     - the same
   * - the register written with bit 2 inverted (R19)
     - ``ring``, ``handshake_resets``, ``fills``, ``resets``, ``training``
       and ``random_start`` fail, on the read-back and on L2 hits with the
       bit set
   * - the initialization sweep skips the L2 while the bit is 1
     - ``reset_sweep`` and ``resets`` fail: the line is found in the L2
       after the reset
   * - fill and training writes to the L2 dropped after a lookup with the
       bit at 1
     - ``fills`` and ``ring`` fail: the loop's lines miss after the bit is
       cleared
   * - the read of an L2 row for a fill or training write dropped after a
       lookup with the bit at 1
     - ``fills``, ``ring`` and ``random_start`` fail: the other set of each
       row is lost
   * - the macro grant's read enable set whatever the bit (the L2
       lookup's read kept with the bit at 1)
     - ``resets``, ``random_start``, ``fills`` and ``ring`` fail: 8 L2 macro
       reads outside a read-modify-write with ``CONTROL.l2_disable`` set

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - sign-off run
     - result
   * - ``signoff run signoff/trumpeter_bpu-eco1.toml --only design,bench
       --out build/signoff/eco_macro``
     - design 14 of 14 and bench 16 of 16 items pass, all 12 runs end with
       ``BENCH PASS``; figures ``hit_block_interval`` 1,
       ``taken_block_interval`` 2, ``probe_interval`` 1,
       ``l2_resume_cycles`` 4, ``trained_block_rate_pct`` 97,
       ``training_records_per_100_blocks`` 72, ``cycles`` 40,053
   * - ``signoff run signoff/trumpeter_bpu-eco1.toml --only coverage,mutants
       --out build/signoff/eco_macro_cm``
     - lines 734 of 734 and branches 316 of 316 (100%); mutants 28 of 30 over
       all modules (93%, bar 26) and 18 of 20 in control logic (90%, bar
       14), survivors 7, 16, 101 and 103. Mutant 17, an L2 macro enable
       stuck at 1, is now caught by the macro read check in ``training``
       instead of being set aside.
   * - ``signoff run signoff/trumpeter_bpu.toml --only bench
       --out build/signoff/eco_tb_base10`` (release 1.0)
     - all 12 runs pass in 5.2 s of simulation, with the same seven figures

The figures of the ``workload`` run are those of release 1.0, because the bit
stays at its reset value there and the run's random choices are unchanged.
The runs above take the ``fakeram_256x128`` model from the patched copy of
the bench.
The four-state simulator, run by hand on the bench's file list with the 1.1
RTL and the patched bench, passed all 12 runs as well before the macro read
check was added; it is not part of the sign-off runs. With the check, we ran
only ``make eco-four-state`` in four states, whose ``random_start`` run passes
and shows 44,458 cycles checked with the bit at 1. The four mutants that
survive are those of release 1.0, with the tests described in `Mutants`_, and
the draw put none in the new logic. The broken copies above stand in for
mutants there.

What is not checked
~~~~~~~~~~~~~~~~~~~

* The L2 macros' enables are checked through the macros' simulation model,
  so the check holds only where that model is used. A lookup read followed
  at once by a write to the same row would pass as a read-modify-write. The
  arbiter writes an L2 row only in the cycle after a fill's or training
  record's read, which never shares a cycle with a lookup's grant, so this
  hides no lookup read. The 8 cycles after each change of the bit and after
  each core reset are checked only through the entries.
* A lookup split by a change shows only in four-state simulation, which is
  not part of the sign-off runs. ``make eco-four-state``, part of ``make
  test``, therefore runs ``random_start`` of the patched bench in four states
  and must see it fail on the RTL that
  ``tests/cases/eco1_live_disable.patch`` breaks (the macro enable taken from
  the core's live copy).
* A ``refill`` lookup that misses in L1 with the bit at 1 was not reached. We
  sent a partner's fill from 0 to 7 cycles after the last beat of the awaited
  fill, and a partner's training record around it, and the refill lookup hit
  the L1 every time, because fill writes come first and the refill lookup
  follows at once.

Two bench faults were found and fixed on the way. The fork that releases the
two resets at the start of every run no longer built once the initial block
grew, so the releases are now sequenced. In ``handshake_resets`` a reset time
counted from a ``ring_clk`` edge could fall exactly on a rising edge of
``clk``. The four-state simulator then ordered the reset after the edge and
failed the run (port open during core reset). Such a time is now moved a
fifth of a period later. The release 1.0 bench has the same race, which its
seeds happen not to hit.

Release 1.2: the 1.0 GHz grade
------------------------------

Release 1.2 has the function of release 1.1, and its sign-off runs the 1.1
bench unchanged on the patched copy. The grade's design file gives ``clk`` at
1.0 ns, so every run gets ``+period_ns=1.0``, while ``ring_clk`` stays at 10
ns. The throughput figures count cycles and come out as at 1.111 ns (hit 1,
taken 2, probe 1, resume 4, 97% at 72 training records per 100 blocks). The
workload takes 40,139 cycles against 40,053, because the handshakes with the
ring take more core cycles at the faster clock. The four-state reset
simulation runs on the patched RTL (``make grade-reset-check``) and fails on
the same unreset queue valid as in 1.0.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - sign-off run
     - result
   * - ``trumpeter_bpu-1ghz-base`` and ``-strip`` (``make grade-signoff``,
       commit f819211)
     - bench 16 of 16 items, all 12 runs ``BENCH PASS`` at 1.0 ns; gate
       simulation of the synthesized and the final netlist passes every run
       from four start states; lines 734 of 734 and branches 316 of 316;
       mutants 29 of 30 over all modules and 18 of 20 in control logic,
       survivors 7, 101 and 103

Mutant 16 holds the first stage of the core domain's synchronizer of the
ring reset (``u_config_sync.u_ring_reset_sync.stage1``) at 0. At 1.111 ns the
bench misses it. At 1.0 ns ``handshake_resets`` catches it, because its
resets, timed from ``ring_clk`` edges, land on other core cycles. We did not
trace the cycle in which it shows, and the bench was not changed for it.

Release 1.3: spare cells
------------------------

Release 1.3 has the function of release 1.2 and runs the same bench, with the
same figures. The spare cells add no function: their gates have tied inputs
and open outputs, and each spare flop loads its tie-low and feeds only the
next scan input. The sign-off's gate simulation runs the bench on the final
netlist with the spares, and both equivalence checks compare it with
``scan_en`` held low, which takes the spare flops out of every functional
cone. What the spares do need is checked on the layout:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - what it shows, and its broken case
   * - ``make scan-check LEVEL=spares`` on both outlines
     - every chain shifts, the spare flops included (chain 19 with its three
       ``ring_clk`` spares); fails on the netlist with a cut chain
   * - ``make spares-census`` on both outlines
     - every cluster complete, each gate input on its own cluster's tie net,
       every output open, gates and ties dont_touch, at least two spare
       flops on ``ring_clk``, every logic cell within 25 um of a cluster's
       centre; ``make spares-census-case`` fails on each of four faults
       (clusters removed, two ring flops on ``clk``, a NAND input on the
       wrong tie, an XOR without dont_touch)
   * - ``make targets-final LEVEL=spares``
     - routed utilization within three points of the goal with the spares
       counted apart; ``make targets-final-case`` fails on the broken copy
   * - ``make grade-reset-check``
     - the four-state reset simulation of the patched RTL, as in 1.2

The spares are not in the bench's coverage or mutants, which judge the RTL,
and no test drives a spare gate: a fix that takes one is checked when it is
made, by its own equivalence and simulation.

Release 1.4: the filter switch
------------------------------

Release 1.4 adds ``CONTROL.filter_disable``. Its bench is 1.1's with
``eco2/bench.patch`` on top, and the sign-off runs it on the patched copy at
1.0 ns (``signoff/trumpeter_bpu-eco2.toml``). The bench's configuration model
now carries the bit. A missed reply of the current epoch is judged by every
value that the core's copy may have held when the reply was decided: when
every such value is 0 the filter must drop a recent line, when every one is 1
the line must be asked for again (unless it already waits or the places are
full), and in between both are accepted. With the bit at 1 a request may
also repeat a line whose reply came up to 8 cycles before that line's last
request left, because the reply may have been decided after that request.

New sub-tests
~~~~~~~~~~~~~

In these sub-tests the loop's lines miss in the instruction cache and stay
missing, and fetch takes one block in four cycles, so that the replies of one
line of a 20-line loop come more than 64 cycles apart.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - run
     - sub-test
     - what it does
   * - ``ring``
     - ``filter_register``
     - ``CONTROL`` writes of 0x08, 0xf8 and 0x0b read back as 0x08, 0x08 and
       0x0b, and 0x03 after a ring reset
   * - ``prefetch``
     - ``filter_prefetch_off``
     - with ``CONTROL`` 0x09 (prefetch off, switch set) no probe in 600
       cycles, and probes again once 0x0b is written
   * - ``prefetch``
     - ``filter_skip``
     - the switch set through a core reset: every line of the loop is asked
       for on every pass (at least 6 times in six passes), none once it is
       cleared, which proves that the requests made with it set were written
       into the filter; with credits held the requests stop at exactly
       ``L2_CREDITS`` (15)
   * - ``prefetch``
     - ``filter_places``
     - with the switch at 0 and at 1 and no credit held, three and then seven
       lines missed on every pass; a line that already waits is not taken
       twice, a miss that finds the places full is dropped, and the kept
       lines are asked for in their order once credits return (14 lines)
   * - ``prefetch``
     - ``filter_live``
     - the switch turned over eight times while replies flow, every line of
       the loop among the last 32 requested; in reply order the outcome must
       change once, in the direction of the write, between the data byte and
       the write bound (the first reply on the new setting came 6 to 24
       cycles after the data byte)
   * - ``prefetch``
     - ``filter_ring_reset``
     - a ring reset with the switch set returns ``CONTROL`` to 0x03 and the
       core's copy to 0, so the loop's lines, all just asked for, are not
       asked again
   * - ``prefetch``
     - ``filter_reset_in_ring_reset``
     - a core reset inside a long ring reset, with the switch set before
       both; only the core reset can clear the core's copy, so each of the
       20 lines is asked for once, when the emptied filter first misses it
   * - ``fills``
     - ``switch_refill_miss``
     - a refill lookup that misses in the L1 with ``l2_disable`` set: the
       awaited fill's beat is sent behind 4 to 11 beats of the line's
       partner, so that the partner's next beat takes the lookup cycle and
       way 0 of the set; 6 of the 8 steps missed in the L1, and each was
       queued with source 3, never as a second ``miss`` entry

``switch_refill_miss`` closes the gap that release 1.1 left in `What is not
checked`_, which had sent the partner's fill after the awaited fill and never
got a refill lookup to miss.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - check
     - result
   * - bench of ``signoff/trumpeter_bpu-eco2.toml`` (``--only
       design,bench``)
     - all 12 runs ``BENCH PASS`` at 1.0 ns in about 8.5 s of simulation;
       figures as in 1.2 (hit 1, taken 2, probe 1, resume 4, 97% at 72
       training records per 100 blocks, 40,139 cycles)
   * - coverage of the same configuration
     - lines 735 of 735 and branches 316 of 316 (100%)
   * - mutants of the same configuration
     - 29 of 30 over all modules (bar 26) and 18 of 20 in control logic (bar
       14), survivors 7, 101 and 103 as in 1.2; the one mutant drawn in the
       new logic, 107 (``filter_drop`` stuck at 0), is caught by
       ``redirects``
   * - own mutants (``make eco2-mutants``)
     - 13 of 13 killed, see below
   * - gate simulation, equivalence and the rest of the four 1.4 runs
     - bench 16 of 16, gate simulation 24 of 24, equiv 6 of 6, rtl 6 of 6 and crossings 8 of 8 in each of the four runs (``build/signoff/full-eco2-*``)

Own mutants
~~~~~~~~~~~

The sign-off's draw put one mutant in the new logic, so ``make eco2-mutants``
applies 13 faults of our own to the patched RTL (``tests/cases/eco2_mutant_*.patch``).
Each patch names the bench runs that must kill it, those runs must first pass
on the patched RTL, and a run that gives neither ``BENCH PASS`` nor ``BENCH
FAIL`` counts as unjudged, not as a kill. ``make eco2-mutants-case`` checks the
judgement itself: a patch that changes only a comment must be reported as a
survivor.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - mutant
     - fault
     - killed by
   * - ``bit_ignored``
     - the bit is ignored, so a recent line is dropped whatever it says
     - ``prefetch``
   * - ``bit_inverted``
     - the filter drops lines only while the bit is 1
     - ``prefetch``
   * - ``filter_not_written``
     - requests made with the bit at 1 are not written into the filter
     - ``prefetch``
   * - ``late_copy``
     - the scanner takes the bit 48 cycles after the core's copy changes
     - ``prefetch``
   * - ``free_credit``
     - a request made with the bit at 1 consumes no credit
     - ``prefetch``
   * - ``probe_prefetch_off``
     - probes go on with ``prefetch`` 0 while the bit is 1
     - ``prefetch``
   * - ``places_overflow``
     - with the bit at 1 a miss is queued although the four places are full
     - ``prefetch``
   * - ``waiting_twice``
     - with the bit at 1 a line that already waits is queued again
     - ``prefetch``
   * - ``core_copy_kept``
     - a core reset leaves the core's copy as it was
     - ``prefetch``, sub-test ``filter_reset_in_ring_reset``
   * - ``readback_lost``
     - bit 3 is written but reads back as 0
     - ``ring``
   * - ``write_bit2``
     - the bit is written from bit 2 of the data byte
     - ``ring``
   * - ``reset_value``
     - the ring reset sets the bit to 1
     - ``ring``
   * - ``refill_second_miss``
     - a refill lookup that misses in the L1 with ``l2_disable`` set is
       queued as a second ``miss`` entry
     - ``fills``

The layout's own checks of the change (the 1.4 census, the layer comparison
of the GDS and the route check) are described in *Trumpeter-BPU
specification*, section Late change 2, and their runs in the run record *Late
change 2 in the metal layers*.

Weaknesses
~~~~~~~~~~

* The exact cycle in which the core's copy changes is not seen from outside.
  The bench accepts either outcome for replies decided between the write's
  data byte and the write bound, so a copy that changes a little late but
  inside the bound passes. ``late_copy`` shows that a delay of 48 cycles is
  caught.
* A core's copy that the core reset does not clear shows only when a core
  reset falls inside a long ring reset, since otherwise the next handshake
  round restores it at once. ``filter_reset_in_ring_reset`` is the one case
  that sees it.
* ``filter_places`` assumes that no redirect comes during the test.
* The general checks are looser than before. A reply that came up to 8
  cycles before a request of its line may ask for the line once more while
  the bit is 1, so one extra request of that kind passes.
* The ``stress`` run is that of 1.1, and no phase was added for the switch.
* The refill case still hits the L1 with 4 or 5 partner beats ahead, so only
  6 of its 8 steps reach the missing refill lookup.

Release 1.5: the macros' clocks gated
-------------------------------------

Release 1.5 has the function of release 1.4.1 with three of its faults
mended (*Trumpeter-BPU specification*, section Release 1.5). Its sign-off
runs 1.4.1's bench with the testbench patch ``lp/bench.patch`` on the 1.5 RTL
at 1.0 ns and at 1.111 ns. The patch adds the test of the first fault,
``refill_write``, to bench run ``fills`` and that of the second,
``update_drain``, to bench run ``training``, since the sign-off takes at most
twelve runs and no parameter passed to the design. The mend of the update
queue changes the workload's length, so the sign-off records the workload's
cycle count, and ``make lp-bench-sim`` holds every figure of the workload to
that of the same RTL without the macros' gates at both clocks. A gate or an
enable that cost a cycle would fail that comparison (design review R34).

The tests of the mended faults:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - test
     - what it does, and what the unmended RTL gives
   * - ``refill_write``
     - 72 rounds, each a redirect to a line that falls through to a line
       whose branch (slot 4 to 7) is only in the L2, with that branch
       rewritten as a call by a training insert at edges t+0 to t+5, by a
       stale fill beat at t+1 to t+7, or by an insert while a second redirect
       drops the L2 result. After every write has landed, the line must hit
       in L1 with the call. The unmended RTL keeps the old jump in every
       insert round and in the beat rounds at t+1 to t+6 (``BENCH FAIL ...
       the L1 predicts line ... from the replaced branch, not the call``).
   * - ``update_drain``
     - a loop of L1 hits with fetch always ready, one stale fill beat (or a
       full fill buffer drained below full) waiting, and 12 BTB inserts back
       to back, plus 12 counter steps as a control. All records must be taken
       within 3,000 cycles, with ``be_train_ready`` never low for more than
       40 cycles. The unmended RTL takes 8 of 12 and holds
       ``be_train_ready`` low for the rest of the run.
   * - ``make lp-reset-reach``
     - the netlist check ``flow/checks/reset_reach.py``: the data input of
       every flop, latch and clock gate that the asynchronous assertion of
       ``u_core_reset`` or ``u_ring_reset`` reaches must be 0 or 1 with that
       reset asserted (three-valued, ``scan_en`` and ``scan_mode`` low). The
       1.5 netlist after synthesis and each final netlist give 424 and 12
       elements reached, all cleared. ``make lp-reset-reach-case`` must see
       the 1.4.1 netlist fail, with 146 misses at ``config_hold``,
       ``status_copy``, ``ring_request``, the redirect data register and the
       scanner's credit count.
   * - ``make lp-crossing``
     - the probe of the crossing (section Resets across the crossing)
       measures every write, ring reset and reload and fails on a round that
       carries a value the registers never held. ``make lp-crossing-case``
       must see it report the leak on ``tests/cases/ring_select_only.patch``,
       a ring mend that takes only the crossing's select from the registered
       copy, which every bench run passes at 1.0 ns.



The bench sees only the ports and the macro models are locked, so the gates
are also checked from inside. ``bpu_macro_clock_gate`` holds an edge check
that synthesis leaves out (``ifndef SYNTHESIS``). While ``scan_en`` is low it
calls ``$error`` when the gate passes a clock edge without its chip enable at
that edge or the edge before, or blocks an edge with either. It starts at the
second edge after the first reset edge. The check runs in every simulation of
the RTL, the sign-off's bench included, so a gate held open or shut fails
every run. The trailing edge is also checked by the bench's own count of L2
lookup reads in the runs that set ``CONTROL.l2_disable``.

A second edge check, ``tests/bench/macro_clock_check.sv``, is bound into the
two macro models in the project's own simulations (``make lp-bench-sim`` and
``make lp-mutants``). It judges each macro's clock pin against the macro's
own ``ce_in`` pin and the bench's core clock, by the same rule, so it also
sees a gate enabled by another macro's chip enable. It was written when the
first sign-off runs of 1.5 (``trumpeter_bpu-lp-base`` and the others on
commit ddaed6d) left one of the sign-off's mutants alive,
``u_counter_gate2.ce_last`` stuck at 0: a counter bank without its trailing
edge keeps its last read data on its output instead of X, which no stage
uses, so no output of the block changes, and the sign-off simulates its
mutants from the synthesized RTL, which has no edge check. Among the
sign-off's bench files (commit b25f292) the bound check killed that mutant
(bench run ``training``), but the sign-off's design check refuses a bench
that reaches inside the design (``fail bench/inside: 2 places where the bench
reaches inside the design: tests/bench/macro_clock_check.sv:47 bind
fakeram_256x64, ...``), so it was taken out of ``lp/design.json`` again. The
sign-off's mutant therefore survives in the 1.5 runs and is listed, and the
project's own mutant ``lp_mutant_counter_trailing_edge`` is the same fault,
which both edge checks kill in ``make lp-mutants``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - check
     - what it shows, and its broken case
   * - ``make lp-bench-sim``
     - eleven runs of the bench (``stress`` once) on the 1.5 RTL at 1.0 ns and
       at 1.111 ns in the simulator, with a model of the ICGx4 cell from
       ``tests/models``, and ``refill_write`` and ``update_drain`` alone on a
       copy built with ``FTQ_DEPTH`` 16 at both periods. Each must end with
       ``BENCH PASS`` and exit 0. The five runs that set
       ``CONTROL.l2_disable`` (``resets``, ``random_start``, ``fills``,
       ``ring`` and ``training``) must print their count of L2 lookup reads,
       and at each period every figure of the workload must equal that of the
       same RTL without the gates (``lp/without_gates.patch``): 40,129 cycles
       at 1.0 ns and 40,062 at 1.111 ns.
   * - ``make lp-bench-sim-case``
     - the workload comparison must fail on a copy of the ungated log with
       one cycle more
   * - ``make lp-mutants``
     - five mutants of the gates, each killed by the bench runs that its
       patch names (``tests/cases/lp_mutant_*.patch``), which must first pass
       on the 1.5 RTL. A ``BENCH FAIL`` or an edge check error is a kill, and
       a run with neither counts as unjudged.
   * - ``make lp-mutants-case``
     - the same judgement must report a patch that changes only a comment of
       the gate as a survivor
   * - ``make lp-gate-scan``
     - in the synthesized netlist, or in the final netlist that ``make
       lp-signoff`` gives it, there are exactly 16 macro gates, each ICGx4
       or ICGx5 driving exactly one macro clock pin, and each test enable
       comes from ``scan_en`` through buffers or pairs of inverters only
   * - ``make lp-gate-scan-case``
     - five broken copies of the netlist, each with one fault at one gate,
       must each give exactly one miss, at that gate: the test enable on the
       gate's own enable net (``u_l2_gate5``), tied low
       (``u_counter_gate2``) or through one inverter (``u_l1_gate1``), the
       cell swapped for ICGx1 (``u_l2_gate0``), and a buffer added on the
       gate's output (``u_counter_gate3``)
   * - ``make lp-reset-check``
     - the four-state reset simulation of the 1.5 RTL, with the gate and the
       cell model, passes (no control output unknown in 400 cycles after
       reset) and fails on the unreset queue valid of
       ``tests/cases/reset_x_unreset_valid.patch``

``make lp-bench-sim`` takes 25 s, ``make lp-reset-reach`` and its case 9 s
each, ``make lp-crossing`` and its case about 15 s each. ``make test`` runs
all of these, and ``make lp-signoff`` runs the four-state reset check, the
gate scan with its broken case and the reset reach on each final netlist.

Weaknesses of these tests, found while writing them:

* ``refill_write``'s stale beat at t+7 passes on the unmended RTL too, since
  that beat is written after the refill; it stays in as a round that tells
  nothing apart.
* Both new tests run with the queue nearly empty, so their runs at
  ``FTQ_DEPTH`` 16 and 32 are alike.
* The bench sees only that the waiting beat is in L1 afterwards, not that it
  was written in the insert's cycle.
* ``update_drain``'s limit of 40 cycles and its share of lookup cycles are set
  from the mended RTL's measured figures (at most 17 cycles low) with room,
  not from a figure of the specification.
* The reset reach check looks one cycle deep and takes clock pins, latch
  enables, macro inputs and output ports as ends. It is conservative, so it
  could report a miss for a constant it cannot prove; it reported none.
* The probe of the crossing judges a leak against the registers on either
  side of the round's edge, runs one seed, and the simulator has no
  metastability, so no run shows a synchronizer that resolves late.
* Before the first ``ring_clk`` edge after power-up, the registered copy of
  the ring reset holds its power-up value, so a round that starts at that
  edge can carry the registers' power-up content into ``cfg`` until a round
  in the reset's second to fifth edges carries the reset values. The four
  handshake rounds of a ring reset near its minimum length also leave the
  handshake's phase at the reset's end to the flops' power-up state. A
  build of the bench with a two-state simulator and random initial values
  (diagnosis only, not part of the project) gave 40,129 or 40,139 workload
  cycles at 1.0 GHz by seed, and one seed showed a power-up value in ``cfg``
  for one round during initialization. Every bench run passes either way. A
  core-side hold of the reset values while the ring is in reset was tried
  and failed bench runs ``prefetch`` and ``reset_sweep``, since the
  interface counts the reset's effect from the ``ring_clk`` edge that takes
  it.

Own mutants
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - mutant
     - fault
     - killed by
   * - ``lp_mutant_stuck_open``
     - the gate's enable tied high, so every macro takes every edge, as in
       1.4.1
     - ``workload``, through the edge check alone, because the function is
       unchanged
   * - ``lp_mutant_stuck_shut``
     - the gate's enable tied low, so no macro is ever clocked
     - ``workload``, ``BENCH FAIL`` with a control output unknown after
       reset (the edge check fails too)
   * - ``lp_mutant_neighbour_enable``
     - L2 way 1's gate takes way 0's chip enable
     - ``ring``, an L2 macro read outside a read-modify-write with
       ``CONTROL.l2_disable`` set. The gate's own check stays silent, and
       the check bound into the macro models fails.
   * - ``lp_mutant_no_trailing_edge``
     - the gate open only in the chip enable's cycles
     - ``ring``, an L2 macro read outside a read-modify-write with
       ``CONTROL.l2_disable`` set (the edge check fails too)
   * - ``lp_mutant_counter_trailing_edge``
     - counter bank 2's gate alone open only in the chip enable's cycles,
       the fault of the sign-off's surviving mutant
     - ``workload``, through the edge checks alone, because no port changes

Surviving mutants of the sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's mutant check of the four 1.5 runs on the layouts of commit
7fd74fe, with the bench as it was before commit 07a701c, left the same four
mutants alive in every run. ``make lp-survivors`` builds each of them again as
a patch (``tests/cases/lp_survivor_*.patch``; the trailing edge's is
``lp_mutant_counter_trailing_edge.patch``) and runs every bench run at 1.0 and
1.111 ns on it and on the clean RTL. Each log is compared with the clean one
over the transfers at the ports, the sub-test and figure lines and the
verdict. Two runs of the clean RTL give identical logs, so nothing is masked.
A run that can't run, times out or gives no verdict fails the target. ``make
lp-survivors-case`` must find at the ports a mutant that the sign-off caught
(an L2 way's write enable decoded from the wrong way): ``ring`` fails, and a
queue entry's source differs in ``fills`` at 1.0 ns. Both are in ``make
test`` and take about 90 s.

.. list-table::
   :header-rows: 1
   :widths: 8 30 20 42

   * - mutant
     - change
     - ports, 22 runs
     - test, and why the ports show it or not
   * - 8
     - ``'l2_load & l2_entry.miss'`` inverted in ``u_lookup.wait_epoch``
       alone, so the register loads in every cycle but the one that loads a
       miss
     - equal in all
     - ``redirects``, sub-test ``stale_fill_order``, written for the same
       fault (mutant 7 of 1.0, section Mutants). The register differs from
       the awaited epoch only in the cycle after a miss is loaded right after
       a change of epoch, and the redirect that changes the epoch ends that
       L2 lookup first.
   * - 17
     - the first stage of the core side's synchronizer of the ring reset
       stuck at 0, so the core refreshes its status snapshot in every cycle
     - differ in 3: the status ages of ``ring`` at 1.0 ns and of
       ``handshake_resets`` at both periods
     - A status read must now return a count that the bench saw at least
       three ``ring_clk`` edges before the read's data byte, two within 12
       edges after a ring reset (commit 07a701c, in every status read of
       ``ring`` and ``handshake_resets``). The mutant fails
       ``handshake_resets`` at 1.0 ns (a count first seen one edge before
       the read) and at 1.111 ns (two edges, away from a reset). The 1.5 RTL
       gives three edges near a ring reset and four elsewhere, at both
       periods (a scratch build that printed every read), and passes with
       seeds 1 to 3.
   * - 102
     - ``u_update.accept`` stuck at 1 as the load condition of the training
       register alone (control)
     - equal in all
     - ``training``'s decoys, written for the same fault (mutant 101 of
       1.0). The register is read only in the cycle after a transfer, and
       then holds the transferred record either way.
   * - 0
     - ``u_counter_gate2.ce_last`` stuck at 0
     - equal in all
     - Every run fails on the gate's own edge check (1,701 errors in
       ``workload`` at 1.0 ns) and on the check bound into the macro models.
       The sign-off simulates its mutants from the synthesized RTL, which
       has neither, and a counter bank's read data after its trailing edge
       is used by no stage.

The least age follows from the handshake (*Trumpeter-BPU queue, prefetch and
configuration*, section Crossing between the clocks). The core takes its
snapshot at the edge at which it toggles the acknowledge. The acknowledge
crosses a two-flop synchronizer, and the ring side copies the snapshot at the
edge after that. The data byte's edge takes the copy of an earlier edge. So
the count read is the count at the last ``ring_clk`` edge before the snapshot
or at the first edge after it, at least three edges before the data byte. The copy at the second edge after
a ring reset takes a snapshot that stopped changing within three ``clk``
cycles of the reset's end, which gives one edge less. Both hold while the
count changes at most once in a ``ring_clk`` cycle, which the bench's
redirects every 25 and 35 cycles ensure. The bound is the design's, not the
interface's. A design with a faster handshake could meet the interface and
fail it. It stands in for what a simulation without delays cannot show: that
the snapshot is held still while it crosses.

The switch runs of ``make lp-bench-sim`` on the RTL of commit 905b1f4 counted
no L2 lookup read while the switch was set:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - cycles checked with the switch set, miss entries taken in them, and
       macro reads counted with it clear
   * - ``resets``
     - 4,694 cycles, 120 miss entries, 8,338 reads
   * - ``random_start``
     - 46,170 cycles, 483 miss entries, 6,032 reads
   * - ``fills``
     - 3,512 cycles, 47 miss entries, 3,056 reads
   * - ``ring``
     - 1,188 cycles, 33 miss entries, 1,624 reads
   * - ``training``
     - 1,098 cycles, no miss entry, 2,328 reads

Weaknesses
~~~~~~~~~~

* The gate's own edge check compares the gate with the enable that it is
  given, so a gate enabled by another macro's chip enable passes it. The
  check bound into the macro models sees it, and of the bench's own checks,
  for the L2 ways, only ``ring``, ``fills`` and ``resets`` do. Only one
  crossed pair was tried (L2 way 1 on way 0's enable).
* No bench can see the test enable, since the bench holds ``scan_en`` at 0
  and no chain runs through a macro. The netlist check stands in for it.
* The gate's own edge check is left out of synthesis, and the sign-off's
  bench may not reach inside the design, so the sign-off's gate-level runs and
  mutants have neither edge check. A gate that drops a trailing edge of an L1
  way or a counter bank is invisible there (the sign-off's surviving mutant
  ``u_counter_gate2.ce_last`` stuck at 0); only the project's own
  simulations of the RTL catch it.
