Back end of the base outline
============================

We took the base outline at queue depth 32 from placement to a routed,
filled and merged layout and judged it with the whole sign-off. The flow now
runs::

    make final OUTLINE=base      synthesis to GDS, under 2 minutes on 8 threads
    make signoff OUTLINE=base    the same, the sign-off command and our own checks

Runs ``place-base-signoff`` to ``eco-base-signoff`` in ``runs.csv`` are the
layout that the last sign-off run judged. The sign-off runs themselves are in
``signoff_base.rst``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - what it adds
   * - placement
     - ``flow/place.tcl``
     - scan flops, chains stitched by location, a buffer on every port
   * - clock tree
     - ``flow/cts.tcl``
     - trees of ``clk`` (macros as sinks) and ``ring_clk``, repair in
       function, then setup and hold repair in shift
   * - route
     - ``flow/route.tcl``
     - global route (the router stops on any overflow), repair on its wires,
       detailed route, fill
   * - ECO
     - ``flow/eco.tcl``
     - setup and hold repair on the router's extraction in function, then in
       shift, and a detailed route of the changed nets
   * - final
     - ``flow/report.tcl``, ``flow/gds.py``
     - ``final.def``, ``final.v``, ``final.odb``, timing by mode at SS, TT and
       FF, and the GDS

Each stage saves its database and reruns only when the content of an input
changes. The GDS is merged by KLayout from the DEF with the platform's layer
map, each cell an instance of the kit's layout. The SRAM macros have no
layout in the kit, so they stay empty cells, which the decks take as black
boxes.

Scan
----

The chains are stitched after global placement, as before: 19 chains of 505
or 506 core-domain flops and the 111 ring-domain flops in chain 19, with
``scan_en`` on a buffer tree and each output behind an AND with
``scan_en``. The chain list goes to ``scan_chains.txt`` beside the layout.
``make scan-check`` shifts 1,400 random bits through every chain of the final
netlist in the simulator, with cell models made from the kit's Liberty by
``tests/scan/cell_models.py``. Every chain came out after exactly its listed
length, inverted where that length is odd, for 9,707 flops in all. On the
netlist that ``tests/cases/broken_scan_chain.py`` cuts (one scan input tied
low) it fails::

    MISS: chain 10 passes no pattern of up to 1200 cycles
    SCAN-SHIFT FAIL: 1 misses

Shift mode in the flow
----------------------

The flow repaired function only, so the first full sign-off found hold misses
in shift::

    fail hold/shift/SS: -0.063703 ns (at least 0), scan_in[7] to
      u_scanner.missed_line[31]$_DFFE_PP_/SI; 9 of 21159 endpoints miss

The scan inputs are asynchronous in function but clocked in shift, and reach
the first flop of each chain over a short wire. Once the functional
constraints held ``scan_mode`` low (see ``signoff_base.rst``), the reset pins'
path past the synchronizers was timed in shift alone and missed its 1.111 ns
bound by 340 ps. The clock tree and ECO stages now read the shift constraints
after their functional repair and repair setup and hold once more. The layout
tool drops the first mode's constraints when it reads a second, so this is
the last step of each stage, and the final timing is reported in a session
for each mode.

ECO hold padding
----------------

The first ECO round found 15 ends under the 10 ps hold margin and added 2,428
buffers, then 1,549 more in shift, because the repair also pads the ends that
meet the margin narrowly. That took the routed utilization to 53.02%, over
the target checks' 53%. With the padding limited to the ends that miss (an
option of the layout tool, in the tool settings) the round added 2 buffers.

.. list-table::
   :header-rows: 1

   * - ECO hold repair
     - buffers (function, shift)
     - cells
     - utilization
   * - every end near the margin
     - 2,428, 1,549
     - 42,464
     - 53.02%
   * - ends that miss it
     - 2, 0
     - 38,233
     - 52.37%

Power grid vias
---------------

The full sign-off's DRC found 2,426 markers of rule M7.W.2 (M7 at most
0.64 um wide horizontally) on the 101 windows it reads, which stock blocks do
not have. They are the M7 landings of the via stacks from the M9 straps down
to the rails, 1.6 um wide as the strap. ``add_pdn_connect -max_columns 6``
keeps each landing at 0.60 um, and the next run's DRC was clean. The stacks
have 6 cuts in place of 14, which raises the drop at the macros (see
``signoff_base.rst``).

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - clock tree
     - route
     - final
   * - standard cells
     - 28,850
     - 36,153
     - 38,997
     - 39,022
   * - cell area (um2)
     - 5,665.0
     - 6,198.0
     - 6,390.1
     - 6,391.6
   * - WNS at SS, function (ps)
     - +53.0 (ideal clocks)
     - +155.2
     - +127.4
     - +127.4
   * - worst hold at FF (ps)
     -
     - +10.0
     - +8.0
     - +10.1
   * - global-route overflow
     -
     -
     - 0
     -
   * - router violations
     -
     -
     - 0
     - 0

The slacks are the layout tool's own, on its extraction. The routed layout
holds every floorplan, scan and layer target: utilization 52.35% (start
50.07%), 361 of 39,022 cells SLVT (0.9%), nothing in the keep-out, every pin
on its edge and layer, and every signal wire and via on M2 to M7. The target
checks find each fault of ``tests/cases/broken_routed_targets.tcl``.

Not run
-------

The RTL changed while we ran (commits b87e0d6 and 0842ac1 and edits in the
working tree), and each layout was built from the RTL as it stood then. The
figures above are those of the last layout, from commit 0842ac1.

The strip outline went through the same flow to GDS (runs ``*-strip-signoff``)
and passed sign-off's slack and electrical checks (+78.5 ps setup, +8.8 ps
hold) and our target and scan checks, at 58.76% utilization. Its full
sign-off was not run.
