Runs
====

``runs.csv`` holds one row for each run: the stage it reached, worst and total
negative setup slack at the slow corner (ps), worst hold slack at the fast
corner (ps), global-route overflow, router violations, standard-cell area
(um2, without macros and taps) and the number of standard cells (without taps
and fill). An empty field was not measured at that stage. Synthesis slacks are
the synthesis tool's own, on ideal clocks and wires by fan-out; placement
slacks are on ideal clocks; later ones on the built tree. Runs ``dN`` build
the queue at depth N; the runs before the depth was set used 24, and the
``*-signoff`` runs and later ones use the RTL's default of 32. Runs marked
``m4`` had their east and west pins on M4, before they moved to M6. Every
figure through the SRAM macros rests on their typical-only model and is an
estimate.

Records:

- ``synthesis_depth.rst``: cell counts at each queue depth, and the depth chosen
- ``placement.rst``: first placement of both outlines, loop and L2 paths, checks
- ``power_grid.rst``: why M8 lies only over the macros, and the stacks that
  brought the drop at the macros under the limit
- ``clock_tree_and_route_trial.rst``: SRAM clock pins on the tree, first route
- ``back_end_base.rst``: the base outline from placement to GDS, scan shift
  check, shift-mode repair, ECO hold padding, power-grid vias
- ``signoff_base.rst``: the full sign-off runs of the base outline, their
  failing items, fixes and final figures (run 7 passes)
- ``views.rst``: the hand-off views and their read-back check
- ``strip_rebuild.rst``: the strip outline on the mended grid misses setup
- ``release_1.0.rst``: the release run of commit 494537b, both outlines
- ``strip_closure.rst``: the cause of that miss, the strip's floorplan trials,
  and the sign-off of both outlines on commit 0612333
- ``eco1.rst``: late change 1 as an ECO on both routed 1.0 layouts, the patch,
  its first routing and the sign-off runs that changed the ECO script
- ``release_1.1.rst``: the release run of release 1.1, all four runs
- ``release_1.2.rst``: the release run of release 1.2, all six runs
- ``grade_1ghz.rst``: the 1.0 GHz grade, the 1.1 layouts timed at 1,000 ps,
  the implementation runs and the sign-off of both grade outlines
- ``spares.rst``: release 1.3, the runs of the spare stage judged at
  placement, the layouts with and without spares, the census and the first
  sign-off of both 1.3 outlines
- ``release_1.3.rst``: the release run of release 1.3, all eight runs
- ``eco2.rst``: release 1.4, late change 2 in metal only on both 1.3
  databases: the patch, the routing of the touched nets, the placement of the
  gated drop and the sign-off of the four 1.4 runs, and for release 1.4.1
  the exception list, the strip tries and their sign-off
- ``release_1.4.rst``: the release run of release 1.4, open on the frozen
  check's M1 item
- ``release_1.4.1.rst``: the release run of release 1.4.1, all twelve runs
  and the four release runs of 1.4.1
- ``power.rst``: the power of 1.4.1 by kind and unit, the macros' accesses
  on the workload, the expected saving of the macros' clock gates, and the
  same for release 1.5
- ``lp_mends.rst``: the three RTL faults that release 1.5 mends, the tests
  that fail on the unmended RTL, the variants that failed and the layouts
  built again
- ``release_1.5.rst``: the release run of release 1.5, all sixteen runs and
  the four release runs of 1.5

``signoff.csv`` holds the figures of the last full sign-off run of each
outline, of each outline's ECO (``trumpeter_bpu-eco1-base`` and ``-strip``)
of each grade layout (``trumpeter_bpu-1ghz-base`` and ``-strip``) and of each
1.3 layout (``trumpeter_bpu-spares-base`` and ``-strip``), of each 1.4
run (``trumpeter_bpu-eco2-base``, ``-strip``, ``-900mhz-base`` and
``-900mhz-strip``) and of each 1.5 run (``trumpeter_bpu-lp-base``,
``-strip``, ``-900mhz-base`` and ``-900mhz-strip``), written by the
sign-off command's ``--record``. Runs named
``*-signoff`` are the layout that run judged; its own figures are in the row
``signoff-base`` (run 6) and ``signoff-base-7`` (run 7, which passed), from
the sign-off command's timing at SS (setup) and FF (hold). Rows ``signoff-base-0612333`` and
``signoff-strip-0612333`` are the sign-off runs that passed both outlines.
Rows ``eco1-*-trial`` are the first ECO sign-offs, which failed (``eco1.rst``),
and ``signoff-eco1-*-ce75263`` the ECO sign-offs that passed. Rows
``gradeN-*`` are the grade's implementation runs (the router's final
reports), ``try-1ghz-*`` its first sign-offs (the base missed only its
record, the strip failed on the scan enable's slew) and
``signoff-1ghz-*-f819211`` the grade sign-offs that passed, and
``release-1ghz-*-3a763d2`` those of the release run. Rows ``sparesN-*`` are
the spare stage's runs of ``spares.rst`` (placement, and the router's final
report of the run kept), and ``try-spares-*`` the first sign-offs of the 1.3
layouts, which failed only their record, and ``release-spares-*-37b65c1``
those of the release run of release 1.3, which passed.
Rows ``eco2a-*``, ``eco2b-*`` and ``eco2c-*`` are the runs of the metal-only
change of ``eco2.rst``: routes of the touched nets with a top layer (the
router's violations), and the flow's timing of the spliced layout (``final``);
``try-eco2-*`` are the first sign-offs of the 1.4 layouts at 1.0 GHz, which
were open only on the frozen check's M1 item.
Rows ``lp1-*`` are the implementation runs of release 1.5 (synthesis, the
flow's placement and clock tree reports, and the final timing of the routed
layouts), and ``try-lp-*-ddaed6d`` the first sign-offs of the 1.5 layouts,
which passed but left one mutant of a gate alive (``power.rst``,
``doc/verification.rst``), and ``signoff-lp-*-0257b24`` the sign-offs of the
same layouts that passed, also with the release bars, in the working
folder. Rows ``lp2-*`` are the flow's final timing of the 1.5 layouts built
again with the mended RTL, and ``try-lp-mended-*-ca98672`` their first
sign-offs in the working folder, which failed only the record
(``lp_mends.rst``), and ``signoff-lp-*-7fd74fe`` the recorded sign-offs of
those layouts in the working folder, which passed, and
``release-lp-*-d6f7ca6`` the release run's sign-offs of release 1.5 in a clean
clone, which passed (``release_1.5.rst``).
