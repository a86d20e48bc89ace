Trumpeter-BPU design review
===========================

The plan was reviewed once, before any design work. Three independent
readings, each given only the requirements and the plan, worked concrete cases
through it step by step: one took ordinary operation, one limits, errors and
mode changes, and one the budgets. Each finding was checked against the plan
and the ASAP7 kit before it was accepted, and the plan was then fixed as the
table shows. R14 to R16 came from a later reading of the plan and were handled
in the same way. R17 to R20 came from one reading of the plan's section on late
change 1 (the L2 lookup switch), before that change was made, and R21 to R23
from one reading of its section on the 1.0 GHz speed grade. R24 to R26 came
from one reading of the plan's section on spare cells. R27 to R29 are
findings on the plan's section on late change 2, which makes the change in
the metal layers of the 1.3 database, and R30 and R31 on its section on
release 1.4.1, which signs that change off. R32 to R36 came from one reading
of its section on release 1.5, which gates each macro's clock with its chip
enable.

The last column names the check that must cover each fix. A "bench run" is a
run of the self-checking testbench, and its name here gives the run's subject.

.. list-table::
   :header-rows: 1
   :widths: 14 26 8 28 24

   * - finding
     - failing case
     - severity
     - fix
     - covering test or run
   * - R1, recovery state out of reach
     - A mispredict resolved after its block's queue entry was rewritten can
       restore neither history nor the return stack, and a 64-bit redirect
       cannot carry a 46-bit stack entry.
     - high
     - The queue entry carries the checkpoint (history, stack pointer, way
       fields, counter values) and the back end returns it in the redirect and
       in training. The stack is repaired by its pointer alone.
     - bench run redirects: a mispredict resolved more than ``FTQ_DEPTH``
       blocks after its block left the queue restores history and stack
       pointer
   * - R2, training stops lookups
     - With one trained branch per block, each counter update's read and
       write take the lookup's macros and the rate falls to one block in
       three, which ``hit_block_interval`` does not show.
     - high
     - Only changed counters are written. Updates use idle cycles and take
       lookup cycles only when the update queue is full, one in two until it
       is half full.
     - bench run workload: block rate at a stated training rate, in the run
       record
   * - R3, kit macro model
     - The kit's model ORs writes into the row and reads X after a cycle
       without ``ce_in``. The sweep cannot clear X rows, counters cannot
       decrement, and a replaced BTB entry becomes the OR of old and new.
     - high
     - Our own macro model with plain write and read first, named as the
       ``[[macro]] model``. No read data is used after a cycle without
       ``ce_in``.
     - bench run random_start: the first reset from a random state of every
       flop and macro row, then exact lookups; the four-state reset check
       (``make reset-check``)
   * - R4, L2 write destroys the other set
     - A fill writes a 128-bit L2 row but knows only its own set's half.
     - medium
     - Each L2 write is a read-modify-write, ordered by the arbiter and
       counted against fill throughput and the 6-cycle resume.
     - bench run fills: fills into both sets of one row, then lookups of both
   * - R5, probe reply on a rewritten entry
     - With the queue full, fetch takes a probed block and the entry is
       rewritten before the untagged reply arrives, so the miss port asks for
       the wrong line.
     - medium
     - The scanner keeps each outstanding probe's index and epoch. An entry
       is not rewritten until fetch has taken it and its reply has returned.
       Replies from before a redirect are dropped.
     - bench run prefetch: a probe in the cycle fetch takes its block with the
       queue full, and a redirect with probes outstanding
   * - R6, first redirect lost at reset
     - The start redirect, sent as the reset synchronizer releases, is
       dropped because the redirect has no ready, and the predictor never
       starts.
     - high
     - The end of reset is defined at the ports. Redirects are taken from
       then on, also during initialization, and the last one is applied when
       it ends. The back end sends a start redirect after every core reset.
     - bench run resets: a redirect in each of the first four cycles after
       the core reset ends
   * - R7, credits over-count after a reset
     - Credits returned after a core reset for requests made before it, or a
       ring reset that reloads the count, let more requests out than the L2
       has room for.
     - high
     - The L2 side is reset with ``rst_n``. A changed count is applied as a
       difference and the counter is not reloaded.
     - bench run prefetch: core reset and ring reset each with requests
       outstanding, and a count change in mid-traffic, under a credit monitor
   * - R8, late result restarts a flushed path
     - An L2 result or fill that arrives after a redirect sends prediction
       back to the old path.
     - high
     - Each redirect advances an epoch. A result or fill restarts prediction
       only when its block and epoch match the awaited block, and is
       otherwise written without a restart. L2 lookups rank above fills and
       updates.
     - bench run redirects: a redirect in each L2 stage, and between an L2
       miss and its fill
   * - R9, gated flops miss their reset
     - A clock gate whose enable is low during reset does not clock the reset
       in, so filter entries and valid bits keep old or unknown values.
     - high
     - ``bpu_clock_gate`` is forced on while its domain is in reset.
     - bench run prefetch: 32 lines missing again in the filter's order right
       after a core reset in mid-traffic; the four-state reset check
   * - R10, P2 budget without wire
     - The budget held no wire and included the queue write. About 360 um of
       wire (about 225 ps at SS) left the loop near zero margin.
     - high
     - The queue write moves to P3 from a prediction register. Tags are
       partial, at most 14 bits, and the budget carries the wire (about
       180 ps margin, estimated).
     - placed timing at SS of the loop paths, in the first placed run's
       record
   * - R11, cell estimate too low
     - About five hold buffers on each of the 1,696 macro inputs, and scan,
       add about 11,000 cells, and the queue was undercounted.
     - medium
     - The estimate is about 42,000 cells at synthesis and 55,000 after
       layout. The first synthesis sets ``FTQ_DEPTH``, and P1 carries the
       hold-buffer delay.
     - cell counts of the first synthesis and of the first routed run, in the
       runs table
   * - R12, unfed rails in the channels
     - Rails end at the macros on both sides and M8 runs parallel to them, so
       a channel between two M9 straps is not fed.
     - medium
     - Each channel and each gap that holds cells gets an M9 VDD and VSS
       pair, placed from the macro positions.
     - CI's unconnected-supply check, and the sign-off grid check on both
       outlines
   * - R13, pins move with the strip
     - East and west pins spread over the whole edge would move in the strip
       outline.
     - medium
     - East and west pins lie in the span that both outlines share, as
       offsets from the north edge. North pins are offsets from the west
       edge.
     - kept-edge pin comparison of the base and strip layouts
   * - R14, old-path blocks after a redirect
     - An old-path block that waits in the output register with
       ``fetch_q_ready`` low is taken after the redirect, and fetch cannot
       tell it from the new path.
     - high
     - Each queue entry carries the epoch. Fetch counts redirects and
       discards entries of an older epoch, and the block never withdraws
       ``fetch_q_valid``.
     - bench run redirects: a redirect while an entry waits with
       ``fetch_q_ready`` low, after which no entry of an older epoch is
       delivered
   * - R15, no block named after an L2 miss
     - Nothing told fetch which block to fetch after an L2 miss, so its
       instructions could be delivered twice or the core could hang.
     - high
     - A ``miss`` entry is queued. Fetch only fetches and predecodes it and
       returns its fill, and the ``refill`` entry queued after the fill
       delivers the instructions.
     - bench run fills: miss entries, fills and refills from a cold start;
       bench run stress with seed 48: a stale fill beat across an epoch wrap
       restarts nothing
   * - R16, fills lost
     - The fill port always accepted, but fills could be denied SRAM cycles
       and lost, and a lost last beat stops prediction.
     - high
     - An 8-beat fill buffer lowers ``fetch_fill_ready`` when full and then
       takes lookup cycles until it has room.
     - bench run fills: beats offered in every cycle during a stream of L1
       hits, with no beat lost
   * - R17, no miss entry with the L2 off
     - Gating the L2 start leaves nothing to queue the ``miss`` entry, which
       only the L2 pipeline's last stage writes. With the switch set, the
       first lookup after the start redirect misses, no ``miss`` entry is
       queued and the core hangs with ``MISS_COUNT`` at 0.
     - high
     - Every L1 miss still runs the L2 pipeline. With the switch set, only
       the grant cycle's macro ``ce`` is dropped and the captured valid bits
       are cleared, so the last stage sees an L2 miss in the same cycle as a
       real one.
     - bench run resets (release 1.1): the switch set, a miss right after the
       start redirect, its fill and the resume
   * - R18, a live copy splits a lookup
     - A lookup granted with the L2 on while the core's copy changes drives
       no ``ce``, and the last stage queues an X entry and refills L1 ways
       with it. Withholding the grant instead leaves the request pending and
       the fill and training ports not ready.
     - high
     - The bit is taken with the lookup at ``l2_start`` and carried to the
       capture stage. The ``ce`` gate and the valid-bit clear use that copy.
     - bench run random_start (release 1.1): a change of the core's copy
       landed in each cycle from the missed lookup to the queue write, with
       fetch ready and with fetch stopped; the same run in four states
       (``make eco-four-state``)
   * - R19, a bit that must be 1
     - A new bit that turns the L2 on when 1 would turn it off on every write
       made to the 1.0 map, whose bits 7:2 are zero (0x01, prefetch off).
     - high
     - The bit is ``l2_disable``, reset 0, so ``CONTROL`` still resets to
       0x03 and 1.0 writes leave the L2 on.
     - bench run ring (release 1.1): the 1.0 ``CONTROL`` writes unchanged
       with the L2 on, a write of 0x04 turns it off and 0x00 back on
   * - R20, removed cells fail the frozen check
     - ``placement`` under ``[frozen]`` means no start cell moved or
       removed. The plan excepted only added and resized cells, but the
       replaced ``ce`` and read-back cones remove start cells.
     - high
     - The ECO script writes the removed and resized start cells and the
       new flops into ``except``, each with its reason, and locks every
       other start cell, so cells moved stays 0.
     - sign-off item frozen of ``trumpeter_bpu-eco1-base`` and
       ``trumpeter_bpu-eco1-strip``
   * - R21, the crossing bound binds scan shift
     - ``max_delay_ns`` has no mode, so every ``set_max_delay`` of both
       modes must fit 1,000 ps. In shift the test mux hands ``rst_n`` to
       the whole reset tree, and the base's worst shift path (``rst_n`` to
       the enable of a filter entry's clock gate) had +103.9 ps against
       1,111 ps, about 7 ps short of 1,000 ps.
     - high
     - Timing the resets in shift as tester inputs with the 4 ns budget was
       tried first on the 1.1 layouts. The ring reset also reaches the core
       domain's synchronizer of the ring reset, a crossing whose bound stays
       (-3,277.7 ps against 1,000 ps), so the resets keep their 1,000 ps
       bound in shift and the grade's implementation makes the paths fit.
     - sign-off items timing and sdc of the shift mode in
       ``trumpeter_bpu-1ghz-base`` and ``trumpeter_bpu-1ghz-strip``
   * - R22, a netlist resynthesized at 1.0 ns may not fit the kept die
     - The floorplan check holds the starting utilization within half a
       point of 50% and 56%. The strip starts at 56.02%, so the
       scan-inserted netlist may grow by only about 190 um2 (3.6%), the base
       by about 250 um2. Upsizing for a 111 ps shorter clock would stop the
       strip's floorplan.
     - high
     - The grade keeps the floorplan check and the die. Its netlist stays in
       the window, and the speed comes from SLVT swaps (same footprints),
       placement and repair after placement.
     - floorplan reports of ``build/1ghz-base`` and ``build/1ghz-strip``,
       and the die-area goals of both grade runs
   * - R23, moving M9 straps changes the chip's supply pins
     - The integration notes make the M9 straps the block's supply pins, and
       the chip's redistribution bars are tied where they cross them. If
       macros move, the channel pairs move with them, and a chip that holds
       the 1.1 abstract would have no vias for the grade's feed points.
     - high
     - Each outline keeps its 1.1 M9 straps exactly (position, width, net,
       span). The macros stay in place, and the kept-abstract check compares
       the straps as well as the pins.
     - ``make grade-kept-abstract`` on each grade layout against the 1.1
       layout of its outline
   * - R24, the spares break the strip's routed utilization check
     - The routed check fails above the goal plus three points, 59.00% in
       the strip, and grade run 2 of 1.2 was dropped for exactly that
       (59.28%). The 1.2 strip has 6,432.6 um2 of routed cells in a
       39,582 um2 core with 16,854 um2 of macros (58.83%). About 100 um2 of
       spares take it to about 59.08%, while the floorplan's half-point
       window is met.
     - high
     - The routed check counts the spares apart, as it leaves fill and
       decap out, and keeps its bound on the rest. The specification and the
       spare census give both figures.
     - ``make targets-final`` on both 1.3 layouts, and its broken case
       ``make targets-final-case``
   * - R25, no spare flop on the ring clock
     - Late change 1 added five flops, two of them on ``ring_clk``, and
       chain 19 went from 111 to 113 flops. The same change made metal-only
       on 1.3 with spare flops on ``clk`` alone would need a clock change
       and a restitch of the chains.
     - high
     - Three clusters beside ``bpu_ring_node`` and ``bpu_config_sync`` hold
       their flop on ``ring_clk`` in chain 19. The census counts the spare
       flops by clock domain.
     - ``make spares-census`` (flops by clock domain), which must fail on a
       broken copy with one ring flop left (``make spares-census-case``),
       and ``make scan-check LEVEL=spares``, the scan shift simulation of
       every chain, chain 19 included
   * - R26, nothing ties a rebuilt 1.3 to the database that went to the
       masks
     - The layout record held 1.0 and 1.1 only. A tool update or an edit of
       the spare script that moves one cell by a site would pass sign-off on
       the rebuild, while a later metal-only change made on it no longer
       fits the silicon.
     - high
     - ``runs/layouts.sha256`` records the DEF and netlist of 1.2 and 1.3 as
       well. ``make signoff`` checks every rebuild against it (``make
       layouts-as-before``), and ``make tapeout-database`` refuses a 1.3
       rebuild that differs.
     - ``make layouts-as-before``, and ``make layouts-as-before-case``,
       which must fail on a 1.3 netlist with one line added
   * - R27, an end-based patch does not fit the spares
     - Late change 1 was patched at its ends, with the new cone of every
       changed register copied into the layout. For the filter switch the
       changed signal is the scanner's accept, the load enable of the 168
       flops of the four waiting lines and of the waiting count. About 171
       ends change, each with a mux of its own, against 101 AO22 spares in
       the base and 89 in the strip.
     - high
     - The patch is made at one net, the drop that all nine terms of the
       filter's hit reach, found by simulation. A spare AO22 gates it with
       the core's copy of the bit and ORs in the drop without the filter
       (three spare gates). The whole change takes 17 spares in the base and
       18 in the strip, within a cap of 20. The sign-off holds the change to
       no cell added, removed, resized or moved and at most 60 nets
       rerouted, and its equivalence check compares the layout's netlist
       with the synthesized patched RTL, the spare flops under their spare
       names.
     - sign-off goals ``cells_moved``, ``eco2_cells_changed`` and
       ``eco2_nets_rerouted`` and the equivalence items of
       ``trumpeter_bpu-eco2-base``, ``trumpeter_bpu-eco2-strip``,
       ``trumpeter_bpu-eco2-900mhz-base`` and
       ``trumpeter_bpu-eco2-900mhz-strip``
   * - R28, the frozen check's layer list is read the wrong way
     - The plan listed the layers that the change may alter under the frozen
       check's ``layers``. That key holds the layers that must stay as they
       are, not those that change, so the plan's list would have demanded the
       mask set unchanged and let M1 and the upper layers change unchecked.
     - high
     - ``flow/eco2_config.py`` writes the frozen entry of each outline from
       the top layer that its route took: M1 and every layer above the mask
       set are held, and the mask set stands in the reason. ``make
       eco2-config-check`` requires the committed file to be the one that the
       change wrote. M1 and the layers below it are also compared in the
       GDS by the project's own check, which must find the M1 rectangle of a
       broken copy. The frozen check's M1 item counts each new V1 via as an
       M1 change, although the M1 mask is unchanged. In 1.4 it stood in
       ``signoff/pending`` as a tool row; 1.4.1 lists those nets under the
       check's ``except`` (R30).
     - frozen item of the four 1.4 runs, ``make eco2-gds-layers`` and its
       broken case ``make eco2-gds-layers-case``
       (``tests/cases/broken_gds_m1.py``)
   * - R29, the 1.3 census fails on the change
     - The census of 1.3 requires every spare input on its cluster's tie net,
       every spare output open and every spare flop's D on its tie-low. Each
       spare that the change takes breaks one of these rules, so the census
       fails on every 1.4 layout, and dropping it would leave the unused
       spares unchecked.
     - high
     - The census takes the list of taken spares (``TAKEN``, the
       ``patch.tsv`` of the change). A taken spare must have exactly the
       connections that the list gives, every other spare is held to the
       1.3 rules, no more than 20 spares may be taken, and the reach of the
       spares still free is printed by cell.
     - ``make eco2-census`` on both 1.4 layouts, and its broken case ``make
       eco2-census-case`` (``tests/cases/broken_spares_eco2.tcl``: a taken
       gate's input back on its tie net, a free NAND's input on a logic net)
   * - R30, a per-via containment check would not prove M1 unchanged
     - The plan proposed a check that each new ``VIA12``'s M1 rectangle lies
       inside the M1 shape of the pin it lands on. ASAP7 pins are 18 nm
       strips joined to 18 nm bars, and the via's M1 rectangle is 18 by
       22 nm, so a via on the 152 nm bar of the ``SDFHx1`` D pin sticks out
       2 nm above and below, and a via at a bar-strip corner lies in neither
       rectangle alone. Half the rows are flipped, so a ``NAND2x1`` pin A
       that spans y 0.065 to 0.236 um unflipped spans 0.034 to 0.205 um, and
       a check that ignores orientation passes a via that is off the pin.
       Matching any pin passes a via on a neighbour's pin or a rail, and a
       removed 1.3 via can take an M1 sliver with it.
     - high
     - No per-via check. The GDS layer comparison (merged regions over the
       whole hierarchy, cell pins included) is the proof that M1 is
       unchanged, and the frozen check's exception names that proof in its
       reason. ``flow/eco2_config.py`` generates the exception list from the
       DEF comparison of the change: every net that gains or loses a V1 via
       where 1.3 had none or now has none, and it stops on any other
       difference on a held layer. The list must equal the names that the
       frozen check prints for M1 without it. The GDS comparison takes the
       mask set from the configuration and fails on any changed layer outside
       it, M1 and below included.
     - ``make eco2-config-check`` (an M1 wire added to a net of the change
       stops the generator), ``make eco2-gds-layers`` and its broken cases in
       ``make eco2-gds-layers-case`` (``tests/cases/broken_gds_m1.py``, an M1
       rectangle more; ``tests/cases/broken_gds_via.py``, a via removed on the
       held cut layer above the top, a ``VIA56`` in the base), and the four
       ``--release`` runs of 1.4.1
   * - R31, the strip tries change rules that rebuild both kept 1.4 layouts
     - ``flow/eco2_patch.py`` has one rule set for both outlines (core copy
       nearest ``u_config_sync.cfg[11]``, gates by their non-static nets, a
       buffer above 60 um, the first of M5, M6 and M7 that routes clean). A
       changed rule picks another core-copy flop in the base too, whose copy
       is 59.8 um from the cut, 0.2 um under the buffer threshold, so the
       base DEF would leave the layout record. A try that misses M5 would
       drop silently to M6 or M7, and one folder, change file (whose
       crossing names ``spare_c032_flop``) and configuration describe only
       one strip.
     - high
     - The tries are options of the patch and the route script that default
       to 1.4's rules (``eco2/variants.mk``). A variant (``make ...
       ECO2_VARIANT=-NAME``) has its own build folder and change file, the
       sign-off configurations take it as ``-D variant=-NAME`` under the same
       run names, and its top is held to M5. A variant that passes every
       check enters the layout record beside 1.4's layouts
       (``RELEASE_VARIANT_OUTLINE`` in the Makefile). None did, so 1.4.1
       keeps both 1.4 layouts, which still match the record.
     - the layout record check of ``make signoff`` (``make
       layouts-as-before``)
   * - R32, an exact gate breaks the testbench's L2 read count
     - Late change 1's bench patch counts, inside the L2 macro model, each
       read as a lookup read unless the macro's next clock edge writes the
       same row, and fails on a lookup read counted more than 8 cycles after
       ``CONTROL.l2_disable`` is set. With the switch clear, an L1 miss reads
       all eight L2 ways at cycle t. The switch is then set, and a training
       write reads way 7 for its read-modify-write at a cycle u more than 8
       cycles later. With a gate that passes only the chip enable's cycles,
       u is way 7's first edge since t, so the read of t is counted at u and
       six of the twelve bench runs fail on correct RTL. The model would also
       hold the last read where it now reads X.
     - high
     - Each gate also passes the edge after every access (enabled by the
       chip enable or its copy from the cycle before), so the model and the
       bench's count see the same sequence as with an ungated clock. The
       further idle edges change nothing in the model.
     - ``make lp-bench-sim``, whose five switch runs pass on the 1.5 RTL
       and print their L2 read counts, and ``lp_mutant_no_trailing_edge``
       in ``make lp-mutants``, killed by bench run ring on the L2 read count
   * - R33, the x1 gate cannot drive a macro's clock pin
     - ``bpu_clock_gate`` uses ``ICGx1``, the flow keeps ``ICG*`` cells from
       repair, and the tree builder puts no buffer on a net with one sink.
       Into the macro's 25 fF clock pin the x1 gate gives about 187 ps of
       transition at TT, against the sign-off's 60 ps at a clock pin, and
       about 290 ps at SS, against the macro's maximum transition of
       0.227 ns, with about 139 ps of delay at SS.
     - high
     - The macros' gates are ``ICGx4_ASAP7_75t_L`` (about 43 ps at TT and
       48 ps of delay at SS), in a module of their own
       (``bpu_macro_clock_gate``), so that ``bpu_clock_gate`` and the earlier
       releases stay as they were. The gate's delay is taken from the clock
       tree above it.
     - the cell check of ``make lp-gate-scan`` (every macro gate ICGx4 or
       ICGx5 on exactly one macro clock pin) and its ICGx1 copy in ``make
       lp-gate-scan-case``, and the electrical and clocks checks of the four
       1.5 runs
   * - R34, the reads that the plan called wasted are used
     - Block B misses L1, its L2 grant comes at t+1 and a redirect cancels
       B. 1.4.1 still refills L1 with B at t+4, since ``refill_valid`` uses
       the capture's valid, so B later hits L1. Dropping that read and refill
       sends B through the L2 again, its entry comes 4 cycles later with
       ``source`` 1 instead of 0, and the workload's 40,139 cycles move.
       Dropping only the chip enable and keeping the grant writes an older
       row's entry into L1 as B's. All four counter banks' values go out
       with each queue entry and into the prediction of an L2 hit.
     - high
     - No read is removed, and the saving comes from idle cycles. Only an L1
       read whose lookup a redirect cancels could lose its chip enable, where
       the enable has slack, never its grant and with no cycle added.
       Release 1.5 keeps those reads too, since the saving from idle cycles
       is well inside the target.
     - the workload's cycle count and figures in ``make lp-bench-sim``,
       against 1.4.1's, and the ``bench_cycles`` goal of the four 1.5 runs
   * - R35, two planned mutants cannot be caught, and a reset force fails
       the edge check
     - A reset force raises a macro's clock at the first edge of a core
       reset in mid-traffic while an idle way's chip enable is 0, so a check
       that edges follow the chip enable fails in the reset runs on correct
       RTL. From the second reset edge on, the initialization sweep holds
       every chip enable high anyway. The planned mutant "reset force
       dropped" changes only that edge, and "test enable dropped" changes
       only how the macros are clocked in scan shift, which no chain
       observes while the bench holds ``scan_en`` at 0. No bench run can
       catch either.
     - medium
     - The macros' gates have no reset force, and the trailing edge covers
       the first reset edge. The mutants are an enable stuck at 1, stuck at
       0, a neighbour's enable and the trailing edge dropped. A netlist check
       traces each macro gate's test enable to ``scan_en`` and is seen to
       fail on broken copies.
     - ``make lp-mutants`` (all four killed), ``make lp-mutants-case`` (a
       comment-only patch survives), ``make lp-gate-scan-case`` (five broken
       copies, each found at its gate) and ``make lp-reset-check``
   * - R36, the plan had the enables' sources backwards, and its registered
       fallback could miss a read
     - The plan took the L2 ways' enables as registered and the L1 ways' as
       late. The L1 request is formed from flops (``lookup_req = p1_valid &
       room & cfg.predict``), while the L2 ways' chip enables include the
       training write's go, which depends on the grant and on the heads of the
       fill buffer and the update queue. A registered "not waiting" flag formed
       from the queue's free count is 0 in the first cycle after the queue
       frees, while the grant is 1 in that cycle, so the macros are not clocked
       and P2 compares an older row.
     - medium
     - Each gate is enabled by its own macro's chip enable, combinational
       from the arbiter's grant, and the enable is timed as a clock gating
       check at SS (+215 ps worst in the base after placement). A registered
       enable would have to be formed from next-state values, so that it is
       high whenever the chip enable is.
     - the gate's edge check in every run of ``make lp-bench-sim`` and of
       the sign-off's bench on the RTL, the edge check bound into the macro
       models (``tests/bench/macro_clock_check.sv``) in the project's own
       runs, ``lp_mutant_neighbour_enable`` (which only the bench and the
       bound check see), and the gating checks of the four 1.5 runs
