Release 1.4
===========

Release 1.4 is late change 2 in metal only on the 1.3 database of both
outlines, for both parts. We cloned commit d5310d9 into an empty folder, with
an empty ``build/`` and an empty HOME, and ran ``make signoff``. It is not a
complete release run, and 1.4 is not signed off: read the two sections below
for what ran and what did not.

First run, commit d5310d9
-------------------------

``make signoff`` synthesized the four netlists and built the 1.0 to 1.3
layouts of both outlines, but the 1.4 change stopped at its first step in
both outlines: it read the list of the 1.3 spares that the 1.3 census
writes, and from a clean checkout that census runs only in the 1.3 sign-off,
after the layouts. In the working folder the list had always been there, so
the fault did not show. The layout comparison then found the eight earlier
layouts equal to ``runs/layouts.sha256`` and the two 1.4 entries missing, and
the eight earlier sign-off runs passed with their own checks::

    SIGNOFF PASS trumpeter_bpu-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-eco1-base: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-1ghz-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-spares-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-strip: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-eco1-strip: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-1ghz-strip: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-spares-strip: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The four 1.4 runs failed at the same missing list, and ``make signoff``
ended with exit 2 after 6,113 s. CI (``.ci/run`` on another clean clone of
d5310d9, empty HOME) passed in 655 s beside it.

Second part, commit 1cf24f1
---------------------------

Commit 1cf24f1 lets the change run the 1.3 census itself into its own
folder. With no time left in the session for a whole second run, we pulled
it into the same clone and ran only the parts of ``make signoff`` that the
first run had not done: ``make layouts`` (which built the two 1.4 layouts and
nothing else), ``make layouts-as-before layouts-as-before-case`` (all ten
layouts, 1.4 included, equal to the layout record, and the broken case
found), the four 1.4 sign-off runs with their own checks, the kept edges of
1.1 to 1.4 and the check of the sign-off rows::

    SIGNOFF OPEN trumpeter_bpu-eco2-base: 27 passed; open: frozen (setup +64.8 ps, hold +7.4 ps)
    SIGNOFF OPEN trumpeter_bpu-eco2-strip: 27 passed; open: frozen (setup +63.8 ps, hold +8.7 ps)

These two lines are read from the runs' ``report.json`` (lock is not
applicable in a clone outside the working folder). The two 0.9 GHz runs did
not finish: the disk filled while they and two ``--release`` runs ran beside
them, and all four were stopped. The kept edges and the check of the
sign-off rows did not run either.

No ``--release`` run of 1.4 finished in the clone. In the working folder the
base at 1.0 GHz ended ``SIGNOFF FAIL trumpeter_bpu-eco2-base (not signed
off): 29 passed; failed: frozen``, because a release run allows nothing open.

What is still open
------------------

* No single ``make signoff`` from a clean checkout has run all twelve runs:
  the 1.0 to 1.3 runs come from d5310d9 and the 1.4 runs from 1cf24f1 in
  the same clone. The commits between them change only the way the 1.4 change
  finds the list of spares, which the layout record shows gives the same
  layouts.
* The four 1.4 runs are open on the frozen check's M1 item, which
  ``signoff/pending`` holds as a tool row (the check counts each new V1 via as
  a change of M1, while the project's GDS comparison finds M1 and every layer
  below it identical to 1.3). With ``--release`` nothing may be open, so
  every 1.4 release run fails on that item.
