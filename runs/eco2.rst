Late change 2 in the metal layers
=================================

Late change 2 adds ``CONTROL.filter_disable``. We made it in the metal and
via layers of each outline's 1.3 database, with its spare cells
(*Trumpeter-BPU specification*, section Late change 2). This record keeps the
runs that decided how.

The patch
---------

``flow/eco2_patch.py`` found the cut by simulation of each 1.3 netlist
against the RTL's functions. Both 1.3 layouts were built from one
synthesized netlist, so the patch came out alike in the two, apart from the
names that the layout flow gave and one gate more between the terms and the
strip's cut. From ``build/eco2-base/patch.log``::

    filter terms: 9 nets leave the filter's logic (3226 nets)
    cut: _24784_ (driven by _40095_, OR5x1_ASAP7_75t_SL), 4 gates from the terms, other inputs _23865_, _23893_, _24309_, _24780_
    simulation: 3935 of 8192 patterns hit the filter; the cut equals other | hit in all
    other terms: 3 gates
    core copy to the cut: 59.8 um
    spares taken: 17 (cap 20)
    simulation: every patched net equals its RTL function
    edits: 14 gates, 3 flops, 2 moved loads, 42 changed nets

=======================================  ===============  ===============
figure                                   base             strip
=======================================  ===============  ===============
filter terms                             9                9
cut, gates from the terms                ``_24784_``, 4   ``net12607``, 5
gates for ``other``                      3                3
core copy's wire to the cut              59.8 um          131.4 um
spares taken (gates, flops)              17 (14, 3)       18 (15, 3)
loads moved                              2                2
touched nets                             42               43
nets that lose their wires               12               12
=======================================  ===============  ===============

The strip's extra gate is the buffer of the core copy's QN, which the patch
adds above 60 um of wire. Every cell of both layouts keeps its master, place
and orientation (``eco2: ... cells unchanged`` in ``edit.log``: 139,501 in
the base, 124,161 in the strip).

Routing of the base
-------------------

The touched nets are routed in a scratch copy of the edited layout, in
which every other net is made special and its wiring copied into special
shapes, which the router only avoids. Their routes are then spliced into the
edited DEF. In the first version every touched net lost its wires, and the
router was given the trial top layer as its own top.

Top M5 left one short on M3 at an AO22's pins after three calls. M6 and M7
routed clean, and M6 (643 um of new wire) was kept. The frozen check of the
base sign-off on that layout then showed VIA56 and VIA67 shapes removed on
four nets, ``_15665_``, ``_25859_``, ``_25860_`` and ``net5310``. These nets
only gain a pin in the change, and their 1.3 routes reach M6 and M7. Once
unwired, they were routed anew within the top, and their old upper vias were
gone. The router does the same to a net that keeps wire above its top layer,
so keeping the wires alone is not enough.

The route script now takes the wires off only the nets that lose a pin (the
tie nets, the cut and ``read_data[3]``, 12 nets), keeps the router's top at
M7, and asks the router to keep the touched nets to the trial layers. A new
route check (``eco2_splice.py --check``) compares every touched net above the
trial top with 1.3 and refuses the top if any shape is gone or new. Run on the first base route, it failed with four nets
whose shapes above M5 were gone. From the route kept
(``build/eco2-base/route_M5``)::

    eco2_route: 40196 nets held as special wiring (943713 shapes)
    eco2_route: call 1 leaves 0 violations
    eco2_splice: 42 touched nets, 0 with changes above M5

=============================  ==============================  ==============================
base                           first route                     route kept
=============================  ==============================  ==============================
touched nets unwired           all                             12 that lose a pin
router's top                   the trial top                   M7, touched nets held to M2
                                                               to the trial top
top M5                         one short on M3 after three     clean in one call
                               calls
top taken                      M6                              M5
upper shapes of kept nets      VIA56 and VIA67 gone on four    unchanged
                               nets
mask set                       V1 to M6                        V1 to M5 (8 layers)
=============================  ==============================  ==============================

Placement of the AO22 in the base
---------------------------------

The first version chose each spare by the centroid of all its nets. For the
AO22 that gates the cut those are the cut, its load, ``other`` and the core
copy's QN, and the core copy pulled it to cluster 21, 30 um from the cut. The
path through the cut, which had 124.0 ps of slack in 1.3
(``u_scanner.missed_line[23]`` to ``u_scanner.waiting_count[2]``), fell to
-1.6 ps. The AO22x1 took 78 ps to drive the wire back to the cut's load, and
the cut's OR5 slowed under the load of the wire out.

The configuration copies are static in operation, so their wires may travel.
The patch now leaves the copies' outputs out of the choice and takes the
spare nearest the other nets, with a buffer on the copy's wire when it exceeds
60 um.

=========================================  ===================  ======================
base, flow's timer at SS, 1.0 GHz          AO22 by centroid     AO22 by the other nets
=========================================  ===================  ======================
AO22 taken                                 cluster 21           ``spare_c002_aoi``
distance from the cut                      30 um                4.6 um
path through the cut                       -1.6 ps              80.6 ps
worst path of the block                    -1.6 ps (the path    +67.2 ps (the 1.3
                                           through the cut)     path, ``be_train_valid``
                                                                to ``u_update.record``)
=========================================  ===================  ======================

The first column is the first 1.4 base run. The +67.2 ps is from
``build/eco2-base/final_worst_func.txt`` of the route kept.

Routing of the strip
--------------------

The strip's core copy (``spare_c032_flop``) stands 131.4 um from its AO22, so
the patch drove its QN through ``spare_c032_buf``. Top M5 left one
cut-spacing violation on V4, on that buffer's net ``eco2_core_n_buffered``
near x = 136.8 um, y = 58.4 um, after three calls with different seeds. M6
routed clean, but the route check found new shapes above M6 on four nets that
keep their 1.3 wires. M7 routed clean and was taken::

    top M5   eco2_route: call 3 leaves 1 violations
    top M6   eco2_route: call 1 leaves 0 violations
             eco2_splice: _25859_ changes above M6: 0 shapes gone, 3 new
             eco2_splice: _25860_ changes above M6: 0 shapes gone, 3 new
             eco2_splice: net12503 changes above M6: 0 shapes gone, 3 new
             eco2_splice: spare_c011_qn changes above M6: 0 shapes gone, 3 new
             eco2_splice: 43 touched nets, 4 with changes above M6
    top M7   eco2_route: call 1 leaves 0 violations
             eco2_splice: 43 touched nets, 0 with changes above M7

The M6 route would have needed new V6 and M7 masks as well, so M7 costs
nothing more. The strip's mask set is V1 to M7 (12 layers), the base's V1 to
M5 (8 layers). We did not try another spare for the buffer or the core copy
to bring the strip down to M5.

Layout checks
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - base
     - strip
   * - layer comparison of the GDS with 1.3 (``make eco2-gds-layers``)
     - M1 and every layer below it unchanged; changed V1, V2, M2, V3, M3,
       V4, M4, M5
     - M1 and every layer below it unchanged; changed V1, V2, M2, V3, M3,
       V4, M4, V5, M5, V6, M6, M7
   * - its broken case (``make eco2-gds-layers-case``)
     - fails as it must: ``MISS: M1 differs: 1 polygons, 0.0090 um2``
     - fails as it must, with the same MISS
   * - census of 1.4 (``make eco2-census``)
     - 0 misses; 17 taken (cap 20), 993 gates and flops free; 101 clusters, reach 21.9 um
     - 0 misses; 18 taken (cap 20), 872 gates and flops free; 89 clusters, reach 19.2 um
   * - its broken case (``make eco2-census-case``)
     - finds both faults (a taken input back on its tie, a free NAND input on a logic net)
     - finds both faults
   * - route check (``eco2_splice.py --check``)
     - 0 of 42 touched nets changed above M5; failed on the first route
     - 0 of 43 touched nets changed above M7; failed at M6 (4 nets)

Sign-off
--------

The four runs of ``make eco2-signoff`` in the working folder
(``build/signoff/full-eco2-*``, on the layouts that the layout record holds)
ended::

    SIGNOFF OPEN trumpeter_bpu-eco2-base (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN trumpeter_bpu-eco2-strip (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN trumpeter_bpu-eco2-900mhz-base (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN trumpeter_bpu-eco2-900mhz-strip (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

=========================  ===========  ===========  ===========  ===========
sign-off figure            base 1.0     strip 1.0    base 0.9     strip 0.9
=========================  ===========  ===========  ===========  ===========
setup at SS                +64.8 ps     +63.8 ps     +175.8 ps    +174.8 ps
hold at FF (worst mode)    +7.4 ps      +8.7 ps      +7.4 ps      +8.7 ps
shift setup at SS          +267.4 ps    +249.7 ps    +378.4 ps    +360.7 ps
drop VDD / VSS             1.70 / 1.60  1.57 / 2.26  1.54 / 1.44  1.42 / 2.04
power (TT workload)        87.1 mW      87.6 mW      78.6 mW      79.0 mW
nets rerouted              42           43           42           43
=========================  ===========  ===========  ===========  ===========

The worst setup path of every run runs from ``be_train_valid`` to
``u_update.record`` (bit 17 in the base, 71 in the strip), as in 1.3; the
gated-hit path is not among the worst. The worst hold is in shift mode in the
base (``scan_in[1]`` to ``spare_c086_flop``, as in 1.3) and in function in
the strip (``u_ftq.g_entry[2].entry[75]`` to ``g_entry[18].entry[74]``).

In the base run the equivalence check passed against the synthesized patched
RTL, with the spare flops under their spare names. The frozen check passed
every item but one: its M1 item counts each new V1 via (``VIA12``) as a
change of M1. The layer comparison of the GDS finds M1 identical to 1.3, so the
item stands in ``signoff/pending`` with a ``tool:`` reason.

A release run of the base at 1.0 GHz in the working folder
(``signoff run signoff/trumpeter_bpu-eco2.toml -D outline=base --release``,
``build/signoff/wf-release-eco2-base``) ended::

    SIGNOFF FAIL trumpeter_bpu-eco2-base (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

since a release run allows nothing open: the frozen check's M1 item fails
there. The release run of commit 1ce43fb then made all four 1.4 release runs
from a clean clone, with the same verdict in each (*Release 1.4* run
record). The frozen check alone, run again on the working folder's base
layout with sign-off version 1.6d
(``build/signoff/retry-frozen-base``), still counts the same 38 new V1 vias
as changes of M1.

Release 1.4.1
-------------

The frozen check's M1 item
~~~~~~~~~~~~~~~~~~~~~~~~~~

The frozen check holds the wires, vias and fill on each listed layer, and a
``VIA12`` has its lower enclosure on M1, so by the check's own rule every new
V1 via is a change on M1. The check's ``except`` is meant for an ECO's
expected differences, so 1.4.1 lists the nets instead of a pending row.
``flow/eco2_config.py`` now reads both DEF files, compares every net's wires,
vias and patches on the held layers, and stops on any difference that is not
a ``VIA12``. Each net that gains a V1 via where 1.3 had none, or loses one
where the change has none, goes into the ``except`` list with its vias in a
comment. A first version listed every net whose own vias differed and gave
42 names in the base against the check's 38: three nets (``_24309_``,
``_25859_``, ``net5310``) only took over a via at the same place from a tie
net (a spare's pin moved off its tie), which changes no shape, and the
check does not count them. The generator now compares via places over the
whole layout.

The comparison with the check was made with ``signoff run ... --only frozen``
once without the list and once with it (``build/signoff/frozen-nox-*`` and
``frozen-x-*``)::

    base   without:  fail layer/M1: 38 changes: _15315_ (VIA12 new at 122.337 123.579), _15365_ (VIA12 new at 124.497 124.515), ...
    base   with:     PASS frozen 16 of 16 items passed; note: layer/M1: frozen.except allows 38 changes
    strip  without:  fail layer/M1: 38 changes: _15315_ (VIA12 new at 165.699 106.965), ...
    strip  with:     PASS frozen 12 of 12 items passed; note: layer/M1: frozen.except allows 38 changes

The list holds 38 names in each 1.4 outline (107 and 83 via changes) and
nothing is left for the check with it, so every name that the check prints
is on the list, and as both count 38 the two lists are equal. Five runs with
the first 5, 10, 15, 20 and 25 names of the first version's list excepted
showed the check's names in the same order, without the three above. On
the strip variant routed with M5 as the top (below) the generator lists 42
nets for 119 via changes, and the check without the list counts 42 changes
(``build/signoff/frozen-nox-strip-m5``).

The GDS layer comparison now reads the mask set from the change file's
``# mask set`` line and the held layers from its frozen entry, and fails on
any changed layer outside the mask set. Its broken cases::

    base   broken gds: one M1 rectangle added   MISS: M1 differs: 1 polygons, 0.0090 um2
    base   broken gds: via cell VIA_VIA56 removed   MISS: V5 differs: 1 polygons, 0.0123 um2
    strip  broken gds: via cell VIA_via7_8_16624_96_1_6_114_114 removed   MISS: V7 differs

An M1 wire added to ``eco2_control_next`` in a copy of the base DEF stops the
generator (``changes on a held layer other than by a V1 via: M1 ...``).

With the exceptions the base passed the release bars in the working folder
(``build/signoff/wf141-eco2-base`` and ``wf141-eco2-900mhz-base``)::

    SIGNOFF PASS trumpeter_bpu-eco2-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS trumpeter_bpu-eco2-900mhz-base: 30 passed; not applicable: antenna, rebuilt, levels, faults

The strip with M5 as its top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The violation's place is a band of rows, not a column. Between the core copy
and the gated drop (x = 55 to 165 um) M4 is 30 to 69 % used from y = 52 to
66 um and about 5 % above, and the drop's AO22 sits at y = 58.7 um inside it.
Every try that crossed the band met the same V4 cut-spacing fault near
x = 136.8 um, y = 58.4 um, on whichever net crossed there. There was a second
fault that the violation count hides. Four short touched nets by the
configuration copies (``_25859_``, ``_25860_``, ``net12503``,
``spare_c011_qn``) keep their wires and only gain a pin, so they get no
global route and the detailed router stepped over M5 through M6 and M7 to
reach the new pin. The route check run on 1.4's own M5 route of the strip
finds three of them, so that route would have been refused without the V4
fault too::

    eco2_splice: 43 touched nets, 3 with changes above M5

Each try is an option of the patch or the route script that is off by
default (``eco2/variants.mk``), built in its own folder with the top held to
M5, and judged before routing by ``make eco2-judge`` (``flow/eco2_judge.tcl``:
every touched net's length and its worst setup path at SS, 1.0 GHz, the
touched nets estimated from placement, in 1.3 and in the edited layout).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - strip, flow's timer at SS
     - 1.4 as released
     - core copy by the cut (``-near_cut``)
     - buffer outside the band (``-clear_buffer``)
     - band kept clear, nets routed whole (``-avoid_band_rewire``)
   * - spares taken
     - 18
     - 17 (``spare_c025_flop`` as the copy, no buffer)
     - 18 (``spare_c017_buf`` for the buffer)
     - 18, as 1.4
   * - long wires before routing
     - buffered copy 132.7 um
     - take 118.6 um, keep 110.8 um, held copy 110.9 um
     - buffered copy 94.9 um, copy's QN 48.9 um
     - as 1.4
   * - slack through a new gate (1.3: 124.6 ps through the cut)
     - gated drop 87.0 ps, copy 476.4 ps
     - gated drop 87.3 ps, take 415.8 ps (1.3: 526.1 ps)
     - gated drop 87.3 ps, copy 443.9 ps
     - as 1.4
   * - router at M5
     - 1 violation after 3 calls
     - 2 violations after 3 calls
     - 0 violations
     - 0 violations
   * - route check above M5
     - 3 nets
     - not reached
     - 5 nets
     - 0 nets

Core copy by the cut (``--core-copy=cut``): the free ``clk`` spare flop
nearest the cut's driver is the core copy and its next-state gates stand by
it, so the take, the keep and the held copy travel about 110 um instead of
the copy's QN. The take is a core-clock path and stays well inside its
period. The router left the V4 fault (now on ``eco2_held_running``) and an
M4 short between ``_15665_`` and ``_18295_`` near x = 136.5 um, y = 53.5 um.
With the route options below it routed clean but the held copy's wire
stepped above M5 (``eco2_held_running changes above M5: 0 shapes gone, 3
new``).

Buffer outside the band (``--core-buffer=clear``): the free spare buffer
nearest the midpoint of the copy and the gated drop, skipping rows where M4
between them is more than 30 % used. The buffered wire shrank to 94.9 um and
the router left no violation, but five nets stepped above M5, the four above
and the copy's own QN (18 new shapes). With the nets routed whole the V4 fault
came back on ``spare_c032_qn``.

Band kept clear and nets routed whole (``ECO2_AVOID``, ``ECO2_REWIRE`` of
``flow/eco2_route.tcl``, variant ``-avoid_band_rewire``): the route session
closes M2 and M4 to the touched nets' global routes in the box from (80, 50)
to (160, 68) um, which holds none of their pins, and takes off the wires of
every touched net whose 1.3 wiring stays within M5, so that each gets a
global route inside M2 to M5. Clock nets are never touched. The band alone
(``-avoid_band``) removed the V4 fault but left the four short nets above M5.
With both, 1.4's own patch routed clean::

    eco2_route: 14 touched nets with wires up to M5 routed whole
    eco2_route: M2, M4 closed to global routes in (80, 50) to (160, 68) um
    eco2_route: call 1 leaves 0 violations
    eco2_splice: 43 touched nets, 0 with changes above M5

The flow's timer gave the same setup (+57.8 ps) and hold (+10.1 ps) as the
M7 layout and the gated-hit path at +81.5 ps, and the GDS comparison found
V1 to M5 changed and every other layer unchanged. The sign-off of that
layout (``make eco2-signoff OUTLINE=strip ECO2_VARIANT=-m5``, the variant's
name at the time, at both clocks) passed 28 items and failed the electrical
check::

    fail slew/func/SS: 1 pins over; worst spare_c025_aoi/A2 0.3977 ns (at most 0.32)
    SIGNOFF FAIL trumpeter_bpu-eco2-strip (not signed off): 28 passed; failed: electrical; ...
    SIGNOFF FAIL trumpeter_bpu-eco2-900mhz-strip (not signed off): 28 passed; failed: electrical; ...

The band sent the buffered core copy round its south side, 254.7 um of wire
against 136.3 um in the M7 layout, on M4 and M5 instead of M6 and M7, and
``spare_c032_buf`` (BUFx4f) cannot drive that within the transition limit.
The judgement before routing had no slew column, so it did not show this.
The buffer outside the band routed with the same options
(``-clear_buffer_avoid_band_rewire``) also routed clean at M5, but its copy's
QN went round the band instead (185.0 um against 48.9 um between the pins),
and the electrical check alone (``build/signoff/cbm5-quick``) found::

    fail slew/func/SS: 4 pins over; worst spare_c017_buf/A 0.4589 ns (at most 0.32), spare_c032_inv0/A 0.4143 ns (at most 0.32)

No try passed every check with M5 as the top, so the strip of 1.4.1 keeps
1.4's layout and its mask set of V1 to M7, and the tries stay as options for
a later change.

Left open
---------

* In 1.4 the frozen check's M1 item was a pending tool row. In 1.4.1 the
  excepted nets are not judged by the frozen check on any held layer, so
  their wires above M5 rest on the route check above the top and on the GDS
  comparison.
* A top below M5 was not tried in either outline.
* The strip's mask set stays V1 to M7. A second spare buffer on the core
  copy's wire (19 spares, under the cap) would split the 254.7 um detour of
  the band route; it was not tried, and neither was a box that sends the
  route round the band's north side.
* The judgement before routing gives lengths and slacks but no transitions.
