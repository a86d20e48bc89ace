First clock tree and route
==========================

The clock tree, routing and ECO scripts come after placement. We ran the first
two on the placements of ``placement.rst`` to see that they work and what the
later stages will face::

    make cts route OUTLINE=base
    make cts OUTLINE=strip

Runs ``cts-base``, ``cts-strip`` and ``route-base`` in ``runs.csv``.

SRAM clock pins
---------------

The first clock tree (on ``place-base-m4``) took the macros' clock pins off
the clock net while the tree was built and hung each on the leaf net of the
nearest ungated flop afterwards, to keep the macros off a tree of their own.
The nearest ungated flops of the L2 macros lie far below the L2 row (the
capture flops beside them are behind clock gates), so five L2 macros shared
one BUFx4 leaf 90 um away::

    Clock clk
      646.8 source latency u_l2_way0.u_macro/clk ^
     -239.9 target latency u_l2_lookup.g_capture[0].stored[62]$_DFF_P_/CLK ^

With the macros left on the net as ordinary sinks, the tree builder balanced
them with the flops, and the flow now does that. On the same placement:

.. list-table::
   :header-rows: 1

   * - figure
     - macros hung on leaves
     - macros as sinks (the flow)
   * - clk sinks
     - 8,694
     - 8,710
   * - tree latency (ps)
     - 264.0 to 279.6
     - 268.0 to 286.4
   * - clock arrival at the L2 macros, SS (ps)
     - 646.8
     - 256 to 300
   * - worst setup slack at SS (ps)
     - -14.3
     - +146.0
   * - worst hold slack at FF (ps)
     - +7.5
     - +10.0

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - strip
   * - clock buffers (clk, ring_clk)
     - 655, 7
     - 792, 6
   * - clk latency (ps), skew (ps)
     - 267.2 to 285.9, 18.8
     - 268.3 to 286.6, 18.3
   * - hold buffers
     - 5,393
     - 5,368
   * - worst setup slack at SS (ps)
     - +163.2
     - +106.4
   * - worst hold slack at FF (ps)
     - +10.0
     - +10.0

Skew is bounded to 30 ps among the ungated sinks. The flops behind clock gates
are clocked earlier, from about 144 ps, which the sign-off check of skew at
the port registers will judge. Most hold buffers are delay cells on the SRAM
inputs, which need 50 ps of hold at every corner.

Route
-----

Global routing, repair on global routes, detailed routing and fill of the base
layout took 21 s on 8 threads. Repair on the global routes added 2,512 hold
buffers more. Detailed routing ended with 0 violations after 8 iterations
(4,881 after the first). On the router's own extraction the layout has +131.6
ps of setup slack at SS and +5.1 ps of hold slack at FF, with no negative slack
in either; these are the layout tool's figures, not sign-off's.

ECO round
---------

The ECO script ran once on the routed base layout, with the router's own
parasitics: it found 1,630 endpoints under the 10 ps hold margin, added 3,181
hold buffers, and routed again with 0 violations in 11 s. Its layout was not
timed again.

Not run
-------

Sign-off's timing, DRC, LVS, power and IR drop were not run on these layouts,
and the strip outline was not routed.
