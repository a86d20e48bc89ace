Hand-off views of the base outline
==================================

``make views OUTLINE=base`` wrote the block's views from the routed database
of the base outline into ``build/base/views``: the abstract
(``trumpeter_bpu.lef``, 270.864 x 170.910 um, signal pins on M5 and M6, VDD
and VSS on M9, obstructions on M1 to M9), a timing model and a SPEF file for
each of SS, TT and FF in functional mode, the constraints of both modes as
the timer writes them, and copies of the final netlist and GDS. Each timing
model was written in a session with only its own corner loaded, so that the
fast model keeps its own clock-to-output (278 ps on the first
``fetch_q_valid`` arc at FF, against 492 ps at SS), and from a copy of the
functional constraints without ``set_driving_cell``. The models' sessions
report the slacks below, which differ from the final timing report only by
the input driver that the copy leaves out. A fresh OpenROAD session read the
abstract and the three models back and found 565 signal pins in the abstract
and in each model, bit by bit, with 993 timing arc sets each; the same check
failed, as it must, on a copy with one output pin taken out of the FF model
and one input pin moved to M8. Three things are open. The layout tool warns
that the models leave out path exceptions with ``-to`` (the clock-crossing
bounds between ``clk`` and ``ring_clk``), so they may be tighter than the
block. The platform's extraction rules hold one set of wire values, so the
three SPEF files are the same extraction, yet about 1,200 of their 2.37
million lines differ in the last digits from run to run. The abstract also
carries obstructions on the threshold-voltage implant layers, which a top
level will most likely ignore but which we have not tried there.

.. list-table::
   :header-rows: 1

   * - corner
     - setup slack (ps)
     - hold slack (ps)
     - final report, setup (ps)
   * - SS
     - 149.8
     - 25.4
     - 148.1
   * - TT
     - 247.5
     - 16.5
     - 245.6
   * - FF
     - 295.6
     - 10.1
     - 294.5
