Hand-off views
==============

The views of both outlines come from the routed layout that ``make final``
leaves in ``build/OUTLINE``. ``make views`` builds and checks both outlines,
``make views OUTLINE=base`` or ``OUTLINE=strip`` one of them, and
``make views-case`` shows that the read-back check fails on a broken copy.
None of these targets rebuilds the layout: they stop if ``final.odb`` is
missing.

Files
-----

Each outline's views stand in ``build/OUTLINE/views``:

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - ``trumpeter_bpu.lef``
     - abstract: size, pins, and obstructions on routing layers
   * - ``final.v``
     - final netlist, a copy of the layout's
   * - ``final.gds``
     - layout, a copy of the layout's
   * - ``trumpeter_bpu_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model of each corner, functional mode
   * - ``trumpeter_bpu_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics of each corner (one extraction, see below)
   * - ``trumpeter_bpu_func.sdc``, ``trumpeter_bpu_shift.sdc``
     - constraints of each mode, as the timer writes them

The other files in the folder are logs and the copy of the functional
constraints that the timing models are written from. The Liberty, LEF and SDC
files begin with a line that names their generator and outline.

How they are made
-----------------

Each part is a single-threaded session of the layout tool on the final
database. Each timing model is written in a session that loads its own corner
alone, since with several corners loaded the fast model would get the slow
corner's clock-to-output. The models are written from a copy of the functional
constraints without ``set_driving_cell``, because the model would otherwise
count the input driver, the clock port's too, into every arc. The copy also
gives the reset releases a hold check and cuts ``scan_in``, and the model
sessions keep the reset flops' clear arcs out, as described under Reset arcs of
the timing models. The hand-off SDC files keep the drivers and the block's own
exceptions, as the block's constraints do. They are written with
all three corners loaded, so that each port budget's reference pin is the
register nearest the mean clock arrival at every corner.

The kit's extraction rules hold one set of wire values, with no minimum or
maximum corner. We therefore extract once and copy that file as the SS, TT and
FF parasitics: the three SPEF files are equal byte for byte, and only the
cells' libraries differ between corners. Eighteen drivers have no parasitics
in them; each drives a net without a load (ten carry outputs of full-adder
cells and two unread bits of each L1 way's SRAM).

The layout tool's abstract also blocked the threshold-voltage implant layers
(LVTN, LVTP, SLVTN, SLVTP), taken from the cells' own obstructions. A top level
routes over the block and reads only routing and cut layers, so the abstract
keeps the obstructions on those layers alone and leaves out the others by the
technology's layer types. It also leaves out the obstructions of the keep-out
square at the northeast corner, which the floorplan reserves for the chip's
process monitor and thermal sensor, so the chip can use that square. An
obstruction line that the script does not expect stops it.

Two builds of the same layout gave equal Liberty, LEF and SDC files.

Read-back check
---------------

A fresh OpenROAD session reads the views of one outline back and fails on
any miss, on a file that is missing, or on a report that it cannot read:

- the netlist links with the kit's cells and SRAMs;
- each corner's SPEF annotates every driver that has a load;
- each mode's SDC reads on that netlist with every query matching something,
  and gives the clocks ``clk`` and ``ring_clk``;
- the abstract is the size of the layout's die, has a pin for each port of the
  netlist with the same direction, signal pins on M1 to M7 alone, VDD and VSS
  on M8 and M9 alone, obstructions on each of M1 to M9, no obstruction on
  a layer that is not a routing or cut layer, and none reaching into the
  keep-out;
- each timing model has the abstract's signal pins, bit by bit, and timing
  arcs.

``make views-case`` copies the views with four faults: an obstruction on
LVTN, an M3 obstruction in the keep-out and the pin ``l2_pf_valid`` moved to
M8 in the abstract, and that pin taken out of the FF model. The check must
fail and name all four. It did on both outlines. The GDS is not read back; the target only checks that it is no
older than the final database before copying it.

What the views leave out
------------------------

- The timing models leave out exceptions with ``-to`` or ``-through``, as the
  layout tool warns: the bounds of the crossings between ``clk`` and
  ``ring_clk`` and their missing hold checks. These paths lie inside the block
  and have no arcs in a model; they are bounded only in the block's own
  sign-off and in the hand-off SDC.
- The block's bound of one core period on the paths from ``rst_n``,
  ``ring_rst_n``, ``scan_mode`` and ``scan_in`` is not in the models. It is a
  limit inside the block, met in the block's sign-off. The reset pins carry
  setup and hold on their release instead, as described below.
- The models are of functional mode only. ``scan_en`` and ``scan_mode`` are
  held low there and have no arcs, ``scan_in`` has none because the flops do
  not select their scan inputs then, and ``scan_out`` has none, since it is
  gated by ``scan_en`` inside the block. Shift timing at a top level needs the
  netlist and ``trumpeter_bpu_shift.sdc``.
- The 38 unread bits of ``be_train_data`` have no arcs.
- The models hold no power. Their setup and hold checks at the inputs carry
  the functional constraints' derates, while their clock-to-output arcs do
  not: an SS model written without the derates differed only in the input
  checks.
- The port budgets of the hand-off SDC count from an inner register's clock
  pin (``-reference_pin``), so they serve flat timing with the netlist, not a
  top that reads the model.
- The abstract has no antenna figures (the kit has no antenna rules) and no
  obstructions on cut layers, since the layout tool writes none.
- The parasitics have a single RC corner, as described above.

Sign-off
--------

The sign-off's ``corners`` check passed 11 of 11 items on the base views, with
the three Liberty files named under ``[[rebuilt]]`` and also with the block's
views named as a macro's ``lib``. At this level it judges the corners of the
block's own timing and gives no item on the views; its notes on levels (A
hardened block) tie that item to a hardened block's Liberty at a top level,
where views written with several corners loaded fail it. With the three
Liberty files of the base outline copied as if committed, ``rebuilt`` passed 3
of 3 with no entry differing. A committed Liberty needs ``make views`` for its
outline before the sign-off runs, since the sign-off builds nothing.

Results
-------

The figures below are from the signed-off layouts of commit 0612333, with the
views scripts of the last section. The slacks are those of each model's own
session, in functional mode, without input drivers. The hold figure is now the
removal check of the ``rst_n`` release with no input delay, which the chip must
cover (see below). The worst hold slack of all other paths is as before, 19.9,
13.9 and 10.1 ps in the base and 24.8, 16.7 and 10.1 ps in the strip.

.. list-table::
   :header-rows: 1

   * - outline
     - abstract (um)
     - SS setup / hold (ps)
     - TT setup / hold (ps)
     - FF setup / hold (ps)
   * - base
     - 270.864 x 170.910
     - 117.1 / -36.8
     - 226.6 / -31.2
     - 282.1 / -27.4
   * - strip
     - 270.864 x 152.820
     - 125.6 / -52.7
     - 235.1 / -40.7
     - 287.3 / -30.6

In both outlines the abstract has 565 signal pins and VDD and VSS, and
obstructions on M1 to M9 alone; each model has the 565 pins and 974 timing arc
sets. The read-back check passed on both, and ``make views-case`` saw it fail
on the broken copy of each outline's views.

The timing models are not committed, so the sign-off's ``rebuilt`` check has
nothing to judge (N/A). The generated views carry the layout tool's own
banner, and make rebuilds them exactly from the committed scripts.

Reset arcs of the timing models
-------------------------------

The SS model showed one setup arc for each reset pin and none for hold. They
were examined path by path on the base layout, with the model's constraints and
the SS parasitics, in a single-threaded session. Each reset pin reaches three
endpoints in functional mode: the reset pins of its synchronizer's two flops
and the test mux input, which case analysis on ``scan_mode`` blocks::

    Startpoint: ring_rst_n (input port clocked by ring_clk)
    Endpoint: u_ring_reset.stage1$_DFF_PN0_
              (recovery check against rising-edge clock ring_clk)
                           86.5   data arrival time
                  1111.0 1111.0   max_delay
                    21.1 1132.1   library recovery time
                         1045.5   slack (MET)

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_core_reset.stage2$_DFF_PN0_
              (recovery check against rising-edge clock clk)
                          331.8   data arrival time
                          803.4   slack (MET)

The model writes these recovery checks as setup arcs on the rising edge, so
``ring_rst_n`` is timed against ``ring_clk`` and ``rst_n`` against ``clk``, in
both outlines and at every corner. No model had an arc of ``ring_rst_n``
against ``clk``. The clk-domain synchronizer ``u_config_sync.u_ring_reset_sync``
takes the ring reset after the ring synchronizer, as a crossing inside the
block. The pin reaches it only if the timer follows the reset flops' clear arcs,
which are off by default. With them on, the assertion of ``ring_rst_n`` reaches
103 endpoints, one of them on ``clk``::

    Startpoint: ring_rst_n (input port clocked by ring_clk)
    Endpoint: u_config_sync.u_ring_reset_sync.stage1$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
      74.0  162.1 ^ u_ring_reset.stage2$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
      41.8  215.6 v u_ring_reset.u_test_mux/Y (AO22x2_ASAP7_75t_SL)
      19.3  279.8 v u_config_sync.u_ring_reset_sync.stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
             808.4   slack (MET)

A model written with them on gets setup and hold arcs of ``ring_rst_n``
against ``clk`` on the falling edge. Those would be wrong, since the assertion
is asynchronous and the synchronizer exists to take it.

Diagnosis. The setup arcs on the release are right. *Trumpeter-BPU
interface*, section Resets, counts the end of a reset from the first edge that
samples the pin high, and the chip releases each reset from a flop of its
domain, so the release is a synchronous input. The missing hold arcs are wrong: the block cuts hold on all its
asynchronous inputs, which also took the removal check of the release, and a
release inside the removal window could end the reset a cycle early. The
``scan_in`` setup arcs are wrong in a functional model. ``scan_en`` is low, the
flops do not select their scan inputs, and the arcs only appear because the
kit's scan flop has a scan-input check without a condition. ``scan_mode`` has
no arcs, which is right.

Fix. ``flow/views_sdc.py`` drops the block's hold cut on the asynchronous
inputs from the model's copy and cuts every path from ``scan_in``, with the
reasons written there. ``flow/views.tcl`` sets the clear arcs off in the model
sessions (the timer's default), so that the models never time the assertion. A
first version also cut the assertion with ``set_false_path -fall_from``, but
the model writer then dropped every arc of both reset pins, release included
(970 arc sets), and that line was taken out. The views were built into a folder of their own, leaving
the outlines' views untouched::

    make views OUTLINE=base VIEWS_DIR=build/views_rst/base
    make views OUTLINE=strip VIEWS_DIR=build/views_rst/strip

Both passed the read-back check with 974 arc sets in each model:
``views: netlist, parasitics, 2 modes' constraints, abstract and 3 timing
models read back, 565 pins in each``.

.. list-table::
   :header-rows: 1

   * - pin
     - arcs before
     - arcs after
   * - ``rst_n``
     - setup against ``clk``, rising edge
     - setup and hold against ``clk``, rising edge
   * - ``ring_rst_n``
     - setup against ``ring_clk``, rising edge
     - setup and hold against ``ring_clk``, rising edge
   * - ``scan_in[0:18]``
     - setup against ``clk``
     - none
   * - ``scan_in[19]``
     - setup against ``ring_clk``
     - none
   * - arc sets per model
     - 992
     - 974

In every model of both outlines the other 543 pins are equal to the old
model's, values included, and the setup arcs of the two reset pins did not
change. At zero slews the new hold arcs are 268.7 ps (``rst_n``) and 82.4 ps
(``ring_rst_n``) at SS in the base, measured from the clock pin. With no input
delay the release misses the removal check in each model's session, by 36.8 ps
for ``rst_n`` and 30.7 ps for ``ring_rst_n`` at SS in the base, and by up to
52.7 ps in the strip. The layout was not changed for this. The figures are the
least delay that the chip's release path must have after the mean clock
arrival, and *Trumpeter-BPU integration notes*, section Clocks and resets, lists
them.

Not checked. ``make views-case`` was not run on these folders, since it writes
into the outline's build folder. The hand-off SDC still checks no hold on the
reset pins, as the block's constraints do. Each of the six new models was
built twice, the second time after a change to the generator's comments
alone, and the two files were equal.
