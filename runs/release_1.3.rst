Release 1.3
===========

Release 1.3 is commit 37b65c1, the tapeout database of both outlines. We
cloned it into an empty folder, with an empty ``build/`` and an empty HOME,
and ran::

    make signoff
    signoff run signoff/trumpeter_bpu-spares.toml -D outline=base --release --out build/signoff/release-spares-base
    signoff run signoff/trumpeter_bpu-spares.toml -D outline=strip --release --out build/signoff/release-spares-strip

``make signoff`` synthesized the three netlists, built the eight layouts
(1.0, its ECO, the grade and 1.3, for both outlines side by side) in about
ten minutes, found all eight equal to ``runs/layouts.sha256`` and the
comparison failing on its broken 1.3 netlist, and then signed off the eight
runs, which took turns on the sign-off lock, with the project's own checks
after each. It ended with exit 0 after 6,228 s. Each release run waited on
the same lock and started once its outline's ``--record`` run had written
its rows. CI (``.ci/run`` on another clean clone of the same commit, empty
HOME) passed in 634 s beside the start of ``make signoff``.

Verdicts
--------

From ``make signoff``::

    SIGNOFF PASS trumpeter_bpu-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-eco1-base: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-1ghz-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-spares-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-strip: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-eco1-strip: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-1ghz-strip: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-spares-strip: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

From the release runs::

    SIGNOFF PASS trumpeter_bpu-spares-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS trumpeter_bpu-spares-strip: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in a clone outside the working folder, where
the specification's lock cannot be read. In the working folder it passes on
the 1.3 configuration (3 of 3 items, ``make spares-bench``). ``record`` is not
applicable under ``--record``, which writes the figures, and passed in the
release runs (22 of 22 items) against the rows that ``make signoff`` had
written. The eight
``--record`` runs wrote their rows one after another, and ``runs/signoff.csv``
then held the rows of all eight (``make signoff-records``): 40 new rows of
the two 1.3 runs, and the rows of the other six unchanged. That file is
committed with this record.

The project's own checks passed on all eight layouts: routed targets and
their broken case, scan shift of every chain (9,813 flops in the 1.3 base,
9,801 in the 1.3 strip) and its cut chain, the views read back and their
broken case. The 1.0 runs added the placed targets, their broken case and
the kept pins, the ECO runs the committed except lists, the grade runs the
kept abstract against 1.1, and the 1.3 runs the kept abstract against 1.2
(0 of 567 pins and 0 of 40 M9 straps differ in each outline, and the moved
strap and pin of the broken copy are found), the spare census and reach with
their broken case, the reset removal figures and the four-state reset
simulation of the patched RTL with its fault. The kept edges of the two
layouts of 1.1, of 1.2 and of 1.3 each gave ``kept pins: 565 pins compared,
0 differ``.

Figures of 1.3
--------------

=================================  ==============================  ==============================
figure                             spares-base                     spares-strip
=================================  ==============================  ==============================
setup, func, SS                    +65.0 ps, ``be_train_valid``    +65.5 ps, ``be_train_valid``
                                   to ``u_update.record[17]``      to ``u_update.record[71]``
hold, SS / FF                      +21.3 / +7.5 ps (FF: shift,     +22.4 / +8.7 ps
                                   ``scan_in[1]`` to
                                   ``spare_c086_flop/SI``)
shift, SS                          +270.1 ps                       +251.5 ps
spare clusters, cells, area        101, 1,212, 132.6 um2           89, 1,068, 116.8 um2
spare flops on clk / ring_clk      98 / 3                          86 / 3
reach                              21.9 um                         19.2 um
cells without / with spares        38,058 / 39,270                 38,682 / 39,750
SLVT cells (spares apart)          598 (1.6%)                      1,752 (4.5%)
starting utilization, without /    49.92 / 50.22%                  56.00 / 56.30%
with spares
routed utilization, without /      52.24 / 52.54%                  58.74 / 59.03%
with spares
static drop VDD / VSS              1.70% / 1.60%                   1.57% / 2.26%
power at the workload (TT)         87.1 mW                         87.6 mW
reset removal, SS / TT / FF        30.6 / 25.3 / 24.2 ps           34.2 / 27.3 / 22.8 ps
(rst_n)
reset removal, SS / TT / FF        35.8 / 29.0 / 24.9 ps           38.0 / 29.5 / 25.7 ps
(ring_rst_n)
synthesized cells (sign-off)       25,105                          25,105
mutants (all / control)            29 of 30 / 18 of 20             29 of 30 / 18 of 20
=================================  ==============================  ==============================

Comparison with the README
--------------------------

Every verdict and figure of the README's targets table was compared with the
reports of these runs (``build/signoff/full-*`` and the census, targets and
removal logs in the clone). The 1.0, 1.1 and 1.2 figures agree with their
releases, and the 1.3 figures with the first sign-off runs of the same
layouts (*Spare cells, release 1.3*), so none had to be corrected.

The 1.3 layouts of this run have the same DEFs and netlists as those in the
working folder from which ``doc/layout_spares_base.png`` and
``doc/layout_spares_strip.png`` were drawn, since the layout record holds
them. The commits after 37b65c1 change only documents, pictures and run
records.
