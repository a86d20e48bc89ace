Release 1.5: three RTL faults mended
====================================

Three faults of the 1.4.1 RTL reach the block's ports. Release 1.5 mends them
in ``lp/rtl.patch``, tests the first two with ``lp/bench.patch`` and shows
the third with a netlist check and a probe of the crossing. The 1.5 layouts
of both outlines were then built again with the 1.5 flow, in the kept 1.3
abstract. Releases 1.0 to 1.4.1 keep the faults and rebuild byte for byte.

L1 refill against a later BTB write
-----------------------------------

``bpu_l2_lookup`` refills L1 at L2d from the entries it captured at L2b, and
the arbiter gave that refill the L1 ways unconditionally. BTB writes are held
off only while L2a requests the L2 macros, so a fill beat or a training
insert granted in the L2b or L2c cycle landed in L1 before the refill, which
then wrote the older entry back. The L1 kept predicting the replaced branch
while the L2 held the new one.

The arbiter now keeps the set and way of the BTB writes granted in the last
two cycles and leaves each such way out of the refill. A refill comes three
cycles after its L2 read, and a BTB write can be granted only in the two
cycles between, so no other write can fall in that window.

The test ``refill_write`` (bench run ``fills``) failed on the unmended 1.5
RTL in every insert round and in the stale-beat rounds at t+1 to t+6::

    BENCH FAIL refill_write cycle 966: BTB insert taken 0 cycles after the redirect to 070e5e74010, slot 4: the L1 predicts line 070e5e74011 from the replaced branch, not the call: ...

Waiting fill beat starving the update queue
-------------------------------------------

An insert at the head of a full update queue could take a lookup cycle only
when no fill beat waited, and a fill beat took lookup cycles only while the
buffer was full. One beat in a buffer that was not full therefore held both
back for as long as lookups ran. The insert now takes its lookup cycle also
while a beat waits, and that cycle writes the beat first, as the
specification orders. The same change covers a full buffer that drains below
full with beats left.

The test ``update_drain`` (bench run ``training``) failed on the unmended
RTL::

    BENCH FAIL training cycle 26669: BTB inserts with one stale beat waiting, records 10 cycles after the fill: 8 of 12 records taken, be_train_ready low for the last 2992 cycles while 2906 blocks were queued

On the mended RTL ``be_train_ready`` stays low for at most 5 cycles with one
beat waiting and 17 with seven.

Ring reset into the crossing
----------------------------

``bpu_ring_node`` selected the reset values into the crossing with the
synchronized ring reset, which asserts asynchronously, and ``config_hold``,
which has no reset, loads at handshake edges during the reset's first edges.
An assertion in flight at such an edge could load a mix of old and reset
values, for example an ``L2_CREDITS`` of 12 between 8 and 4.

The first mend took only the crossing's select from a copy of the reset
registered on ``ring_clk``. Bench run ``reset_sweep`` at 1.111 ns then
failed, because a write whose data byte came at the reset's first edge was
dropped by the registers but still reached the core for one round::

    BENCH FAIL reset_sweep cycle 30480: source 3 for line 39981620028, which the model finds with source 0

In the committed mend that copy alone resets the configuration registers,
selects the reset values and drives the handshake's reset and status copy,
and a write is committed at the edge after its data byte. The reset reach
check then found two more flops of the same kind in the core domain of the
1.4.1 netlist, the redirect data register (``rst_n`` in its load enable) and
the scanner's credit count (reset to the core's copy of ``L2_CREDITS``). Both
no longer take the core reset as data.

A third variant held the core's copy at the reset values while the
synchronized ring reset was low. It failed bench runs ``prefetch`` ("request
with 2 outstanding and room for 2") and ``reset_sweep`` ("source 0 with
prediction disabled"), because the interface counts the reset's effect from
the ``ring_clk`` edge that takes it, and was not kept.

=============================================  ==================  ==================
check                                          1.4.1 netlist       1.5 netlist
=============================================  ==================  ==================
``make lp-reset-reach``: core reset, reached   470, 68 missed      424, none missed
``make lp-reset-reach``: ring reset, reached   103, 78 missed      12, none missed
=============================================  ==================  ==================

``make lp-crossing`` on the mended RTL (1.0 / 1.111 ns): writes reach
``cfg`` within 32.8 / 33.3 ns, ring resets within 32.8 / 33.3 ns and core
reset reloads within 29.0 / 28.9 ns, against the interface's 46.0 / 47.8 ns,
with no round carrying a dropped write in 10,574 / 11,046 rounds. On the
first mend (``tests/cases/ring_select_only.patch``) the probe reports 2 and
4 such rounds.

What the sign-off refused
-------------------------

The first testbench patch gave the bench a parameter ``FTQ_DEPTH`` passed to
the design, and the sign-off configurations two more runs. The working-folder
runs ``wf-lp-base`` and ``wf-lp-strip`` of the mended RTL failed the design
check (``fail bench/runs: 14 runs (at most 12)``, ``fail bench/parameters: 1
overrides of the design's parameters``), and the strip's power simulation of
the netlist did not build. The two tests now run inside ``fills`` and
``training``, and ``make lp-bench-sim`` runs them alone at ``FTQ_DEPTH`` 16 on
a copy of the RTL.

Workload length
---------------

In the project's simulator the workload takes 40,129 cycles at 1.0 ns and
40,062 at 1.111 ns, against 40,139 and 40,053 for the unmended 1.5 RTL, with
and without the macro gates alike. The update-queue mend alone gives that
change. The sign-off's own simulator, with its random initial values, gives
40,139 at 1.0 GHz. Builds of the bench with that simulator and random
initial values (diagnosis only) gave 40,139 for every seed on the unmended
RTL and on the update-queue mend alone, and 40,129 or 40,139 by seed on the
mended RTL: the handshake's phase at the end of the power-up ring reset,
which is near its minimum length, follows the flops' power-up state. This is
listed as a weakness in *Trumpeter-BPU verification*, section Release 1.5.

Layouts and sign-off
--------------------

The mended RTL gives 25,382 cells after synthesis. The flow's timer on the
routed layouts of commit 7fd74fe (``final_timing_func.txt``):

=======================  ==============  ==============
figure                   base            strip
=======================  ==============  ==============
setup at SS              +61.0 ps        +54.6 ps
hold at FF               +10.2 ps        +10.1 ps
=======================  ==============  ==============

The working-folder sign-off runs ``wf-lp-base`` and ``wf-lp-strip`` (1.0 GHz)
on these layouts passed every check but the record, whose figures are those
of the earlier 1.5 layouts until a run records them (``fail
setup_slack_ns: 0.051872, recorded as 0.084086``)::

    SIGNOFF FAIL trumpeter_bpu-lp-base (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL trumpeter_bpu-lp-strip (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The release run of ``make signoff`` records them (``release_1.5.rst``).
