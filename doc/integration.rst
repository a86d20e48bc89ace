Trumpeter-BPU integration notes
===============================

Trumpeter-BPU is the branch-prediction and instruction-prefetch front end of
one core. It is one flat ASAP7 layout of about 39,000 cells and 16 SRAM macros
that runs on the core clock of the chip's 0.9 GHz or 1.0 GHz part. We deliver
it in two outlines, base and strip, which hold the same netlist and differ only
in height. The strip leaves a band along the south edge to the decoder, and
both outlines are carried until the decoder's floorplan is settled. These notes
give what the chip needs to place the block, feed it and connect it. What each
port carries, the handshakes and what the neighbours must do after a reset are
given in *Trumpeter-BPU interface* and are not repeated here.

These notes describe releases 1.1 to 1.4. Release 1.1 adds one
configuration bit, ``CONTROL.l2_disable``, which switches the L2 BTB lookup
off, and was made as an ECO on the routed layouts of release 1.0 at 0.9 GHz.
Release 1.2 is the same function closed at 1.0 GHz, a new implementation of
each outline for the chip's faster part. It keeps 1.1's die, signal pins on
all four edges and M9 straps exactly, so a chip floorplan made for the 1.1
abstract takes the 1.2 abstract unchanged.

Release 1.3 is the tapeout database, the layouts whose base layers go to the
masks. It is the 1.2 implementation of each outline with clusters of spare
cells added at placement, so that a later logic change needs new masks for
the metal and via layers only. Release 1.3 serves the chip's 0.9 GHz and
1.0 GHz parts alike, so the chip needs one layout per outline. This works
because the function is 1.1's and every limit of the 0.9 GHz part is equal to
that of the 1.0 GHz part, to which 1.3 was closed, or looser
(*Trumpeter-BPU specification*, section Spare cells, The 0.9 GHz part). No
sign-off run checks 1.3 against the 0.9 GHz limits themselves. Release 1.3
keeps 1.2's die, the signal pins of all four edges and the M9 straps, so a
chip floorplan made for the 1.2 abstract takes the 1.3 abstract unchanged.
Only the netlist, GDS, parasitics, timing models and constraints differ, and
with them the abstract's obstructions on M2 to M7, which follow the block's
own routing.

Release 1.4 adds ``CONTROL.filter_disable`` to 1.3, made in the metal and via
layers of the 1.3 database alone, and release 1.4.1 is that change signed
off. It serves both parts and is signed off against the limits of each, and
section Release 1.4.1 gives what differs.
Release 1.5 is a new stepping of 1.4.1's function in 1.3's abstract, with
three faults of the 1.4.1 RTL mended and each macro's clock gated by its chip
enable for power, for both parts (section Release 1.5).

Ports, pins, outlines and the grid are those of 1.0, and every figure here
holds for all releases unless the text names one. The clock tree, the
placement and the Liberty models of 1.2 and of 1.3 are their own.

Outlines
--------

Coordinates are in micrometres, in the block's own frame with the origin at the
southwest corner of the die, as in the abstract. The core lies 2.16 um inside
the die on every side.

========  ======================  ======================
item      base                    strip
========  ======================  ======================
die       270.864 x 170.910       270.864 x 152.820
core      266.544 x 166.590       266.544 x 148.500
die area  46,293 um2              41,393 um2
keep-out  x 250.864 to 270.864,   x 250.864 to 270.864,
          y 150.910 to 170.910    y 132.820 to 152.820
========  ======================  ======================

The strip is the base with 18.090 um less height, all of it taken from the
south. When the two are aligned at their north edges, the keep-out, the north
pins and the east and west pins fall on the same places, and only the south
edge and its pins move.

The 20 um square at the northeast corner of the die is kept for the core's
process monitor and thermal sensor. Nothing of the block is placed or routed in
it on any layer, and the supply straps stop short of it too. The abstract
leaves the square open on every layer, so that the chip can place and route
its monitor and sensor there.

Pins
----

Signal pins lie on the die edge, on M5 along the north and south edges and on
M6 along the east and west edges, above the layers that the macros block. They
are grouped by interface in the order of *Trumpeter-BPU interface*, section
Ports. Positions are given to the centre of each pin, as offsets that hold in
both outlines. East and west pins are placed by their depth below the north
edge, north and south pins by their distance from the west edge. In the block's
frame an east or west pin therefore lies at the die height less its depth.

East, west and north pins are identical in both outlines, in layer, shape and
offset. South pins keep their order, layer and offsets from the west edge and
move north with the south edge, which lies at the die height below the north
edge (170.910 um in the base, 152.820 um in the strip). The project checks this
rule with ``make kept-pins``, which compares the placed layouts of the two
outlines.

A row such as ``fetch_q_data[0:111]`` lists the bits in the order in which they
lie along the edge, from north to south on the east and west edges and from
west to east on the north and south edges.

.. begin generated pin table

This table is generated by ``doc/pin_table.py`` from the final layouts
(``build/base/final.def`` and ``build/strip/final.def``, built from commit
0612333). Edit the script, not the table.

=====  ==========================  ====  =====  ===================  =====================
edge   ports                       pins  layer  from west edge (um)  below north edge (um)
=====  ==========================  ====  =====  ===================  =====================
north  ``scan_in[0:19]``           20    M5     121.404 to 129.900   0
north  ``scan_en``                 1     M5     130.380              0
north  ``scan_mode``               1     M5     130.812              0
north  ``rst_n``                   1     M5     131.244              0
north  ``clk``                     1     M5     131.724              0
north  ``ring_clk``                1     M5     132.156              0
north  ``ring_rst_n``              1     M5     132.588              0
north  ``ring_in[0:7]``            8     M5     133.068 to 136.188   0
north  ``ring_out[0:7]``           8     M5     136.620 to 139.788   0
north  ``scan_out[0:19]``          20    M5     140.220 to 148.716   0
east   ``fetch_q_data[0:111]``     112   M6     270.864              28.592 to 78.320
east   ``fetch_q_ready``           1     M6     270.864              78.768
east   ``fetch_q_valid``           1     M6     270.864              79.216
east   ``fetch_probe_addr[0:41]``  42    M6     270.864              79.664 to 98.032
east   ``fetch_probe_hit``         1     M6     270.864              98.480
east   ``fetch_probe_ready``       1     M6     270.864              98.928
east   ``fetch_probe_resp_valid``  1     M6     270.864              99.376
east   ``fetch_probe_valid``       1     M6     270.864              99.824
east   ``fetch_fill_data[0:95]``   96    M6     270.864              100.272 to 142.832
east   ``fetch_fill_ready``        1     M6     270.864              143.280
east   ``fetch_fill_valid``        1     M6     270.864              143.728
south  ``be_redirect_data[0:63]``  64    M5     55.980 to 84.204     die height
south  ``be_redirect_valid``       1     M5     84.684               die height
south  ``be_train_data[0:127]``    128   M5     85.116 to 141.996    die height
south  ``be_train_ready``          1     M5     142.476              die height
south  ``be_train_valid``          1     M5     142.908              die height
west   ``l2_pf_credit``            1     M6     0                    89.392
west   ``l2_pf_req[0:47]``         48    M6     0                    89.840 to 110.896
west   ``l2_pf_valid``             1     M6     0                    111.344
=====  ==========================  ====  =====  ===================  =====================

Each outline has 62 signal pins on the north edge, 258 on the east edge, 195 on
the south edge and 50 on the west edge, 565 in all.
A pin on M5 is 0.024 um along the edge and 0.084 um deep, and pins on M5 stand
0.432 or 0.480 um apart.
A pin on M6 is 0.032 um along the edge and 0.070 um deep, and pins on M6 stand
0.448 um apart.

.. end generated pin table

Power
-----

Grid
~~~~

VDD and VSS reach the block on M9 alone, and its M9 straps are its supply pins.
They run north to south in pairs of one VSS and one VDD strap, VSS to the west,
with 1.6 um between the two. There is a pair over each macro column, one in the
logic channel between the two macros of each facing pair, one in the column of
logic along the west edge and one every 10.8 um east of the macro rows. The
straps cover the height of the core, except the easternmost pair, which stops 1
um short of the keep-out.

Below M9, the block has M8 straps over the macros only, because an M8 strap
over the standard-cell rows would cut the via stacks from M9 down to the rails,
and it has the cell rails on M1 and M2. None of these is a pin, and the chip
connects nothing to them.

.. begin generated strap table

This table is generated by ``doc/pin_table.py`` from the final layouts
(``build/base/final.def`` and ``build/strip/final.def``, built from commit
0612333). Edit the script, not the table.

====  ==========  ==========  =================  ==================
pair  VSS x (um)  VDD x (um)  y span, base (um)  y span, strip (um)
====  ==========  ==========  =================  ==================
0     4.080       7.280       2.151 to 168.759   2.151 to 150.669
1     16.760      19.960      2.151 to 168.759   2.151 to 150.669
2     30.584      33.784      2.151 to 168.759   2.151 to 150.669
3     44.408      47.608      2.151 to 168.759   2.151 to 150.669
4     61.256      64.456      2.151 to 168.759   2.151 to 150.669
5     75.080      78.280      2.151 to 168.759   2.151 to 150.669
6     88.904      92.104      2.151 to 168.759   2.151 to 150.669
7     105.752     108.952     2.151 to 168.759   2.151 to 150.669
8     119.576     122.776     2.151 to 168.759   2.151 to 150.669
9     133.400     136.600     2.151 to 168.759   2.151 to 150.669
10    150.248     153.448     2.151 to 168.759   2.151 to 150.669
11    164.072     167.272     2.151 to 168.759   2.151 to 150.669
12    177.896     181.096     2.151 to 168.759   2.151 to 150.669
13    191.656     194.856     2.151 to 168.759   2.151 to 150.669
14    202.456     205.656     2.151 to 168.759   2.151 to 150.669
15    213.256     216.456     2.151 to 168.759   2.151 to 150.669
16    224.056     227.256     2.151 to 168.759   2.151 to 150.669
17    234.856     238.056     2.151 to 168.759   2.151 to 150.669
18    245.656     248.856     2.151 to 168.759   2.151 to 150.669
19    256.456     259.656     2.151 to 149.910   2.151 to 131.820
====  ==========  ==========  =================  ==================

Every M9 strap is 1.600 um wide. The y span is the part of the die that both
straps of a pair cover, in the outline's own frame.
Each outline has 120 VSS and 120 VDD straps on M8, 1.600 um wide and 16.720 um
long, over each of the 16 macros, each net repeating every 8.448 um.

.. end generated strap table

Bumps and redistribution
~~~~~~~~~~~~~~~~~~~~~~~~

The drop figure below holds only for the feed it was computed with, and the
chip must provide that feed for either outline:

* bump rows 40 um apart, the first centred 20 um above the block's south die
  edge, which puts rows at y = 20, 60, 100 and 140 in both outlines
* VDD and VSS bumps alternating at a 40 um pitch along each row, with no bump
  over the keep-out
* for each row, one redistribution bar for each rail across the block, VDD
  centred 4 um below the row's centre line and VSS 4 um above it, tied to
  every M9 strap of its rail that it crosses

The block is then fed where the bars cross the straps, VDD at y = 16, 56, 96
and 136 and VSS at y = 24, 64, 104 and 144. That gives four points on every
strap, except in the strip, where the easternmost pair ends below the last bars
and gets three each. The sign-off configuration lists these points for each
outline, derived from its routed layout.

The bars are part of the requirement. Bumps alone, each feeding only the straps
under its pad, leave most straps to draw through the rails, and the drop of
that case is many times the limit (the specification, section Power grid). The
rows are counted from the block's own south edge. With the outlines aligned at
the north edge, the strip's rows lie 18.09 um further north in the chip than
the base's. A bump plan with another row pitch or offset moves the drop figure,
which must then be checked again.

Drop
~~~~

The specification's limit is a static drop of 2.5% per rail, measured from the
block's M9 pins at the typical corner (17.5 mV of 0.7 V). The chip's own drop
down to those pins adds to it. With the feed above, the sign-off runs gave
these figures (1.1 as in 1.0, commit 0612333, ``runs/strip_closure.rst``).

=============  ================  ================  ===================
outline        drop on VDD       drop on VSS       power at workload
=============  ================  ================  ===================
base (1.1)     1.52% (10.6 mV)   1.43% (10.0 mV)   78.4 mW
strip (1.1)    1.41% (9.9 mV)    2.03% (14.2 mV)   78.3 mW
base (1.2)     1.70% (11.9 mV)   1.60% (11.2 mV)   86.7 mW
strip (1.2)    1.57% (11.0 mV)   2.26% (15.8 mV)   87.3 mW
base (1.3)     1.70% (11.9 mV)   1.60% (11.2 mV)   87.1 mW
strip (1.3)    1.57% (11.0 mV)   2.26% (15.8 mV)   87.6 mW
=============  ================  ================  ===================

The 1.2 figures are those of the grade's sign-off runs at 1.0 GHz, with the
macro power scaled to 1.667 and 2.778 mW (``runs/grade_1ghz.rst``). The worst
points lie at the L1 macros (counter bank 2 and L1 BTB way 3 in 1.1, L1 BTB
way 3 in 1.2 and 1.3). The 1.3 figures are those of its sign-off runs
(*Spare cells, release 1.3*): the spares add 0.3 to 0.4 mW and leave the drop
as in 1.2. The macros draw about 73 mW of the power at 0.9 GHz and 81 mW at
1.0 GHz.

Clocks and resets
-----------------

``clk`` (1.0 ns, or 1.111 ns in 1.1 and on the chip's 0.9 GHz part) and
``ring_clk`` (10 ns) enter on the north edge and are asynchronous to each
other. In scan shift both run at 10 ns. The clock tree of ``clk`` reaches the
core flops and all 16 macros, and that of ``ring_clk`` the ring domain. The
Liberty views carry the insertion delay of each. The chip should balance the
neighbours' clocks against that delay, because the port budgets count from the
mean arrival of the clock at the block's registers.

==============  ============  ================  ================================
reset           clock         minimum low time  reset ends at
==============  ============  ================  ================================
``rst_n``       ``clk``       8 cycles          the third rising edge of ``clk``
                                                after the pin rises (edge R)
``ring_rst_n``  ``ring_clk``  4 cycles          the third rising edge of
                                                ``ring_clk`` after the pin rises
==============  ============  ================  ================================

Both resets are active low and can be asserted at any time. Each is released
through a two-flop synchronizer of its own domain. The end of a reset is
counted from the first rising edge at which the pin is sampled high. A release
that misses the setup time before that edge may be counted from the next edge,
and one that comes within the hold time after the edge before it may be
counted from that earlier edge, a cycle early. The back end and fetch count
from edge R, so the chip should release ``rst_n`` from a flop on ``clk`` and
``ring_rst_n`` from a flop on ``ring_clk``, and time the release for setup and
hold against the Liberty models. The neighbours of the core links, including
the L2's side of the prefetch link, are reset with ``rst_n``. What each reset
does is given in *Trumpeter-BPU interface*, section Resets.

The Liberty models carry these reset arcs at every corner:

==============  ============  =======================================
pin             clock         arcs
==============  ============  =======================================
``rst_n``       ``clk``       setup and hold, on the rising edge only
``ring_rst_n``  ``ring_clk``  setup and hold, on the rising edge only
==============  ============  =======================================

They come from the recovery and removal checks of the synchronizer's flops, so
the chip times each release like a synchronous input of its domain. The
assertion has no arc and must not be timed against any clock. Only its minimum
low time applies. Note that ``ring_rst_n`` has no arc against ``clk``. The core
side takes the ring reset from the ring synchronizer's output through a
two-flop synchronizer of its own, and that crossing lies inside the block,
where the block's sign-off bounds it like the other crossings.

The hold arcs count from the clock pin, ahead of the block's clock tree, and
are therefore about as large as the insertion delay. In the block's own timing
a release that reaches its pin with no delay after the mean clock arrival at
the block's registers misses the removal check by the figures below. The
chip's release path, clock-to-output and wire, must be longer than that. For
example, at SS the ``rst_n`` release must reach the pin of the 1.3 base at
least 30.6 ps after the mean clock arrival at the block's registers.

==============  =======  =======  =======  =======  =======
pin             release  outline  SS (ps)  TT (ps)  FF (ps)
==============  =======  =======  =======  =======  =======
``rst_n``       1.3      base     30.6     25.3     24.2
``rst_n``       1.3      strip    34.2     27.3     22.8
``ring_rst_n``  1.3      base     35.8     29.0     24.9
``ring_rst_n``  1.3      strip    38.0     29.5     25.7
``rst_n``       1.1      base     37.0     31.9     27.5
``rst_n``       1.1      strip    56.5     41.0     29.9
``ring_rst_n``  1.1      base     35.5     26.1     22.6
``ring_rst_n``  1.1      strip    34.7     26.3     23.8
==============  =======  =======  =======  =======  =======

``make reset-removal`` gives these figures for the layout that ``LEVEL`` and
``OUTLINE`` select, into its folder's ``reset_removal.txt``. It times each
release in the session of each corner's timing model, with the views'
parasitics and model constraints and the reset flops' clear arcs off. The 1.3
rows come from the 1.3 layouts and their views (``LEVEL=spares``). The 1.1
rows come from the 1.1 layouts (``LEVEL=eco1``), with parasitics and model
constraints made by the same view scripts. A removal check does not depend on
the clock period, so the 1.3 figures hold for both parts. The 1.2 models carry
the 1.2 figures in their hold arcs.

Earlier issues of these notes gave the figures of the 1.0 layouts for 1.1.
The ECO of 1.1 changed the clock trees near the synchronizers. In the base it
put a new ring-domain flop on the clock leaf of the ring synchronizer, whose
clock then arrives 3.5 ps later and with a slower edge at SS, and the
``ring_rst_n`` figure rose from 30.7 to 35.5 ps. A chip that took the earlier
1.1 figures should check its release paths against the table above.

Chip timing that takes the block flat, from its netlist and the hand-off SDC,
does not get this hold check, because the block's own constraints check no
hold on the reset pins. It must add the check of the release itself. It must
also leave the reset flops' clear-to-output arcs out of its timing, as timers
do by default. With them in, the assertion of ``ring_rst_n`` shows as paths
into ``u_config_sync.u_ring_reset_sync`` on ``clk`` and into the ring domain's
flops, and that of ``rst_n`` as paths into about 470 core flops. These paths
are asynchronous by design and carry no requirement.

In test mode each reset pin acts on its domain's flops directly, past the
synchronizer. The models do not cover test mode, and the shift constraints
bound those paths to one core period.

Port timing
-----------

A budget is the part of the clock period that is spent outside the block on a
path through a port. For an input it runs from the clock edge to the arrival at
the pin, and for an output from the pin to the neighbour's capturing edge. The
functional constraints set the budgets as input and output delays from the mean
clock arrival at the block's registers, the same for inputs and outputs of an
interface.

==================  =========================  =====  ============  ======
interface           ports                      edge   clock         budget
==================  =========================  =====  ============  ======
fetch               ``fetch_*``                east   ``clk``       400 ps
back end            ``be_*``                   south  ``clk``       600 ps
L2 prefetch         ``l2_*``                   west   ``clk``       500 ps
configuration ring  ``ring_in``, ``ring_out``  north  ``ring_clk``  4 ns
scan                ``scan_en``, ``scan_out``  north  ``ring_clk``  4 ns
==================  =========================  =====  ============  ======

Every port has a minimum delay of 0. An input may change at the block's clock
edge but not before it, and the hold time of a neighbour that captures an
output must be met by the chip's clock balance and wires. The constraints
assume that a ``BUFx2_ASAP7_75t_L`` drives every input and that every output
drives 5 fF. A weaker driver or a larger load costs part of the budget. No path
runs from an input port to an output port, because every output leaves from a
flop and every input lands in a flop after a short cone.

In functional use ``rst_n``, ``ring_rst_n``, ``scan_mode`` and ``scan_in`` have
no budget. The block's own constraints time them from the clock edge of their
domain with no input delay, bound each path from the pin to one core period
(1.111 ns in 1.1, 1.0 ns in 1.2 and 1.3) inside the block and check no hold. What the chip times at the reset
pins is given under Clocks and resets. The Liberty models have no arcs for
``scan_mode`` and ``scan_in``, because both are held in functional use, when
the flops do not select their scan inputs. The scan row of the table is the
tester's rate, since ``scan_en`` is held low in functional use.

In scan shift every port has 4 ns of the 10 ns period. The ports of the core
domain and chains 0 to 18 are timed against ``clk``, the ring ports and chain
19 against ``ring_clk``, and the two resets keep their bound of one core
period.

Clock crossings
---------------

Inside the block, configuration crosses from ``ring_clk`` to ``clk`` and status
from ``clk`` to ``ring_clk``. Each crossing holds its data stable behind a
request and acknowledge handshake through two-flop synchronizers, which works
at any phase and ratio of the two clocks. The block's own constraints bound the
data paths in each direction with a maximum delay of one core period (1.111 ns
in 1.1 and 1.0 ns in 1.2 and 1.3, the specification's limit), without clock latency and
with no hold check, and the sign-off checks them.

The Liberty timing models leave these bounds out. Chip timing on the models
sees none of the block's internal crossings and relies on the block's sign-off
for them. Chip timing that takes the block flat, from its netlist and
parasitics, must carry the block's own exceptions of the mode (the maximum delay of one
core period each way and no hold check). Declaring the two clocks
asynchronous there instead would drop the bounds along with the hold checks.

Scan
----

The block has 20 scan chains, from ``scan_in[i]`` to ``scan_out[i]`` on the
north edge. Chains 0 to 18 hold the core domain's flops and shift on ``clk``,
and chain 19 holds the ring domain's flops and shifts on ``ring_clk``. No chain
crosses clocks. The tester shifts at 100 MHz, with both clocks at 10 ns and
``scan_mode`` and ``scan_en`` high. In test mode ``scan_mode`` also takes the
reset synchronizers out of the path, and the reset pins act directly. In
functional use both are held low, and ``scan_out`` then stays low.

The chains are stitched by location after placement. The ECO of release 1.1
put its five new flops into chains of their own clock, next to their
neighbours, so the lengths differ by outline. Release 1.2 was stitched anew
and has the same chains in both outlines. Release 1.3 was stitched anew with
its spare flops, which join the chains of their clock domain by location like
any other flop, so its chains differ by outline again:

=====  ==========  ===========  ====================  ==========  ===========
chain  base (1.1)  strip (1.1)  base and strip (1.2)  base (1.3)  strip (1.3)
=====  ==========  ===========  ====================  ==========  ===========
0      505         505          505                   510         509
1      505         505          505                   510         510
2      505         505          505                   511         510
3      505         505          505                   510         509
4      507         505          506                   510         510
5      506         508          505                   511         510
6      505         505          505                   510         510
7      505         505          505                   510         509
8      505         505          505                   511         510
9      505         505          506                   510         510
10     505         505          505                   511         510
11     505         505          505                   510         509
12     505         505          505                   510         510
13     505         505          505                   511         510
14     505         505          506                   510         510
15     505         505          505                   510         509
16     505         505          505                   511         510
17     505         505          505                   510         510
18     506         506          506                   511         510
19     113         113          113                   116         116
=====  ==========  ===========  ====================  ==========  ===========

The 1.1 and 1.2 layouts hold 9,712 scan flops. The 1.3 base holds 9,813, of
which 101 are spare flops, and the 1.3 strip 9,801, of which 89 are spare
flops. Three spare flops of each outline are on ``ring_clk``, in chain 19. A
full load takes as many shift cycles as the longest chain, 507 in the 1.1
base, 508 in the 1.1 strip (5.08 us at 100 MHz), 506 in 1.2, 511 in the 1.3
base and 510 in the 1.3 strip (5.11 and 5.10 us). The 1.3 lengths are those
of ``build/spares-OUTLINE/scan_chains.txt``, and the flop counts those of the
1.3 netlists (``final.v``).
The specification's limit is 600 flops on a chain. Because the scan flop has
an inverting output only, a chain with an odd number of flops returns its
pattern inverted. In release 1.0 chains 0 to 17 held 505 flops, chain 18 held
506 and chain 19 held 111 in both outlines, 9,707 in all.

SRAM macros and estimates
-------------------------

The 16 macros are the kit's ``fakeram_256x128`` (8, the L2 BTB ways) and
``fakeram_256x64`` (4 L1 BTB ways and 4 direction-counter banks). The kit
characterizes them at the typical corner only. Our timing uses that one view at
SS, TT and FF, with twice the standard cells' derate on the macros (10% instead
of 5%), and the block's Liberty models at SS and FF are built the same way.
Every figure that involves a macro is therefore an estimate. That covers the
timing of the paths into and out of the macros at SS and FF, the macros' share
of the power (their Liberty power plus the specification's 1.5 mW for each
256x64 and 2.5 mW for each 256x128 macro) and with it the drop figure above.

Spare cells
-----------

The spare cells of release 1.3 stand in clusters. Each cluster holds twelve LVT
cells of the kit: a scan flop (``SDFHx1_ASAP7_75t_L``), two NAND2, two NOR2,
two inverters, an AO22, an XOR2, a ``BUFx4f`` buffer, and a tie-low and a
tie-high cell that hold every input of the cluster. The gates' outputs are left
open, and the gates and ties are dont_touch. The flop is clocked by ``clk``, or
by ``ring_clk`` in three clusters of each outline, and lies in its domain's
scan chain like any other flop. Its D is on the tie-low. Repair sized four
spare flops of the base up to ``SDFHx2_ASAP7_75t_L``, because their output
drives the next scan input. A spare is named ``spare_cNNN_ROLE``, after its
cluster's number and its role (``spare_c017_flop``, ``spare_c017_nand0``). Why
the cluster holds these cells and how many clusters each outline needs is given
in *Trumpeter-BPU specification*, section Spare cells.

Every logic cell of the block has the centre of a cluster within 25 um,
Manhattan distance. The base holds 101 clusters and the strip 89. The
channels between facing macros and the narrow bands beside the macros need
clusters of their own whatever logic they hold, so they hold more clusters
than their area suggests. The regions below are those that the macros mark
out, and a cluster's region is that of its centre. Only one row of cells lies
over the L2 row of the base, too few for a cluster, so the base's north band
holds none.

.. begin generated spare table

These tables are generated by ``doc/spare_table.py`` from the 1.3 layouts, with
the lists of spares ``build/spares-base/spares.tsv`` and
``build/spares-strip/spares.tsv`` and the final DEFs beside them. Edit the
script, not the tables.

===========  =======  ========  =================  ==================  ==================
region       outline  clusters  ``ring_clk`` flop  centres x (um)      centres y (um)
===========  =======  ========  =================  ==================  ==================
west band    base     9         0                  5.429 to 7.596      4.860 to 156.060
south band   base     13        0                  29.192 to 182.552   4.860 to 21.060
L1 channels  base     9         0                  31.352 to 165.307   31.950 to 64.395
middle band  base     12        0                  29.218 to 186.867   69.457 to 80.528
L2 channels  base     23        3                  31.352 to 165.280   85.905 to 161.573
north band   base     0         0                  none                none
east region  base     35        0                  193.351 to 266.791  10.260 to 161.460
all          base     101       3                  5.429 to 266.791    4.860 to 161.573
west band    strip    6         0                  5.431 to 7.578      37.260 to 123.660
south band   strip    11        0                  14.072 to 186.889   4.680 to 10.350
L1 channels  strip    6         0                  33.512 to 165.375   20.925 to 42.795
middle band  strip    11        0                  22.725 to 169.609   58.590 to 63.675
L2 channels  strip    19        3                  31.311 to 165.290   80.483 to 145.462
north band   strip    6         0                  14.072 to 186.871   150.120 to 150.210
east region  strip    30        0                  191.277 to 266.859  4.860 to 150.120
all          strip    89        3                  5.431 to 266.859    4.680 to 150.210
===========  =======  ========  =================  ==================  ==================

===========  ==================  =================  =================
region       x (um)              y, base (um)       y, strip (um)
===========  ==================  =================  =================
west band    under 10.800        full height        full height
south band   10.800 to 188.656   under 23.760       under 10.800
L1 channels  27.520 to 38.448    23.760 to 65.760   10.800 to 52.800
             72.016 to 82.944
             116.512 to 127.440
             161.008 to 171.936
middle band  10.800 to 188.656   65.760 to 84.240   52.800 to 64.800
L2 channels  27.520 to 38.448    84.240 to 168.240  64.800 to 148.800
             72.016 to 82.944
             116.512 to 127.440
             161.008 to 171.936
north band   10.800 to 188.656   over 168.240       over 148.800
east region  over 188.656        full height        full height
===========  ==================  =================  =================

Each macro row has 4 channels, 10.928 um wide, between the facing macros of its
pairs, and the neighbouring pairs abut (0.128 um apart). A cluster's centre is
the mean of its cells' centres.

.. end generated spare table

The list of spares
~~~~~~~~~~~~~~~~~~

``make spares-census`` reads the routed 1.3 layout of an outline, checks every
cluster and writes the list of every spare to
``build/spares-OUTLINE/spares.tsv``. After two comment lines the list has one
tab-separated line per cell:

=======  =====================================================
column   holds
=======  =====================================================
name     the instance name (``spare_c000_flop``)
cell     the cell (``SDFHx1_ASAP7_75t_L``)
cluster  the cluster's number (0)
domain   ``clk`` or ``ring_clk`` for a flop, ``-`` for every other cell
x_um     x of the cell's centre in um, in the block's frame
y_um     y of the cell's centre in um, in the block's frame
=======  =====================================================

The owner of a later fix takes the position of each cell to be changed from
the routed layout and sorts the list by the Manhattan distance from it. For a
cell at x = 120.0 um and y = 75.0 um in the base, the nearest spare NAND2
gates are listed by::

    awk -F'\t' -v x=120.0 -v y=75.0 '$2 ~ /^NAND2/ {
        d = ($5 > x ? $5 - x : x - $5) + ($6 > y ? $6 - y : y - $6)
        printf "%.1f\t%s\n", d, $0 }' build/spares-base/spares.tsv | sort -n | head

A fix starts from a 1.3 rebuild of the outline that ``make tapeout-database
OUTLINE=base`` (or ``strip``) accepts. The target rebuilds the outline and
refuses a result whose DEF or netlist differs from the layout record, because
masks for the metal layers fit only the database that the base layers came
from. The fix then moves spare inputs off their tie nets and connects the
spares' outputs, and every cell keeps its place (*Trumpeter-BPU
specification*, section Spare cells).

Hand-off views
--------------

``make views`` builds the views of release 1.5 from the routed databases of
both outlines for both parts (section Release 1.5), and ``make views
VIEW_LEVEL=eco2`` those of release 1.4.1 (section Release 1.4.1). The views of
the other releases are built with ``VIEW_LEVEL``, and those of one outline with
``OUTLINE`` and ``LEVEL`` together (``make views OUTLINE=base
LEVEL=spares``). Note that ``OUTLINE`` without ``LEVEL`` selects the 1.0
layout.

=======  ========  ==============================  ==============================
release  ``clk``   folder                          command
=======  ========  ==============================  ==============================
1.3      1.0 ns    ``build/spares-OUTLINE/views``  ``make views VIEW_LEVEL=spares``
1.2      1.0 ns    ``build/1ghz-OUTLINE/views``    ``make views VIEW_LEVEL=1ghz``
1.1      1.111 ns  ``build/eco1-OUTLINE/views``    ``make views VIEW_LEVEL=eco1``
1.0      1.111 ns  ``build/OUTLINE/views``         ``make views VIEW_LEVEL=``
=======  ========  ==============================  ==============================

The 1.3 views serve the 0.9 GHz part as well as the 1.0 GHz part. The Liberty
arcs do not depend on the period, because they are delays and setup and hold
times against the clock pins, and the bounds of the crossings are left out of
them (see Clock crossings). A chip on the 0.9 GHz plan therefore takes the 1.3
models as they are and sets its own clock at 1.111 ns. The written 1.3 SDC
carries the 1.0 GHz values, ``clk`` at 1.0 ns and the bounds of the crossings
and the asynchronous inputs at 1,000 ps, and no 0.9 GHz SDC of 1.3 is written.
Chip timing on the 0.9 GHz plan that takes the block flat sets ``clk`` to
1.111 ns in its copy of the SDC, and the bound of the crossings to 1,111 ps,
the specification's limit for that part. The asynchronous inputs are bounded
to one core period, which then is 1,111 ps as well. The 1.2 and 1.1 views remain for a
chip that still integrates those releases, and their abstracts have the die,
pins and M9 straps of 1.3.

The views are never committed. They are the merged GDS,
the LEF abstract, Liberty timing models at SS, TT and FF, the routed and
scan-stitched netlist, SPEF for each corner and the SDC of the functional and
the shift mode. The timing models are made from the functional constraints
without the input driving cell, which the chip's own drivers replace. They
also check the hold of the reset releases and leave out the functional arcs of
``scan_in``, as described under Clocks and resets. The kit's extraction rules
hold one set of wire values, and the three SPEF files therefore carry the same
parasitics. The README keeps the list of views and the
outlines for which they are built.

Release 1.4.1
-------------

Release 1.4 adds bit 3 of ``CONTROL``, ``filter_disable``, which lets the
prefetcher ask again for a line that the recent-request filter holds
(*Trumpeter-BPU interface*, section Release 1.4). The bit resets to 0, so a
chip that never writes it sees the behaviour of 1.3. Release 1.4.1 is that
change signed off, with 1.4's layouts. 1.4 itself was not signed off.

The change is made on each outline's 1.3 database with its spare cells. No
cell is added, removed, resized or moved, the clock tree and the scan chains
are those of 1.3, and M1 and every layer below it are unchanged, so the base
layers of 1.3 stay the masks of both parts. The change takes 17 spares in the
base and 18 in the strip: three flops (the ``CONTROL`` bit and its held copy
on ``ring_clk``, the core's copy on ``clk``) and 14 or 15 gates. They are
listed by name, cell and function in *Trumpeter-BPU specification*, section
Late change 2, Spares taken. The other spares stay free for a later change,
and ``build/eco2-OUTLINE/spares.tsv`` lists every spare with the taken ones
marked.

Only the metal and via layers from V1 up to the change's top layer are new
masks:

=======  ================================================  ==================
outline  new masks                                         kept from 1.3
=======  ================================================  ==================
base     V1, M2, V2, M3, V3, M4, V4, M5                    M1 and below, V5
                                                           to M9
strip    V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7    M1 and below, V7
                                                           to M9
=======  ================================================  ==================

The die, the signal pins of all four edges and the M9 straps are those of
1.3, which ``make eco2-kept-abstract`` checks, so a chip floorplan made for
the 1.3 abstract takes the 1.4.1 abstract unchanged. The scan chains keep their
1.3 lengths (see Scan), because a taken spare flop stays where it was in its
chain. Its captured value follows the new logic, so the tester's expected
values of 1.4 differ from those of 1.3. The new flops' data cross from
``ring_clk`` to ``clk`` through the configuration handshake like the other
bits, and the same bound of one core period applies.

One layout of each outline serves both parts. It is signed off against the
1.0 GHz grade's limits (runs ``trumpeter_bpu-eco2-base`` and ``-strip``) and
against the 0.9 GHz part's limits (runs ``trumpeter_bpu-eco2-900mhz-base``
and ``-strip``). Unlike 1.3, 1.4.1 has views of its own for each part, built
from the same layout with the constraints of that part:

=========  ========  ===================================  ==========================================
part       ``clk``   folder                               command
=========  ========  ===================================  ==========================================
1.0 GHz    1,000 ps  ``build/eco2-OUTLINE/views``         ``make views OUTLINE=base LEVEL=eco2
                                                          PART=1ghz``
0.9 GHz    1,111 ps  ``build/eco2-OUTLINE/views_900mhz``  ``make views OUTLINE=base LEVEL=eco2
                                                          PART=900mhz``
=========  ========  ===================================  ==========================================

``make views`` with no arguments builds both parts of both outlines of
1.4.1. The layouts and views are those of 1.4, so a chip that took the 1.4
views has those of 1.4.1.
The GDS, LEF abstract, netlist and SPEF are the same in both folders. The
Liberty models and the SDC follow the part's clock, and the 0.9 GHz SDC
bounds the crossings and the asynchronous inputs to 1,111 ps.

In 1.4.1 the four runs pass, also with the release bars. Worst setup at SS
is +64.8 ps (base) and +63.8 ps (strip) at 1.0 GHz and +175.8 and +174.8 ps
at 0.9 GHz, each from ``be_train_valid`` to ``u_update.record``. Worst hold
is +7.4 ps (base, shift mode at FF, ``scan_in[1]`` to ``spare_c086_flop``)
and +8.7 ps (strip, ``u_ftq.g_entry[2].entry[75]`` to
``g_entry[18].entry[74]``) at both clocks. The *Release 1.4.1* run record
gives the release run.
The reset removal figures of 1.4 (see Clocks and resets) are
at SS, TT and FF: base ``rst_n`` -37.3, -34.1 and -31.3 ps, ``ring_rst_n`` -36.5, -30.1 and -25.6 ps; strip ``rst_n`` -35.1, -27.5 and -22.7 ps, ``ring_rst_n`` -38.3, -29.7 and -25.9 ps (``make reset-removal LEVEL=eco2``, ``build/eco2-OUTLINE/reset_removal.txt``). They are lower than 1.3's (base ``rst_n`` -30.6 ps at SS) because 1.4's database is read from its DEF, not because of the change: the 1.3 base read from its DEF in the same way gives -37.1, -34.1 and -31.2 ps for ``rst_n`` and -36.5, -30.1 and -25.6 ps for ``ring_rst_n`` at SS, TT and FF (``make eco2-removal-reference``, ``build/eco2-base/def13/reset_removal.txt``), so the change itself moves them by 0.2 ps at most. The clock net ahead of the reset synchronizer's leaf buffer extracts slower from the DEF (a wire delay of 23.1 ps against 17.2 ps). The sign-off, which reads the DEF for 1.3 and 1.4 alike, sees no such change.

The frozen check of the sign-off lists under ``except`` the nets that gain
or lose a V1 via, since the via's lower enclosure lies on M1. The project's
comparison of the GDS layer by layer finds M1 and every layer outside the
mask set identical to 1.3 in both outlines.

Release 1.5
-----------

Release 1.5 is a new stepping with the function of 1.4.1, made for power.
Each of the 16 macros is clocked through a clock gate of its
own (``bpu_macro_clock_gate``, an ``ICGx4_ASAP7_75t_L`` beside the macro's
clock pin), which passes the clock in every cycle in which the macro's chip
enable is high and in the one cycle after it. The interface, the register map
and every throughput figure are those of 1.4.1. Three faults of the 1.4.1 RTL
are mended, and the chip sees them at the ports as follows:

* a fill beat or training insert that lands in an L1 way while an L2 lookup
  of the same set is in flight stays in L1, instead of being replaced by the
  lookup's refill;
* a full update queue drains, one lookup cycle in two, also while a fill beat
  waits, so ``be_train_ready`` rises again within a few tens of cycles;
* a ring write is committed one ``ring_clk`` edge after its data byte, and a
  ring reset's values reach the core from its second edge, so the core sees
  the old configuration and then the reset values, never a mix of the two.

Each stays inside the interface's bounds (*Trumpeter-BPU interface*, section
Configuration ring). The workload's cycle count is recorded by each sign-off
run, and the gates add no cycle to it.

The die, the signal pins of all four edges and the M9 straps are those of
1.3 (``make lp-kept-abstract``), so a chip floorplan made for the 1.3 or
1.4.1 abstract takes the 1.5 abstract unchanged, and the bump plan and feed
points are the same. 1.5 is a new implementation, so all its masks are new,
and its spare clusters (100 in the base, 94 in the strip) serve a later
metal-only change as 1.3's did. ``make tapeout-database TAPEOUT_LEVEL=lp``
rebuilds a 1.5 layout and accepts it only if it matches the layout record.

The gates add 16 flops (each gate's copy of its chip enable), and the mends
add the arbiter's record of recent BTB writes and the ring node's copy of the
ring reset and pending write. All join the scan chains by location, so the
chains differ from 1.3's: in the base twelve chains of 512 flops, seven of
513 and the ring chain of 131, in the strip eighteen of 512, one of 513 and
the ring chain of 131. The tester's
patterns of 1.5 are its own. In scan shift the gates' test enables are
``scan_en``, so the macros are clocked on every edge, as in 1.4.1.

The macros' clocks arrive with the flops around them: the layout joins each
gate to the point of the clock tree that takes the gate's delay (about 60 ps
at SS) from the tree above it. On the routed layouts each macro's clock lies
within -16.8 to +22.7 ps (base) and -31.3 to +24.2 ps (strip) of the mean of
the flops that launch into it at SS (``make macro-clocks``). The chip sees no
difference at the ports: the port registers' clock and the port budgets are
as in 1.4.1.

The power at the workload, by the sign-off's power check at TT with the
specification's macro figures, and the static drop at the block's M9 pins:

===========  =======  ============  ===========  ===========  ======================
outline      part     power         drop VDD     drop VSS     1.4.1 power
===========  =======  ============  ===========  ===========  ======================
base         1.0 GHz  63.4 mW       1.53%        1.45%        87.1 mW
strip        1.0 GHz  63.0 mW       1.41%        2.04%        87.6 mW
base         0.9 GHz  57.4 mW       1.38%        1.31%        78.6 mW
strip        0.9 GHz  57.0 mW       1.27%        1.84%        79.0 mW
===========  =======  ============  ===========  ===========  ======================

The saving is that of the kit's macro model, which charges 1.345 pJ at the
macro's clock pin on every edge whether the chip enable is high or not. A
production SRAM usually charges much less while its chip enable is low, and
the gate then saves mainly the clock tree's load and the macro's own clock
buffer. The chip's power budget must take the figure again from the
production macro's views (*Trumpeter-BPU specification*, section Release
1.5, and the run record *Power of release 1.4.1 and the macros' clock
gates*).

One layout of each outline serves both parts, signed off against the 1.0 GHz
grade's limits (runs ``trumpeter_bpu-lp-base`` and ``-strip``) and the
0.9 GHz part's (``trumpeter_bpu-lp-900mhz-base`` and ``-strip``). In the
runs of the release run of commit d6f7ca6 (README, section Release), worst
setup at SS is +62.7 ps (base, ``be_redirect_valid`` to
``u_lookup.redirect[27]``) and +51.9 ps (strip, to
``u_lookup.redirect[63]``) at 1.0 GHz, and +173.7 ps (base) and +162.9 ps (strip)at 0.9 GHz. Worst hold
at 1.0 GHz is +9.5 ps (base, ``u_ftq.g_entry[28].entry[29]`` to
``g_entry[24].entry[29]``, a scan input) and +9.2 ps (strip,
``u_ftq.g_entry[24].entry[76]`` to ``g_entry[21].entry[100]``) at FF in
both modes. The views of each part are built from the same layout
with that part's constraints:

=========  ========  =================================  ========================================
part       ``clk``   folder                             command
=========  ========  =================================  ========================================
1.0 GHz    1,000 ps  ``build/lp-OUTLINE/views``         ``make views OUTLINE=base LEVEL=lp
                                                        PART=1ghz``
0.9 GHz    1,111 ps  ``build/lp-OUTLINE/views_900mhz``  ``make views OUTLINE=base LEVEL=lp
                                                        PART=900mhz``
=========  ========  =================================  ========================================

``make views`` with no arguments builds both parts of both outlines of 1.5.
The reset removal figures of 1.5 at SS, TT and FF (see Clocks and resets)
are, in the base, -57.2, -42.9 and -36.2 ps for ``rst_n`` and -32.5, -23.1
and -18.4 ps for ``ring_rst_n``, and in the strip -44.4, -38.1 and -33.7 ps
and -31.1, -25.4 and -24.3 ps (``make reset-removal LEVEL=lp``,
``build/lp-OUTLINE/reset_removal.txt``).

Misses still listed
-------------------

Through release 1.3, and again in 1.4.1, both outlines passed the whole
sign-off with no pending row. Release 1.4 had one, the frozen check's M1
item, which 1.4.1 lists as exceptions (see Release 1.4.1). The
README lists what remains open, such as the typical-only macro views above and
the bump plan that the drop figures assume.
