Release 1.2
===========

Release 1.2 is commit 3a763d2. We cloned it into an empty folder, with an
empty ``build/`` and an empty HOME, and ran::

    make signoff
    signoff run signoff/trumpeter_bpu-1ghz.toml -D outline=base --release --out build/signoff/release-1ghz-base
    signoff run signoff/trumpeter_bpu-1ghz.toml -D outline=strip --release --out build/signoff/release-1ghz-strip

``make signoff`` synthesized the three levels, built the six layouts (1.0,
its ECO and the grade, for both outlines side by side) in under four
minutes, found the 1.0 and 1.1 layouts equal to ``runs/layouts.sha256`` and
the comparison failing on its broken netlist, and then signed off the six
runs two at a time with the project's own checks after each. It ended with
exit 0 after 4,720 s. The two release runs went side by side after it. CI
(``.ci/run`` on another clean clone of the same commit, empty HOME) passed
in 1,080 s beside the first half of ``make signoff``.

Verdicts
--------

From ``make signoff``::

    SIGNOFF PASS trumpeter_bpu-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-eco1-base: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-strip: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-1ghz-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-eco1-strip: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-1ghz-strip: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

From the release runs::

    SIGNOFF PASS trumpeter_bpu-1ghz-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS trumpeter_bpu-1ghz-strip: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in a clone outside the working folder, where
the specification's lock cannot be read. In the working folder it passes on
the grade's configuration (3 of 3 items, ``--only lock``), as on those of 1.0
and 1.1. ``record`` is not applicable under ``--record``, which writes the
figures, and passed in the release runs (22 of 22 items) against the rows
committed from the grade runs of commit f819211. The ``--record`` runs left
``runs/signoff.csv`` unchanged.

The project's own checks passed on all six layouts: routed targets and their
broken case, scan shift of every chain and its cut chain, the views read back
and their broken case. The 1.0 runs added the placed targets, their broken
case and the kept pins of the placed outlines, the ECO runs the committed
except lists, and the grade runs the kept abstract against 1.1 (0 of 567 pins
and 0 of 40 M9 straps differ in each outline, and the moved strap and pin of
the broken copy are found) and the four-state reset simulation of the
patched RTL with its fault. The kept edges of the two ECO layouts and of the
two grade layouts gave ``kept pins: 565 pins compared, 0 differ``.

Figures of the grade
--------------------

=================================  ==============================  ==============================
figure                             1ghz-base                       1ghz-strip
=================================  ==============================  ==============================
setup, func, SS                    +101.4 ps,                      +52.0 ps,
                                   ``be_redirect_valid`` to        ``be_redirect_valid`` to
                                   ``u_lookup.redirect[60]``       ``u_lookup.redirect[58]``
hold, SS / FF                      +27.2 / +9.6 ps                 +25.6 / +9.7 ps
shift, SS                          +175.2 ps                       +268.1 ps
SLVT cells                         684 of 37,871 (1.8%)            647 of 39,033 (1.7%)
starting utilization               49.92%                          56.00%
static drop VDD / VSS              1.70% / 1.60%                   1.57% / 2.26%
power at the workload (TT)         86.7 mW                         87.3 mW
synthesized cells (sign-off)       25,105                          25,105
mutants (all / control)            29 of 30 / 18 of 20             29 of 30 / 18 of 20
=================================  ==============================  ==============================

Comparison with the README
--------------------------

Every verdict and figure of the README's targets table was compared with the
reports of these runs (``build/signoff/full-*`` in the clone). The 1.0 and 1.1
figures agree with those of commits ce75263 and 3a812e4, and the grade's
with those of commit f819211. One figure of the README differed and was
corrected: it gave the grade's synthesized cells as 25,121, the synthesis
report's count, where the sign-off counts 25,105.

The grade layouts of this run have the same DEFs as those in the working
folder from which ``doc/layout_1ghz_base.png`` and
``doc/layout_1ghz_strip.png`` were drawn. The commits after 3a763d2 change
only documents, pictures and run records.
