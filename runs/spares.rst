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

===  ==========================================  ==========  ============================
run  stage settings                              clusters    result
===  ==========================================  ==========  ============================
1    logic bins within 19 um of a centre          none        stopped: logic in a bin
                                                             with no site in reach
2    cells over macros left out of the cover      none        stopped at the same check
3    unreached bins allowed                       none        stopped: a tie net made
                                                             dont_touch before its pins
4    tie nets dont_touch once connected           none        stopped: starting
                                                             utilization 50.86 / 57.03%
5    the placer's ``rebuffer*`` cells out of      82 / 82     reach 42.0 / 45.5 um
     the netlist's area
6    each pin counted as a cell                   82 / 82     reach 25.6 / 28.9 um
7    cover 17 um, cells over macros moved to      82 / 82     56 / 105 cells unreached,
     the macro's edge, sites moved up to 8 rows              most in the band over the
                                                             L2 row
8    candidate grid up to the core's top edge,    82 / 82     base: 18 cells in the row
     pins and cells over macros moved to the                 cut over the L2 row
     nearest point of a row                                  unreached
9    cells in a macro's row cut moved too         82 / 82     reach 26.4 / 28.8 um
10   cover 15 um                                  84 / 82     reach 20.9 / 24.3 um
11   rows with no logic covered within 19 um      101 / 89    reach 19.8 / 19.2 um
===  ==========================================  ==========  ============================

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

SIGNOFF_RESULTS
