Power of release 1.4.1 and the macros' clock gates
==================================================

Nearly all of the block's power is in its 16 SRAM macros, and more than half
of that is their clock pins, which toggle in every cycle whether the macro is
accessed or not. Release 1.5 gates each macro's clock with its own chip
enable. The gate passes the clock in every cycle in which the chip enable is
high and in the one cycle after it (the trailing edge), so a macro that is
idle for long stretches, as the L2 ways are, sees almost no clock. Before any
layout of 1.5 we measured where 1.4.1's power goes, counted each macro's
accesses on the workload and estimated what the gates save. This record
keeps those runs.

Power by kind
-------------

The breakdown reads the sign-off's per-instance power table of the four
1.4.1 runs with the release bars in the working folder
(``build/signoff/wf141-eco2-base``, ``-eco2-strip``, ``-eco2-900mhz-base``
and ``-eco2-900mhz-strip``, the sign-off runs ``trumpeter_bpu-eco2-base``,
``-strip``, ``-900mhz-base`` and ``-900mhz-strip`` on the layouts of
2b01fc1). Their ``power_mw`` is the one that the release run of 2b01fc1
recorded in ``runs/signoff.csv``. ``make power-breakdown
POWER_RUNS=build/signoff/wf141-`` runs (by default it reads the
``build/signoff/full-eco2-*`` runs that ``make signoff`` leaves)
``flow/power_breakdown.py`` on them and writes ``build/power/breakdown.txt``.

Each instance goes into one kind. The flops and the clock tree are the groups
that the power check itself lists in its ``clocks.log``, and everything else
that is not a macro is logic. The leakage of every instance is a kind of its
own. A macro's internal power is split into its clock pin and the rest. The
kit's macro Liberty gives the clock pin 1.345 pJ on each rising and each
falling edge of both macro sizes, the same at every slew, so 2.69 pJ a cycle.
The sign-off's activity has every macro clock pin toggling twice a cycle,
which at 1.0 GHz gives 2.69 mW a macro and 43.04 mW for the 16. The macros'
other pins are what is left of their internal power, with the switching of
their read data nets. The specification's static macro figure is added on
top, as the sign-off does (1.667 and 2.778 mW a macro at 1.0 GHz, 1.5 and
2.5 mW at 0.9 GHz, from the ``[power]`` section of the limits).

The script fails unless its kinds add up to the sign-off's ``power_mw`` and
its groups to the sign-off's internal, switching, leakage, clock, sequential,
combinational and macro figures within 1 uW, and unless the clock pins' share
equals 2.69 pJ times the clock for every macro. For the base at 1.0 GHz::

    macro check base-1.0: 16 clock pins x 2.690 pJ x 1.0000 GHz = 43.040, other pins 0.203, leakage 2.062, specification's figure 35.560: 80.865 against the sign-off's macro_power_mw 80.865

.. list-table:: Power of 1.4.1 by kind, mW (make power-breakdown)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - kind
     - base 1.0 GHz
     - strip 1.0 GHz
     - base 0.9 GHz
     - strip 0.9 GHz
   * - macros, clock pins
     - 43.040
     - 43.040
     - 38.739
     - 38.739
   * - macros, other pins
     - 0.203
     - 0.209
     - 0.183
     - 0.189
   * - macros, the specification's figure
     - 35.560
     - 35.560
     - 32.000
     - 32.000
   * - clock tree and clock gates
     - 2.272
     - 2.714
     - 2.046
     - 2.444
   * - flops
     - 2.777
     - 2.755
     - 2.502
     - 2.483
   * - logic
     - 1.109
     - 1.147
     - 1.001
     - 1.035
   * - leakage at TT (sign-off)
     - 2.130
     - 2.145
     - 2.130
     - 2.145
   * - total, the sign-off's ``power_mw``
     - 87.090
     - 87.570
     - 78.601
     - 79.035
   * - leakage at SS, macros (flow's timer)
     - 2.062
     - 2.062
     - 2.062
     - 2.062
   * - leakage at SS, cells (flow's timer)
     - 0.552
     - 0.627
     - 0.552
     - 0.627

The macros draw 80.9 mW of the base's 87.1 mW at 1.0 GHz. Of that, 43.0 mW
is their clock pins and 35.6 mW the specification's figure, which no gate can
change. The clock pins are the only large share that 1.5 can cut. Of the
2.13 mW of leakage at TT, 2.06 mW is the macros' 128.9 uW each.

The leakage at SS comes from ``flow/power_leakage.tcl``, which opens
``build/eco2-OUTLINE/final.odb`` with the flow's own setup and reports every
instance's leakage at the ss corner (``build/power/leakage_ss_OUTLINE.tsv``,
2.615 mW in the base and 2.689 mW in the strip). The cells' leakage is about
8 times that at TT, since the kit's SS corner is at 0.63 V and 100 °C. The
macros have a typical view only, so their SS figure is the TT one. One layout
serves both clocks, so the two parts share their SS figures.

``make power-breakdown-case`` gives the script two broken copies of the base
run, one with a number in the instance table that it cannot read and one
without the clock root buffer ``clkbuf_0_clk``. It stops on both::

    power_breakdown: build/power/broken/number/power/instances.tsv:1000: '0.0O1' is not a number
    power_breakdown: broken: the breakdown gives power_mw 87.0768, the sign-off 87.0896

Power by unit
-------------

The same table, summed by the first level of each instance's name. The
synthesized netlist is flat, so only registers, clock gates and macros keep
their unit's name. The logic cells (``_NNNNN_``), the buffers of repair and of
the ports, the clock tree and the spares stand at the top and are grouped by
their names. Each macro's row includes its specification's figure.

.. list-table:: Power of 1.4.1 by unit, mW (make power-breakdown)
   :header-rows: 1
   :widths: 36 10 13 13 14 14

   * - unit
     - cells (base)
     - base 1.0 GHz
     - strip 1.0 GHz
     - base 0.9 GHz
     - strip 0.9 GHz
   * - L2 ways (``u_l2_way0`` to ``7``)
     - 8
     - 44.803
     - 44.802
     - 40.426
     - 40.425
   * - L1 BTB ways (``u_l1_way0`` to ``3``)
     - 4
     - 18.072
     - 18.078
     - 16.317
     - 16.322
   * - counter banks (``u_counter0`` to ``3``)
     - 4
     - 17.990
     - 17.991
     - 16.242
     - 16.243
   * - clock tree buffers (``clkbuf_*``)
     - 810
     - 2.225
     - 2.674
     - 2.004
     - 2.408
   * - ``u_lookup``
     - 1,210
     - 0.622
     - 0.623
     - 0.560
     - 0.561
   * - repair buffers (``rebuffer*``, ``hold*``, ``load_slew*``, ``remap*``)
     - 12,056
     - 0.563
     - 0.568
     - 0.509
     - 0.514
   * - ``u_scanner``
     - 401
     - 0.501
     - 0.502
     - 0.452
     - 0.452
   * - logic without a unit name
     - 14,842
     - 0.457
     - 0.469
     - 0.415
     - 0.426
   * - ``u_ftq``
     - 3,766
     - 0.432
     - 0.431
     - 0.391
     - 0.390
   * - ``u_l2_lookup``
     - 1,062
     - 0.418
     - 0.414
     - 0.376
     - 0.373
   * - ``u_fill``
     - 796
     - 0.256
     - 0.250
     - 0.230
     - 0.225
   * - ``u_config_sync``
     - 228
     - 0.188
     - 0.188
     - 0.170
     - 0.171
   * - ``u_update``
     - 807
     - 0.155
     - 0.154
     - 0.139
     - 0.139
   * - ``u_arbiter``
     - 105
     - 0.129
     - 0.129
     - 0.116
     - 0.116
   * - spares (``spare_c*``)
     - 1,212
     - 0.125
     - 0.109
     - 0.112
     - 0.099
   * - port buffers (``input*``, ``output*``)
     - 482
     - 0.123
     - 0.158
     - 0.110
     - 0.142
   * - ``u_pf_filter``
     - 1,413
     - 0.026
     - 0.022
     - 0.024
     - 0.021
   * - ``u_ring_node``, ``u_core_reset``, ``u_ring_reset``
     - 40
     - 0.007
     - 0.007
     - 0.006
     - 0.006
   * - scan outputs, fill, taps and end caps
     - 100,255
     - 0.000
     - 0.000
     - 0.000
     - 0.000

Every L2 way draws 5.60 mW at 1.0 GHz and every L1 way or counter bank about
4.5 mW, though an L2 way is enabled in 2% of the cycles and the others in 80%.
The difference is the specification's figure (2.778 against 1.667 mW). The
clock pins and leakage are the same in both sizes. ``build/power/breakdown.txt``
has one row for each macro.

Access counts
-------------

``tests/power/macro_access.sv`` is a monitor that is bound into both macro
models. At each rising edge of the block's clock it counts the cycle, the
cycles with the chip enable high, the reads (``ce & !we``), the writes
(``ce & we``) and the cycles in which a gate with one trailing edge passes the
clock (chip enable high at this edge or at the edge before). It also counts
the edges at the macro's own clock pin and the accesses taken there, and
prints one line for each macro at the end of the run. ``make power-counts``
runs the locked testbench's workload test (``+test=workload``) with the
monitor on the 1.4.1 RTL (``build/eco2/src``) and on the 1.5 RTL
(``build/lp/src``, with the behavioural model of the ICGx4 cell in
``tests/models``), each at ``+period_ns=1.0`` and ``+period_ns=1.111``, and
``flow/macro_access.py`` writes ``build/power/access_counts.txt``. The bench,
the models and the RTL are used as they are.

The table script fails unless every run passes the bench, its cycle count is
the workload's of the locked 1.5 limits (40,139 at 1.0 GHz, 40,053 at
0.9 GHz, the same as the 1.4.1 sign-off runs' ``bench_cycles``), the chip
enable is never unknown at an edge, reads and writes add up to the enabled
cycles, and every access reaches the macro's clock pin. In 1.4.1 every macro
must see an edge in every cycle. In 1.5 the cycles, enables, reads and writes
must equal 1.4.1's, and the edges at each macro's clock pin must equal
1.4.1's trailing-edge count. All four runs met every rule, and the gates' own
edge check in ``bpu_macro_clock_gate`` reported nothing.
``make power-counts-case`` gives the script a 1.5 log without the line of
``u_l2_way7`` and one with an edge more at ``u_l2_way3``, and it stops on
both::

    macro_access: build/power/counts/broken/missing_1.0.log: no line of u_l2_way7
    macro_access: period 1.0 ns: u_l2_way3: 1248 edges reach the clock pin in 1.5, not the trailing-edge count 1247 of 1.4.1

.. list-table:: Accesses on the workload at 1.0 GHz (make power-counts)
   :header-rows: 1
   :widths: 22 11 11 11 9 12 8 8 8

   * - macro
     - cycles
     - enabled
     - reads
     - writes
     - passed (1.5 edges)
     - enabled %
     - passed %
     - removed %
   * - ``u_l1_way0``
     - 40,139
     - 32,229
     - 31,742
     - 487
     - 34,209
     - 80.29
     - 85.23
     - 14.77
   * - ``u_l1_way1``
     - 40,139
     - 32,145
     - 31,742
     - 403
     - 34,076
     - 80.08
     - 84.89
     - 15.11
   * - ``u_l1_way2``
     - 40,139
     - 32,120
     - 31,742
     - 378
     - 34,044
     - 80.02
     - 84.82
     - 15.18
   * - ``u_l1_way3``
     - 40,139
     - 32,172
     - 31,742
     - 430
     - 34,111
     - 80.15
     - 84.98
     - 15.02
   * - ``u_counter0``
     - 40,139
     - 32,589
     - 32,033
     - 556
     - 34,251
     - 81.19
     - 85.33
     - 14.67
   * - ``u_counter1``
     - 40,139
     - 32,601
     - 32,039
     - 562
     - 34,256
     - 81.22
     - 85.34
     - 14.66
   * - ``u_counter2``
     - 40,139
     - 32,477
     - 31,977
     - 500
     - 34,164
     - 80.91
     - 85.11
     - 14.89
   * - ``u_counter3``
     - 40,139
     - 32,393
     - 31,935
     - 458
     - 34,129
     - 80.70
     - 85.03
     - 14.97
   * - ``u_l2_way0``
     - 40,139
     - 874
     - 483
     - 391
     - 1,342
     - 2.18
     - 3.34
     - 96.66
   * - ``u_l2_way1``
     - 40,139
     - 736
     - 414
     - 322
     - 1,142
     - 1.83
     - 2.85
     - 97.15
   * - ``u_l2_way2``
     - 40,139
     - 696
     - 394
     - 302
     - 1,088
     - 1.73
     - 2.71
     - 97.29
   * - ``u_l2_way3``
     - 40,139
     - 810
     - 451
     - 359
     - 1,247
     - 2.02
     - 3.11
     - 96.89
   * - ``u_l2_way4``
     - 40,139
     - 714
     - 403
     - 311
     - 1,114
     - 1.78
     - 2.78
     - 97.22
   * - ``u_l2_way5``
     - 40,139
     - 772
     - 432
     - 340
     - 1,189
     - 1.92
     - 2.96
     - 97.04
   * - ``u_l2_way6``
     - 40,139
     - 774
     - 433
     - 341
     - 1,201
     - 1.93
     - 2.99
     - 97.01
   * - ``u_l2_way7``
     - 40,139
     - 746
     - 419
     - 327
     - 1,164
     - 1.86
     - 2.90
     - 97.10
   * - L1 BTB ways (4)
     - 160,556
     - 128,666
     - 126,968
     - 1,698
     - 136,440
     - 80.14
     - 84.98
     - 15.02
   * - counter banks (4)
     - 160,556
     - 130,060
     - 127,984
     - 2,076
     - 136,800
     - 81.01
     - 85.20
     - 14.80
   * - L2 ways (8)
     - 321,112
     - 6,122
     - 3,429
     - 2,693
     - 9,487
     - 1.91
     - 2.95
     - 97.05
   * - all 16 macros
     - 642,224
     - 264,848
     - 258,381
     - 6,467
     - 282,727
     - 41.24
     - 44.02
     - 55.98

At 0.9 GHz the workload takes 86 cycles fewer. The L2 ways' counts are the
same, and each L1 way and counter bank has 36 enabled cycles fewer, all of
them reads, and 16 or 17 passed cycles fewer:

.. list-table:: Accesses on the workload at 0.9 GHz (make power-counts)
   :header-rows: 1
   :widths: 22 11 11 11 9 12 8 8 8

   * - macros
     - cycles
     - enabled
     - reads
     - writes
     - passed (1.5 edges)
     - enabled %
     - passed %
     - removed %
   * - L1 BTB ways (4)
     - 160,212
     - 128,522
     - 126,824
     - 1,698
     - 136,376
     - 80.22
     - 85.12
     - 14.88
   * - counter banks (4)
     - 160,212
     - 129,916
     - 127,840
     - 2,076
     - 136,734
     - 81.09
     - 85.35
     - 14.65
   * - L2 ways (8)
     - 320,424
     - 6,122
     - 3,429
     - 2,693
     - 9,487
     - 1.91
     - 2.96
     - 97.04
   * - all 16 macros
     - 640,848
     - 264,560
     - 258,093
     - 6,467
     - 282,597
     - 41.28
     - 44.10
     - 55.90

A lookup reads all four L1 ways and one counter bank together, so the L1
ways share one read count. The trailing edge adds 4 to 5 points of the
cycles in the L1 ways and counter banks and 1 point in the L2 ways, whose
accesses come in runs of about two cycles.

In the four-state run of 1.5 each macro's clock pin also rises once to X, at
the first clock edge. The gate's flop is not reset yet and its latch holds
X, so the output is unknown. The monitor counts that rise apart, since
silicon either passes or blocks that one edge, and the reset that follows
sets the flop.

Expected saving
---------------

For each macro the gate removes 2.69 pJ for every cycle in which it blocks
the clock, so the saving is 2.69 pJ times the clock times the share of
cycles removed, summed over the 16 macros. The gates and their flops cost
some of it back. ``make power-saving`` writes a netlist of 16 ICGx4 gates and
16 SDFHx1 flops (``flow/power_saving.py``), and the flow's timer reports
their power with the kit's TT Liberty (SEQ LVT library) in
``flow/power_gates.tcl``. Each gate's clock pin toggles twice a cycle, its
enable has the duty of the passed cycles, and its output toggles twice in
each passed cycle into the macro's 25 fF clock pin (the macro Liberty's
``capacitance``). Each flop's data input has the chip enable's duty, with two
toggles for each run of the chip enable. The input slew is 30 ps everywhere.
The result is in ``build/power/saving.txt``.

.. list-table:: Expected power of 1.5, mW (make power-saving)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - base 1.0 GHz
     - strip 1.0 GHz
     - base 0.9 GHz
     - strip 0.9 GHz
   * - 1.4.1 power (sign-off)
     - 87.090
     - 87.570
     - 78.601
     - 79.035
   * - saving, L1 BTB ways
     - 1.616
     - 1.616
     - 1.441
     - 1.441
   * - saving, counter banks
     - 1.592
     - 1.592
     - 1.419
     - 1.419
   * - saving, L2 ways
     - 20.884
     - 20.884
     - 18.796
     - 18.796
   * - saving, all macros
     - 24.092
     - 24.092
     - 21.657
     - 21.657
   * - 16 ICGx4 gates
     - 0.106
     - 0.106
     - 0.096
     - 0.096
   * - of it, driving the macros' clock pins
     - 0.086
     - 0.086
     - 0.078
     - 0.078
   * - 16 SDFHx1 flops
     - 0.022
     - 0.022
     - 0.020
     - 0.020
   * - expected 1.5 power
     - 63.125
     - 63.606
     - 57.060
     - 57.494
   * - ceiling of the 1.5 limits
     - 78.0
     - 78.0
     - 70.5
     - 70.5
   * - margin to the ceiling
     - 14.875
     - 14.394
     - 13.440
     - 13.006

The L2 ways give 87% of the saving. The gates and flops cost 0.13 mW, 0.5%
of the saving, and most of that is the gate's output charging the macro's
clock pin in the cycles it passes, which the clock tree did in 1.4.1.

The sign-off's own activity gives a slightly smaller saving. In its
gate-level run of the workload the chip enables of the L1 ways and counter
banks are high for 0.6 to 2.4 points more of the time than the RTL counts
have (``u_l1_way0`` 81.6% against 80.3%, ``u_counter3`` 83.1% against
80.7%), and those of the L2 ways within 0.2 points of them either way.
Taking the passed share as that duty plus the enable's rises per cycle,
``make power-saving`` gives a saving of 23.915 mW at 1.0 GHz and 21.494 mW at
0.9 GHz, 0.18 and 0.16 mW less. We did not find out why the two runs
differ.

Target
~~~~~~

The ceilings of the locked limits are 78.0 mW at 1.0 GHz and 70.5 mW at
0.9 GHz, at least 10% below 1.4.1 in either outline. The expected 1.5 power is 63.6 and 57.5 mW in the
strip, the higher outline, so both outlines should pass with 13 to 15 mW to
spare. We propose the project's target as 66.0 mW at 1.0 GHz and 59.5 mW at
0.9 GHz in either outline. That is the strip's expected figure plus 2 mW,
rounded up to half a milliwatt. The 2 mW is about a third of all of 1.4.1's
dynamic power outside the macros (6.2 mW in the base, 6.6 mW in the strip),
which a new synthesis, placement and clock tree with the gates may shift. A
1.5 run above the target still passes the sign-off if it stays under the
ceiling. It would mean that the gates save less than the counts say, and we
would look for the cause before release.

Release 1.5
-----------

The figures of release 1.5 will follow its sign-off runs.

Left open
---------

* Every macro figure rests on the kit's typical-only macro view. The clock
  pin energy does not depend on the slew there, and the macros' leakage at
  SS is their TT figure.
* The estimate leaves out each gate's OR of the chip enable and the flop, the
  synchronous reset of the flop, and the wire from the gate to the macro's
  clock pin. It also leaves out the relief of the clock tree, which in 1.4.1
  drives the 16 macro clock pins (400 fF) in every cycle, about 0.2 mW at
  1.0 GHz, and drives the gates' 2.3 fF clock pins instead in 1.5. Changes of
  the tree, the flops and the logic in a new implementation were not
  estimated.
* The flop is taken as SDFHx1, the cell of almost every register after scan
  insertion in 1.4.1. Synthesis may choose another.
* The gate's clock slew (30 ps) is assumed, not taken from a clock tree.
* Only the workload test was counted. The other tests of the bench were not
  run with the monitor.
* The difference between the RTL counts and the sign-off's gate-level
  activity was not explained.
* Leakage at SS is reported but no limit judges it.
