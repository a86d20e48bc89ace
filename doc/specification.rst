Trumpeter-BPU specification
===========================

Trumpeter-BPU is the branch-prediction and instruction-prefetch front end of
one core of a server processor that carries 128 copies. The predictor runs
ahead of fetch and writes one 64-byte fetch block per cycle into the fetch
target queue (FTQ). Each lookup reads a four-way first-level BTB and four banks
of two-bit direction counters. A first-level miss goes to an eight-way
second-level BTB, and when that misses too, runahead stops until fetch's
predecode returns the block's branches. A prefetch scanner walks the queue
ahead of fetch, probes the instruction cache's tags and asks the L2 for the
lines that miss. The block is one flat ASAP7 layout at 0.9 GHz with 16 SRAM
macros and about 50,000 standard cells, delivered in two outlines.

Everything seen at the ports and in the configuration registers is given in
*Trumpeter-BPU interface*, and this document does not repeat it. Here we
describe how the block is built to meet it. The targets are those of
*Trumpeter-BPU: requirements*, and they are the specification's limits.

Names
-----

=================  ======================================================
what               name
=================  ======================================================
level              ``trumpeter_bpu``, top module and sign-off level,
                   configured by ``signoff/trumpeter_bpu.toml``
limits             ``signoff/trumpeter_bpu.limits.toml``
outlines           ``base`` and ``strip``, the variable ``outline`` of the
                   configuration (runs ``trumpeter_bpu-base`` and
                   ``trumpeter_bpu-strip``)
clocks             ``clk`` (core, 1.111 ns, 1.0 ns in the 1.0 GHz grade)
                   and ``ring_clk`` (ring, 10 ns,
                   asynchronous to ``clk``), SDC names equal to the ports
resets             ``rst_n`` (core domain), ``ring_rst_n`` (ring domain),
                   both active low
modes              ``func``, and ``shift`` (scan shift, both clocks at
                   10 ns, ``scan_mode`` and ``scan_en`` high)
sizing parameter   ``FTQ_DEPTH``, 24 planned, 16 to 32 accepted
=================  ======================================================

Pipeline
--------

Prediction
~~~~~~~~~~

=====  ==============================================================
stage  work
=====  ==============================================================
P1     lookup address flops, counter index (one XOR level of line and
       history), addresses to the four L1 BTB macros and four counter
       banks
P2     SRAM read data, tag compare and counter select in each way,
       first taken branch at or after the entry slot, next-address mux
       (sequential +64, taken target, return-stack top, redirect, L2
       resume, fill resume) into the lookup address flops and a
       prediction register beside them
P3     queue write from the prediction register
=====  ==============================================================

P1 always starts the sequential successor of the block in P2. When P2 finds a
taken branch, that successor is cancelled and the target enters P1 in the next
cycle. For example, with block A ending in a taken branch to T:

=====  =====  =====  =====  =====  =====
cycle  1      2      3      4      5
=====  =====  =====  =====  =====  =====
P1     A      A+1    T      T+1
P2            A      (A+1)  T      T+1
P3                   A             T
=====  =====  =====  =====  =====  =====

The lookup in parentheses is cancelled.

So a stream of L1 hits gives one block per cycle and a taken branch costs one
bubble. The predictor counts the blocks in P1, P2, P3 and the L2 pipeline
against ``ftq_free`` and starts no lookup that could overflow the queue.

Global history is updated speculatively in P2, and this needs care. The counter
index of A+1 uses the history after A, but whether A shifts a bit in is known
only late in P2, in the same cycle in which A+1 is in P1. We therefore form
both candidate counter rows of A+1 in P1 from flops (history as it was, and
shifted by one zero) and let a late 2:1 select from A's P2 pick the row at the
counter macros' address pins. The hold buffers of those pins sit on the flop
side of this mux, so that the late select carries none of them. A taken block
cancels its successor, so the shifted-in bit of the candidate is always zero.

The 16-entry return stack is pushed by predicted calls and popped by predicted
returns in P2. A redirect restores its pointer only, as the interface
specifies.

Redirects and epochs
~~~~~~~~~~~~~~~~~~~~

A redirect is registered at the south edge and applied in the next cycle. In
that cycle the predictor loads the target, history and return-stack pointer,
advances the 3-bit epoch, ends any wait for an L2 result or a fill, and pulses
``ftq_flush``. The queue then drops all entries that are not yet in its output
register. The entry in the output register stays there until fetch takes it,
because valid is never withdrawn, and fetch discards it by its epoch. The
scanner drops the replies of all outstanding probes. Redirects taken during the
initialization sweep each advance the epoch, and the last one is applied when
the sweep ends.

L2 pipeline
~~~~~~~~~~~

An L1 miss (no way's tag matches) stops P1 and starts the L2 pipeline.

=====  ==========================================================
stage  work
=====  ==========================================================
L2a    index flops to the eight L2 macros
L2b    read, half-row select, eight 64-bit entries captured in
       flops beside the macros
L2c    eight-way compare, choice of way k or k+4 for each L1 way,
       first taken select
L2d    queue write, lookup restart and L1 refill
=====  ==========================================================

If the miss is found in P2 in cycle m, the queue write happens in cycle m+4.
An L2 lookup waits only for the write half of a read-modify-write already
under way, so the queue write comes in cycle m+5 at the latest, inside the
limit of 6 (``l2_resume_cycles``). The block is predicted from the four
entries that are written back to L1 (way k, or else way k+4), with the
counters read in the missed lookup. An L2 hit therefore predicts the same as
the next L1 hit of that block would. When the lookup that follows a fill
misses both levels again, the block is queued without a lookup (source 3)
rather than as a second ``miss`` entry. Otherwise a block whose filled
entries were replaced in the meantime could stop runahead again and again.

Miss entries and fills
~~~~~~~~~~~~~~~~~~~~~~

When the L2 misses too, a ``miss`` entry is queued and runahead stops. Fetch
fetches and predecodes that block and returns its branches on the fill port,
one per beat. The beats go into an 8-beat fill buffer. Each beat is written to
L1 way ``slot[1:0]`` (a plain write) and to L2 way ``slot[2:0]`` (a
read-modify-write of the row). When the last beat of a fill is written and its
``line`` and ``epoch`` match the ``miss`` entry that the predictor waits for,
the predictor looks the block up again from that entry's start slot, history
and return-stack pointer, and queues it with ``refill`` set. A stale fill is
written all the same and restarts nothing.

Training
~~~~~~~~

Training records wait in the 8-entry update queue and are applied in order,
by the rules of the interface specification. A counter is written only when it
changes, which the record's counter value shows. A BTB write is done as a fill
beat's. Updates use cycles without a lookup (queue full, L2 wait, runahead
stopped) and take lookup cycles only as Port arbitration describes. The
workload run reports the block rate with training alongside
``hit_block_interval``.

Queue and prefetch
~~~~~~~~~~~~~~~~~~

The FTQ has one write port and three read ports: the fetch head, the scanner's
probe pointer and the scanner's miss port, which reads the line of a probe
that missed to form the L2 request. Probe replies carry no tag, so the scanner
keeps the queue index and epoch of each of up to eight outstanding probes. An
entry is not rewritten until fetch has taken it and its probe reply has
returned, and ``ftq_free`` already leaves such entries out. Missed lines pass
the 32-entry recent-request filter into a wait list of four, which sends a
request whenever a credit is held.

Memories
--------

==================  ===================  =====  ==============================
use                 macro                count  organization
==================  ===================  =====  ==============================
L1 BTB              ``fakeram_256x64``   4      one way per macro, 256 sets
                                                (``line[7:0]``), one branch
                                                entry per row
direction counters  ``fakeram_256x64``   4      bank k serves L1 way k, 256
                                                rows of 32 counters, counter
                                                i in bits [2i+1:2i]
L2 BTB              ``fakeram_256x128``  8      one way per macro, 512 sets
                                                (``line[8:0]``) in row
                                                ``line[8:1]``, the even set
                                                in bits [63:0]
==================  ===================  =====  ==============================

A BTB entry (L1 and L2 alike) holds the fields of *Trumpeter-BPU interface*,
section Prediction, in the order of ``btb_entry_t`` in ``bpu_pkg``: valid,
13-bit tag, slot, type and target bits [44:2], 64 bits in all. The counter
index is that of section Direction counters. Each macro sits behind a wrapper
(``bpu_sram_256x64``, ``bpu_sram_256x128``) with the kit's pin names.

Port arbitration
~~~~~~~~~~~~~~~~

The macros are single ported and have no write mask. A lookup needs all eight
L1 macros in one cycle, so it waits when either L1 group is taken. Each group
has an arbiter, highest priority first:

========  ================================================================
group     order
========  ================================================================
all       initialization sweep, the only user while it runs, then the
          write half of a read-modify-write already under way
L1 BTB    L1 refill at L2d, fill write while the fill buffer is full,
          training write in a cycle that updates take, L1 lookup, fill
          write, training write
counters  counter read-modify-write in a cycle that updates take, L1
          lookup, counter read-modify-write
L2 BTB    L2 lookup, read-modify-write of the fill buffer's head,
          read-modify-write of the update queue's head
========  ================================================================

A BTB write writes the L1 way and reads the L2 row in one cycle, and writes
the L2 row in the next. Between the fill buffer and the update queue the fill
goes first. When the update queue is full, updates take one lookup cycle in
two until it is half full.

Read-modify-writes
~~~~~~~~~~~~~~~~~~

Each write of a counter row or of an L2 row (which holds two sets) reads the
row in one cycle and writes it back in the next. Nothing else uses those macros
between the two, so a lookup sees either the old or the new row and never a
half-done update. The outcomes where requests meet on one set, row or entry are
those of *Trumpeter-BPU interface*, section Where requests meet.

Initialization
~~~~~~~~~~~~~~

SRAM contents are not reset. From the end of the core reset, a sweep writes
row r of all 16 macros in cycle r, for 256 cycles. BTB rows become zero (no
valid entry) and counter rows become 0x5555_5555_5555_5555 (all counters 1,
weakly not taken). Until the sweep ends, ``fetch_fill_ready`` and
``be_train_ready`` stay low, and redirects are taken and held.

Simulation model
~~~~~~~~~~~~~~~~

The kit's simulation model ORs each write into the row and reads X after a
cycle without ``ce_in``. We simulate the macros with our own models in
``tb/models``, which write plainly and read first (a write cycle returns the
old row), and which give X after a cycle without ``ce_in`` as the kit's do.
The sign-off configuration names them as the ``[[macro]] model``. The logic
uses a macro's read data only in the cycle after a read that it issued.

Flop arrays
-----------

=====================  ===============  ==========================================
array                  size             notes
=====================  ===============  ==========================================
FTQ                    FTQ_DEPTH x 112  one write port, three read ports
FTQ output register    112              at the east edge, drives ``fetch_q_data``
return stack           16 x 46          circular, a push at full overwrites the
                                        oldest entry
update queue           8 x 114          the training record less its reserved bits
fill buffer            8 x 96
recent-request filter  32 x 42          compared in parallel, replaced oldest first
miss wait list         4 x 42           two misses of one line send one request
probe tracker          8 x 8            queue index and epoch of each probe
=====================  ===============  ==========================================

Units
-----

Each unit is one module in one file of ``rtl/``, named as the module.

=====================  ===================================================
module                 work
=====================  ===================================================
``trumpeter_bpu``      top and the two reset synchronizers
``bpu_pkg``            field layouts and constants
``bpu_lookup``         P1, P2, next-address mux, prediction register
``bpu_way``            compare and counter select of one way (four)
``bpu_history``        speculative global history and its repair
``bpu_ras``            return stack
``bpu_l2_lookup``      L2 pipeline and L1 refill
``bpu_fill``           fill buffer, fill writes and the restart
``bpu_update``         update queue and its writes
``bpu_sram_arbiter``   port arbiters and the initialization sweep
``bpu_ftq``            queue, output register, ``ftq_free``
``bpu_scanner``        probes, probe tracker, miss port, credits
``bpu_pf_filter``      recent-request filter and wait list
``bpu_ring_node``      ring stage and configuration registers (ring domain)
``bpu_config_sync``    configuration into the core domain, status out
``bpu_sram_256x64``    wrapper of a 256x64 macro
``bpu_sram_256x128``   wrapper of a 256x128 macro
``bpu_clock_gate``     wrapper of the integrated clock gate
``bpu_sync``           two-flop synchronizer
``bpu_reset_sync``     reset synchronizer
=====================  ===================================================

The predictor side (lookup to update) and the queue side (FTQ, scanner,
filter, configuration) meet in the top through these signals:

==================  ===================  ====================================
signal              from, to             meaning
==================  ===================  ====================================
``ftq_wr_valid``    predictor, queue     a queue write of ``ftq_wr_entry``
                                         (``queue_entry_t``), from P3
``ftq_free``        queue, predictor     entries that may still be written,
                                         registered, less those held for a
                                         probe reply
``ftq_flush``       predictor, queue     one-cycle pulse when a redirect is
                    and scanner          applied
``cfg``             ``bpu_config_sync``  ``config_t``: ``predict``,
                    to core units        ``prefetch``, ``runahead``,
                                         ``l2_credits``
``stat_*``          predictor,           one-cycle pulses ``stat_hit``,
                    ``bpu_config_sync``  ``stat_miss``, ``stat_fill``,
                                         ``stat_redirect``
==================  ===================  ====================================

Clocks, resets and test
-----------------------

``clk`` reaches the core flops and the 16 macros through one tree, and the
macros' clock pins are balanced with the flops that feed and capture them. The
enables of the FTQ entries, return stack, update queue, filter entries and L2
capture flops become integrated clock gates behind ``bpu_clock_gate``, with
their test enable on ``scan_en``. A gate is forced on while its domain is in
reset, so the flops behind it take their synchronous reset.

What each reset does, its minimum length and the edge at which it ends are
specified only in *Trumpeter-BPU interface*, section Resets. Core and ring
flops reset synchronously from ``bpu_reset_sync``, because ASAP7's scan flops
have no asynchronous reset. The two reset synchronizers are the only flops
with an asynchronous reset. ``scan_mode`` bypasses them so that the tester
drives the resets directly, and they stay out of the chains.

Configuration crosses from ``ring_clk`` to ``clk`` as qualified data. The
sender holds the data stable while a request crosses through a two-flop
``bpu_sync`` and the acknowledge crosses back, and the receiver samples the
data only after its synchronized request. Status crosses the other way in the
same manner. The data paths of these crossings are held to one core period,
the specification's ``max_delay_ns``. After a core reset the core uses the
reset values of the registers until the reload handshake ends, which takes
well under the 256 cycles of the initialization sweep. The first L2 request
therefore already sees the configured credit count.

Every flop but the reset synchronizers' becomes a scan flop (``SDFH*``). The
flow stitches them by location into 20 chains of at most 600 flops. Chains 0
to 18 hold the core domain and chain 19 holds the ring domain, so no chain
crosses clocks. With the estimated 8,700 flops, the core chains hold about 450
each, and the limit allows up to 11,400 core flops. ``scan_out`` is gated by
``scan_en``, so it is constant in ``func``.

Timing
------

The loop that sets the clock runs from the L1 macros through P2 back to the
lookup address flops. We budget it at the slow corner:

=========================================================  =====
item                                                       ps
=========================================================  =====
period 1,111 less setup uncertainty 35                     1,076
SRAM clock to output, 218 with 10% derate                  240
tag compare (13-bit partial tag) and counter select        180
first taken select over four ways                          140
wire from the channels to the middle (about 110 um)        70
next-address mux with its select fanout                    120
wire back to the address flops and prediction register     40
flop setup, clock skew, 5% derate on the logic             100
total                                                      890
margin                                                     186
=========================================================  =====

The kit characterizes the macros at the typical corner only, and timing uses
its 218 ps at all corners. We carry 10% more because the macro would be
slower at SS. The late select of the next counter row (see Prediction) takes
the SRAM output and compare items (420 ps), about 110 ps to combine the four
ways in the middle, about 130 ps of select fanout and wire back to the counter
macros, their 50 ps setup and 60 ps of skew and derate, about 770 ps in all.

P1 carries the hash, the fanout of the address flops to eight macros over
about 110 um, and the hold buffers on the macro inputs (about 50 ps of hold
each, up to 230 ps). After those buffers, the wire and the macros' 50 ps
setup, about 720 ps remain for the flops, the hash and the fanout. P3 carries
the prediction about 130 um to the queue. The redirect and training inputs
(600 ps budget) are registered at the south edge and used one cycle later, and
the queue output leaves from its register at the east edge.

All of these figures are estimates until placed timing replaces them, and any
figure that involves a macro stays an estimate because of the typical-only
model. The first placed run's record gives the loop's slack at SS.

Floorplan
---------

Core size
~~~~~~~~~

The 16 macros take 8 x 16.72 x 42 + 8 x 16.72 x 84 = 16,854 um2. Utilization
counts the macros and the cells of the scan-inserted netlist over the core
area. With a standard-cell area C, the base core is

   W = sqrt(1.6 x (16,854 + C) / 0.50),   H = W / 1.6

and the strip keeps W and takes H x 50/56, which gives 56%. W is rounded to
whole sites and M5 tracks (0.432 um) and H to whole rows (0.27 um), and a
margin of 2.16 um on every side gives the die.

The outlines were derived once, from the netlist frozen at commit 0842ac1
(C = 5,319 um2 with every flop counted as the scan flop that replaces it), and
are fixed parts of the hand-off since then. The specification's die-area goals
(46,300 um2 for base, 41,400 um2 for strip) are these boxes.

=========================  ======================  ======================
item                       base                    strip
=========================  ======================  ======================
core                       266.544 x 166.590 um    266.544 x 148.500 um
die                        270.864 x 170.910 um    270.864 x 152.820 um
die area                   46,293 um2              41,393 um2
utilization at 0842ac1     49.94%                  56.02%
=========================  ======================  ======================

The floorplan script takes these sizes as stated numbers. It stops with an
error when a netlist's starting utilization is off 50% (base) or 56% (strip)
by more than half a point, because such a netlist is no longer the one that
the outline was made for. The plan had estimated 7,000 um2 for about 55,000
cells. The design came out at about 39,000 cells after layout, so the same
macro area gives a smaller core.

Arrangement
~~~~~~~~~~~

::

                north: ring, scan, clocks, resets              [keep-out]
     +------------------------------------------------------+-----------+
     | [L2 w0>|c|<w1] [w2>|c|<w3] [w4>|c|<w5] [w6>|c|<w7]   | FTQ,      |
   W |   eight-way compare between the middle pairs         | output    | E
     |   filter, L2 request                                 | register, |
     | [B0>|c|<C0] [B1>|c|<C1] [B2>|c|<C2] [B3>|c|<C3]      | scanner,  |
     |   lookup address flops, next-address mux (middle)    | fill      |
     |   update queue, redirect and training registers      |           |
     +------------------------------------------------------+-----------+
                south: back end

ASAP7's fakeram pins all lie on one vertical edge on M4, and M1 to M4 are
blocked over the macro. The macros therefore stand in facing pairs, one of
each pair mirrored, with a logic channel between the pin edges. Each L1 pair
holds BTB way k and counter bank k, so channel k resolves its own way. Each L2
channel selects the half rows and captures two ways. The channels also hold
the hold buffers of the macro inputs. Both outlines must take this
arrangement, so no macro column is taller than one 256x128 macro. In the strip
the two macro rows take 126 of the 154 um, which leaves about 28 um for the
horizontal logic bands, so the halos above and below the rows stay small. The
first placement sets the channel widths from its congestion.

The 20 um square at the northeast corner is kept free of cells, macros and
pins for the core's process monitor and thermal sensor. It stays at the same
place in both outlines, since the strip takes height from the south.

Pins
~~~~

======  ====  =====  ==================================================
edge    pins  layer  placed as
======  ====  =====  ==================================================
east    258   M6     offsets from the north edge, from 20 um down to the
                     strip's height
west    50    M6     offsets from the north edge, down to the strip's
                     height
north   62    M5     offsets from the west edge, west of the keep-out
south   195   M5     offsets from the west edge
======  ====  =====  ==================================================

Pins are grouped by interface in the order of *Trumpeter-BPU interface*,
section Ports. They use M5 and M6, above the layers that the macros block, so
that a macro near an edge does not cut off its pins. The strip moves the south
edge north (about 19 um with the estimated cell area), so east and west pins
sit in the span that both outlines share, below the keep-out and above the
strip's south edge. There they stay in place. South pins keep their order and x
offsets when the edge moves. The pin script computes the positions from the
core box and the macro placement and finds the ports by query.

Power grid
~~~~~~~~~~

Rails run on M1 and M2, with straps on M8 (horizontal) and M9 (vertical) and
stacked vias from M9 to the rails and to the macros' M4 supply pins. Rails in a
channel end at the macros on both sides and M8 runs parallel to them, so each
channel and each gap that holds cells gets an M9 VDD and VSS pair of its own,
placed from the macro positions. Signals stay on M1 to M7.

Static IR drop is limited to 2.5% per rail. The block is one level, so all of
it is the block's share, measured from its M9 pins, and the chip's drop down
to those pins adds to it.

The limit is 17.5 mV at the typical corner's 0.7 V, where the grid check runs.
The macros are given 8 x 1.5 mW + 8 x 2.5 mW = 32 mW on top of their Liberty
power. The workload on the routed netlist gives about 78 mW for the whole
block, 73 mW of it in the macros, so about 110 mA flows in each rail, most of
it into the macros' M4 supply pins.

The grid is fed at the chip's bumps, not over each strap along its length.
The requirements give no bump pitch, so we assume bumps at a 40 um pitch in
rows 40 um apart, starting 20 um above the south edge, with VDD and VSS
alternating along each row and none over the keep-out. Along each row the
chip's redistribution layer runs a bar for each rail, VDD 4 um below the
row's centre line and VSS 4 um above it, and ties every M9 strap of that rail
to the row's bumps. The block is therefore fed where these bars cross its
straps, four times along each strap, and the sign-off configuration lists
those points. Bumps alone, each feeding only the straps under its pad, leave
most straps to draw through the rails (a drop of 38%), so the block relies
on the bars. A coarser row pitch in the chip moves the drop figure, which
must then be checked again.

Sign-off
--------

The ``signoff`` command is the project's sign-off. It runs on
``signoff/trumpeter_bpu.toml`` once for each outline (``-D outline=strip`` for
the strip), in both modes at SS, TT and FF, and judges the testbench on RTL and
netlists, coverage and mutants, equivalence to the frozen RTL, the crossings,
timing, electrical rules, the layout, the grid and its drop, and DRC and LVS.
Our own scripts cover what it does not measure:

======================  ==================================================
check                   passes when
======================  ==================================================
scan shift simulation   a random pattern shifted through each of the 20
                        chains of the final netlist comes out after as many
                        cycles as the chain has flops, inverted where that
                        count is odd (the scan flop has an inverting output
                        only), no chain has more than 600 flops, every scan
                        flop is on a chain, and chain 19 shifts with
                        ``ring_clk`` alone, the others with ``clk`` alone
reset simulation        in four states from an all-unknown start, no
                        control output (valids, readies, ``ring_out``,
                        ``scan_out``) is unknown after each reset ends
Vt mix                  SLVT cells are at most 25% of all cells
utilization, outline    the base starts at 50% and 1.6:1, the strip at 56%
                        with the base's width, within the rounding to rows
                        and sites (0.5 percentage points, 1% of the ratio)
keep-out                no cell, macro or pin inside the northeast 20 um
                        square
routing layers          signal and clock wires and vias on M1 to M7 only,
                        supply straps on M1, M2, M8 and M9
pin sides               each port lies on its edge of the Pins table
kept edges              east, west and north pins have identical positions
                        and layers in both outlines, south pins the same
                        order and x offsets
======================  ==================================================

The block is one flat level with no hardened partition inside it, so timing
is already flat and the check of flat timing across a hierarchy does not
apply. The floorplan, scan and layer scripts run on the placed and on the
routed layout, and the scan shift simulation on the final netlist. CI runs the
lock, design and bench checks, the flow through global placement with
equivalence of its netlist, the early sign-off on the placed design, and a
script that holds the placed design to the floorplan and scan targets. ``make
signoff`` rebuilds both outlines from a clean checkout and runs the command
and these scripts on each. A miss stands in ``signoff/pending`` with its
figure or its reason until a run passes it. Through release 1.3 the file was
empty. Release 1.4 adds one row, the frozen check's M1 item, which the
section Late change 2 explains.

RTL freeze
----------

The RTL was frozen at commit 0842ac1 (the fill-buffer fix that followed the
first full sign-off run). A later RTL change needs a reason from a report, a
review or a failing test, and its commit says which. One followed: the
sign-off's crossings report showed that synthesis had folded the ring reset's
test mux into a gate with a consensus term, a structural path from the raw
``ring_rst_n`` pin past its synchronizer. Commit c279e0f builds both test
muxes from kept kit cells (an inverter and an AO22). The netlist of that RTL
has 25,214 cells and 4,262 um2 of standard cells at synthesis (5,313 um2
scan-inserted), beside the 16,854 um2 of the 16 macros, and starts the fixed
outlines at 49.92% (base) and 56.00% (strip). Both outlines pass sign-off on it
(``runs/strip_closure.rst``).

Late change 1: the L2 lookup switch
-----------------------------------

Release 1.0 (commit 494537b, both outlines signed off) is the frozen design.
Its RTL is in the sign-off lock, and its scripts stay as they are, so ``make``
still rebuilds both 1.0 layouts byte for byte. Release 1.1 adds bit 2 of
``CONTROL``, ``l2_disable``, which the interface specification describes. With
the bit set, an L1 miss still runs the L2 pipeline, but the grant cycle reads
no L2 macro and L2b clears the captured valid bits, so L2d queues a ``miss``
entry. The bit is taken with the block when the L2 pipeline starts and travels
with it (``a_disable`` and ``b_disable`` in ``bpu_l2_lookup``), because a copy
read live could change under a lookup in flight. The eight L2 macros are then
read only by the read-modify-write of fills and training.

The change is made as an ECO on each outline's routed 1.0 database:

1. ``eco/rtl.patch`` and ``eco/bench.patch`` are applied to a copy of
   ``rtl/``, ``tb/`` and ``model/`` in ``build/eco1/src``, which
   ``eco/design.json`` names. The copy is synthesized with the frozen
   synthesis script and settings.
2. ``flow/eco_patch.py`` compares the routed 1.0 netlist with the new one. Both
   are simulated with the same 8,192 random patterns on every register, macro
   and clock-gate output and every input, which keep their names through the
   flow. A register, macro pin or output whose input differs, or whose new
   cone reads a new register, is a changed end. Its new cone is copied back to
   the first nets that the routed netlist already carries, and the cells that
   then drive nothing are removed. The patched netlist is simulated again
   against the new one at every end before the edits are written. The
   sign-off's equivalence checks then prove the layout's netlist.
3. ``flow/eco1.tcl`` makes the edits on the routed database with every start
   cell locked. New cells go to the middle of their placed neighbours and are
   legalized into free sites. New flops are scan flops, hang on the nearest
   leaf of their own clock's tree and are stitched into the nearest chain of
   their domain (ring flops into chain 19), between a chain flop and its
   successor, so the chains keep their ends. The touched nets lose their wires
   and are routed again incrementally. The whole design is then extracted and
   timed at every corner in both modes, and setup and hold are repaired once,
   as in the 1.0 flow's last round, before fill.
4. The same script writes the list for the sign-off's frozen check: removed
   start cells, resized ones and the new flops, each with its reason, and the
   added logic in comments.

The ECO's sign-off configuration is ``signoff/trumpeter_bpu-eco1.toml`` (run
names ``trumpeter_bpu-eco1-base`` and ``trumpeter_bpu-eco1-strip``). It takes
the same outline limits and feed points as 1.0. Its frozen check starts from
the routed 1.0 layout of its outline and keeps ports, pins, pin order,
outline, placement and the clock tree. Every 1.0 target still holds, and the
ECO has targets of its own:

==============================================  ===================
ECO target                                      bound
==============================================  ===================
start cells moved, other than those listed      0
cells added, removed and resized together       200 at most
nets rerouted                                   reported
==============================================  ===================

Speed grade 1.0 GHz
-------------------

Release 1.1 at 0.9 GHz stays the delivered design. The chip's faster part
runs its memory at DDR5-8000 and its core clock at one-eighth of the transfer
rate, so release 1.2 closes the same function at 1.0 GHz (1,000 ps at SS,
0.63 V, 100 C with OCV) in both outlines. The function is exactly that of
1.1, the frozen RTL with the late change 1 patch, and the testbench is 1.1's,
run at the 1,000 ps period. The grade changes no RTL and no test.

The grade's limits are ``signoff/trumpeter_bpu-1ghz.limits.toml`` and, for
each outline, ``signoff/trumpeter_bpu-1ghz-base.limits.toml`` or
``-1ghz-strip``, which add the outline's die-area goal. Everything else is as
at 0.9 GHz:

==========================================  ===============================
target                                      1.0 GHz grade
==========================================  ===============================
``clk`` period at SS                        1,000 ps
setup and hold uncertainty                  35 and 8 ps, OCV 5% (10% on
                                            the macros)
hold                                        met at SS and FF
``ring_clk`` and scan shift                 10 ns
bound of crossings and asynchronous         1,000 ps, in both modes
inputs (``max_delay_ns``)
port budgets                                east 400, south 600, west 500
                                            ps, north 4 ns (unchanged)
SLVT share                                  25% of cells at most
static IR drop                              2.5% per rail
macro power                                 1.667 mW a 256x64 and
                                            2.778 mW a 256x128 macro
die area                                    46,300 and 41,400 um2 at most
throughput in cycles                        as in 1.0
==========================================  ===============================

The port budgets stay in picoseconds because they are the neighbours' logic
and the wires across the core, which do not get faster with our clock. The
block's own share of a port path therefore shrinks by the whole 111 ps:

==========  ======  ================  ================
interface   budget  inside, 1,111 ps  inside, 1,000 ps
==========  ======  ================  ================
fetch       400     676               565
back end    600     476               365
L2          500     576               465
ring, scan  4,000   5,965 (10 ns)     5,965 (10 ns)
==========  ======  ================  ================

The inside share is the period less the setup uncertainty and the budget. The
back end's inputs are the tightest, so the redirect and training registers
must stay compact at the south edge with their enable trees beside them.

Budgets at 1,000 ps
~~~~~~~~~~~~~~~~~~~

The P2 loop keeps every item of the Timing section, and only the period
shrinks:

=========================================================  =====
item                                                       ps
=========================================================  =====
period 1,000 less setup uncertainty 35                     965
SRAM clock to output, 218 with 10% derate                  240
tag compare and counter select                             180
first taken select over four ways                          140
wire from the channels to the middle                       70
next-address mux with its select fanout                    120
wire back to the address flops and prediction register     40
flop setup, clock skew, 5% derate on the logic             100
total                                                      890
margin                                                     75
=========================================================  =====

The late select of the next counter row (about 770 ps) keeps 195 ps. P1
keeps about 610 ps for the flops, the hash and the fanout once the hold
buffers on the macro inputs (up to 230 ps), the wire and the macros' setup are
taken off. The macro figures remain estimates because of the typical-only
model, and the 10% derate on the macros stays.

What the grade keeps
~~~~~~~~~~~~~~~~~~~~

The chip's floorplan holds the block's abstract, so each outline keeps from
its 1.1 layout:

* the die (the Floorplan section's boxes),
* every signal pin on all four edges, at the same place and on the same layer,
* the M9 straps, which are the block's supply pins (net, width, position and
  span), and with them the feed points of the Power grid section's bump plan,
* the starting utilization of 50% (base) and 56% (strip) within the floorplan
  check's half point, so the scan-inserted netlist may grow by only about
  250 um2 in the base and 190 um2 in the strip.

Everything else inside the outline may change: synthesis settings, placement,
Vt choice (an SLVT swap keeps the footprint and costs no utilization), the
clock tree, M8 and the via stacks below M9, and repair after placement. The
macros could move only where the kept M9 pairs still feed every channel and
gap that holds cells. The grade keeps them where they are.

The macro power scales with the clock to 8 x 1.667 + 8 x 2.778 = 35.6 mW, and
dynamic power grows by about 11%. The strip's worst rail (2.03% at 0.9 GHz)
sits at a macro's via stack, which is where the grid would be strengthened,
below M9, if the drop came near the limit.

How it is built
~~~~~~~~~~~~~~~

The grade is a new implementation of the patched RTL, not an ECO. ``make
final LEVEL=1ghz OUTLINE=base`` (or ``strip``) synthesizes the patched copy in
``build/eco1/src`` with the grade's functional constraints, and runs the 1.0
flow from floorplan to GDS in ``build/1ghz-OUTLINE`` with the constraints of
``constraints/1ghz``. Those are 1.1's with the period and every
``set_max_delay`` at 1,000 ps. The 1.0 and 1.1 layouts rebuild byte for byte,
which ``make layouts-as-before`` checks against the recorded content of their
DEFs and netlists.

The floorplan, pin and grid scripts compute the die, the pins and the M9
pairs from the core box and the macro placement, which the grade keeps, so
they come out as in 1.1. The grade's own check compares the die, the pins of
all four edges and the M9 straps of each grade layout with the 1.1 layout of
its outline (``make grade-kept-abstract``). The shift constraints keep the
resets asynchronous with the 1,000 ps bound, because the ring reset also
reaches the core domain's synchronizer of the ring reset, a crossing that
keeps its bound in every mode (design review R21).

The grade's sign-off configuration is ``signoff/trumpeter_bpu-1ghz.toml`` (run
names ``trumpeter_bpu-1ghz-base`` and ``trumpeter_bpu-1ghz-strip``), with its
own design file ``grade/design-1ghz.json`` that names the patched sources and
gives ``clk`` at 1.0 ns. It includes the grade's outline limits and the
outline's feed points, and compares equivalence with the patched RTL and its
netlist. The own checks of the Sign-off section run on each grade layout,
with the reset simulation on the patched RTL, the kept-abstract check against
1.1 and the kept edges between the two grade outlines.

Spare cells
-----------

Release 1.2 holds no spare cell, so a logic change after the base layers are
made would need new masks for every layer. Release 1.3 is the tapeout
database, the one whose base layers go to the masks. It is the 1.2
implementation of each outline with clusters of spare cells added at
placement, so that a later change can be made in the metal and via layers
alone. The function, the testbench and the limits are those of the 1.0 GHz
grade, and each outline keeps the die, the signal pins of all four edges and
the M9 straps of its 1.2 layout (``make spares-kept-abstract``).

The cluster
~~~~~~~~~~~

Each cluster holds twelve LVT cells of the kit:

============  ========================  =================  =========================
role          cell                      inputs tied to     use
============  ========================  =================  =========================
flop          ``SDFHx1_ASAP7_75t_L``    D to the tie-low,  a register of its
                                        SE on ``scan_en``  clock domain
nand0, nand1  ``NAND2x1_ASAP7_75t_L``   tie-high           any function, with the
                                                           NOR gates
nor0, nor1    ``NOR2x1_ASAP7_75t_L``    tie-low            any function, with the
                                                           NAND gates
inv0, inv1    ``INVx1_ASAP7_75t_L``     tie-low            inversion, the select of
                                                           a mux
aoi           ``AO22x1_ASAP7_75t_L``    tie-high           a 2:1 mux, with one
                                                           inverter
xor           ``XOR2x1_ASAP7_75t_L``    tie-low            compares
buf           ``BUFx4f_ASAP7_75t_L``    tie-low            a net of about a dozen
                                                           loads, or a hold delay
tie_low       ``TIELOx1_ASAP7_75t_L``                      drives ``spare_cNNN_low``
tie_high      ``TIEHIx1_ASAP7_75t_L``                      drives ``spare_cNNN_high``
============  ========================  =================  =========================

The flop's SI and QN are in its domain's scan chain. The cells take 4.86 um
of row, 1.312 um2 in all, and the stage places them in two rows of about 3 um
beside the cluster's centre for detailed placement to legalize. Repair may
size a spare flop up, because its QN drives the next flop's scan input, and
in the base it did so for four of them (``SDFHx2_ASAP7_75t_L``). No spare is
an SLVT cell, so the SLVT share can only fall.

We chose the mix from the functions that the synthesized netlist of 1.2
(25,105 cells) uses most:

===========================================  =====  ============================
function                                     cells  made from a cluster's
===========================================  =====  ============================
flop (each becomes a scan flop)              9,712  flop
inverter                                     2,549  inverters
AND-OR and OR-AND: OA332 2,519, AO32 1,822,  6,955  AO22 as a mux, or NAND and
AO21 1,572, OAI22 524, AO221 518                    NOR gates
XOR2 and XNOR2                               1,307  XOR, with an inverter for
                                                    XNOR
AND4                                         468    NAND and NOR gates
NAND2 and NOR2                               513    NAND and NOR gates
===========================================  =====  ============================

NAND and NOR gates with inverters build any function that the complex gates
give, and a NAND whose other input stays high, or a NOR whose other input
stays low, is an inverter of the input that a fix moves. The AND-OR and
OR-AND gates of the netlist mostly build muxes, which the AO22 gives with one
inverter (A1 on data 0, A2 on the inverted select, B1 on data 1, B2 on the
select). The XOR serves compares, and the buffer drives a wide net or delays
a path that misses hold.

The mix also covers what late change 1 needed: five flops (two of them on
``ring_clk``), 45 logic cells and five hold buffers in the base (two in the
strip). A change of that size draws on the clusters around its cells, with
its gates from their NAND, NOR and AO22 cells, its registers from their flops
and its hold buffers from their buffers.

Count and placement
~~~~~~~~~~~~~~~~~~~

Every logic cell must have the centre of a cluster within 25 um, Manhattan
distance, so that the wires of a fix stay short. A centre reaches a diamond
of 2 x R x R, which is 1,250 um2 at R = 25 um, and the base's rows (about
25,500 um2) would need only about 20 such diamonds if they tiled them. The
rows are not open, though. Between the facing macros of each pair lies a channel 10.9 um
wide and 42 um (L1) or 84 um (L2) long, and west of the macros runs a band
8.6 um wide. A centre in such a channel reaches only the channel's width over
about 2R of its length, and each channel needs centres of its own whatever
logic it holds. The rows' shape therefore sets the count more than the
logic's area does. For a cover of the rows at 25 um the plan estimated about
73 clusters in the base and 66 in the strip.

The spare stage (``flow/spares.tcl``, with the settings of
``flow/grade/spares.tcl``) runs between global and detailed placement. It
bins the logic in squares of 5.4 um (20 rows) and chooses centres until every
bin that holds logic has a centre within 15 um of its middle. A cell lies at
most 5.4 um from its bin's middle, so it is within 20.4 um of a centre, and
the other 4.6 um of the reach are left to repair buffers and to the moves of
legalization. A bin of rows that is still empty must have a centre within
19 um (24.4 um for a cell), because repair, the clock tree and hold repair
put buffers there later. A signal pin counts as a cell, since its port buffer
is placed beside it after the stage, and a cell that global placement left
over a macro counts at the nearest point of a row.

Candidate centres lie on a grid of 2.16 um across and 5.4 um up, each moved
by up to eight rows where that lets the cluster fit. A cluster must lie
inside the rows, clear of the keep-out, 2.16 um off a macro's sides, where
the hold buffers of the macro pins stand, and 0.54 um off its ends. The stage
takes the candidate that reaches the most logic not yet reached, and repeats
until all is reached, with no two centres closer than 5.4 um. If the spares
would then be under 2% of the netlist's cell area, it adds clusters where the
logic per cluster is highest. It stops with an error if the starting
utilization with the spares leaves the floorplan's window.

At the stage's 15 um a diamond is 450 um2, so its margins ask for more
clusters than the plan's estimate, 101 in the base and 89 in the strip.
About 40 of them in each outline stand in the channels and the narrow bands
beside the macros, which hold a fifth of the base's rows and over a quarter
of the strip's. Both counts exceed 2% of the netlist's 5,313 um2 (81 clusters), so
the share added none. The figures below come from the 1.3 layouts (``make
spares-census``):

==============================================  ===================  ===================
figure                                          base                 strip
==============================================  ===================  ===================
clusters (flop on ``ring_clk``)                 101 (3)              89 (3)
spare cells                                     1,212                1,068
spare area, share of the netlist's cell area    132.6 um2, 2.50%     116.8 um2, 2.20%
starting utilization without and with spares    49.92%, 50.22%       56.00%, 56.30%
routed utilization without and with spares      52.24%, 52.54%       58.74%, 59.03%
spare flops on ``clk`` and ``ring_clk``         98, 3                86, 3
farthest logic cell from a centre               21.9 um              19.2 um
==============================================  ===================  ===================

The farthest cell of the base is a buffer that repair added after the clock
tree (``rebuffer5810``). It lies 21.9 um from its nearest centre, beyond the
stage's 20.4 um and inside the margin kept for such buffers.

Utilization
~~~~~~~~~~~

The floorplan check holds the starting utilization within half a point of
50% (base) and 56% (strip). It counts the netlist's cells with every flop as
the scan flop that replaces it, and the netlist of 1.2 starts at 49.92% and
56.00%. The spares add about 0.30 points in each outline and stay inside the
window.

The routed check (``make targets-final``) allows at most three points over
the goal, 53.00% in the base and 59.00% in the strip. It counts the spares
apart, as it leaves out fill and decap, and keeps its bound on the rest. The
routed 1.3 strip is at 58.74% without its spares and at 59.03% with them, so
counted in, the spares alone would fail the check (design review R24). The
check and the census print both figures.

Spare flops
~~~~~~~~~~~

The spare flop is a scan flop like every other flop of the block. The stage
connects its clock pin to the clock port's net before the tree is built, so
the tree builder gives it a leaf of its domain's ungated tree. Its D is on
the cluster's tie-low, and stitching puts it into its domain's chains by
location, so the tester shifts through it and checks it like any other flop.
The flops are not dont_touch, because the tree builder must connect their
clock buffers.

Most clusters hold a ``clk`` flop in chains 0 to 18. Three hold a
``ring_clk`` flop in chain 19: the cluster nearest the centroid of
``bpu_ring_node``'s cells, the one nearest ``bpu_config_sync``'s, and the
next nearest to ``bpu_ring_node``. Late change 1 needed two ring-domain flops
(the ``CONTROL`` bit and its held copy), and a core flop moved to
``ring_clk`` would need a clock change and would put two clocks on one chain
(design review R25). With the spares, the core chains of the 1.3 layouts
hold 509 to 511 flops and chain 19 holds 116, within the limit of 600.

Ties and names
~~~~~~~~~~~~~~

Each cluster's inputs stay on its own two tie cells, through the nets
``spare_cNNN_low`` and ``spare_cNNN_high``, and no tie net runs between
clusters. A fix that moves inputs off one cluster's tie net therefore leaves
the other clusters as they are. The gates, the ties and the tie nets are
dont_touch from insertion on, so no repair removes, resizes or buffers them
or uses a spare for its own logic. The gates' outputs are left unconnected.

A spare is named ``spare_cNNN_ROLE``, with the cluster's number and a role of
the table above (``spare_c017_flop``, ``spare_c017_tie_low``). ``make
spares-census`` writes the list of every spare, with its cell, cluster, clock
domain and location, to ``build/spares-OUTLINE/spares.tsv``, where the owner
of a fix finds the spares nearest the cells to be changed.

Taking a spare
~~~~~~~~~~~~~~

A later change starts from a 1.3 rebuild whose DEF and netlist match the
layout record, ``runs/layouts.sha256``. ``make tapeout-database`` rebuilds the
outline and refuses a result that differs (design review R26), because masks
for the metal layers fit only the database that the base layers came from.

The fix moves an input of a spare gate from its tie net to the signal that it
needs and connects the gate's output to its loads. Only metal and via layers
change. Every cell keeps its place, master and orientation, and the unused
spares and ties stay as they are. A spare flop is taken by moving D from the
tie-low to its data net and connecting its new loads to QN, which stays on
the chain. QN is inverted, as on every flop of the block, so the fix inverts
D or the loads' side with a spare inverter. Clock, scan enable and chain stay,
so the chains keep their order and length and the tester's patterns keep
their shift sequence. Their expected capture values follow the new logic, as
after any change. The change is signed off with the frozen check against the
1.3 layout and its ``base_layers`` item (the same cells in the same places,
fill too).

The 0.9 GHz part
~~~~~~~~~~~~~~~~

The layout of an outline also serves the chip's 0.9 GHz part, so the chip
needs one layout per outline. The function is the same for both parts, and
every bound at 0.9 GHz equals the one at 1.0 GHz or is looser:

====================================  ===================  ===================
bound                                 0.9 GHz              1.0 GHz
====================================  ===================  ===================
``clk`` period at SS                  1,111 ps             1,000 ps
crossings (``max_delay_ns``)          1,111 ps             1,000 ps
macro power, 256x64 and 256x128       1.5 and 2.5 mW       1.667 and 2.778 mW
static IR drop                        2.5% per rail        2.5% per rail
port budgets                          east 400, south      the same
                                      600, west 500 ps,
                                      north 4 ns
setup and hold uncertainty            35 and 8 ps          the same
``ring_clk`` and scan shift           10 ns                10 ns
die area, base and strip              46,300 and           the same
                                      41,400 um2
SLVT share                            25% of cells         the same
====================================  ===================  ===================

Hold does not depend on the period. The port budgets are the same in
picoseconds, so the block's share of each port path is 111 ps longer at
0.9 GHz, and the lower macro power can only lower the drop. Release 1.3 had
no sign-off run against the 0.9 GHz limits and served the 0.9 GHz part on
this comparison alone. Release 1.4 is built on the same base layers and is
signed off against the 0.9 GHz limits as well, in the runs
``trumpeter_bpu-eco2-900mhz-base`` and ``trumpeter_bpu-eco2-900mhz-strip``,
which ``make signoff`` runs. The 0.9 GHz part now rests on those runs
(section Late change 2, Both parts).

How it is built
~~~~~~~~~~~~~~~

``make spares-final OUTLINE=base`` (or ``strip``) runs the grade's flow with
``LEVEL=spares`` in ``build/spares-OUTLINE``. It takes the grade's
synthesized netlist and constraints, and its settings add the spare stage to
placement. The 1.0, 1.1 and 1.2 layouts do not run the stage and rebuild as
before.

The sign-off configuration is ``signoff/trumpeter_bpu-spares.toml`` (run
names ``trumpeter_bpu-spares-base`` and ``trumpeter_bpu-spares-strip``), with
the grade's design file and limits and the outline's die-area goal. ``make
spares-signoff`` runs it on one outline, together with the routed target
checks, the scan shift and reset simulations, the hand-off views, the
kept-abstract comparison with 1.2 and the spare census. ``make
spares-kept-pins`` compares the edges of the two 1.3 outlines, and ``make
signoff`` runs both outlines of 1.3 beside those of 1.0, 1.1 and 1.2.

The census (``make spares-census``, ``flow/checks/spares.tcl``) reads the
routed layout. It fails when a cluster lacks a cell or holds a wrong one (a
spare flop may be any size of ``SDFH``), an input is off its cluster's tie net, an output drives a net, a gate or tie is
not dont_touch, a flop's D is off its tie-low or its SI, SE or QN is open,
fewer than two spare flops are on ``ring_clk``, or a logic cell lies more
than 25 um from the nearest cluster's centre (the mean of its cells'
centres). It must also fail on a broken copy of the layout (``make
spares-census-case``), in which the clusters east of x = 190 um are removed,
two of the three ring flops are moved to ``clk``, one NAND input is moved to
the tie-low and one XOR is no longer dont_touch. The run record *Spare
cells, release 1.3* keeps the census and sign-off runs.

Late change 2: the filter switch
--------------------------------

Release 1.4 adds bit 3 of ``CONTROL``, ``filter_disable``, which the
interface specification describes. While the core's copy of the bit is 1, the
scanner no longer drops a missed line because the recent-request filter holds
it. A line that already waits, a miss that finds the four places full and a
reply of an older epoch are still dropped, and every request is still written
into the filter. In the RTL (``eco2/rtl.patch``) the change is one term of the
scanner's accept, with the bit added to ``config_t``, the ring node's write
and read-back and both reset values::

    filter_drop = filter_hit & !cfg.filter_disable
    accept      = missed_valid & !filter_drop & !(|waiting_match) & (waiting_count != WAITING)

Release 1.4 is made in the metal and via layers alone, on each outline's 1.3
database and with its spare cells (section Spare cells). The base layers of
1.3 stay the masks of both parts.

Registers
~~~~~~~~~

The bit is held three times, like the other bits of ``CONTROL``. Each copy is
a spare flop, and its next-state logic is made from spare gates and from nets
that the 1.3 netlist already carries for the other bits of the same register:
their enables, resets and data.

==============  ============  ======================  ===================  ===================  ===================================
register        clock         RTL                     base                 strip                next state
==============  ============  ======================  ===================  ===================  ===================================
``CONTROL``     ``ring_clk``  ``bpu_ring_node``,      ``spare_c013_flop``  ``spare_c056_flop``  ``ring_in[3]`` on a write of
bit 3                         ``registers``                                                     ``CONTROL``, else kept; 0 in a ring
                                                                                                reset
held copy       ``ring_clk``  ``bpu_config_sync``,    ``spare_c075_flop``  ``spare_c011_flop``  the register's next value when the
                              ``config_hold``                                                   handshake loads the held
                                                                                                configuration, else kept
core's copy     ``clk``       ``bpu_config_sync``,    ``spare_c031_flop``  ``spare_c032_flop``  the held copy on the synchronized
                              ``cfg``                                                           request, else kept; 0 in a core
                                                                                                reset
==============  ============  ======================  ===================  ===================  ===================================

The ring flops are two of the three spare flops on ``ring_clk`` that each
outline holds (design review R25). A taken flop keeps its
clock, scan enable and place in the chain, and its D moves from the tie-low
to the new logic. Its inverted output QN is used as it is wherever the logic
needs the inverse, and a spare inverter gives the true value elsewhere.

The nets that the logic joins are found by simulation of the 1.3 netlist, not
by name, because synthesis and the layout flow renamed them. In the base they
are the handshake's take ``_15665_``, the core copy's keep ``_18295_``, the
held copy's load ``_25860_`` and its inverse ``_25859_``, the inverted write
and keep of ``CONTROL`` ``_15657_`` and ``_15658_``, ``ring_in[3]``
(``net5310``), the inverted run of the core domain ``net12858`` (0 outside a
core reset) and the address compare ``_15315_`` (1 when the address is not
``CONTROL``). The strip uses the same nets, except ``net4825`` for
``ring_in[3]`` and ``net12503`` for the core domain's run.

The held copy crosses into the core domain like ``config_hold``. The
sign-off configuration of each outline names it as a qualified crossing to
the core's copy, in the file that ``flow/eco2_config.py`` generates
(``signoff/trumpeter_bpu-eco2-OUTLINE.change.toml``).

The cut
~~~~~~~

In the RTL the filter's hit is one signal. In the 1.3 netlist it is not.
``flow/eco2_patch.py`` simulates the netlist with 8,192 random patterns,
with filter matches planted so that 3,935 of them hit the filter, and
compares each net with the RTL's functions. The hit leaves the filter's logic
as nine partial terms (OR, AND and OAI terms of the 32 line compares), which
synthesis merged with the waiting places' matches, the full check and
``missed_valid`` in three gates. No net carries the hit alone.

The patch therefore cuts the one net that all nine terms reach, the drop that
an inverter turns into the accept. In every pattern it equals
``other | hit``, where ``other`` is the drop with every filter term at rest.
The patch moves the cut's load to a spare AO22 that gives::

    drop' = (drop & !filter_disable) | other

with A1 on the cut, A2 on the core copy's QN (which is ``!filter_disable``),
B1 on ``other`` and B2 on the cluster's tie-high. With the bit at 0 the AO22
passes the drop unchanged. With the bit at 1 it passes ``other``, the drop
without the filter. For example, a miss of a line that the filter holds, with
a free place and no waiting match, has ``hit`` 1 and ``other`` 0. It is
dropped with the bit at 0 and accepted with the bit at 1.

==========================  ===============================  ================================
                            base                             strip
==========================  ===============================  ================================
cut                         ``_24784_``                      ``net12607``
driver of the cut           ``_40095_`` (OR5, SLVT)          ``remap12864`` (OR4, SLVT)
gates from the terms        4                                5
load moved to the AO22      ``_40096_/A``                    ``remap12865/A``
``other`` from              ``_23865_``, ``_23893_``,        the same four nets
                            ``_24309_``, ``_24780_``
==========================  ===============================  ================================

An exhaustive search for the smallest circuit of NAND2, NOR2 and inverters
maps ``other`` to three spare gates in both outlines (two NOR2 and a NAND2).
The findings are written to ``build/eco2-OUTLINE/cut.txt``.

Late change 1 was patched at its ends, copying the new cone of every changed
register into the layout. That is not possible here (design review R27). The
accept is the load enable of the 168 flops of the four waiting lines and of
the waiting count, so about 171 ends change, and each would need a spare mux
of its own, an AO22. The base holds 101 AO22 spares and the strip 89.

Read-back
~~~~~~~~~

In the ring node, ``read_data[3]`` is one net that every register's read
takes (``_15365_``), and one AO32 (``_30678_``) reads it into the outgoing
byte. The patch moves that AO32's input to a spare AO22 wired as an OR of
``_15365_`` and ``(address == CONTROL) & bit``, the second term from a spare
NOR2 of ``_15315_`` and the register's QN.

Timing of the gated path
~~~~~~~~~~~~~~~~~~~~~~~~

The cut lies on a path from the missed line through the filter compare to the
waiting count. In 1.3 at 1.0 GHz, with the flow's timer at SS on the routed
layouts, it had these slacks:

=======  =========================================  ========  ========
outline  path                                       1.3       1.4
=======  =========================================  ========  ========
base     ``u_scanner.missed_line[23]`` to           124.0 ps  80.6 ps
         ``u_scanner.waiting_count[2]`` through
         ``_24784_``
strip    ``u_scanner.missed_line[20]`` to           124.7 ps  82.6 ps
         ``u_scanner.waiting_count[2]`` through
         ``net12607``
=======  =========================================  ========  ========

The AO22 adds a gate to this path, and its wire from the cut and back to the
cut's load adds more. A spare is not where the flow would place a new cell, so
the detour, not the gate, decides the cost. A first base run chose each spare
by the centroid of all its nets. The configuration copies pulled the AO22 to
cluster 21, 30 um from the cut, and the path fell to -1.6 ps: the AO22x1 took
78 ps to drive the wire back, and the OR5 slowed under the wire's load. The
patch now chooses each spare by distance to the nets it joins and leaves the
static configuration copies out of that choice. In the base the AO22 of
cluster 2 then stands 4.6 um from the cut, and the block's worst path is again
that of 1.3 (+67.2 ps, ``be_train_valid`` to ``u_update.record``,
``build/eco2-base/final_worst_func.txt``).

The core copy's QN is then the wire that travels. It changes only after a
write of ``CONTROL``, but it is timed as any other core path. Where its wire to
the AO22 exceeds 60 um, the patch drives it with a spare ``BUFx4f``. That
applies in the strip (131.4 um) and not in the base (59.8 um).

Spares taken
~~~~~~~~~~~~

The change takes 17 spares in the base and 18 in the strip, within the cap
of 20 that the census holds (``build/eco2-OUTLINE/patch.tsv`` lists each with
its connections).

Base:

=======================  ============  ===========================================
spare                    cell          function
=======================  ============  ===========================================
``spare_c002_aoi``       AO22x1        the gated drop into the cut's load
``spare_c002_nor1``      NOR2x1        ``other``, first gate (``_23865_``,
                                       ``_23893_``)
``spare_c002_nor0``      NOR2x1        ``other``, second gate (``_24780_``)
``spare_c002_nand1``     NAND2x1       ``other``, last gate (``_24309_``)
``spare_c013_flop``      SDFHx1        ``CONTROL`` bit 3, on ``ring_clk``
``spare_c013_aoi``       AO22x1        the register's next value
``spare_c013_inv1``      INVx1         write of ``CONTROL`` from ``_15657_``
``spare_c013_nor0``      NOR2x1        the kept value (``_15658_``, the QN)
``spare_c075_flop``      SDFHx1        held copy, on ``ring_clk``
``spare_c062_aoi``       AO22x1        the held copy's next value
``spare_c062_inv0``      INVx1         the held copy's true value
``spare_c013_nor1``      NOR2x1        the held copy outside a core reset
``spare_c031_flop``      SDFHx1        core's copy, on ``clk``
``spare_c031_aoi``       AO22x1        the core copy's next value
``spare_c031_inv0``      INVx1         the core copy's true value
``spare_c075_nor1``      NOR2x1        ``(address == CONTROL) & bit``
``spare_c075_aoi``       AO22x1        read-back, OR into ``read_data[3]``
=======================  ============  ===========================================

Strip:

=======================  ============  ===========================================
spare                    cell          function
=======================  ============  ===========================================
``spare_c025_aoi``       AO22x1        the gated drop into the cut's load
``spare_c005_nor1``      NOR2x1        ``other``, first gate (``_23865_``,
                                       ``_23893_``)
``spare_c005_nor0``      NOR2x1        ``other``, second gate (``_24780_``)
``spare_c005_nand0``     NAND2x1       ``other``, last gate (``_24309_``)
``spare_c056_flop``      SDFHx1        ``CONTROL`` bit 3, on ``ring_clk``
``spare_c034_aoi``       AO22x1        the register's next value
``spare_c056_inv0``      INVx1         write of ``CONTROL`` from ``_15657_``
``spare_c056_nor0``      NOR2x1        the kept value (``_15658_``, the QN)
``spare_c011_flop``      SDFHx1        held copy, on ``ring_clk``
``spare_c011_aoi``       AO22x1        the held copy's next value
``spare_c011_inv0``      INVx1         the held copy's true value
``spare_c032_nor1``      NOR2x1        the held copy outside a core reset
``spare_c032_flop``      SDFHx1        core's copy, on ``clk``
``spare_c032_aoi``       AO22x1        the core copy's next value
``spare_c032_inv0``      INVx1         the core copy's true value
``spare_c032_buf``       BUFx4f        the core copy's QN to the AO22 of the cut
``spare_c056_nor1``      NOR2x1        ``(address == CONTROL) & bit``
``spare_c056_aoi``       AO22x1        read-back, OR into ``read_data[3]``
=======================  ============  ===========================================

Every cell is the kit's LVT cell of the cluster table (``_ASAP7_75t_L``). The
patch tool simulates every patched net against its RTL function before it
writes the edits, and the sign-off's equivalence check then compares the
layout's netlist with the synthesized patched RTL.

Rules of the change
~~~~~~~~~~~~~~~~~~~

Only connections and wires change. The edit script (``flow/eco2.tcl``) stops
if any cell is added, removed or resized, or changes its master, place or
orientation, and the sign-off configuration holds the same as goals
(``cells_moved`` 0, cells added, removed and resized together 0, at most 60
nets rerouted). The clock tree and the scan chains are unchanged, since a
taken flop keeps its clock and scan pins. Unused spares stay on their ties.
M1 and every layer below it must be identical to 1.3, because those
masks are already made. The spare cells' pins are M1 shapes of the cells, so
the new wires reach them through V1, and V1 is in every mask set of the
change.

The frozen check of the sign-off compares each layout with its 1.3 layout,
with ``base_layers``, clock tree, ports, pins, pin order and outline kept and
M1 and every layer above the mask set listed as held. The check counts the
wires, vias and fill on a held layer, and a ``VIA12`` has its lower enclosure
on M1, so every new or removed V1 via is a change on M1 by the check's own
rule, although the M1 mask is the same. Such nets are listed under the
check's ``except``. ``flow/eco2_config.py`` writes the list from a comparison
of the change's DEF with the 1.3 DEF, never by hand: a net is listed when it
gains a V1 via where 1.3 had none or loses one where the change has none, and
the script stops on any other difference on a held layer. The list equals
the names that the frozen check prints for M1 without it (38 in each 1.4
outline, all ``VIA12`` entries). The proof that the
M1 mask is unchanged is the layer comparison of the GDS
(``make eco2-gds-layers``), which compares merged regions over the whole
hierarchy, cell pins included. It reads the mask set from the change file and
fails on any changed layer outside it, M1 and below included, and it must
find an M1 rectangle added to a copy and a via removed from the held cut
layer above the top (a ``VIA56`` in the base). A per-via check that each new
V1 via lands inside its pin is not used, because the pins' bars, strips and
flipped rows make it unsound (design review R30).

The exception takes the listed nets out of every held layer of the frozen
check, not only M1. Their wires on the held upper layers (V5 to M9 where the
top is M5) are therefore judged by the route check above the top
(``eco2_splice.py --check``, which refuses a route that adds or removes a
shape of a touched net above the top), by the configuration script, which
stops on any such difference, and by the GDS comparison of those layers.

Mask set
~~~~~~~~

The touched nets are routed in a scratch copy of the edited layout in
which every other net is held as fixed wiring (``flow/eco2_route.tcl``). Nets
that lose a pin (the tie nets, the cut and ``read_data[3]``) lose their wires,
and nets that only gain a pin keep theirs and get a branch. The flow tries
top layers M5, M6 and M7 in that order and takes the first top whose route has
no violation and changes no touched net above it against 1.3 (``eco2_splice.py
--check``). A top below M5 is not tried.

=======  ========  ================================  ==================================
outline  top       mask set (new masks)              held
=======  ========  ================================  ==================================
base     M5        V1, M2, V2, M3, V3, M4, V4, M5    M1, V5, M6, V6, M7, V7, M8, V8, M9
                   (8)
strip    M7        V1, M2, V2, M3, V3, M4, V4, M5,   M1, V7, M8, V8, M9
                   V5, M6, V6, M7 (12)
=======  ========  ================================  ==================================

Each step up adds a via and a metal mask. The base routed clean at M5 with no
change above it. In the 1.4 strip, M5 left one cut-spacing violation on V4,
on the buffered core copy's net, in a band of rows where M4 is 30 to 69 %
used between the core copy and the gated drop. Four short touched nets that
keep their wires and only gain a pin also stepped over M5 through M6 and M7,
since they had no global route. M6 moved upper shapes of those nets, so 1.4
took M7.

Release 1.4.1 keeps both 1.4 layouts. Before V1 to M7 stood for the strip,
three ways to route it with M5 as the top were tried, each an option of the
patch or the route script that is off by default, built as a variant in a
folder of its own with its top held to M5 and judged before routing (design
review R31). The core copy on a spare flop by the cut and the buffer from a
cluster outside the band both left violations or shapes above M5. With the
touched nets' global routes kept off M2 and M4 in the band and every touched
net that stays within M5 routed whole, 1.4's patch routed clean at M5, but
the buffered core copy's wire went round the band (254.7 um against 136.3 um
at M7), and the sign-off's electrical check found a transition of 0.398 ns
at the gated drop's AO22 (``spare_c025_aoi/A2``, at most 0.32 ns) at SS. The
same route options with the buffer outside the band gave 0.459 ns at that
buffer's input. So the strip keeps V1 to M7. The run record *Late change 2
in the metal layers* keeps these runs.

Both parts
~~~~~~~~~~

One 1.4 layout of each outline serves both parts, as 1.3 did. Each is signed
off twice, with the same layout, netlist and GDS:

==========================================  ===============  ======================
run                                         limits           constraints, ``clk``
==========================================  ===============  ======================
``trumpeter_bpu-eco2-base`` and ``-strip``  1.0 GHz grade    ``constraints/1ghz``,
                                                             1,000 ps
``trumpeter_bpu-eco2-900mhz-base`` and      0.9 GHz part     ``constraints``,
``-strip``                                                   1,111 ps
==========================================  ===============  ======================

The configurations are ``signoff/trumpeter_bpu-eco2.toml`` and
``signoff/trumpeter_bpu-eco2-900mhz.toml``, with the design files
``eco2/design.json`` and ``eco2/design-900mhz.json`` and the limits
``signoff/trumpeter_bpu-eco2-OUTLINE.limits.toml`` and
``signoff/trumpeter_bpu-eco2-900mhz-OUTLINE.limits.toml``. Both include the
outline's generated crossing and frozen entries, and both compare equivalence
with the synthesized patched RTL. A variant of the change is signed off under
the same run names with ``-D variant=-NAME``, which takes its layout and its
change file. In 1.4.1 all four runs pass, also with the release bars. Worst
setup at SS is +64.8 ps (base) and +63.8 ps (strip) at 1.0 GHz, +175.8 and
+174.8 ps at 0.9 GHz, each from ``be_train_valid`` to ``u_update.record``.
Worst hold is +7.4 ps (base, shift mode at FF, ``scan_in[1]`` to
``spare_c086_flop``) and +8.7 ps (strip, ``u_ftq.g_entry[2].entry[75]`` to
``g_entry[18].entry[74]``) at both clocks. These are the figures of 1.4, since
the layouts are the same, and the release runs of the working folder
(``build/signoff/wf141-*``) gave them again. The *Release 1.4.1* run record
gives the release run from a clean clone.

How it is built
~~~~~~~~~~~~~~~

``make final LEVEL=eco2 OUTLINE=base`` (or ``strip``) builds 1.4 in
``build/eco2-OUTLINE``. It starts only from a 1.3 rebuild that ``make
tapeout-database`` accepts, maps the change onto the spares
(``flow/eco2_patch.py``), edits the connections (``flow/eco2.tcl``), routes
the touched nets (``flow/eco2_route.tcl``), splices their routes into the
layout (``flow/eco2_splice.py``) and times it at every corner
(``flow/eco2_final.tcl``). The reference of the equivalence check is a copy
of the frozen sources with late change 1's and late change 2's patches
applied, in ``build/eco2/src``, synthesized with the frozen script and the
grade's constraints (``make eco2-synth``). ``make eco2-signoff OUTLINE=...
PART=1ghz`` (or ``900mhz``) runs one sign-off with the layout's own checks,
and ``make signoff`` runs all four beside those of the earlier releases.

Release 1.5: the macros' clocks gated
-------------------------------------

Release 1.5 is a new stepping with the function of release 1.4.1: the 1.0 RTL
with late change 1 and late change 2, both now made in the RTL, and with three
faults of that RTL mended (see Mended faults below). It is a new implementation of that RTL, with the spare cells of the 1.3
stage, in each outline's 1.3 abstract (the die, the signal pins of all four
edges in the same order and the M9 straps), so it drops into the chip's
floorplan in place of the earlier layouts. One layout of each outline serves
both parts and is signed off at 1.0 GHz and at 0.9 GHz.

The stepping is made for power. At the workload 1.4.1 draws 87.1 mW (base)
and 87.6 mW (strip) at 1.0 GHz, and 78.6 and 79.0 mW at 0.9 GHz. In the base
at 1.0 GHz the sign-off's figure splits as follows (``make power-breakdown``
on the 1.4.1 sign-off runs):

========================================================  =====
part                                                      mW
========================================================  =====
macros' clock pins (16 x 2.69 pJ a cycle at 1.0 GHz)      43.0
macros, the specification's static figure                 35.6
macros, other pins and leakage                            2.3
standard cells (clock tree, flops, logic and leakage)     6.2
total                                                     87.1
========================================================  =====

The kit's macro model charges 1.345 pJ at the clock pin on each edge, rising
and falling, whether the chip enable is high or not. The static figure
(1.667 mW a 256x64 and 2.778 mW a 256x128 macro at 1.0 GHz) is the
specification's, and no change of the design moves it. The standard cells
leak little at TT, so a Vt swap would recover almost nothing and is not made.
The clock pins are the one large share left, and release 1.5 gates each
macro's clock with its own chip enable.

The gates
~~~~~~~~~

Each macro is clocked through a gate of its own, ``bpu_macro_clock_gate``,
which stands in ``trumpeter_bpu`` beside the macro's wrapper. The wrapper now
takes the gated clock (``btb_clk``, ``counter_clk`` or ``l2_clk``):

=============================  ==============================  =======================
gates                          enabled by                      clocking
=============================  ==============================  =======================
``u_l1_gate0`` to ``3``        ``btb_ce[0]`` to ``[3]``        ``u_l1_way0`` to ``3``
``u_counter_gate0`` to ``3``   ``counter_ce[0]`` to ``[3]``    ``u_counter0`` to ``3``
``u_l2_gate0`` to ``7``        ``l2_ce[0]`` to ``[7]``         ``u_l2_way0`` to ``7``
=============================  ==============================  =======================

A flop, ``ce_last``, holds the chip enable for one cycle, with the
synchronous core reset of the other core flops. The integrated clock gate is
enabled by ``ce | ce_last``, so the macro takes a clock edge wherever its
chip enable is high at that edge or was high at the edge before. For example,
for a macro read at edges 3 and 4 and idle after them:

=================  ===  ===  ===  ===  ===  ===
edge               2    3    4    5    6    7
=================  ===  ===  ===  ===  ===  ===
``ce``             0    1    1    0    0    0
``ce_last``        0    0    1    1    0    0
edge at the macro  no   yes  yes  yes  no   no
=================  ===  ===  ===  ===  ===  ===

Edge 5 is the trailing edge. By then the logic has taken the data of the
read at edge 4, since it uses a macro's read data only in the cycle after the
read. The locked
macro model sets its read data to X at the first edge after an access, and
the testbench's monitor decides at that edge whether an L2 read was a lookup
read or the first half of a read-modify-write. Without the trailing edge the
model would hold the last read, and the monitor would count a lookup read only
at the macro's next access, which may come many cycles later with
``CONTROL.l2_disable`` set. Late change 1's switch runs would then fail on
correct RTL (design review R32). Every idle edge after the trailing edge
leaves the model as it is, so removing them is invisible to the testbench.

The gate has no reset force, unlike ``bpu_clock_gate``. From the second edge
of a core reset on, the initialization sweep holds every chip enable high,
and at the first edge the trailing edge passes whatever access came just
before. A force would pass that first edge to an idle macro, which the gate's
edge check counts as an error (R35).

The test enable is ``scan_en``, so in scan shift the gates are open and the
macros are clocked as before. The testbench holds ``scan_en`` low and no scan
chain runs through a macro, so no simulation shows the test enable at work.
A netlist check traces it to ``scan_en`` instead (*Trumpeter-BPU
verification*, section Release 1.5).

The cell is ``ICGx4_ASAP7_75t_L``. The gate's only load is the macro's
clock pin of 25 fF, and the tree builder puts no buffer on a net with one
sink. The ``ICGx1`` of ``bpu_clock_gate`` would give about 187 ps of
transition into that pin at TT, against the sign-off's 60 ps at a clock pin,
and about 290 ps at SS, against the macro's maximum transition of 0.227 ns
(R33). The x4 gives about 43 ps at TT and about 48 ps of delay at SS, and the
flow measured 59 to 67 ps of gate delay at SS on estimated wires. The macro
gates have a module of their own, so ``bpu_clock_gate`` keeps its ``ICGx1``
and the earlier releases rebuild as before.

The enables and their timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each gate is enabled by its own macro's chip enable, the signal that reaches
the macro's ``ce`` pin, and no read is dropped. Every L2 lookup read is used,
because a block that a redirect flushes still refills L1 from it, and the
values of all four counter banks go out with each queue entry and into the
prediction of an L2 hit (R34). The saving comes from idle cycles alone. The
only reads that no stage takes are L1 reads in a cycle whose lookup a redirect
cancels. Such a read could lose its chip enable where the enable has slack,
as long as the grant stays and no cycle is added. Release 1.5 keeps these
reads, because the saving from idle cycles is well inside the target.

The chip enables are combinational. Those of the L1 ways and counter banks
come from the lookup grant, whose request is formed from flops. Those of the
L2 ways include the go of a training write, which depends on the grant and on
the heads of the fill buffer and the update queue. A registered enable would
have to be formed from next-state values to be high in every cycle in which
the chip enable is. For example, a "not waiting" flag registered from the
queue's free count is 0 in the first cycle after the queue frees, while the
grant is 1, so the macros would miss a read that P2 uses (R36).

The enable is timed as a clock gating setup check at the gate's clock pin at
SS. That edge comes earlier than the macro's by the gate's delay, so the
enable has less time than the chip enable has at the macro. The flow's timer
gives the worst gating slack at SS as +215.4 ps in the base and +187.7 ps in
the strip after placement (ideal clocks), and +128.6 ps and +142.5 ps on the
routed layouts with their own extraction (``make macro-clocks`` on the
layouts of commit 905b1f4). The sign-off's figures are in the run record
*Power of release 1.4.1 and the macros' clock gates*, section Release 1.5.

Clock balance
~~~~~~~~~~~~~

The macros' clock pins stay balanced with the flops that feed and capture
them. The loop's long path runs from a macro's read to the lookup address
flops, so a macro clock that arrived one gate delay late would take that delay
from the loop. The macros' address and data inputs, which need about 50 ps of
hold, would need more. Each gate is therefore driven from an earlier point of
the tree, so that its delay is taken from the tree above it.

The tree builder counts a gate's clock pin as an ordinary sink and would
balance it with the flops. A stage in the clock tree step
(``flow/macro_gates.tcl``, named by ``flow/grade/lp.tcl``) takes the 16
gates' clock pins off the clock before the tree is built. After the tree, it
joins each gate to the tree net, driven within 100 um of the gate, whose
arrival at SS brings the macro's clock pin closest to the flops' mean
arrival. A net's own load and wire move its arrival, so the best eight
candidates of each gate are tried on the timer, in two passes over the 16
gates. The stage writes ``build/lp-OUTLINE/macro_gates.txt``. The layouts of
commit 905b1f4 gave, at SS on estimated wires after the tree:

===================================  ===================  ===================
figure                               base                 strip
===================================  ===================  ===================
flops' mean clock arrival            306.7 ps             301.4 ps
gate delay                           59.4 to 67.2 ps      58.8 to 65.3 ps
macro clock pin against that mean    -23.2 to +23.5 ps    -8.3 to +16.1 ps
===================================  ===================  ===================

On the routed layouts with their own extraction (``make macro-clocks``),
each macro's clock pin against the mean of the flops that launch into it lies
within -32.7 to +18.2 ps at SS in the base (mean +2.7 ps; 1.4.1 had -15.2 to
+7.3 ps) and -13.2 to +15.6 ps in the strip (1.4.1: -14.8 to +1.1 ps). The
base's widest is ``u_l2_way6``, which the stage had already left 23.2 ps
early on estimated wires, since none of the nets it tried came closer. Hold into the macros is met at FF through the gates in
both modes, with at least 11.0 ps (base) and 15.0 ps (strip) by the flow's
timer, against 12.4 and 16.0 ps in 1.4.1.

Saving
~~~~~~

A gate saves 2.69 pJ in each cycle in which it blocks the macro's clock, so
the expected saving is 2.69 pJ times the clock times the share of cycles
removed, summed over the 16 macros. The shares come from the workload run of
the locked testbench on the 1.5 RTL with a monitor bound into the macro models
(``make power-counts``), and the gates' and their flops' own power from the
flow's timer at TT (``make power-saving``):

=====================  ========================  ========================
macros                 cycles passed, 1.0 GHz    saving, 1.0 / 0.9 GHz
=====================  ========================  ========================
L1 BTB ways (4)        85.0%                     1.6 / 1.4 mW
counter banks (4)      85.2%                     1.6 / 1.4 mW
L2 ways (8)            2.95%                     20.9 / 18.8 mW
all 16                 44.0%                     24.1 / 21.7 mW
=====================  ========================  ========================

The L2 ways give most of it, as they are read only on an L1 miss and written
only by fills and training. The gates and their flops cost 0.13 mW back at
1.0 GHz and 0.12 mW at 0.9 GHz.

==========================  ============  ============  ============  ============
power at the workload, mW   base, 1.0     strip, 1.0    base, 0.9     strip, 0.9
                            GHz           GHz           GHz           GHz
==========================  ============  ============  ============  ============
1.4.1, sign-off             87.1          87.6          78.6          79.0
1.5, expected               63.1          63.6          57.1          57.5
project's target            66.0          66.0          59.5          59.5
specification's limit       78.0          78.0          70.5          70.5
==========================  ============  ============  ============  ============

The limits ask for at least 10% less than 1.4.1 in either outline at each
clock. The project's target is the strip's expected figure plus 2 mW, rounded
up to half a milliwatt, which leaves room for what a new synthesis, placement
and clock tree change in the standard cells. The measured power of 1.5 is
that of its four sign-off runs, given in the run record *Power of release
1.4.1 and the macros' clock gates*, section Release 1.5, and in the README's
table of targets.

Mended faults
~~~~~~~~~~~~~

Three faults of the 1.4.1 RTL reach the block's ports. Release 1.5 mends them
in its RTL patch. Releases 1.0 to 1.4.1 keep them.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - fault in 1.0 to 1.4.1
     - release 1.5
     - check
   * - An L1 refill from an L2 hit writes back the entry that the L2 lookup
       read, over a fill beat or training insert that was granted to the same
       L1 way in the two cycles after the L2 read.
     - The arbiter keeps the set and way of the BTB writes of the last two
       cycles and leaves each such way out of the refill, so the written entry
       stays in L1.
     - bench run fills (``refill_write``)
   * - A fill beat waiting in a buffer that is not full keeps a full update
       queue's insert from every lookup cycle while lookups run.
     - The insert takes its lookup cycle also while a beat waits, and that
       cycle writes the beat first, so both drain.
     - bench run training (``update_drain``)
   * - The synchronized ring reset, asserted asynchronously, selects the
       reset values at the D pins of ``config_hold``, which loads without a
       reset at handshake edges during the reset's first edges, so the core
       can take a mix of old and reset values.
     - A copy of the ring reset taken at each ``ring_clk`` edge alone resets
       the configuration registers, selects the reset values and drives the
       handshake's reset, and a write is committed one edge after its data
       byte. In the core, the redirect data register and the scanner's credit
       count no longer take the core reset as data.
     - ``make lp-reset-reach`` on the netlists, ``make lp-crossing``
       (*Trumpeter-BPU verification*, section Release 1.5)

The mend of the update queue can change the workload's length, so the 1.5
limits record the workload's cycle count instead of bounding it. In the
project's simulator the workload takes 40,129 cycles at 1.0 GHz and 40,062 at
0.9 GHz, against 40,139 and 40,053 for the unmended RTL, and the same RTL
without the macros' clock gates gives the same counts, so the gates add no
cycle (``make lp-bench-sim``). The sign-off's own runs record their counts
(README, section Targets).

The kit's macro model
~~~~~~~~~~~~~~~~~~~~~

The saving rests on the kit's macro model, which charges the clock pin the
same energy whether the chip enable is high or low. A production SRAM's
Liberty usually charges much less clock energy while the chip enable is low,
and the gate then saves mainly the clock tree's load and the macro's input
clock buffer. The saving must be measured again with the production macro's
views.

How it is built
~~~~~~~~~~~~~~~

The level is ``lp``. ``make lp-source`` copies the frozen ``rtl/``, ``tb/``
and ``model/`` to ``build/lp/src`` and applies late change 1's patches, late
change 2's and ``lp/rtl.patch``, which adds ``rtl/bpu_macro_clock_gate.sv``
and the 16 gates and mends the three faults, and then the testbench patch
``lp/bench.patch`` with the tests of the first two. ``make lp-synth`` synthesizes the copy with the grade's
constraints into ``build/lp/synth``. ``make final LEVEL=lp OUTLINE=base`` (or
``strip``) runs the flow of 1.3, with the spare stage and the gate stage, in
``build/lp-OUTLINE``, with the settings of ``flow/grade/lp.tcl``.

Each layout is signed off twice, with the same layout, netlist and GDS:

=====================================  ==========================================  ==============  =========
runs                                   configuration                               limits          ``clk``
=====================================  ==========================================  ==============  =========
``trumpeter_bpu-lp-OUTLINE``           ``signoff/trumpeter_bpu-lp.toml``           1.0 GHz grade   1,000 ps
``trumpeter_bpu-lp-900mhz-OUTLINE``    ``signoff/trumpeter_bpu-lp-900mhz.toml``    0.9 GHz part    1,111 ps
=====================================  ==========================================  ==============  =========

The design files are ``lp/design.json`` and ``lp/design-900mhz.json``. The
limits (``signoff/trumpeter_bpu-lp-OUTLINE.limits.toml`` and
``signoff/trumpeter_bpu-lp-900mhz-OUTLINE.limits.toml``) are the grade's or
the 0.9 GHz part's with the outline's die, the power ceiling and the
workload's length, and they record the workload's cycle count. The sign-off's frozen check holds the
ports, pins, pin order and outline of the outline's 1.3 layout, and ``make
lp-kept-abstract`` adds the M9 straps. ``make lp-signoff OUTLINE=...
PART=1ghz`` (or ``900mhz``) runs one sign-off. With the 1.0 GHz run it also
runs the layout's own checks: the routed targets, scan shift, views and
reset removal, the kept abstract against 1.3, the spare census, the
four-state reset simulation, the gates' test enables and the reset reach in
the final netlist. With the 0.9 GHz run it builds that part's views. ``make signoff``
runs all four beside the earlier releases and compares the edges of the two
1.5 outlines (``make lp-kept-pins``).
