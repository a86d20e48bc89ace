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
count the input driver, the clock port's too, into every arc. The hand-off SDC
files keep the drivers, as the block's constraints do. They are written with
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
- The bounds from the asynchronous inputs (``rst_n``, ``ring_rst_n``,
  ``scan_mode``, ``scan_in``) stand in the models as setup checks without
  hold. We did not compare them path by path with the block's timing.
- The models are of functional mode only. ``scan_en`` and ``scan_mode`` are
  held low there and have no arcs, and ``scan_out`` has none, since it is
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

The figures below are from the signed-off layouts of commit 0612333
(``make views``). The slacks are those of each model's own session, in
functional mode, without input drivers.

.. list-table::
   :header-rows: 1

   * - outline
     - abstract (um)
     - SS setup / hold (ps)
     - TT setup / hold (ps)
     - FF setup / hold (ps)
   * - base
     - 270.864 x 170.910
     - 117.1 / 19.9
     - 226.6 / 13.9
     - 282.1 / 10.1
   * - strip
     - 270.864 x 152.820
     - 125.6 / 24.8
     - 235.1 / 16.7
     - 287.3 / 10.1

In both outlines the abstract has 565 signal pins and VDD and VSS, and
obstructions on M1 to M9 alone; each model has the 565 pins and 992 timing arc
sets. The read-back check passed on both, and ``make views-case`` saw it fail
on the broken copy of each outline's views.

The timing models are not committed, so the sign-off's ``rebuilt`` check has
nothing to judge (N/A). The generated views carry the layout tool's own
banner, and make rebuilds them exactly from the committed scripts.
