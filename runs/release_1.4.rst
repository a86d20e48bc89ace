Release 1.4
===========

Release 1.4 is late change 2 in metal only on the 1.3 database of both
outlines, for both parts. Its release run is on commit 1ce43fb: a clone of
that commit in an empty folder beside the working folder, with an empty
``build/`` and an empty HOME, ran ``make signoff``, then the sign-off with
``--release`` on the four 1.4 runs. 1.4 is not signed off: every 1.4
run is open on the frozen check's M1 item, which stands in
``signoff/pending`` as a tool row (section What is still open).

Release run, commit 1ce43fb
---------------------------

``make signoff`` synthesized the four netlists, built the ten layouts (1.0,
1.1, 1.2, 1.3 and 1.4 in both outlines), found all ten equal to
``runs/layouts.sha256`` (``the layouts are those of the layout record``; the
broken case found), and ran the twelve sign-off runs with ``--record`` and
their own checks. It ended with exit 0 after 9,779 s. The verdict lines, in
the order of the run::

    SIGNOFF PASS trumpeter_bpu-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-eco1-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-1ghz-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-spares-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN trumpeter_bpu-eco2-base (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN trumpeter_bpu-eco2-900mhz-base (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-strip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-eco1-strip: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-1ghz-strip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-spares-strip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN trumpeter_bpu-eco2-strip (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN trumpeter_bpu-eco2-900mhz-strip (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

The clone lay beside the working folder, so the lock check was judged in
every run this time (it was not applicable in the earlier clones). Every
own check of every run passed; for 1.4 they printed, among others::

    spares: 17 taken by the change (cap 20), 993 gates and flops free          (base)
    spares: 18 taken by the change (cap 20), 872 gates and flops free          (strip)
    gds_layers: 43 layers compared; changed: V1 V2 M2 V3 M3 V4 M4 M5          (base)
    gds_layers: 43 layers compared; changed: V1 V2 M2 V3 M3 V4 M4 V5 M5 V6 M6 M7   (strip)
    gds_layers: M1 and every layer below it are unchanged                      (both)
    kept abstract: 567 pins and 40 M9 straps compared, 0 differ                (both, against 1.3)
    kept pins: 565 pins compared, 0 differ                                     (1.1 to 1.4)
    runs/signoff.csv holds the rows of 12 runs

The census, layer comparison, kept abstract, target checks, views and scan
checks each also found the faults of their broken copies. The rows that the
twelve runs wrote into ``runs/signoff.csv`` are those already committed: the
figures of the clone's runs equal the working folder's in every 1.4 row.

The 1.4 runs' figures:

===========================  ===========================================  ==========================================================
run                          worst setup (SS, functional mode)            worst hold
===========================  ===========================================  ==========================================================
trumpeter_bpu-eco2-base      +64.8 ps, be_train_valid to                  +7.4 ps (FF, shift), scan_in[1] to spare_c086_flop/SI
                             u_update.record[17]
trumpeter_bpu-eco2-strip     +63.8 ps, be_train_valid to                  +8.7 ps (FF, functional), u_ftq.g_entry[2].entry[75] to
                             u_update.record[71]                          u_ftq.g_entry[18].entry[74]/SI
eco2-900mhz-base             +175.8 ps (same path)                        +7.4 ps (same path)
eco2-900mhz-strip            +174.8 ps (same path)                        +8.7 ps (same path)
===========================  ===========================================  ==========================================================

Cells added, removed, resized and moved are 0, 0, 0 and 0 in all four; nets
rerouted 42 (base) and 43 (strip); power at the workload 87.1 and 87.6 mW at
1.0 GHz, 78.6 and 79.0 mW at 0.9 GHz; static drop VDD / VSS 1.70% / 1.60%
(base) and 1.57% / 2.26% (strip) at 1.0 GHz, 1.54% / 1.44% and 1.42% / 2.04%
at 0.9 GHz.

Release runs
------------

In the same clone, after the twelve runs (the two base runs were started
while the strip runs of ``make signoff`` were still going), the sign-off
with ``--release`` on the four 1.4 runs ended (1,220, 1,223, 1,109 and 722 s)::

    SIGNOFF FAIL trumpeter_bpu-eco2-base (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL trumpeter_bpu-eco2-900mhz-base (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL trumpeter_bpu-eco2-strip (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL trumpeter_bpu-eco2-900mhz-strip (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

A release run allows nothing open, so the frozen check's M1 item, open as a
tool row in the other runs, fails there. Each failing item reads, in all
four::

    fail layer/M1: 38 changes: _15315_ (VIA12 new at ...), ... and 33 more

The tool row was tried again on the working folder's base layout at the
start of this run (``signoff run ... --only frozen``, sign-off version 1.6d):
the same 38 new V1 vias are counted as changes of M1.

Earlier attempts
----------------

A first clean-clone ``make signoff`` on commit d5310d9 passed the eight 1.0
to 1.3 runs, but the 1.4 change stopped in both outlines: it read the list
of 1.3 spares that only the 1.3 sign-off's census writes, after the
layouts; exit 2 after 6,113 s. Commit 1cf24f1 lets the change run the census
into its own folder. In that clone the ten layouts then equalled the record
and the two 1.0 GHz 1.4 runs were open on the same M1 item only; the two
0.9 GHz runs were stopped when the disk filled. The run above on 1ce43fb
replaces both.

What is still open
------------------

* The four 1.4 runs are open on the frozen check's M1 item, a tool row in
  ``signoff/pending``: the check counts each new V1 via (VIA12, whose lower
  enclosure lies on M1) as a change of M1, while the project's layer
  comparison of the GDS (``make eco2-gds-layers``) finds M1 and every layer
  below it identical to 1.3, and fails on a broken copy with one M1 shape
  added. Every ``--release`` run of 1.4 fails on that item.
* The strip's mask set is V1 to M7 (the base's V1 to M5): routed with M5 as
  top the strip left one cut-spacing violation, and with M6 it changed
  wiring above M6 on four nets (``runs/eco2.rst``). Another choice of spares
  for the held copy might let the strip route on fewer layers; not tried.
