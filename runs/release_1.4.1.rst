Release 1.4.1
=============

Release 1.4.1 is late change 2 of release 1.4 signed off. The layouts are
1.4's in both outlines, and the frozen check lists the nets whose only
difference on a held layer is a new or removed V1 via under its ``except``
(``runs/eco2.rst``, section Release 1.4.1). Its release run is on commit
2b01fc1: a clone of that commit in an empty folder beside the working folder,
with an empty ``build/`` and an empty HOME, ran ``make signoff``, then the
sign-off with ``--release`` on the four 1.4.1 runs. All four 1.4.1 runs
pass, with and without the release bars. One earlier run, the 1.1 strip,
failed in that clone because its router was killed when the machine ran out
of memory, and passed when it was run again (section The 1.1 strip).

Release run, commit 2b01fc1
---------------------------

``make signoff`` synthesized the four netlists, built the ten layouts (1.0,
1.1, 1.2, 1.3 and 1.4 in both outlines), found all ten equal to
``runs/layouts.sha256`` (the broken case found), and ran the twelve sign-off
runs with ``--record`` and their own checks. It ended with exit 2 after 12,513 s,
the failure coming from the 1.1 strip run. The verdict lines, in the
order of the run::

    SIGNOFF PASS trumpeter_bpu-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-eco1-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-1ghz-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-spares-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-eco2-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-eco2-900mhz-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-strip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL trumpeter_bpu-eco1-strip (not signed off): 28 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-1ghz-strip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-spares-strip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-eco2-strip: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-eco2-900mhz-strip: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check of the 1.4.1 runs passed; among others they printed::

    eco2_config: 38 nets excepted for 107 V1 via changes                       (base)
    eco2_config: 38 nets excepted for 83 V1 via changes                        (strip)
    gds_layers: mask set V1 M2 V2 M3 V3 M4 V4 M5                               (base)
    gds_layers: 43 layers compared; changed: V1 V2 M2 V3 M3 V4 M4 M5           (base)
    gds_layers: every layer outside the mask set is unchanged, M1 and those below it included
    spares: 17 taken by the change (cap 20), 993 gates and flops free          (base)
    kept abstract: 567 pins and 40 M9 straps compared, 0 differ                (against 1.3)

and each found the faults of its broken copies (an M1 wire that stops the
configuration script, an M1 rectangle and a missing via in the GDS, the
census, target, views and scan cases).

Release runs
------------

In the same clone the sign-off with ``--release`` ran on the four 1.4.1
runs, one at a time beside the strip runs of ``make signoff``::

    SIGNOFF PASS trumpeter_bpu-eco2-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS trumpeter_bpu-eco2-900mhz-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS trumpeter_bpu-eco2-strip: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS trumpeter_bpu-eco2-900mhz-strip: 30 passed; not applicable: antenna, rebuilt, levels, faults

They took 1,510, 1,263, 1,369 and 1,291 s. The rows that the twelve runs
wrote into ``runs/signoff.csv`` equal those already committed, so the 1.4.1
figures are those of 1.4: worst setup at SS +64.8 ps (base) and +63.8 ps
(strip) at 1.0 GHz, +175.8 and +174.8 ps at 0.9 GHz, each from
``be_train_valid`` to ``u_update.record``; worst hold +7.4 ps (base, shift
mode at FF, ``scan_in[1]`` to ``spare_c086_flop``) and +8.7 ps (strip,
``u_ftq.g_entry[2].entry[75]`` to ``g_entry[18].entry[74]``) at both clocks;
0 cells added, removed, resized or moved; 42 and 43 nets rerouted.

The frozen check's M1 item reads, in each, ``note: layer/M1: frozen.except
allows 38 changes``.

The 1.1 strip
-------------

The first release run of the 1.0 GHz base was started beside ``make
signoff`` and the 0.9 GHz base beside it, three sign-off runs at once. The
machine ran out of memory, and the kernel killed the router of the 1.1
strip's routing check and the 0.9 GHz base release run::

    SIGNOFF FAIL trumpeter_bpu-eco1-strip (not signed off): 28 passed; failed: routing; ...
    error rules openroad exited with -9: ...

The 0.9 GHz base release run was started again, with only ``make signoff``
beside it (above). The 1.1 strip
run was repeated in the same clone once the others had ended
(``build/signoff/full-eco1-strip-again``, without ``--record``)::

    SIGNOFF PASS trumpeter_bpu-eco1-strip: 30 passed; not applicable: antenna, rebuilt, levels, faults

in 787 s.

Its layout is the one that the layout record holds, and its own checks had
passed in ``make signoff``. From then on at most two sign-off runs ran at
once.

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
