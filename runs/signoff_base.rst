Sign-off of the base outline
============================

We ran the whole sign-off on the routed base outline five times, each time
after mending what the run before had shown, and once more to record::

    signoff run signoff/trumpeter_bpu.toml --out build/signoff/full --record

A run takes 13 to 15 minutes on the machine's cores. The fifth, on the RTL of
commit 0842ac1, ended::

    SIGNOFF FAIL trumpeter_bpu-base (not signed off): 25 passed; failed:
    coverage, gatesim; open: ir; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Coverage and gate simulation failed only on their pending rows, which had
become stale once the ring test of the testbench passed, and the rows went.
The sixth run, on the same layout, recorded ``signoff.csv``::

    SIGNOFF OPEN trumpeter_bpu-base (not signed off): 27 passed; open: ir;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The one open item is the static drop.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - failing items of the layout
     - cause
     - fix for the next run
   * - 1
     - electrical ``port_buffers`` (20 scan outputs; 153 ports on the first
       quick run), structure ``unread_input`` (38), crossings (1,198
       unlisted), drc ``rule/M7.W.2`` (2,426)
     - no port buffers, and the port buffering leaves out outputs that case
       analysis holds; reserved and unused training-record bits; no crossing
       entries, and ``scan_mode`` free in function, so the raw resets reached
       every flop past the reset muxes; M7 landings of the grid's via stacks
       1.6 um wide
     - ``buffer_ports`` and a buffer behind each scan-output gate; ``[[allow]]``
       by the interface specification's training record; crossing entries and
       ``scan_mode`` held low in the functional constraints; via stacks of 6
       columns
   * - 2
     - crossings (87 from ``ring_rst_n``), ir (38.2% VDD, 19.0% VSS)
     - the ring reset's mux (see below); bump pads fed only the straps they
       cover, and the other straps drew through the rails
     - an ``other`` entry for the mux; the chip's redistribution bars along
       each bump row feed every strap
   * - 3
     - crossings (12 from ``ring_rst_n`` into the new ``reset_age``), ir
       (2.50% VDD, 2.75% VSS)
     - the RTL of ``bpu_config_sync`` changed in the working tree
     - the entry takes every flop of ``u_config_sync`` and ``u_ring_node``
   * - 4
     - ir (2.50% VDD, 2.75% VSS)
     - see below
     - open, and a new layout from commit 0842ac1
   * - 5
     - ir (2.60% VDD, 2.74% VSS), open
     - see below
     - stale pending rows of coverage and gate simulation removed

The ring reset's test mux was built by synthesis as a hazard-free OA222::

    OA222x2_ASAP7_75t_L _30655_ (.A1(!scan_mode), .A2(ring_rst_n),
      .B1(scan_mode), .B2(stage2), .C1(ring_rst_n), .C2(stage2))

Its consensus term ``ring_rst_n | stage2`` keeps a structural path from the
raw pin past the synchronizer, which case analysis on ``scan_mode`` cannot
cut. With ``scan_mode`` low the output is ``stage2`` whatever the pin does, so
the crossing is listed as ``other`` with that reason, which sign-off prints as
not verified. The core reset's mux has no such term.

Timing
------

Sign-off's own extraction and timing, with propagated clocks, OCV derates and
the constraints' uncertainty. No path misses, so TNS is 0 everywhere.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - worst setup slack (ps)
     - worst hold slack (ps)
   * - func
     - SS
     - +123.8
     - +25.8
   * - func
     - TT
     - +226.9
     - +15.9
   * - func
     - FF
     - +283.1
     - +9.6
   * - shift
     - SS
     - +237.7
     - +25.8
   * - shift
     - TT
     - +475.3
     - +15.9
   * - shift
     - FF
     - +608.7
     - +9.6

The worst setup path runs from ``be_train_valid`` at the south edge (600 ps
budget) into ``u_update.record[97]``, the worst hold from
``u_pf_filter.g_entry[25].entry_line[8]`` to ``u_scanner.request[16]``. The
clock check passed: clock-pin slew 28.7 ps at TT (limit 60), skew 19.4 ps,
and the registers on port paths within 11.1 ps of the mean arrival (limit
30 ps). The first run's figures were +137.2 ps and +13.1 ps, before the port
buffers.

Drop
----

.. list-table::
   :header-rows: 1

   * - feed
     - VDD
     - VSS
   * - every M9 strap over its whole length (run 1, 14-cut stacks)
     - 1.48%
     - 2.02%
   * - bump pads, each strap it covers (run 2)
     - 38.2%
     - 19.0%
   * - redistribution bars along the bump rows (runs 3 and 4, 6-cut stacks)
     - 2.50%
     - 2.75%
   * - the same, commit 0842ac1 (run 5)
     - 2.60%
     - 2.74%

The workload gives 78.3 mW, of which the SRAM macros draw 72.9 mW from their
Liberty power and the configured 1.5 and 2.5 mW each, over twice the
specification's estimate of 32 mW. The voltage map holds one node for each
macro, so each macro's whole current, up to 6.5 mA, enters the grid through
the via stack at that node. The worst drop lies at those nodes of the L1 row
(18.2 mV VDD, 19.2 mV VSS); the worst standard cell sees 10.1 mV (1.44%) on
VDD and 6.2 mV (0.89%) on VSS. Limiting the stacks to 6 cuts for rule M7.W.2
raised the macro nodes' drop, and the two items stand in ``signoff/pending``.
Wider M9 straps over the macro columns or more straps would not reach a
single node's stack; more cuts there need a stack shape that keeps M7 under
0.64 um, such as two stacks side by side.

Run 7: the grid mended
----------------------

The power grid of commit 79931eb gives every M8 strap over a macro a stack on
each supply pin of its net that it covers (``runs/power_grid.rst``). The
layout was rebuilt from placement on, and the seventh full run, with
``--record``, ended::

    PASS  ir           2 of 2 items passed
          drop/VDD 1.532 % (at most 2.5), 10.7 mV at u_counter2.u_macro
          drop/VSS 1.435 % (at most 2.5), 10 mV at u_l1_way3.u_macro
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS trumpeter_bpu-base: 28 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup slack (ps)
     - hold slack (ps)
   * - func SS
     - +142.9
     - +24.7
   * - func TT
     - +243.0
     - +15.3
   * - func FF
     - +292.0
     - +9.0
   * - shift SS
     - +279.1
     - +24.7
   * - shift FF
     - +629.1
     - +9.0

Clock-pin slew at TT is 27.9 ps, skew 18.0 ps and port-register skew 9.2 ps.
The layout holds 38,991 placed cells (6,415 um2) at 52.9% with the taps.
``make targets-final targets-final-case targets-case scan-check kept-pins``
passed on the same layout, each check also failing on its deliberate fault.

Not run
-------

The strip outline was not signed off. DRC reads 101 of the die's 504 windows,
as the deck does by default. The figures through the SRAM macros rest on
their typical-only views.
