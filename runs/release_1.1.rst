Release 1.1
===========

Release 1.1 is commit 3a812e4. We cloned it into an empty folder, with an
empty ``build/`` and an empty HOME, and ran::

    make signoff
    signoff run signoff/trumpeter_bpu-eco1.toml -D outline=base --release --out build/signoff/release-eco1-base
    signoff run signoff/trumpeter_bpu-eco1.toml -D outline=strip --release --out build/signoff/release-eco1-strip

``make signoff`` rebuilt both 1.0 outlines from synthesis to GDS and signed
each off, then applied the patches to a copy of the frozen tree, synthesized
it, made the ECO on each routed 1.0 layout and signed that off, with the
project's own checks after each run. It ended with exit 0 after 4,406 s. The
two release runs went beside the later parts of it.

Verdicts
--------

From ``make signoff``::

    SIGNOFF PASS trumpeter_bpu-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-strip: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-eco1-base: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-eco1-strip: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

From the release runs::

    SIGNOFF PASS trumpeter_bpu-eco1-base: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS trumpeter_bpu-eco1-strip: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check is not applicable in a clone outside the working folder, where
the specification's lock cannot be read; in the working folder it passes on
every configuration. ``record`` is not applicable under ``--record``, which
writes the figures instead of comparing them, and passes in the release runs
against the rows committed from the runs on commit ce75263.

The project's own checks passed on all four layouts: routed targets and their
broken case, scan shift of every chain and its cut chain, the views read back
and their broken case. The placed targets and their broken case and the kept
pins of the placed 1.0 outlines passed with the 1.0 runs, the committed except
lists were those that the ECO wrote, and the kept edges of the two ECO layouts
gave ``kept pins: 565 pins compared, 0 differ``. The two 1.0 layouts came out
byte for byte as before the change (their DEFs compared equal with the
working folder's), and so did the base ECO.

Frozen check
------------

=====================================  ====================  ====================
figure                                 eco1-base             eco1-strip
=====================================  ====================  ====================
cells added / removed / resized        56 / 24 / 0           50 / 24 / 0
cells added, removed, resized (goal    80                    74
at most 200)
start cells moved (goal 0)             0                     0
nets rerouted                          238                   239
ports, pins, pin order, outline,       0 changes each        0 changes each
placement, clock tree
except names that match no change      0                     0
=====================================  ====================  ====================

Comparison with the README
--------------------------

Every verdict and figure of the README's targets table was compared with the
reports of these runs (``build/signoff/full-eco1-base`` and
``full-eco1-strip`` in the clone) and agrees. The synthesized cell count of
the patched netlist is the sign-off's figure, 25,632, which the README had
given as 25,610 (the count without buffers and ties) and now gives as 25,632.
Only the simulation time of the bench differs between these runs and those of
commit ce75263 (7.3 s against 6.9 s).
