Release 1.0
===========

Release 1.0 is commit 494537b. We cloned it into an empty
folder, with an empty ``build/`` and an empty HOME, and ran::

    make signoff
    signoff run signoff/trumpeter_bpu.toml -D outline=base --release --out build/signoff/release-base
    signoff run signoff/trumpeter_bpu.toml -D outline=strip --release --out build/signoff/release-strip

``make signoff`` rebuilt both outlines from synthesis to GDS, ran the sign-off
command on each, recorded its figures, and ran the project's own checks on
each layout (routed and placed targets with their broken cases, scan shift
and its cut chain, kept pins and the moved pin, the views and their broken
case). It ended with exit 0 after 1,413 s. The recorded figures equalled those
already in ``runs/signoff.csv``, so the file did not change.

Verdicts
--------

::

    SIGNOFF PASS trumpeter_bpu-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-strip: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and with ``--release``::

    SIGNOFF PASS trumpeter_bpu-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS trumpeter_bpu-strip: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The base release run took 577 s and the strip's 709 s. In the
cloned folder the lock check has no specification copy to compare with and
prints N/A; the same check passes in the working folder. ``record`` is N/A in
a run that records, and passed 22 of 22 items in the release runs.

Figures
-------

Every figure of the README's targets table was compared with these runs and
agrees with them; the only correction was the base outline's mutant count,
which the release run gives as 28 of 30 (the README had 27 from the base run
of commit 0612333, before the testbench's test-mode phase was committed).

=============================  ======================  ======================
figure                         base                    strip
=============================  ======================  ======================
setup at SS, func              +111.4 ps               +132.5 ps
hold at SS / FF                +20.4 / +9.7 ps         +25.1 / +9.2 ps
scan shift setup at SS         +106.3 ps               +388.5 ps
static drop VDD / VSS          1.52% / 1.43%           1.41% / 2.03%
power at the workload          78.4 mW                 78.3 mW
die area (goal)                46,293 um2 (46,300)     41,393 um2 (41,400)
cells after layout, SLVT       38,765, 211             38,984, 854
coverage lines / branches      100% / 100%             100% / 100%
mutants all / control          28 of 30 / 18 of 20     28 of 30 / 18 of 20
=============================  ======================  ======================

Not judged or estimated: the sign-off's DRC deck ran on a sample of windows
(101 of 504 for base, 90 of 448 for strip) and leaves out rules that stock
ASAP7 blocks break too; the kit has no antenna rules; every figure through the
SRAM macros rests on their typical-only view. No pending list exists, since no
check is open.
