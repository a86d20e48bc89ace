The 1.0 GHz grade
=================

Release 1.2 closes the function of release 1.1 at 1.0 GHz in both outlines
(*Trumpeter-BPU specification*, section Speed grade 1.0 GHz). This record
keeps the runs that decided how it was built.

The 1.1 layouts at 1,000 ps
---------------------------

Before changing anything we timed both routed 1.1 layouts with the grade's
constraints, at SS, TT and FF in both modes (``make grade-survey``, which
runs ``flow/grade/survey.tcl`` on ``build/eco1-OUTLINE/final.odb`` and lists
every failing end with its start and slack). The failing ends by class:

==========================================  ==========================  ==========
class                                       base                        strip
==========================================  ==========================  ==========
fetch ports (east)                          none                        none
back end ports (south)                      4 at SS, worst -2.8 ps      none
L2 ports (west)                             none                        none
ring and scan ports (north)                 none                        none
P2 loop (L1 macros to the lookup address)   none                        none
P1 and the macro inputs                     none                        none
crossings between ``clk`` and ``ring_clk``  none                        none
resets in shift (1,000 ps bound)            3 at SS, worst -28.5 ps     none
hold, both modes, SS, TT and FF             none                        none
==========================================  ==========================  ==========

The base's back end ends are all ``be_redirect_valid`` as the load enable of
the redirect register::

    func ss max -2.8 be_redirect_valid u_lookup.redirect[57]$_DFFE_PP_/D
    func ss max -1.5 be_redirect_valid u_lookup.redirect[54]$_DFFE_PP_/D
    func ss max -1.2 be_redirect_valid u_lookup.redirect[50]$_DFFE_PP_/D
    func ss max -0.9 be_redirect_valid u_lookup.redirect[58]$_DFFE_PP_/D

and its shift ends run from ``rst_n`` through the test mux into the reset
tree::

    shift ss max -28.5 rst_n u_pf_filter.g_entry[25].u_gate.u_icg/ENA
    shift ss max -10.2 rst_n u_scanner.sequence_number[3]$_SDFFE_PP0P_/D
    shift ss max -0.0 rst_n u_pf_filter.g_entry[30].u_gate.u_icg/ENA

The strip had no failing end at all. So the grade had two things to fix first: the redirect register's enable
tree in the base and the reset tree's reach in shift, both matters of
placement and repair at the new period rather than of the RTL.

Resets in shift
~~~~~~~~~~~~~~~

The design review's fix for R21 was to time the resets in shift as tester
inputs on the 10 ns clock with the 4 ns port budget, so that the 1,000 ps
bound would cover the functional crossings alone. We tried that first, on the
same 1.1 layouts. The ring reset also reaches ``u_config_sync``'s
synchronizer of the ring reset, which is clocked by ``clk``, so that path is
a crossing from ``ring_clk`` and keeps the 1,000 ps bound. With 4 ns of input
delay it cannot fit::

    shift ss max -3277.7 ring_rst_n u_config_sync.u_ring_reset_sync.stage1$_DFF_P_/D
    shift ss min -30.0 rst_n u_core_reset.stage2$_DFF_PN0_/RESETN

and the removal checks at the reset synchronizers, which the hold cut of the
asynchronous inputs no longer covered, failed by up to 30 ps. We took the
review's second fix instead: in shift the resets stay asynchronous, with no
input delay and the 1,000 ps bound, and the implementation makes the paths
fit. ``constraints/1ghz/shift.sdc`` says so.

Synthesis and floorplan
-----------------------

Synthesis of the patched RTL with the grade's constraints gave 25,121 cells
by its own report (25,105 by the sign-off's count), 527 fewer than at
1,111 ps, and a scan-inserted area of 5,313.4 um2. The
floorplans of the kept die start at 49.92% (base) and 56.00% (strip), inside
the floorplan check's half point (R22). So the grade needs no synthesis
setting of its own, and the macros, pins and M9 pairs that the floorplan and
grid scripts compute from the kept die come out as in 1.1. The kept-abstract
check found 0 differences among 567 pins and 40 M9 straps in each outline.

Implementation runs
-------------------

Each run took the 1.0 flow from floorplan to GDS in both outlines, side by
side, in about six minutes. The figures are the router's own reports at SS
(setup) and FF (hold) on the final extraction:

=====  ============================  =================  =================  ====================================
run    change                        base setup, hold   strip setup, hold  outcome
=====  ============================  =================  =================  ====================================
1      1.0 flow at 1,000 ps          +96.2, +10.1 ps    +54.7, +10.1 ps    base sign-off 28 passed (record
                                                                           missing only), strip failed
                                                                           electrical: scan enable slew
2      hold margin 20 ps in every    +63.6, +20.1 ps    +60.7, +20.1 ps    dropped: base setup -32.6 ps, strip
       repair                                                              routed utilization 59.28%, over the
                                                                           routed target check's 59%
3      run 1 with the routed scan    +96.2, +10.1 ps    +54.7, +10.1 ps    no slew violator left
       enable repair
=====  ============================  =================  =================  ====================================

Setup of run 1 by stage (SS, the router's timer):

=========  ========  ========  ========  ========
outline    placed    clock     global    routed
                     tree      route
=========  ========  ========  ========  ========
base       -11.6     +11.4     +96.2     +96.2
strip      +6.7      +16.2     +54.7     +54.7
=========  ========  ========  ========  ========

The placed figure is on estimated wires and ideal clocks, before any timing
repair. The base misses there on the redirect enable, and the repair after
the tree and the repair on the global routes bring it to +96.2 ps. On the 1.1
layout the same enable missed by 2.8 ps at 1,000 ps because it had been
repaired against 1,111 ps. Repaired against 1,000 ps it needs no placement
constraint, so the redirect register keeps the placement that the flow gives
it.

Scan enable slew
~~~~~~~~~~~~~~~~

The first sign-off of the strip failed one check::

    FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 27 pins over; worst load_slew13244/A 0.3554 ns (at most 0.32),
        u_l2_lookup.resume_address[13]$_DFF_P_/SE 0.3553 ns (at most 0.32)

The 27 pins hang on one net of the scan enable's tree, driven by a repair
buffer (``BUFx2``) with 26 loads and 24.6 fF of wire. The flow's own timer
reported no slew violator at all, until the case analysis on ``scan_en`` was
lifted, and then exactly these 27 (-44.8 ps at worst). The timer gives no
slew to a net that case analysis holds constant, so no repair of the flow
ever saw this tree, and placement's ``repair_design -case_ports`` had sized
it only on estimated wires. Run 3 repairs the tree once more on the routed
wires, with the case lifted (``flow/grade/1ghz.tcl``). That added one buffer
in the strip and none in the base, and afterwards neither layout has a
violator with the case lifted.

Hold margin
~~~~~~~~~~~

The FF hold margin of 1.0 and 1.1 is about 9 ps. Run 2 repaired hold to 20
ps to widen it. It cost the base 32.6 ps of setup and took the strip to
59.28% routed utilization, over our routed check's bound of three points
above the start, so we kept the flow's 10 ps. The sign-off's margin at FF is
that of 1.1.

Sign-off of run 3
-----------------

Both grade runs passed, side by side, with their own checks
(``make grade-signoff-run-base grade-signoff-run-strip -j 2`` on the tree of
commit f819211; figures in ``runs/signoff.csv``)::

    SIGNOFF PASS trumpeter_bpu-1ghz-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-1ghz-strip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ==============================  ==============================
figure                          base                            strip
==============================  ==============================  ==============================
setup, func, SS                 +101.4 ps,                      +52.0 ps,
                                ``be_redirect_valid`` to        ``be_redirect_valid`` to
                                ``u_lookup.redirect[60]``       ``u_lookup.redirect[58]``
hold, FF                        +9.6 ps, ``u_pf_filter``        +9.7 ps, ``u_ftq`` entry 23 to
                                entry 2 to entry 3 (``SI``)     entry 21 (``SI``)
shift, SS (1,000 ps bound)      +175.2 ps, ``rst_n`` to         +268.1 ps, ``rst_n`` to
                                ``u_lookup.u_ras.pointer[1]``   ``u_scanner.ahead[2]``
clock latency, skew (SS)        263.1 ps, 32.7 ps               255.1 ps, 22.0 ps
port register skew (SS)         12.6 ps (limit 30)              10.0 ps (limit 30)
clock slew (TT)                 28.2 ps (limit 60)              28.6 ps (limit 60)
SLVT cells                      684 of 37,871 (1.8%)            647 of 39,033 (1.7%)
standard-cell area              6,327.8 um2                     6,432.6 um2
static drop VDD / VSS           1.70% / 1.60%                   1.57% / 2.26%
power at the workload (TT)      86.7 mW                         87.3 mW
==============================  ==============================  ==============================

The worst setup path of both outlines is the redirect register's enable, the
path that the review named, with 101.4 and 52.0 ps to spare. The worst hold
paths are scan connections between neighbouring flops, as in 1.0 and 1.1.
The strip's worst rail rose from 2.03% to 2.26% with the scaled macro power,
at the VSS via stack of L1 BTB way 3, as the plan expected, and stays under
the 2.5% limit without a change to the grid. The SLVT cells lie mostly in the
channel between the L1 pairs, on the P2 loop into the lookup address flops
(``doc/layout_1ghz_strip.png``).

Not done
--------

The grade took none of the plan's placement measures (a compact redirect
register at the south edge, useful skew, a strengthened grid at the macro via
stacks), because the paths did not ask for them. The FF hold margin stays at
about 9.6 ps. The drop figures hold for the integration notes' bump plan only.
