Release 1.4.1
=============

Release 1.4.1 is late change 2 of release 1.4 signed off. The layouts are
1.4's in both outlines, and the frozen check lists the nets whose only
difference on a held layer is a new or removed V1 via under its ``except``
(``runs/eco2.rst``, section Release 1.4.1). Its release run is on commit
2b01fc1: a clone of that commit in an empty folder beside the working folder,
with an empty ``build/`` and an empty HOME, ran ``make signoff`` with nothing
else running on the machine, then the sign-off with ``--release`` on the four
1.4.1 runs, two at a time. All twelve runs pass, and the four 1.4.1 runs pass
with the release bars too. A first release run of the same commit ended with
exit 2, because the 1.1 strip run's router was killed when the machine ran
out of memory (section The first release run).

Release run, commit 2b01fc1
---------------------------

``make signoff`` synthesized the four netlists, built the ten layouts (1.0,
1.1, 1.2, 1.3 and 1.4 in both outlines), found all ten equal to
``runs/layouts.sha256`` (the broken case found), and ran the twelve sign-off
runs with ``--record`` and their own checks, two at a time. It ended with
exit 0 after 8,636 s. The verdict lines, in the order of the run::

    SIGNOFF PASS trumpeter_bpu-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-eco1-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-1ghz-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-spares-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-eco2-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-eco2-900mhz-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-strip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-eco1-strip: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-1ghz-strip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-spares-strip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-eco2-strip: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-eco2-900mhz-strip: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed; those of the 1.4.1 runs printed, among others::

    eco2_config: 38 nets excepted for 107 V1 via changes                       (base)
    eco2_config: 38 nets excepted for 83 V1 via changes                        (strip)
    eco2_config: mask set V1 M2 V2 M3 V3 M4 V4 M5, held M1 V5 M6 V6 M7 V7 M8 V8 M9             (base)
    eco2_config: mask set V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7, held M1 V7 M8 V8 M9             (strip)
    gds_layers: 43 layers compared; changed: V1 V2 M2 V3 M3 V4 M4 M5                           (base)
    gds_layers: 43 layers compared; changed: V1 V2 M2 V3 M3 V4 M4 V5 M5 V6 M6 M7               (strip)
    gds_layers: every layer outside the mask set is unchanged, M1 and those below it included  (each)
    spares: 17 taken by the change (cap 20), 993 gates and flops free          (base)
    spares: 18 taken by the change (cap 20), 872 gates and flops free          (strip)
    kept abstract: 567 pins and 40 M9 straps compared, 0 differ                (each, against 1.3)

and each found the faults of its broken copies (an M1 wire that stops the
configuration script; in the GDS comparison an M1 rectangle, a removed
``VIA56`` in the base, ``gds_layers: FAIL, a layer outside the mask set
changed: V5, M6``, and a removed V7 via in the strip, ``...: V7``; the
census, target, views and scan cases). The frozen check's M1 item reads, in
each of the four 1.4.1 runs, ``note: layer/M1: frozen.except allows 38
changes``. ``runs/signoff.csv`` as the run left it equals the committed one.

Release runs
------------

In the same clone, once ``make signoff`` had ended, the sign-off with
``--release`` ran on the four 1.4.1 runs, two at a time (``--out
build/signoff/release-eco2-base`` and so on)::

    SIGNOFF PASS trumpeter_bpu-eco2-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS trumpeter_bpu-eco2-strip: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS trumpeter_bpu-eco2-900mhz-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS trumpeter_bpu-eco2-900mhz-strip: 30 passed; not applicable: antenna, rebuilt, levels, faults

They took 1,292, 1,301, 1,334 and 1,303 s. The figures are those of
1.4: worst setup at SS +64.8 ps (base) and +63.8 ps (strip) at 1.0 GHz,
+175.8 and +174.8 ps at 0.9 GHz, each from ``be_train_valid`` to
``u_update.record``; worst hold +7.4 ps (base, shift mode at FF,
``scan_in[1]`` to ``spare_c086_flop``) and +8.7 ps (strip,
``u_ftq.g_entry[2].entry[75]`` to ``g_entry[18].entry[74]``) at both clocks;
0 cells added, removed, resized or moved; 42 and 43 nets rerouted.

The first release run
---------------------

A first clean clone of 2b01fc1 ran ``make signoff`` with two release runs
started beside it, three sign-off runs at once. The machine ran out of
memory, and the kernel killed the router of the 1.1 strip's routing check
and one release run::

    SIGNOFF FAIL trumpeter_bpu-eco1-strip (not signed off): 28 passed; failed: routing; ...
    error rules openroad exited with -9: ...

``make signoff`` ended with exit 2 after 12,513 s, its other eleven runs
PASS. The 1.1 strip run passed when repeated alone in that clone (787 s,
without ``--record``), and so did the four release runs. While the two 1.0 GHz
release runs above ran side by side, the machine's used memory reached
42 GB of its 47 GB (``free``, read every 20 s), so at most two sign-off runs
run at once (``SIGNOFF_JOBS``, 2 by default), and nothing beside ``make
signoff``.

What is still open
------------------

* The strip's mask set stays V1 to M7 (the base's V1 to M5). Three ways to
  route it with M5 as the top were tried; the one that routed clean failed
  the electrical check's transition limit on the core copy's 254.7 um
  detour (``runs/eco2.rst``). A second buffer on that wire, or a box that
  sends the route round the band's north side, was not tried.
* The excepted nets are not judged by the frozen check on any held layer;
  their wires above the top rest on the route check above the top, the
  configuration script's comparison and the GDS comparison.
* The 1.4.1 views come from a database read from the DEF, and the removal
  figures are about 6.5 ps below 1.3's native figures for that reason
  (``make eco2-removal-reference``).
