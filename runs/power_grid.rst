Power grid: M8 only over the macros
===================================

The plan puts the rails on M1 and M2, horizontal straps on M8, vertical straps
on M9, and stacked vias from M9 down to the rails and to the macros' M4 supply
pins. The first grid drew M8 pairs (1.6 um wide, 21.6 um pitch) across the
whole core, and the grid generator stopped on the base floorplan::

    [WARNING PDN-0178] Remaining channel (2.1600, 4.3110) - (265.6800, 11.8890) on M2 for nets: VDD, VSS
    ...
    [ERROR PDN-0179] Unable to repair all channels.

All 38 channels lie under the M8 pairs. A stack from a rail up to an M9 strap
passes M8, and where an M8 strap covers the rail the generator drops the stack
(it takes any M8 shape in the way as an obstruction). M8 runs parallel to the
rails, so it cannot feed them itself, and the rails under it would float: a
1.6 um strap covers six rails of both nets.

A macro grid with M8 straps drew no M8 at all, on any pitch or offset we
tried. The flow therefore draws the M8 straps itself, over each macro only,
where there are no rows: pairs at an 8.4 um pitch across the macro's width, as
wires of the supply nets, before the generator runs. The generator then joins
them to the M9 straps above (14 x 14 cuts at 0.114 um pitch) and drops only the
macro-pin stacks that they cover.

.. list-table::
   :header-rows: 1

   * - grid
     - M8 straps
     - M8 to M9 vias
     - result
   * - M8 across the core
     - none written
     - none written
     - PDN-0179, no grid
   * - M8 in a macro grid
     - 0
     - 0
     - grid without M8
   * - M8 drawn over the macros (the flow)
     - 240
     - 240
     - both nets connected (check_power_grid)

Every channel and gap that holds cells has its own M9 VDD and VSS pair,
placed from the macro positions, as does each macro column and the west
column, and the logic to the east has pairs every 10.8 um. The pairs stop at
the keep-out. In the base layout the rails have 8,315 stacks from M9 and the
macros' M4 pins 488.

The drop of this first grid was analyzed later (below). The stacks' cut
spacing on V6 and V8 (0.114 um pitch) passed the sign-off's DRC deck.

Drop at the macros
------------------

The first full sign-off with feed points under the bump rows passed
everything except the static drop, 2.60% (18.2 mV) on VDD at a counter bank
and 2.74% (19.2 mV) on VSS at an L1 way, against the specification's 2.5%.
The current map shows where it builds up. The voltage map joins a macro's
current to the middle of each M4 supply pin that has a stack, and the stacks
stood only under the macro's M9 strap of their net, 0.8 um (VDD) and 2.4 um
(VSS) from that middle. A pin is 0.096 um wide, so the M4 between the stack
and the middle added 2.6 ohm on VDD and about 11 ohm on VSS. The M8 straps
covered most pins and carried no stacks of their own, which left a counter
bank with 10 stacks for VDD, each of 6 cuts (about 8 ohm from M4 to M9), at up
to 0.85 mA a stack::

    M4,135.8000,56.4480,M4,136.3150,56.4480,8.454e-04
    M7,136.6000,56.4480,M8,136.3150,56.4480,8.454e-04

The M9 strap above, fed at the bump rows 40 um apart, carried up to 2.5 mA
and accounts for the rest.

We now connect each M8 strap over a macro down to every supply pin of its net
that it covers (``add_pdn_connect -layers {M4 M8} -max_columns 6``). The
generator centres these stacks in the overlap, which is the pin's middle, and
the 6 columns keep their M7 landings at 0.60 um as before (M7.W.2). The M8
straps moved to a pitch of 8.448 um, starting 2.096 um above the macro's edge,
so that their edges fall between pins. At 8.4 um some edges cut a pin and the
stack below them came out off the pin's centre line. The M9 straps, and with
them the feed points, did not change, and the sources derived again from the
new layout equal the configured ones.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - stacks onto macro supply pins (VDD, VSS)
     - 488 in all
     - 472 under M9 and 480 under M8
   * - stacks of a counter bank (VDD, VSS)
     - 10, 11
     - 20, 20
   * - power at the workload (mW)
     - 78.3
     - 78.9
   * - worst drop VDD
     - 2.60% (18.2 mV), counter bank
     - 1.53% (10.7 mV), counter bank
   * - worst drop VSS
     - 2.74% (19.2 mV), L1 way
     - 1.44% (10.0 mV), L1 way
   * - worst standard cell VDD, VSS (mV)
     - 10.1, 6.2
     - 9.7, 7.7
   * - DRC, routing, grid
     - pass
     - pass

The sign-off run with ir, drc, grid and routing alone gave::

    Worstcase IR drop: 1.07e-02 V
    Percentage drop  : 1.53 %
    Worstcase IR drop: 1.00e-02 V
    Percentage drop  : 1.44 %
    PASS  drc          3 of 3 items passed, 826 s

The two drop rows left the pending list, since nothing fails under them.
Placement, the clock tree and routing ran again on the new grid (setup slack
at SS +148.1 ps, hold at FF +10.1 ps, by the layout tool's own report, and the
target checks pass with 871 SLVT cells of 38,991). The other sign-off checks
(slack, power, lvs, antenna and the rest) were not run on this layout, and
the strip outline was not rebuilt. DRC read 101 of the die's 504 windows, as
by default.
