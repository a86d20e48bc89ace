Queue depth and cell count
==========================

The specification sizes the block at about 42,000 cells at synthesis and
55,000 after layout (*Trumpeter-BPU design review*, finding R11), and lets the
first synthesis choose ``FTQ_DEPTH`` between 16 and 32 so that the block comes
nearest to 50,000 standard cells after scan and layout.
We synthesized the RTL of commit f177d75 at each depth in steps of four and
took each netlist through scan insertion and placement in the base outline.
Depths 24 and 32 also went through the clock tree and hold repair, which add
the clock buffers and the hold cells on the SRAM inputs.

Commands, one build folder per depth::

    make place targets BUILD=FOLDER FTQ_DEPTH=N
    make cts BUILD=FOLDER FTQ_DEPTH=N

Results
-------

Cell counts leave out the 16 macros and the tap cells (about 7,000 in each
layout, listed separately). Synthesized area is the standard cells' Liberty
area; placed area is their layout area.

.. list-table::
   :header-rows: 1

   * - ``FTQ_DEPTH``
     - synthesized cells
     - registers
     - synthesized area (um2)
     - placed cells
     - taps
     - after clock tree and hold repair
   * - 16
     - 21,970
     - 7,907
     - 3,521
     - 24,466
     - 7,118
     -
   * - 20
     - 22,866
     - 8,355
     - 3,708
     - 25,532
     - 7,132
     -
   * - 24 (RTL default)
     - 23,662
     - 8,803
     - 3,896
     - 26,737
     - 7,353
     - 32,716
   * - 28
     - 24,533
     - 9,251
     - 4,082
     - 27,492
     - 7,389
     -
   * - 32
     - 25,250
     - 9,699
     - 4,257
     - 28,540
     - 7,382
     - 35,996

Each four entries of the queue add 448 registers and about 820 synthesized
cells. Placement adds about 3,000 cells (scan gates, repair and placement
buffers), and the clock tree and hold repair another 6,000 at depth 24 (662
clock buffers and about 5,400 hold buffers, mostly on the SRAM inputs) and
7,500 at depth 32. Routing the base layout at depth 24 (``route-base``) added
2,500 hold buffers more, for 35,232 cells.

Choice
------

No depth in the accepted range reaches 50,000 cells. The RTL synthesizes to
56% of the estimate at depth 24, so the block is smaller than planned, not
only the queue. Depth 32 comes nearest, with 36,000 cells after the clock tree
(43,400 with taps) and about 38,500 after routing, and we take it as the depth
to build. ``FTQ_DEPTH`` is a parameter of the RTL, whose default is 24, so the
default has to change there for the testbench, the sign-off netlist checks and
the flow to agree. Until then the flow builds the RTL's default, and
``make ... FTQ_DEPTH=32`` builds the deeper queue.

The slack estimates of synthesis are all within 50 ps of the clock, and every
depth placed with positive slack at the slow corner (table in
``runs.csv``), so timing does not limit the depth.

What was not run
----------------

Depth 32 was not routed, so its count after routing is an estimate from the
2,500 cells that routing added at depth 24.
