Spare cells, release 1.3
========================

Release 1.3 adds clusters of spare cells to the 1.2 layouts of both outlines
(*Trumpeter-BPU specification*, section Spare cells). This record keeps the
runs that decided how the spare stage works, the failed ones too, and the
sign-off of both 1.3 layouts. All runs use the 1.2 netlist
(``build/1ghz/synth``, 25,105 cells), the 1.0 GHz constraints and six threads,
and differ from 1.2 only by the spare stage of placement.

Judging the stage at placement
------------------------------

Every stage run below was judged on ``build/spares-OUTLINE/placed.odb`` with
the census (``flow/checks/spares.tcl``), which measures the reach from every
logic cell to the centre of its nearest cluster after detailed placement.
The figures are base / strip.

.. list-table::
   :header-rows: 1
   :widths: 6 44 14 36

   * - run
     - stage settings
     - clusters
     - result
   * - 1
     - logic bins within 19 um of a centre
     - none
     - stopped: logic in a bin with no site in reach
   * - 2
     - cells over macros left out of the cover
     - none
     - stopped at the same check
   * - 3
     - unreached bins allowed
     - none
     - stopped: a tie net made dont_touch before its pins
   * - 4
     - tie nets dont_touch once connected
     - none
     - stopped: starting utilization 50.86 / 57.03%
   * - 5
     - the placer's ``rebuffer*`` cells out of the netlist's area
     - 82 / 82
     - reach 42.0 / 45.5 um
   * - 6
     - each pin counted as a cell
     - 82 / 82
     - reach 25.6 / 28.9 um
   * - 7
     - cover 17 um, cells over macros moved to the macro's edge, sites moved up to 8 rows
     - 82 / 82
     - 56 / 105 cells unreached, most in the band over the L2 row
   * - 8
     - candidate grid up to the core's top edge, pins and cells over macros moved to the nearest point of a row
     - 82 / 82
     - base: 18 cells in the row cut over the L2 row unreached
   * - 9
     - cells in a macro's row cut moved too
     - 82 / 82
     - reach 26.4 / 28.8 um
   * - 10
     - cover 15 um
     - 84 / 82
     - reach 20.9 / 24.3 um
   * - 11
     - rows with no logic covered within 19 um
     - 101 / 89
     - reach 19.8 / 19.2 um

Runs 1 to 4 stopped inside the stage. Global placement leaves several hundred
cells over the macros, and their bins had no cluster site within reach
(run 1 at (53.5, 48.1) in the base, over counter bank 0). Leaving them out
moved the error to the band over the L2 row (run 2). A dont_touch net takes
no new pin, so the tie nets are marked once the cluster is connected (run 3).
The timing-driven placer adds its own buffers (3,271 ``rebuffer`` cells in the
1.2 base), which are no part of the netlist that the starting utilization
counts: with them in, the base started at 50.86% (run 4). Without them the
stage reads 49.95% and 56.03%, within 0.03 points of the floorplan's 49.92%
and 56.00%.

Run 5 was the first complete one, and the reach failed badly at the port
buffers (``output5381`` 42.0 um in the base, ``output4896`` 45.5 um in the
strip). Those buffers are placed beside their pins after the stage, so from
run 6 on each pin counts as a cell. The misses then moved to cells that
legalization pushed off the macros and out of the row cuts over the L2 row,
and to the strip's band over the L2 row (1.86 um high), which the candidate
grid never reached (runs 7 and 8). With those fixed, run 9 still missed
(``load_slew5567`` 26.4 um in the base, ``load_slew5082`` 28.8 um in the
strip, both at the northwest corner of the east region). These are
buffers that repair adds after the stage, in rows that held no logic at
global placement. Run 10 tightened the cover to 15 um and left the strip
only 0.7 um of margin at the same corner. Run 11 also covers every bin of
rows within 19 um, whether it holds logic or not, which gives the cover of
the rows that the plan asked for. That costs 17 clusters in the base and 7 in
the strip over run 10. No run reached the 2% area share with fewer clusters,
so the share never added any.

Placement and routing with and without spares
---------------------------------------------

The same netlist and flow with and without the stage (1.2 as released, and
run 11). Setup is the flow's own figure at SS, before sign-off.

==================================  ===============  ===============
figure                              base 1.2 / 1.3   strip 1.2 / 1.3
==================================  ===============  ===============
placed setup (ps)                   -11.6 / -12.2    +6.7 / +6.7
routed setup (ps)                   +96.2 / +67.2    +54.7 / +57.8
routed hold (ps)                    +10.1 / +10.1    +10.1 / +10.1
global route usage                  11.62 / 11.75%   13.94 / 14.02%
die area over 100% of tracks        1.0 / 1.1%       1.5 / 1.6%
wire length (um)                    564,372 /        582,748 /
                                    571,671          586,918
overflow after global route         0 / 0            0 / 0
==================================  ===============  ===============

The placed worst path is the same in both, ``u_scanner.waiting_count[2]``
(-11.6 and -12.2 ps in the base), and repair closes it as in 1.2. The
tightest global-route cells stay where they were in 1.2, in the south band
of the strip (118% at (107.2, 10.3) um, 119% in 1.2) and over the L2 row in
the base. The clusters in the channel between the L1 and L2 rows and in the
strip's south band sit among the densest logic (the picture
``doc/layout_spares_base.png``), and neither channel got a new hot spot.
Most of the extra clusters of run 11 stand in the empty rows of the east
region and the west band.

The routed layouts keep what 1.2 kept: ``make spares-kept-abstract`` finds
none of the die, the 567 pins of the four edges and the 40 M9 straps changed
against 1.2 in either outline. The four spare flops that repair upsized in
the base (``SDFHx2``) drive the next flop's scan input.

Census of the routed layouts
----------------------------

From ``make spares-census`` on both 1.3 layouts:

==============================================  ===========  ===========
figure                                          base         strip
==============================================  ===========  ===========
clusters, of which with a ``ring_clk`` flop     101, 3       89, 3
spare cells                                     1,212        1,068
spare area                                      132.6 um2    116.8 um2
share of the netlist's cell area (5,313.4 um2)  2.50%        2.20%
starting utilization without / with spares      49.92 /      56.00 /
                                                50.22%       56.30%
routed utilization without / with spares        52.24 /      58.74 /
                                                52.54%       59.03%
reach (farthest logic cell)                     21.9 um      19.2 um
==============================================  ===========  ===========

The strip's routed utilization with its spares, 59.03%, is over the
routed check's 59.00%, and 58.74% without them (design review R24). The
census fails on ``tests/cases/broken_spares.tcl`` (35 east clusters
removed: reach 114.4 um; two ring flops on ``clk``: one left; a NAND input
on the tie-low; an XOR without dont_touch), each as a separate miss.

Sign-off
--------

The first sign-off runs of both 1.3 layouts (``signoff run
signoff/trumpeter_bpu-spares.toml``, without ``--record``, on commit ef12573's
layouts, the same that the layout record holds) passed every check but one::

    SIGNOFF FAIL trumpeter_bpu-spares-base (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL trumpeter_bpu-spares-strip (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` fails on any first run, since ``runs/signoff.csv`` has no row of
the new run names until a run with ``--record``, which ``make signoff`` gives.
The spare cells passed the sign-off's structure check (unconnected outputs
and tied inputs need no entry), and both equivalence checks with the spare
flops compared under ``scan_en = 0``. The figures, against 1.2:

===================================  ==================  ==================
figure                               base 1.2 / 1.3      strip 1.2 / 1.3
===================================  ==================  ==================
setup, func, SS (ps)                 +101.4 / +65.0      +52.0 / +65.5
hold, FF, worst of both modes (ps)   +9.6 / +7.5         +9.7 / +8.7
hold, func, SS (ps)                  +27.2 / +21.3       +25.6 / +22.4
setup, shift, SS (ps)                +175.2 / +270.1     +268.1 / +251.5
cells (sign-off count)               37,871 / 39,270     39,033 / 39,750
cell area (um2)                      6,327.8 / 6,476.6   6,432.6 / 6,512.9
power at the workload, TT (mW)       86.7 / 87.1         87.3 / 87.6
drop, VDD (%)                        1.70 / 1.70         1.57 / 1.57
drop, VSS (%)                        1.60 / 1.60         2.26 / 2.26
===================================  ==================  ==================

The worst paths of 1.3::

    setup/func/SS  0.065049 ns, be_train_valid to u_update.record[17]$_DFFE_PP_/D            (base)
    hold/shift/FF  0.007486 ns, scan_in[1] to spare_c086_flop/SI                              (base)
    hold/func/FF   0.008777 ns, u_lookup.u_ras.g_entry[3].stored[11]$_DFF_P_/QN to u_lookup.u_ras.g_entry[6].stored[21]$_DFF_P_/SI (base)
    setup/func/SS  0.065505 ns, be_train_valid to u_update.record[71]$_DFFE_PP_/D            (strip)
    hold/func/FF   0.008692 ns, u_ftq.g_entry[2].entry[75]$_DFF_P_/QN to u_ftq.g_entry[18].entry[74]$_DFF_P_/SI (strip)

The base lost 36 ps of setup against 1.2 and the strip gained 13 ps. In both
the worst end is now the training record's load from ``be_train_valid``, a
south port, where 1.2 had the redirect register. Repair places the tree of
that enable afresh in every implementation, and it still closes with 65 ps.
The worst hold of the base is now a spare flop, the first of chain 1, whose
scan input comes straight from its pin: 7.5 ps at FF over the 8 ps
uncertainty, 2.1 ps less than 1.2's worst. The flow repairs hold to 10 ps in
its own timing, and sign-off reads 2 to 3 ps less, as in 1.2. We did not
change the hold margin for it (grade run 2 showed what a larger margin costs
in the strip).

Timing and Vt mix of the 1.3 layouts
------------------------------------

Two figures of 1.3 moved against 1.2 by more than the spare stage explains.
The strip's SLVT cells rose from 647 (1.7%) to 1,752 (4.5% of its 38,682
cells without spares), and the base's worst setup in the sign-off above fell
from +101.4 to +65.0 ps at a new worst end, ``be_train_valid`` to
``u_update.record[17]``, while the strip's rose from +52.0 to +65.5 ps. We traced both in the saved
layouts and built nothing again. ``build/1ghz-OUTLINE`` holds 1.2 and
``build/spares-OUTLINE`` holds 1.3, and the netlists and DEFs of all four
equal the layout record of commit 37b65c1 (``runs/layouts.sha256``). Cells
were counted in each stage's netlist (``placed.v``, ``cts.v``, ``route.v``,
``final.v``) and database, and paths were timed with the layout tool on one
thread as ``flow/report.tcl`` times them (``final.odb`` with its
``final.spef``, ``constraints/1ghz/func.sdc``, SS for setup and FF for
hold). The scripts that made these counts are not kept in the repository.

Where the SLVT cells come from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SLVT cells in the netlist after each stage:

============================  ================  ================
stage                         base 1.2 / 1.3    strip 1.2 / 1.3
============================  ================  ================
synthesis                     406 / 406         406 / 406
placement                     1,851 / 1,851     2,061 / 2,061
clock tree                    120 / 78          96 / 70
route                         684 / 598         647 / 1,752
final (after the ECO round)   684 / 598         647 / 1,752
============================  ================  ================

The clock-tree stage turns nearly all of placement's SLVT cells back to LVT,
and the repair on global routes in the route stage makes the final mix. In
the strip that repair counted 1,024 Vt changes, against 683 in 1.2
(``route.log``). The 1,105 extra SLVT cells are 566 synthesized gates, 499
buffers of the placer and the repair (``rebuffer*``), 26 ``remap*`` cells and
14 hold and slew buffers. We counted each with the module whose flops or
macro pins its fan-out cone reaches most often, and by region of the strip:

==========================================  =====  =====
logic that the SLVT cells feed (strip)      1.2    1.3
==========================================  =====  =====
prefetch scanner (``u_scanner``)            69     465
lookup (``u_lookup``)                       313    484
SRAM arbiter (``u_arbiter``)                60     219
inputs of the macros (L1, L2, counters)     57     207
L2 lookup (``u_l2_lookup``)                 91     186
queue (``u_ftq``)                           19     134
others                                      38     57
==========================================  =====  =====

==========================================  =====  =====
region of the strip                         1.2    1.3
==========================================  =====  =====
between the macro rows                      204    597
L1 row channels                             231    426
east region                                 68     325
L2 row channels                             78     230
south band                                  63     151
west and north bands                        3      23
==========================================  =====  =====

The scanner's 465 lie mostly between the macro rows (221) and in the east
region (138). They drive the compare of the missed line against the 32 lines
of the recent-request filter, which stand in the west half of the die, and
the accept into the four waiting places. The queue's stand in the east
region.

The clusters did not cause them locally. Of the 1,752 SLVT cells, 211
(12.0%) lie within 2.16 um of a cluster's cells, the same share as all cells
of the strip (12.0%), and 83 of 1.2's 647 (12.8%) stood in the same places.
Nor did the clusters push cells apart. After placement, 26,811 of the
28,040 synthesized cells and placer buffers of the strip stand exactly where
they stood in 1.2, and 134 moved by more than 0.5 um, the farthest by
1.35 um (base: 27,003 of 28,264, 180, 2.86 um). The Vt changes are not
upsizes on paths that the clusters lengthened.

Why the route stage had more to repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock-tree stage ends with setup and hold repair in shift (*Back end of
the base outline*, section Shift mode in the flow). In shift the clocks run
at 10 ns and ``scan_en`` is held at 1, so the functional paths into the D
pins have nanoseconds of slack there or are not timed at all, and that pass
resizes and buffers the functional logic freely. We timed the saved
clock-tree databases (``cts.odb``) in function at SS, once on placement
estimates as the stage's own repair saw them, and once on global routes made
in memory, as the route stage's repair sees them (nothing was written). The
global-route figures match the first row of the repair in ``route.log`` to
within 0.01 ps:

=============================================  ================  ================
functional setup at SS                         base 1.2 / 1.3    strip 1.2 / 1.3
=============================================  ================  ================
after the stage's functional pass              +11.4 / +23.9 ps  +16.2 / +10.8 ps
(``cts_timing.txt``)
saved database, placement estimates            -148.2 / -294.2   -501.3 / -586.3
total negative slack (ns)                      -36.8 / -72.8     -111.9 / -185.0
saved database, global routes (``route.log``)  -182.9 / -316.8   -566.7 / -657.0
total negative slack (ns), failing ends        -49.6 / -86.4,    -135.6 / -226.4,
                                               612 / 786         861 / 1,084
Vt changes of the route stage's repair         457 / 430         683 / 1,024
=============================================  ================  ================

So in both releases the shift pass undoes much of the functional repair, and
the route stage redoes it. In the 1.3 strip it undid more, in two cones.
Before the route stage's repair, on global routes (failing ends, total
negative slack, worst end):

=====================================  =========================  =========================
ends                                   strip 1.2                  strip 1.3
=====================================  =========================  =========================
scanner's waiting places (168 flops)   168, -8.2 ns, -68.4 ps     168, -73.1 ns, -462.2 ps
inputs of L2 ways 0 and 1              47, -9.1 ns, -480.2 ps     186, -56.2 ns, -657.0 ps
inputs of the L1 row's macros          220, -44.9 ns, -566.7 ps   161, -16.5 ns, -295.6 ps
all other ends                         427, -73.4 ns, -511.0 ps   568, -80.6 ns, -441.8 ps
=====================================  =========================  =========================

Our global routes come before the stage's electrical repair, which resized
11 and 14 cells and added 9 and 14 buffers, so the totals differ from the
log's by one end.

The worst waiting place of 1.3 shows the mechanism.
``u_scanner.missed_line[23]`` drives a local gate, the scan input of
``u_l2_lookup.c_context[38]`` and a 140 um branch to the filter compare in
the west. The shift pass, which times only the scan connection, put that
branch behind six ``HB1xp67`` delay cells (``rebuffer12458`` to
``rebuffer12463``), and on global routes the path to
``u_scanner.waiting_line[3][4]`` missed by 462.2 ps. The route stage made the
six cells ``BUFx3`` SLVT. In 1.2 the same branch of the filter compare kept
the placer's ``INVx3``, ``INVx1`` and ``BUFx4``, and the worst waiting place
missed by 68.4 ps. The worst end on the inputs of L2 way 0 is alike. Its
path from the arbiter's ``init_busy`` flop runs through eleven ``HB1xp67``
cells in 1.3, where 1.2 has inverters.

The spares change what the shift pass sees. The spare flops join the chains,
which are stitched by location, so the core chains grow from 505 or 506 to
509 or 510 flops, and 1,059 flops of the strip (627 of the base) get another
scan predecessor. The shift pass then buffered other nets, 319 in the strip
against 187 in 1.2 (``cts.log``). With the spare flops as sinks the clock tree
also differs. Its mean arrival at the flops, the reference of the port
budgets, is 296.9 ps in the 1.3 strip against 272.2 ps in 1.2 (SS,
``final_worst_func.txt``).

The new worst path of the base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the routed 1.3 base (``build/spares-base/final_worst_func.txt``)::

                        600.0  862.0 v input external delay
     1    0.5    8.5    1.3  863.2 v be_train_valid (in)
     1    1.1   19.0   26.5  889.7 v input5224/Y (HB1xp67_ASAP7_75t_L)
     5   14.0   28.0   31.5  921.2 v _35508_/Y (AND2x6_ASAP7_75t_SL)
     2    8.0   24.6   22.1  943.3 ^ rebuffer1510/Y (INVx6_ASAP7_75t_L)
    45   24.7   45.0   22.5  965.8 v rebuffer1511/Y (INVx6_ASAP7_75t_L)
     1    0.4   14.8   53.4 1019.2 v _35587_/Y (AO32x1_ASAP7_75t_L)
     1    0.5   11.7   23.8 1043.0 v hold7034/Y (HB1xp67_ASAP7_75t_L)
     1    0.5   12.5   23.4 1066.5 v hold15380/Y (HB1xp67_ASAP7_75t_L)
     1    0.6   17.8   39.7 1106.1 v hold13761/Y (HB2xp67_ASAP7_75t_L)
                              67.2   slack (MET)

``be_train_valid`` enters at the south edge (x = 143 um), and the load
enable of the training record runs through an AND and an inverter tree to
the record's 91 flops along the bottom rows (x = 99 to 142 um, y = 2.3 to
4.7 um). The D input of 90 of them comes from an AO32 mux of the enable,
the record field and the flop's own output. The same end in the 1.2 base,
timed the same way (the flow's report lists only the five worst ends of each
group), against 1.3:

==================================  ======================  ======================
part of the path (SS)               1.2 base (ps)           1.3 base (ps)
==================================  ======================  ======================
port reference (mean clock)         280.1                   262.0
port and ``input5224``              19.1 (``BUFx3``, SLVT)  27.7 (``HB1xp67``)
``_35508_`` (``AND2x6``, SLVT)      28.3                    31.5
enable inverters                    35.9 (one ``INVx4``,    44.6 (two ``INVx6``,
                                    SLVT)                   LVT)
enable mux ``_35587_``              46.6                    53.4
delay cells after the mux           44.3 (two)              87.0 (three)
capture clock at the flop           227.7                   225.4
setup time                          23.1                    17.0
slack                               +115.3                  +67.2
==================================  ======================  ======================

The sign-off timer gives the 1.3 path 2.2 ps less (+65.0 ps). The cells and
wires are those of 1.2. None of the record's flops moved at placement, the
cells of this path that 1.2 also has lie within 0.9 um of their 1.2 places,
the two nets of the enable tree that reach the record are 50.3 and 49.3 um
long (53.1 and 49.9 um in 1.2), and the nearest cluster is 10.7 um from
``u_update.record[17]``. The path is 70 ps slower in three places: 42.7 ps
in the delay cells after the mux, 20.5 ps in the port buffer and the enable
tree, which the route stage's repair sized only as far as its target on
global routes needed, and 6.8 ps in the mux. The earlier port reference gives
18.1 ps back.

The delay cells come from hold repair of the record field's inputs
(``be_train_data``, input delay 0). In 1.2 it padded both sides of the mux,
91 delay cells on the data side and 156 after the mux, and in 1.3 it put 218
after the mux and 17 on the data side. Only the cells after the mux lie on
the enable's path. At ``u_update.record[17]`` at FF the padding is the same
in both (38.5 ps, of which 18.4 ps on the data side, against 37.7 ps), but
all of 1.3's sits after the mux. The hold need itself grew a little with the
new clock tree. At FF the record flop's clock stands 25.6 ps after the port
reference in 1.3 (159.7 against 134.1 ps) and 19.4 ps in 1.2 (162.0 against
142.6 ps). The spares reach this path only through that tree, which has
the spare flops among its sinks, and through the repairs that follow it.
They moved none of its cells.

Left open
~~~~~~~~~

We ran no stage again. That the spare flops in the chains set off the larger
shift-pass damage in the strip rests on the saved databases, not on a run of
1.3 without them. Nor did we find why the hold repair chose the shared side
of the record's muxes in the 1.3 base. The shift pass's damage to functional
timing is in the 1.2 layouts as well (the earlier ones were not checked). The
route stage repairs it every time, but it makes the Vt mix and the worst
ends depend on the scan order, and a flow that repairs shift without
resizing functional logic would avoid it. At FF ``u_update.record[17]``
keeps 23.1 ps of hold in 1.3 (28.9 ps in 1.2), 13 ps over the repair's
margin, so one of its three delay cells is not needed on the final
extraction. Release 1.4 keeps the 1.3 cells and so keeps this path.
