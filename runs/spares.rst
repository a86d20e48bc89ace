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
