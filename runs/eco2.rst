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

Left open
---------

* The frozen check's M1 item is a pending tool row in every 1.4 run, and M1
  rests on the project's GDS comparison alone.
* A top below M5 was not tried in either outline.
* The strip's mask set could be smaller with another choice of spares for
  the core copy, which we did not try.
