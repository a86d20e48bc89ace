First placement of both outlines
================================

The RTL of commit f177d75 at the default queue depth (24) went through
synthesis, floorplan, power grid, scan insertion and placement in the base
outline and in the strip outline, with the same netlist::

    make place OUTLINE=base
    make place OUTLINE=strip
    make early equivalence targets targets-case kept-pins

Runs ``place-base`` and ``place-strip`` in ``runs.csv``, and before them
``place-base-m4`` and ``place-strip-m4``.

Floorplan
---------

The starting utilization counts the standard cells of the netlist with every
flop replaced by its scan flop (4,880 um2) and the 16 macros (16,854 um2).

.. list-table::
   :header-rows: 1

   * - outline
     - core (um)
     - die (um)
     - starting utilization
     - after placement
   * - base
     - 263.52 x 164.70 (1.60:1)
     - 267.84 x 169.02
     - 50.08%
     - 50.76%
   * - strip
     - 263.52 x 147.15
     - 267.84 x 151.47
     - 56.05%
     - 56.79%

The same macro arrangement fits both: the L2 row along the north edge, the L1
row below it, and 10.8 um channels between the facing pin edges. All 565
signal pins of the east, west and north edges have the same layer, shape and
offset from the north edge in both layouts, and the south pins the same
offsets from the west edge (``make kept-pins``: 0 of 565 differ; it finds the
pin that ``tests/cases/moved_pin.tcl`` moves by one track).

Pin layer
---------

The first runs put the east and west pins on M4. The specification puts them
on M6, above the layers that the macros block, and the flow now does so, with
the M6 tracks counted from the north edge so that the pins keep their offsets
in both outlines. The strip's height is then free to the row (0.27 um) rather
than to 2.16 um steps, which brings it from 55.95% to 56.05%.

.. list-table::
   :header-rows: 1

   * - east and west pins
     - base WNS (ps)
     - strip WNS (ps)
     - strip TNS (ps)
   * - M4, strip 147.42 um
     - +83.9
     - -62.4
     - -62.4
   * - M6, strip 147.15 um (the flow)
     - +45.0
     - +47.0
     - 0

The strip's miss on M4 was ``u_scanner.outstanding_head[0]`` to
``u_scanner.missed_line[37]``, where an AND5x1 drove 15 fF of wire (117 ps,
198 ps slew) and two inverters on the same wire took 200 ps more. It came from
that one placement, not from the outline: the clock tree stage on it
(``cts-strip-m4``) met every path with 151.6 ps to spare.

Timing at placement
-------------------

Slow corner, functional mode, ideal clocks, 5% derates (10% on the macros) and
35 ps of setup uncertainty, on placement estimates of the wires.

.. list-table::
   :header-rows: 1

   * - path
     - base slack (ps)
     - strip slack (ps)
   * - worst of all (WNS)
     - +45.0
     - +47.0
   * - TNS
     - 0
     - 0
   * - P1, loop registers into the L1 macros
     - +237.4
     - +167.2
   * - P2, L1 macro read to the loop's registers
     - +160.0
     - +110.0
   * - any register into the L1 macros
     - +212.0
     - +167.2
   * - L2 macro read to the capture flops
     - +611.2
     - +598.8
   * - L2 eight-way compare, capture flops to the resume address
     - +45.0
     - +70.9

The base outline's worst path is the L2 compare, from the capture flop
``u_l2_lookup.g_capture[0].stored[5]`` of way 0 to
``u_l2_lookup.resume_address[43]``. The capture flop drives 13.5 fF of wire
(125 ps, 177 ps slew) and a buffer 74 ps more to bring the tag bit from the
westmost channel to the compare, the tag compare takes 175 ps (XOR2, AO221,
OR5, OR2), the hit's buffer tree 130 ps, the hit and first-taken select 360 ps
to an OR2x6 with 32 loads, and the resume-address mux 140 ps. The worst P2
path takes 240 ps from the clock to the read data of BTB way 0 (218 ps in the
macro's table, with the 10% derate), 460 ps in the 13 gates after it, 85 ps
in two buffers that drive 33 loads, and 110 ps in three gates into
``u_lookup.u_ras.pointer[1]``.

Checks
------

The early sign-off run passed lock, placement (taps), constrained, exceptions
and sdc in both modes at three corners, in about two minutes::

    SIGNOFF PARTIAL trumpeter_bpu-base (not signed off): 5 passed

It notes that ``rst_n``, ``ring_rst_n`` and ``scan_mode`` are timed by their
maximum delay alone, with no port budget. The placed netlist proved equal to
the RTL in 6 s, with ``scan_en`` held at 0 and the scan outputs left out. The
floorplan and scan targets hold in both outlines, with 19 chains of 457 or 458
core-domain flops and the 107 ring-domain flops in chain 19, and the checks
find each fault of ``tests/cases/broken_targets.tcl``.

A first CI run failed its equivalence proof (no answer, exit 2) because the RTL
changed between synthesis and the proof; the same run on unchanged RTL passed.
A full CI run from an empty build folder took 2 minutes 16 s on 8 threads, 100
s of it in the early sign-off run.

Not run
-------

Hold is not judged at placement, where the clocks are ideal. The macros have a
typical view only, so every figure through them is an estimate. IR drop was not
analyzed.
