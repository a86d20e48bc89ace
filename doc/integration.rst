Trumpeter-BPU integration notes
===============================

Trumpeter-BPU is the branch-prediction and instruction-prefetch front end of
one core. It predicts fetch blocks into a queue that fetch reads, probes the
instruction cache's tags ahead of fetch and sends prefetch requests to the L2.
It is one flat ASAP7 block, delivered in two outlines that share the same
netlist and targets. The ports, fields and rules are those of *Trumpeter-BPU
interface*. Here we list what the block needs from its neighbours and what the
chip gets from it.

What the block needs
--------------------

Fetch
~~~~~

* Fetch counts redirects modulo 8 from the end of the core reset, seeing
  ``be_redirect_valid`` as the block does, and discards each queue entry whose
  ``epoch`` differs from its count.
* An entry can wait in the output register across redirects, since the block
  never withdraws ``fetch_q_valid``. Fetch must take that entry before the
  eighth redirect after it was queued, because its 3-bit epoch would then match
  again.
* For a ``miss`` entry of the current epoch, fetch fetches and predecodes the
  block, delivers none of its instructions and returns the block's branches on
  the fill port with the entry's ``line`` and ``epoch``. Prediction stays
  stopped until that fill arrives or a redirect comes. The ``refill`` entry
  that follows delivers the instructions.
* Fetch replies to each probe once, in probe order and at least one cycle
  after it, also after a redirect. The block ignores replies to probes from
  before the redirect.

Back end
~~~~~~~~

* After every core reset the predictor is idle until a redirect gives the
  start address, so the back end sends a start redirect after each reset. It
  may come in any cycle from the end of the reset on, also during the 256
  cycles of initialization. A redirect sent earlier is not taken, and fetch's
  count would then differ from the block's.
* The redirect and training records return the checkpoint fields of the queue
  entry as the interface specification describes (history with the resolved
  direction shifted in, return-stack pointer adjusted after a call or
  return).
* ``be_train_ready`` stays low during reset and initialization and while the
  update queue is full.

L2
~~

* The L2 side of the prefetch link must be reset with ``rst_n``. After a core
  reset it returns no credit for a request made before the reset.
* The L2's request buffer size is written into ``L2_CREDITS``. The block
  starts with that many credits and applies a later change as a difference.
* A credit may be returned in the same cycle as a request.

Configuration ring master
~~~~~~~~~~~~~~~~~~~~~~~~~

* A frame is a header, a hop count and a data byte. The first node after the
  master owns a frame sent with hop count 0, the n-th node one sent with
  n-1. Each node forwards the count less one, so one ring holds at most 256
  nodes.
* The master sends frames only after the ring reset of all nodes has ended
  (the third ``ring_clk`` edge after ``ring_rst_n`` rises), and resets the
  ring only while no frame is in flight.
* A write reaches the core within 16 ``clk`` cycles plus three ``ring_clk``
  cycles of the edge that takes the data byte. A status read returns a
  snapshot at most 12 ``ring_clk`` cycles old.

Pins and budgets
----------------

The budget is the part of the period spent outside the block on each path
through the port.

======  =====================================  ====  ============  =========
edge    group                                  pins  budget        layer
======  =====================================  ====  ============  =========
east    queue output, fill, tag probe          258   400 ps        M6
south   redirect, training                     195   600 ps        M5
west    L2 prefetch                            50    500 ps        M6
north   ring                                   16    4 ns          M5
north   clocks, resets                         4                   M5
north   scan                                   42    4 ns          M5
======  =====================================  ====  ============  =========

In ``shift`` all ports are held to 4 ns of the 10 ns period. Each output leaves
from a flop and each input lands in a flop after a short cone, so no path runs
from an input port to an output port. East and west pins are placed as offsets
from the north edge and north pins as offsets from the west edge, so they are
identical in both outlines. South pins keep their order and x offsets and move
with the south edge. The 20 um square at the northeast corner holds nothing of
the block and is left for the core's process monitor and thermal sensor.

Clocks and resets
-----------------

``clk`` runs at 0.9 GHz (1.111 ns), one-eighth of the DDR5-7200 transfer
rate in the chip's clock plan. ``ring_clk`` runs at 100 MHz and is
asynchronous to ``clk``. In ``shift`` both run at 10 ns. The block's timing
carries 35 ps of setup and 8 ps of hold uncertainty. Its clock insertion delay
will be in the Liberty views, so that the chip can balance its tree against
it.

Both resets are active low, asserted asynchronously and released through a
synchronizer inside the block. Their minimum lengths, the edge at which each
ends and what each does alone are given in *Trumpeter-BPU interface*, section
Resets. A core reset keeps the ring's registers, and a ring reset changes only
the configuration.

Scan
----

In ``shift``, ``scan_mode`` and ``scan_en`` are high and both clocks run at
10 ns. ``scan_mode`` bypasses the two reset synchronizers, so the reset pins
act directly in test mode. The block has 20 chains on ``scan_in[19:0]`` and
``scan_out[19:0]``, each of at most 600 flops, so one load takes at most 600
shift cycles (6 us). Chains 0 to 18 are clocked by ``clk`` and chain 19 by
``ring_clk``. ``scan_out`` is low while ``scan_en`` is low. In functional use
``scan_en`` and ``scan_mode`` are held low.

Power
-----

VDD and VSS reach the block on M9 straps. The macros draw 32 mW (1.5 mW for
each 256x64 and 2.5 mW for each 256x128 macro), and the standard cells' share
will come from the workload run on the routed netlist. The static drop limit
of 2.5% per rail is the block's own share, measured from its M9 pins, and the
chip's drop down to those pins adds to it. We need the chip's bump positions
over the block to feed the grid check.

Hand-off
--------

The Makefile builds these views for each outline from the routed database:

=============  ===========================================================
view           content
=============  ===========================================================
GDS            the merged layout
LEF            the abstract, with pins, obstructions and the keep-out
Liberty        the timing model at SS, TT and FF
netlist        the routed, scan-stitched netlist
SPEF           extracted parasitics at each corner
SDC            the constraints of ``func`` and ``shift``
=============  ===========================================================

None is built yet. Each hand-off comes with its run records. Figures that
involve the SRAM macros rest on the kit's typical-only macro model and are
estimates.

Outlines
--------

======  ======================  ======================================
name    size                    use
======  ======================  ======================================
base    about 276 x 173 um      the planned outline, 50% starting
                                utilization
strip   about 276 x 154 um      the same width with a southern strip
                                given to the decoder, 56%
======  ======================  ======================================

The sizes are estimates until the first synthesis gives the cell area. The
decoder's floorplan with the strip is not yet approved, so both outlines are
delivered. Each is proved equivalent to the frozen RTL, and a check shows that
the east, west and north pins have identical positions and layers in both.
