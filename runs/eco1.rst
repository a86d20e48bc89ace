Late change 1 as an ECO
=======================

Late change 1 adds ``CONTROL.l2_disable``. We made it as an ECO on the routed
1.0 layout of each outline (*Trumpeter-BPU specification*, section Late
change 1). This record keeps the runs that decided how.

The patch
---------

Synthesis of the patched RTL with the frozen script gave 25,648 cells against
the 1.0 netlist's 25,214, five more flops, and different cells almost
everywhere, since the optimizer restructures the whole design. A comparison
of the two netlists by structure would have called most of the block
changed. ``flow/eco_patch.py`` compares them by function instead: both are
simulated on the same random words at every register, macro and clock-gate
output and every input, which keep their names through the flow.

The first version used 2,048 patterns and found 26 changed ends: the five new
registers (with their clock pins), the eight captured valid bits of the L2 and
the eight L2 macros' ``ce_in``. It missed ``u_ring_node.ring_out[2]``, the
read-back of the new bit. That input differs only when a read frame of
``CONTROL`` meets the new register at 1, about one pattern in 2,000, and no
pattern hit it. The routed netlist would have read the bit as 0 and the
sign-off's equivalence check would have failed. An end whose new cone reads a
new register now counts as changed whatever the patterns show, and a net that
a new register reaches is never matched to an existing one. With that rule
and 8,192 patterns the patch has 27 changed ends, 50 cells added and 24
removed, on both outlines.

The first routing
-----------------

The edits, placement and incremental routing took 15 s a run. Before the
repair round, hold missed at FF on the new flops' scan inputs, which hang on a
neighbouring chain flop's output over a short wire::

    base   Startpoint: u_l2_lookup.g_capture[4].stored[53]$_DFF_P_
           Endpoint:   u_l2_lookup.b_disable$_DFF_P_          -9.6 ps
    strip  Startpoint: u_l2_lookup.a_context[17]$_DFFE_PP_
           Endpoint:   u_config_sync.cfg[11]$_SDFFE_PP0P_    -17.3 ps

The repair round put 5 hold buffers into the base and 2 into the strip, after
which no end missed. The chain table first came out wrong. In the base the
search for the next chain flop followed a functional inverter (chain 0 read 8
flops), and in the strip it stopped at the inverter pairs that repair had put
on the chains (chain 0 read 0 flops), while the scan shift simulation saw full
chains. The search now follows buffers and inverters from a flop's output to
the one scan input that it feeds.

The trial sign-off
------------------

A full sign-off of the base ECO, before the bench patch existed, ran 17.5
minutes::

    PASS  equiv        6 of 6 items passed, 230 s
    PASS  rtl          6 of 6 items passed, 260 s
    FAIL  frozen       6 of 7 items passed, 270 s
            fail listed: 50 frozen.except names that match no change: eco1_cell_1, ...
            note: placement: frozen.except allows 24 changes
            note: clock_tree: frozen.except allows 5 changes
    FAIL  bench        15 of 16 items passed, 112 s
            fail run/test=ring: BENCH FAIL ring cycle 939: ring read returned 07, the register holds 03

Equivalence, timing (+110.6 ps setup at SS, +9.7 ps hold at FF), DRC, LVS,
the grid and its drop passed. The frozen check counts a removed start cell
against placement and a new flop against the clock tree, but an added cell
against neither, so it failed the 45 added logic cells and 5 hold buffers
that we had listed. The except list now names the removed cells and the new
flops only, and the added cells stand in its comments. The ring run of the
1.0 bench writes random values to ``CONTROL`` and expected bit 2 to read 0,
which the patched bench corrects.

The strip's first sign-off
--------------------------

A full sign-off of the strip ECO failed one item::

    FAIL  clocks       14 of 16 items passed, 443 s
            fail slew/func/TT: 63.506 ps (at most 60), u_config_sync.cfg[11]$_SDFFE_PP0P_/CLK; 3 of 9716 pins over

The patch had hung the three new core flops on one leaf, chosen near the
middle of their neighbours, and the placement then put them away from that
leaf's buffer. The ECO script now moves each new flop, once it has its legal
place, to the leaf of the same clock net whose buffer is nearest, one new
flop to a leaf and never a leaf behind a clock gate (a first try without that
rule picked two gated leaves, which would have changed the function). The
clocks item then passed on both outlines (``--only clocks,frozen``).

The passing runs
----------------

With the bench patch in (it also checks the L2 macros' enables through the
patched macro model, which the ECO configuration takes from the patched
copy), both ECO outlines passed on the tree of commit ce75263::

    SIGNOFF PASS trumpeter_bpu-eco1-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-eco1-strip: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====================================  ====================  ====================
figure                                 base                  strip
=====================================  ====================  ====================
cells added / removed / resized        56 / 24 / 0           50 / 24 / 0
start cells moved                      0                     0
nets rerouted                          238                   239
frozen items (ports, pins, pin order,  0 changes each        0 changes each
outline, placement, clock tree)
setup at SS, func                      +110.8 ps (1.0:       +132.4 ps (1.0:
                                       +111.4)               +132.5)
hold at FF                             +9.7 ps (1.0: +9.7)   +9.2 ps (1.0: +9.2)
scan shift at SS                       +103.9 ps (1.0:       +387.4 ps (1.0:
                                       +106.3)               +388.5)
IR drop VDD / VSS                      1.52% / 1.43%         1.41% / 2.03%
=====================================  ====================  ====================

The worst setup paths are those of 1.0 (base ``be_redirect_valid`` to
``u_lookup.redirect[57]``, strip ``u_lookup.lookup_address[5]`` to
``[45]``), and so are the worst hold paths at FF (base
``u_lookup.u_ras.g_entry[1].stored[29]`` to ``g_entry[4].stored[42]/SI``,
strip ``u_pf_filter.g_entry[20].entry_line[21]`` to
``g_entry[19].entry_line[21]/SI``). The ECO's own cells are on none of them.

In the base, the worst scan shift path is the 1.0 one too (``rst_n`` to the
enable of ``u_pf_filter.g_entry[25]``'s clock gate), with 2.4 ps less slack.
Most of it comes from the new enable of L2 way 7. The patch replaces the
driver of that macro's ``ce_in`` (``_29298_``) by ``eco1_cell_37``, which is
placed 17.5 um lower, beside the reset tree. Its output ``eco1_net_37`` leaves
on M6 on the track next to ``_14940_``, the reset net from
``u_core_reset.u_test_mux`` to ``rebuffer4290``, and runs beside it for
6.9 um, where that track was empty in 1.0. ``_14940_`` keeps its route and
its one sink but gains 0.8 fF of coupling, which slows the mux and the buffer
after it by 1.75 ps. The other 0.64 ps is on the launch side. The three new
core flops (9,601 registers on ``clk`` against 9,598) move the mean clock
arrival at SS by 0.08 ps. The budget of ``rst_n`` then counts from another
register (``u_l2_lookup.g_capture[5].stored[51]`` in 1.0,
``u_ftq.g_entry[8].entry[44]`` in 1.1), whose clock arrives later. The
capture side does not move, because the bound ignores clock latency. The
figures below are from OpenROAD's timer on the routed DEFs of 1.0 and 1.1,
SS, shift constraints, with the via resistance and the flop library that the
sign-off uses (times in ps):

====================================  ========  ========  ========
stage                                 1.0       1.1       change
====================================  ========  ========  ========
input delay of ``rst_n``              316.01    316.65    +0.64
load of ``u_core_reset.u_test_mux``   5.58 fF   6.13 fF   +0.55 fF
slew at ``u_core_reset.u_test_mux``   30.85     32.90     +2.05
``u_core_reset.u_test_mux``           34.27     35.20     +0.93
wire to ``rebuffer4290``              2.62      2.93      +0.31
``rebuffer4290``                      25.16     25.67     +0.51
the other stages                                          -0.01
arrival at the enable                 957.56    959.94    +2.38
slack                                 +106.30   +103.92   -2.38
====================================  ========  ========  ========

These slacks are the sign-off's. Without the via resistance and with the
kit's own flop library, the same timer gives +135.92 ps and +133.98 ps. The
mux stage then grows by 1.74 ps and the input delay by 0.24 ps. That library
leaves 1,593 registers on ``clk`` for the mean instead of 9,598, and other
reference registers are picked. The coupling on ``_14940_`` is the
same in every setup we ran, while the launch-side share depends on which
register lies nearest the mean. We did not try a route of ``eco1_net_37`` off
that track.
