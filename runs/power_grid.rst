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

The IR drop of this grid has not been analyzed yet, and the stacks' cut
spacing on V6 and V8 (0.114 um pitch) is still to be confirmed by the rule
deck.
