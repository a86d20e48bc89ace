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
keeps those runs and the sign-off runs of 1.5 that measured the saving.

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
combinational and macro figures within 1 uW, and unless every macro's clock
pin takes an edge in every cycle, as a macro without a gate must (the rule of
a gated macro is given in section Release 1.5). For the base at 1.0 GHz::

    macro check base-1.0: 16 clock pins x 2.690 pJ x 1.0000 GHz x 100.00% of the cycles = 43.040, other pins 0.203, leakage 2.062, specification's figure 35.560: 80.865 against the sign-off's macro_power_mw 80.865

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
0.9 GHz, 0.18 and 0.16 mW less. Section Release 1.5 gives the reason why
the two runs differ.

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

Release 1.5 with the mended RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.5 layouts were built again once three RTL faults were mended
(``lp_mends.rst``). Their sign-off runs in the working folder, on the layouts
of commit 7fd74fe (``build/signoff/full-lp-*``, ``release_1.5.rst``):

=================================  ==========  ==========  ========  ==========================
sign-off run                       1.5 mended  1.5 before  1.4.1     workload cycles (sign-off)
=================================  ==========  ==========  ========  ==========================
``trumpeter_bpu-lp-base``          63.442 mW   63.325 mW   87.090    40,139
``trumpeter_bpu-lp-strip``         63.022 mW   63.276 mW   87.570    40,139
``trumpeter_bpu-lp-900mhz-base``   57.354 mW   57.244 mW   78.601    40,053
``trumpeter_bpu-lp-900mhz-strip``  56.978 mW   57.201 mW   79.035    40,053
=================================  ==========  ==========  ========  ==========================

The macros draw 56.928 mW (base) and 56.931 mW (strip) at 1.0 GHz, against
56.939 mW before the mends. The limits of 1.5 record the workload's cycle
count and no longer bound it. The project's simulator gives the workload of
the same mended RTL with and without the macros' clock gates
(``make lp-bench-sim``, ``lp/without_gates.patch``):

=============  ====================  =======================  ==================
core clock     with the gates        without the gates        unmended 1.5 RTL
=============  ====================  =======================  ==================
1.0 ns         40,129 cycles         40,129 cycles            40,139 cycles
1.111 ns       40,062 cycles         40,062 cycles            40,053 cycles
=============  ====================  =======================  ==================

Every other workload figure is equal with and without the gates too, so the
gates add no cycle. The sign-off's own simulator gives 40,139 cycles at
1.0 GHz for the mended RTL; builds of the bench with that simulator and
random initial values (diagnosis only) gave 40,129 or 40,139 by seed, as the
power-up state decides the handshake's phase after the power-up ring reset
(*Trumpeter-BPU verification*, section Release 1.5).

The sections below describe the earlier 1.5 layouts, before the mends.

Release 1.5 before the mends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four sign-off runs of release 1.5 ran in the working folder on the
layouts of commit ddaed6d, one layout of each outline signed off at both
clocks, and again on commit 0257b24 with the same layouts, whose figures
were the same to the last digit (the folders below hold the runs of
0257b24, ``runs/signoff.csv`` their records). All passed (``SIGNOFF
PASS``, 29 items each), and on 0257b24 with the release bars too (30 items
each, folders ``build/signoff/release-lp-*``):

.. list-table:: Power of the 1.5 sign-off runs at the workload, mW
   :header-rows: 1
   :widths: 30 30 10 10 10 10

   * - sign-off run
     - folder
     - power
     - limit
     - margin
     - project's target
   * - ``trumpeter_bpu-lp-base``
     - ``build/signoff/full-lp-base``
     - 63.325
     - 78.0
     - 14.675
     - 66.0
   * - ``trumpeter_bpu-lp-strip``
     - ``build/signoff/full-lp-strip``
     - 63.276
     - 78.0
     - 14.724
     - 66.0
   * - ``trumpeter_bpu-lp-900mhz-base``
     - ``build/signoff/full-lp-900mhz-base``
     - 57.244
     - 70.5
     - 13.256
     - 59.5
   * - ``trumpeter_bpu-lp-900mhz-strip``
     - ``build/signoff/full-lp-900mhz-strip``
     - 57.201
     - 70.5
     - 13.299
     - 59.5

Each run draws 27.2 to 27.7% less than its 1.4.1 run and stays 2.26 to
2.72 mW under the project's target. The two 1.0 GHz runs decide the power
of the 1.0 GHz part and the two 0.9 GHz runs that of the 0.9 GHz part. In
each pair the base draws slightly more than the strip, the other way round
from 1.4.1.

Implementation runs
~~~~~~~~~~~~~~~~~~~

The 1.5 netlist synthesized with 25,271 cells and placed without trouble in
both outlines (rows ``lp1-*`` of ``runs.csv``). After placement the worst
gating check at the gates' enables was +215.4 ps (base) and +187.7 ps
(strip) on ideal clocks, so the enables needed no care, and each gate stood
within 13 um of its macro's clock pin (base). The clock tree stage took four runs
to find how to join the gates to the tree (``build/lp-OUTLINE/cts.log``,
lines ``macro_gates:``):

.. list-table:: The gate stage's runs, base outline, macro clock against the flops' mean at SS after the tree
   :header-rows: 1
   :widths: 40 60

   * - stage as run
     - result
   * - gate delay measured with all 16 gates on the tree's root net
     - the root, loaded by 16 gates across the die, put every flop's clock
       at 588 ps instead of 307 ps, so the target was wrong, and the gate
       delay read 100 to 108 ps for the slow input slew
   * - flops' arrival taken with the gates off, delay with each gate on its
       nearest tree net, best net within 40 um chosen by its arrival alone
     - six L2 gates joined one net, whose load made them +50 to +60 ps late
   * - the best six nets within 40 um tried on the timer, gate by gate
     - L2 ways at the die's top edge found only leaf nets within 40 um: +65
       to +90 ps
   * - the best eight nets within 100 um tried on the timer, two passes
     - -23.2 to +23.5 ps (strip -8.3 to +16.1 ps), kept
       (``flow/grade/lp.tcl``)

On the routed layouts the macros' clocks lie within -32.7 to +18.2 ps of the
flops that launch into them (base; 1.4.1 had -15.2 to +7.3 ps) and the
gates' enables have +128.6 ps (base) and +142.5 ps (strip) at SS, by the
flow's timer (``make macro-clocks``). Routing was clean at the first try in
both outlines, and the final timing of the flow was +53.6 and +81.9 ps setup
and +10.1 ps hold.

A clean clone of commit b25f292 with an empty ``build/`` and HOME then built
all twelve layouts with ``make signoff`` and found them equal to
``runs/layouts.sha256``, the two 1.5 layouts included. Its sign-off runs
were stopped once a CI run of the same commit had shown the design check
failing on the bound edge check (see What failed on the way), since every
1.5 run of that clone would have failed it.

Breakdown of the 1.5 runs
~~~~~~~~~~~~~~~~~~~~~~~~~

``make power-breakdown-lp`` runs ``flow/power_breakdown.py`` on each 1.5
run beside its 1.4.1 run and writes ``build/power/breakdown_lp.txt``. It
takes the 1.5 runs as ``$(POWER_RUNS)lp-base`` and so on and the 1.4.1 runs
from ``POWER_RUNS_141``, which defaults to ``POWER_RUNS``. Here it ran as
``make power-breakdown-lp POWER_RUNS_141=build/signoff/wf141-``, with the
1.5 runs from ``build/signoff/full-lp-*``. Each run is read with its own
limits file, whose included file gives the specification's figure and whose
ceiling gives the margin. The script keeps the other checks of 1.4.1. The
kinds of each 1.5 run add up to its ``power_mw``, and its groups to the
sign-off's figures, within 1 uW.

Two things change for 1.5. A macro's clock pin now toggles only on the edges
that its gate passes, so the clock pins' share is 2.69 pJ for each edge that
the sign-off's activity has at the pin, and the check of that edge count
compares each macro with its own chip enable in the same activity. Without a
gate the pin must take an edge in every cycle. With a gate it must take one
in every cycle with the chip enable high and one trailing edge for each run
of the enable, which is the enable's high share plus its rises per cycle.
The script takes a run with all 16 gates in its instance table as gated and
one with none as ungated, and it stops on any other count.
The two counts must agree within one edge over the workload, since the
activity's window ends part of a cycle off the last clock edge and its
figures have six digits. In the four 1.5 runs every macro agrees within 0.44
of an edge. For the base at 1.0 GHz::

    macro check lp-base-1.0: 16 clock pins x 2.690 pJ x 1.0000 GHz x 44.44% of the cycles = 19.125, other pins 0.192, leakage 2.062, specification's figure 35.560: 56.939 against the sign-off's macro_power_mw 56.939

The gates are also a kind and a unit of their own, so that their power can
be read apart. They are the 16 ``ICGx4_ASAP7_75t_L`` cells
(``u_l1_gate0.u_icg`` and so on) and their 16 ``ce_last`` flops. The power
check still lists the gates in its clock group and the flops in its
sequential group, and the sums against the sign-off's clock and sequential
figures count them there as before. The cells that form each gate's enable
from the chip enable and ``ce_last`` (for ``u_l2_gate0`` an inverter on the
flop's ``QN`` and an OR2) are flat logic without a unit name and stay in
logic.

``make power-breakdown-lp-case`` gives the script a copy of
``build/signoff/full-lp-base`` in which ``u_counter2``'s clock pin takes an
edge only in the cycles of its chip enable, as a gate without its trailing
edge would. The instance table is the run's own, so only the edge check can
see the fault, and the script stops there::

    power_breakdown: broken: macro clock pins against their chip enables: u_counter2.u_macro takes an edge in 81.512% of the cycles, its chip enable and trailing edges in 85.718%

The two broken runs of ``make power-breakdown-case`` still stop as before,
and ``make power-breakdown POWER_RUNS=build/signoff/wf141-`` gives the 1.4.1
figures above unchanged.

Power by kind
~~~~~~~~~~~~~

The 1.4.1 columns are the sign-off runs ``trumpeter_bpu-eco2-base`` and
``-strip`` (and ``-900mhz-base`` and ``-900mhz-strip``) in
``build/signoff/wf141-eco2-*`` on the layouts of 2b01fc1. The 1.5 columns are
``trumpeter_bpu-lp-base`` and ``-strip`` (``-900mhz-base``,
``-900mhz-strip``) in ``build/signoff/full-lp-*`` on the layouts of ddaed6d.
The leakage at SS comes from the flow's timer on ``build/lp-OUTLINE/final.odb``
of the same layouts (``build/power/leakage_ss_lp-OUTLINE.tsv``).

.. list-table:: Power of 1.4.1 and 1.5 by kind at 1.0 GHz, mW (make power-breakdown-lp)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - kind
     - 1.4.1 base
     - 1.5 base
     - 1.4.1 strip
     - 1.5 strip
   * - macros, clock pins
     - 43.040
     - 19.125
     - 43.040
     - 19.125
   * - macros, other pins
     - 0.203
     - 0.192
     - 0.209
     - 0.187
   * - macros, the specification's figure
     - 35.560
     - 35.560
     - 35.560
     - 35.560
   * - clock tree and clock gates
     - 2.272
     - 2.265
     - 2.714
     - 2.286
   * - macros' clock gates and their flops
     - 0
     - 0.129
     - 0
     - 0.128
   * - flops
     - 2.777
     - 2.780
     - 2.755
     - 2.763
   * - logic
     - 1.109
     - 1.135
     - 1.147
     - 1.081
   * - leakage at TT (sign-off)
     - 2.130
     - 2.139
     - 2.145
     - 2.146
   * - total, the sign-off's ``power_mw``
     - 87.090
     - 63.325
     - 87.570
     - 63.276
   * - macros' clock pins, share of the total
     - 49.42%
     - 30.20%
     - 49.15%
     - 30.22%
   * - leakage at SS, cells (flow's timer)
     - 0.552
     - 0.603
     - 0.627
     - 0.631

.. list-table:: Power of 1.4.1 and 1.5 by kind at 0.9 GHz, mW (make power-breakdown-lp)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - kind
     - 1.4.1 base
     - 1.5 base
     - 1.4.1 strip
     - 1.5 strip
   * - macros, clock pins
     - 38.739
     - 17.246
     - 38.739
     - 17.246
   * - macros, other pins
     - 0.183
     - 0.174
     - 0.189
     - 0.169
   * - macros, the specification's figure
     - 32.000
     - 32.000
     - 32.000
     - 32.000
   * - clock tree and clock gates
     - 2.046
     - 2.040
     - 2.444
     - 2.059
   * - macros' clock gates and their flops
     - 0
     - 0.116
     - 0
     - 0.115
   * - flops
     - 2.502
     - 2.505
     - 2.483
     - 2.490
   * - logic
     - 1.001
     - 1.024
     - 1.035
     - 0.976
   * - leakage at TT (sign-off)
     - 2.130
     - 2.139
     - 2.145
     - 2.146
   * - total, the sign-off's ``power_mw``
     - 78.601
     - 57.244
     - 79.035
     - 57.201
   * - macros' clock pins, share of the total
     - 49.29%
     - 30.13%
     - 49.02%
     - 30.15%

The macros' clock pins fall from 43.0 to 19.1 mW at 1.0 GHz and from 49% to
30% of the total. The specification's figure, 35.6 mW, is now more than half
of the block's power. Apart from the clock pins and the new gates, every
kind of the base moves by less than 0.03 mW. In the strip the new clock tree
draws 0.43 mW less than 1.4.1's (2.29 against 2.71 mW at 1.0 GHz), and the
logic 0.07 mW less. The macros'
leakage at SS stays at 2.062 mW, and the cells' leakage at SS is 0.603 mW in
the base and 0.631 mW in the strip.

Power by unit
~~~~~~~~~~~~~

Grouped as in the 1.4.1 table, with the gates and their flops as one unit.
The cell counts are those of the 1.5 base.

.. list-table:: Power of 1.5 by unit, mW (make power-breakdown-lp)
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
     - 23.895
     - 23.895
     - 21.608
     - 21.608
   * - L1 BTB ways (``u_l1_way0`` to ``3``)
     - 4
     - 16.550
     - 16.553
     - 14.962
     - 14.964
   * - counter banks (``u_counter0`` to ``3``)
     - 4
     - 16.495
     - 16.487
     - 14.913
     - 14.905
   * - clock tree buffers (``clkbuf_*``)
     - 1,161
     - 2.221
     - 2.245
     - 2.001
     - 2.022
   * - ``u_lookup``
     - 1,210
     - 0.625
     - 0.626
     - 0.563
     - 0.564
   * - repair buffers (``rebuffer*``, ``hold*``, ``load_slew*``, ``remap*``)
     - 12,646
     - 0.583
     - 0.544
     - 0.527
     - 0.493
   * - ``u_scanner``
     - 401
     - 0.504
     - 0.500
     - 0.455
     - 0.451
   * - logic without a unit name
     - 15,157
     - 0.453
     - 0.446
     - 0.412
     - 0.406
   * - ``u_ftq``
     - 3,766
     - 0.434
     - 0.430
     - 0.392
     - 0.388
   * - ``u_l2_lookup``
     - 1,062
     - 0.415
     - 0.419
     - 0.374
     - 0.377
   * - ``u_fill``
     - 796
     - 0.253
     - 0.248
     - 0.228
     - 0.224
   * - ``u_config_sync``
     - 230
     - 0.190
     - 0.189
     - 0.172
     - 0.171
   * - ``u_update``
     - 807
     - 0.154
     - 0.154
     - 0.139
     - 0.139
   * - port buffers (``input*``, ``output*``)
     - 494
     - 0.140
     - 0.141
     - 0.126
     - 0.127
   * - macros' clock gates (``u_l1_gate*``, ``u_counter_gate*``, ``u_l2_gate*``)
     - 32
     - 0.129
     - 0.128
     - 0.116
     - 0.116
   * - ``u_arbiter``
     - 105
     - 0.129
     - 0.129
     - 0.116
     - 0.116
   * - spares (``spare_c*``)
     - 1,212
     - 0.125
     - 0.113
     - 0.112
     - 0.102
   * - ``u_pf_filter``
     - 1,413
     - 0.024
     - 0.022
     - 0.022
     - 0.021
   * - ``u_ring_node``, ``u_core_reset``, ``u_ring_reset``
     - 41
     - 0.007
     - 0.007
     - 0.007
     - 0.007
   * - scan outputs, fill, taps and end caps
     - 100,414
     - 0.000
     - 0.000
     - 0.000
     - 0.000

An L2 way now draws 2.99 mW at 1.0 GHz instead of 5.60 mW, and 2.78 mW of
that is the specification's figure. An L1 way or counter bank draws about
4.13 mW instead of 4.5 mW. The 16 gates with their flops draw 0.13 mW, about
as much as ``u_arbiter``.

Clock edges at the macros
~~~~~~~~~~~~~~~~~~~~~~~~~

The breakdown also sets the sign-off's activity beside the counts of
``make power-counts`` (``build/power/access_counts.tsv``, which a new run of
``make power-counts`` on the current tree gave unchanged). Each figure is
the group's enabled cycles or clock edges as a share of its cycles. In the
1.4.1 runs every macro takes an edge in every cycle. The base and strip runs
have the same activity at the macros to the last digit, and so do the 1.4.1
and 1.5 runs for the chip enables.

.. list-table:: Chip enables and clock edges of 1.5 by macro group, % of the cycles (make power-breakdown-lp)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - macros, clock
     - chip enable high, sign-off
     - chip enable high, RTL counts
     - clock edges, sign-off
     - clock edges, RTL counts
   * - L1 BTB ways, 1.0 GHz
     - 81.38
     - 80.14
     - 85.96
     - 84.98
   * - counter banks, 1.0 GHz
     - 82.14
     - 81.01
     - 86.11
     - 85.20
   * - L2 ways, 1.0 GHz
     - 1.84
     - 1.91
     - 2.84
     - 2.95
   * - all 16, 1.0 GHz
     - 41.80
     - 41.24
     - 44.44
     - 44.02
   * - L1 BTB ways, 0.9 GHz
     - 81.51
     - 80.22
     - 86.12
     - 85.12
   * - counter banks, 0.9 GHz
     - 82.27
     - 81.09
     - 86.27
     - 85.35
   * - L2 ways, 0.9 GHz
     - 1.85
     - 1.91
     - 2.84
     - 2.96
   * - all 16, 0.9 GHz
     - 41.87
     - 41.28
     - 44.52
     - 44.10

The sign-off's activity passes about one point more of the cycles to the L1
ways and counter banks than the counts, and 0.11 points fewer to the L2 ways.

Measured and expected saving
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The expected figures are those of ``make power-saving`` above. The measured
ones come from the pairs of ``build/power/breakdown_lp.txt``, each 1.5 run
against its 1.4.1 run.

.. list-table:: Saving of 1.5, mW (make power-breakdown-lp, make power-saving)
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
   * - 1.5 power (sign-off)
     - 63.325
     - 63.276
     - 57.244
     - 57.201
   * - measured saving
     - 23.764
     - 24.294
     - 21.357
     - 21.834
   * - clock pins saved, expected
     - 24.092
     - 24.092
     - 21.657
     - 21.657
   * - clock pins saved, measured
     - 23.915
     - 23.915
     - 21.493
     - 21.493
   * - of it L1 BTB ways, expected and measured
     - 1.616, 1.511
     - 1.616, 1.511
     - 1.441, 1.345
     - 1.441, 1.345
   * - of it counter banks, expected and measured
     - 1.592, 1.495
     - 1.592, 1.495
     - 1.419, 1.330
     - 1.419, 1.330
   * - of it L2 ways, expected and measured
     - 20.884, 20.909
     - 20.884, 20.909
     - 18.796, 18.819
     - 18.796, 18.819
   * - gates and their flops, expected
     - 0.128
     - 0.128
     - 0.116
     - 0.116
   * - gates and their flops, measured
     - 0.129
     - 0.128
     - 0.116
     - 0.115
   * - all other power, change from 1.4.1
     - +0.022
     - -0.507
     - +0.020
     - -0.456
   * - expected 1.5 power
     - 63.125
     - 63.606
     - 57.060
     - 57.494
   * - measured less expected
     - +0.200
     - -0.330
     - +0.184
     - -0.293

The gates save 0.18 mW less of the clock pins' power than expected at
1.0 GHz and 0.16 mW less at 0.9 GHz. All of it comes from the sign-off's
activity. Taking the passed cycles from the chip enables of the 1.4.1
sign-off runs, ``make power-saving`` had already given 23.915 and
21.494 mW, and the 1.5 runs measure 23.915 and 21.493 mW. The gates and their
flops draw what the flow's timer gave for them.

The sign-off's activity and the counts differ because they are two draws of
the workload. Both runs are the workload test with the testbench's default
seed 1, and both take 40,139 cycles at 1.0 GHz. The testbench draws the fill
data, the probe hits, the latencies of fills, replies and L2 reads, the
training data and its decoys, and the back end's redirect timing from
``$urandom``, whose generator belongs to the simulator, so the sign-off's
simulator and ours draw different stimulus from the same seed. The testbench's summary line of the workload
shows it. The sign-off's bench run of ``trumpeter_bpu-lp-base``
(``build/signoff/full-lp-base/bench/run.test=workload.log``) and its
gate-level activity run give the first line, and the counts of 1.4.1 and of
1.5 (``build/power/counts/eco2_1.0.log``, ``lp_1.0.log``) the second::

    workload: 40139 cycles, 25389 blocks (25112 L1, 56 L2, 221 miss, 129 refill, 0 none, 462 old), 11508 exact and 13881 not, 776 redirects, 759 mispredicts, 4574 probes, 39 requests, 0 L2 hits on eight ways
    workload: 40139 cycles, 24978 blocks (24683 L1, 55 L2, 240 miss, 143 refill, 0 none, 443 old), 11872 exact and 13106 not, 774 redirects, 757 mispredicts, 4791 probes, 56 requests, 0 L2 hits on eight ways

The sign-off's draw predicts 411 blocks more (1.6%) in the same cycles, so it
makes more lookups, and every lookup enables the four L1 ways and a counter
bank. It also has 19 fewer L1 misses and 14 fewer refills, which fits the
L2 ways' slightly lower share. The sign-off's RTL run and its gate-level run
agree, and so do our runs of the 1.4.1 and the 1.5 RTL, so the difference
lies in the stimulus, not in the design. This is the cause of the
0.6 to 2.4 points that the estimate above noted, and the sign-off's figure
is the one that counts for the parts.

The rest is the new implementation. In the base all other power rose by
0.02 mW, so the base ends 0.20 mW above its expected figure at 1.0 GHz and
0.18 mW above at 0.9 GHz. The relief of the clock tree from the macros'
clock pins, about 0.2 mW that the estimate left out, does not show there,
since the new tree has 1,161 buffers against 810 and draws about the same.
In the strip all other power fell by 0.51 mW, 0.43 mW of it in the clock
tree, which puts the strip 0.33 mW below its expected figure at 1.0 GHz and
0.29 mW below at 0.9 GHz.

Gate enables at sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

The specification times each gate's enable at the gate's clock pin. The
timing check of each run lists the setup and hold slack of the 16 gates'
``ENA`` pins in mode func (``timing/func/SS/sta.tsv`` and
``timing/func/FF/sta.tsv`` of each run folder). The worst of them:

.. list-table:: Worst slack at the gates' enables, ps (sign-off timing, mode func)
   :header-rows: 1
   :widths: 34 22 22

   * - sign-off run
     - setup at SS
     - hold at FF
   * - ``trumpeter_bpu-lp-base``
     - +136.8 (``u_l2_gate2``)
     - +52.0 (``u_l1_gate1``)
   * - ``trumpeter_bpu-lp-strip``
     - +136.3 (``u_l2_gate0``)
     - +49.7 (``u_l2_gate7``)
   * - ``trumpeter_bpu-lp-900mhz-base``
     - +247.8 (``u_l2_gate2``)
     - +52.0 (``u_l1_gate1``)
   * - ``trumpeter_bpu-lp-900mhz-strip``
     - +247.3 (``u_l2_gate0``)
     - +49.7 (``u_l2_gate7``)

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

The first 1.5 sign-off runs, these four on commit ddaed6d, each left the
mutant of a counter bank's gate without its trailing edge alive. The
mutant check passed all the same (28 of 30 caught at 1.0 GHz, 27 of 30 at
0.9 GHz, where the ring reset synchronizer's mutant survives as in 1.4.1's
0.9 GHz runs). The report's note reads::

    survivor 0 (all): .../lp/src/rtl/bpu_macro_clock_gate.sv:17: u_counter_gate2.ce_last stuck at 0

Such a bank keeps its last read data on its output instead of X, which no
stage uses, and the gate's own edge check is left out of synthesis, so no
mutant run saw it. Commit b25f292 bound an edge check into the macro models
(``tests/bench/macro_clock_check.sv``) among the sign-off's bench files,
which killed the mutant, but the sign-off's design check refuses a bench that
reaches inside the design, so the check runs only in the project's own
simulations and the sign-off's mutant stays a listed survivor (*Trumpeter-BPU
verification*, section Release 1.5). The check only watches each macro's
``clk`` and ``ce_in`` and drives nothing, so power is not affected either
way, and the figures of these four runs stand.

The file list of the 0.9 GHz part (``lp/design-900mhz.json``) changed while
the 0.9 GHz runs were under way. The report of
``trumpeter_bpu-lp-900mhz-base`` lists it as at b25f292 and that of
``-900mhz-strip`` as at ddaed6d, and both runs still show the survivor, so
neither ran with the bound check. The base run's record of its inputs is
therefore mixed. Its power is not affected, for the reason above.

The first version of the new edge check judged each macro within 1e-5 of
the cycles. It passed the 1.0 GHz runs and stopped on
``trumpeter_bpu-lp-900mhz-base`` (``u_l1_way2`` 85.945% of the cycles
against 85.944%). At 0.9 GHz the activity's window ends part of a cycle off
the clock edges, and the differences of the L1 ways and counter banks reach
0.44 of an edge, so the check now allows one edge over the workload.

Not measured
~~~~~~~~~~~~

* Power is measured only on the workload test at TT, from an activity without
  cell delays, so glitch power is left out (the sign-off's own note).
* No count was made on the sign-off's stimulus with the monitor, and the
  sign-off's simulator was not run with ours on a common stimulus. The cause
  given above rests on the testbench's summary lines and on the 1.4.1 and
  1.5 activity agreeing.
* The cells that form each gate's enable are counted as logic, not with the
  gates.
* Why the 1.5 strip's clock tree draws 0.43 mW less than 1.4.1's and the
  base's about the same was not looked into.
* No 1.5 sign-off run on a later commit than ddaed6d is part of this
  record; the layouts of later commits are the same (``make
  layouts-as-before``).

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
* The RTL counts and the sign-off's activity are two draws of the
  workload's random stimulus (section Release 1.5).
* Leakage at SS is reported but no limit judges it.
