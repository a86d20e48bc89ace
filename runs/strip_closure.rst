Strip outline closure
=====================

The strip outline, rebuilt on the power grid of commit 79931eb, missed setup
by 311.3 ps at SS (TNS -37,460 ps) in the layout tool's final report, on the
L2 tag compare into ``u_l2_lookup.resume_address`` (``strip_rebuild.rst``).
Its clock tree stage had met setup by +71.5 ps, so the loss came in the route
stage. We looked at four suspects before changing anything.

Diagnosis
---------

Repair log. On global routes both outlines start far behind: the base's setup
repair began at -308.1 ps and the strip's at -328.2 ps, because the global
routes are longer than the placement estimates. In both, sizing alone brought
setup to +8.9 ps within the first pass. In the base the repair went on to
+127.1 ps. In the strip it reached +74.2 ps and was then taken back whole::

    [INFO RSZ-9930] The repair is taken back (WNS 74.226, TNS 0.0, area +0.5%):
    it cost hold slack.
    [WARNING RSZ-0062] Unable to repair all setup violations.

The hold rounds inside that repair had left 11 ends missing hold by up to
1.7 ps, and the tool judged the whole setup repair by them. The strip then
went on to detailed routing with the global-route netlist unrepaired, which
left the hit tree of the eight-way compare as a chain of unsized ``INVx1``
cells. This is the cause.

Placement of the eight-way compare. We summed standard-cell area by band in
both routed layouts. The strip holds the same logic in less height, and its
share moves into the macro channels and the east region, but the compare still
sits between the macro rows in both.

==================================  ==========  ==========
cell area by band (um2)             base        strip
==================================  ==========  ==========
between the macro rows (compare)    1,993       1,260
macro channels of the L2 row        673         1,010
macro channels of the L1 row        517         751
under the L1 row                    898         527
east of the rows                    2,327       2,863
==================================  ==========  ==========

Congestion. Global routing ended without overflow in both. In the strip 1.5%
of the die was over 100% of what detailed routing can fill (0.4% in the base),
with the tightest spot in an L2 channel at (116.3, 102.6) um at 117%. Layer
usage was 9% to 22% on M2 to M7.

The M8 stacks over the macros. The global router's resource analysis derates
M5 to M7 by 0.00% and M4 by 0.49% in the strip, the same as in the base, so the
stacks of commit 79931eb take no measurable routing room.

Fix
---

The route stage now repairs setup and hold in one call on global routes
(commit 8f4449e), so the setup work is no longer taken back for a few hold ends.
On the same clock-tree database of the strip, that call reached +101.7 ps of
setup with +10.1 ps of hold at global route, and the whole flow then met
setup after detailed routing.

Floorplan for the strip's height
--------------------------------

The strip has 22.5 um of height outside the two macro rows, against 40.6 um in
the base. The floorplan gives 45% of it to the band between the rows and the
rest to the band under the L1 row. We tried moving that share both ways,
judged at global route and after routing, on the netlist of commit 6e6d112.

=========================  =========  =========  ==============  ===========
band between the rows      placement  tree       die over 100%   routed
=========================  =========  =========  ==============  ===========
45% (12.0 um), kept        +75.6 ps   +78.5 ps   1.5%            +127.3 ps
60% (14.2 um)              +42.1 ps   +89.5 ps   1.9%            +60.4 ps
30% (7.7 um)               +87.0 ps   +140.7 ps  1.0%            +119.6 ps
=========================  =========  =========  ==============  ===========

With 60% the band under the L1 row, which holds the lookup address flops, the
next-address mux and the south port registers, became the tightest spot at
(83.2, 10.3) um and setup fell by 67 ps. With 30% congestion eased but setup
was no better. The strip therefore keeps the base's macro arrangement and
split, so no new floorplan review was needed.

Port buffer
-----------

The first full sign-off of the fixed strip failed one item::

    FAIL  electrical: port_buffers: 1 ports meet logic with no buffer or pad
    between: rst_n

A setup repair in the clock-tree stage had taken out the input buffer of
``rst_n`` as a buffer that gained nothing. The layout tool now keeps every port
buffer (``tools/layout_settings.tcl``), and both outlines were rebuilt.

Results
-------

Both outlines were signed off on commit 0612333 by ``make signoff``, which
ran the sign-off command on each and then the project's own checks::

    SIGNOFF PASS trumpeter_bpu-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-strip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===========================  ================  =================
strip figure                 before (79931eb)  after (0612333)
===========================  ================  =================
setup at SS, func            -311.3 ps (tool)  +132.5 ps
TNS at SS                    -37,460 ps        0
hold at SS / FF              n/a / +10.2 ps    +25.1 / +9.2 ps
scan shift setup at SS       not run           +388.5 ps
static drop VDD / VSS        not run           1.41% / 2.03%
DRC, LVS, equiv, rtl         not run           pass
cells after layout           38,948            38,984
===========================  ================  =================

The "before" figures are the layout tool's own final report; the "after"
figures are the sign-off's. The strip's worst setup path now runs inside the
lookup, from ``u_lookup.lookup_address[5]`` to ``lookup_address[45]``
(+132.5 ps), and its worst hold path at FF from
``u_pf_filter.g_entry[20].entry_line[21]`` to the scan input of
``g_entry[19].entry_line[21]`` (+9.2 ps). The L2 compare into
``resume_address`` is no longer among the worst. The base on the same commit
reads +111.4 ps (from ``be_redirect_valid``) and +9.7 ps at FF. The strip's
feed points were generated from its own routed straps (``make power-sources
OUTLINE=strip``); they match the base's except the two points near the
keep-out, which the strip's shorter die puts inside it.

Still open: hold at FF keeps about 9 ps over the 8 ps uncertainty in both
outlines, and every figure through the SRAM macros rests on their
typical-only view.
