Release run of release 1.5
==========================

Release 1.5 has no complete release run yet. This record gives what ran on
the layouts of the mended RTL (``lp_mends.rst``).

Clean clone of commit 7fd74fe
-----------------------------

A clean clone of commit 7fd74fe with an empty ``build/`` and an empty HOME
ran ``make signoff`` from 21:23. It built all twelve layouts, found them
equal to ``runs/layouts.sha256`` and signed off the base outline's runs in
order::

    SIGNOFF PASS trumpeter_bpu-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-eco1-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-1ghz-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-spares-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-eco2-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-eco2-900mhz-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-lp-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-lp-900mhz-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 0.9 GHz verdict does not judge the recorded layout. The recipe of the
0.9 GHz run, which ran beside the 1.0 GHz one, made ``lp-final`` with
``PART=900mhz``, and for the 1.5 level that part's constraints entered the
synthesis and every layout stage. While the 1.0 GHz run of the base went on,
the base was synthesized and laid out again with the 0.9 GHz constraints,
and the 1.0 GHz run's own checks then built it again with the grade's. The
reports' figures and the inputs that they name:

=====================================  ====================  ==============  ==============  ==============
run                                    netlist named         DEF named       cell area       setup at SS
=====================================  ====================  ==============  ==============  ==============
``full-lp-base``, working folder       ``4f6e09944810``      ``ff21ea03``    6,573.8 um2     +62.7 ps
``full-lp-base``, clone                ``bf1c3902b27c``      ``72cf0769``    6,573.8 um2     +62.7 ps
``full-lp-900mhz-base``, clone         ``4f6e09944810``      ``ff21ea03``    6,656.4 um2     +146.9 ps
layout record                          ``4f6e09944810``      ``ff21ea03``
=====================================  ====================  ==============  ==============  ==============

The clone's 1.0 GHz run gave the working folder's figures on the recorded
layout, while it names the inputs of the 0.9 GHz build, and the 0.9 GHz run
the reverse. The reports thus appear to name their inputs as they were when
the run ended, and each run to have judged the layout that was there when it
started: the 1.0 GHz run the recorded one, the 0.9 GHz run the one built
with the 0.9 GHz constraints.

The 1.0 GHz run's own views check then failed (``test ! final.gds -ot
final.odb`` on the rebuilt database), and a ``--release`` run of the 1.5
base in the clone read a GDS of one build with the DEF of the other and
failed its record (``fail setup_slack_ns: 0.035949, recorded as 0.062716``).
The clone was stopped at 23:40, during its 1.0 strip run, whose verdict
(``SIGNOFF FAIL trumpeter_bpu-strip``) is that of the stopped tools and
judges nothing. Commit 7c558ca builds the 1.5 layout with the grade's
constraints for either part and gives the 0.9 GHz constraints to the views
alone; with it ``make final LEVEL=lp PART=900mhz`` rebuilds nothing.

Working folder, commits 7fd74fe to 7c558ca
------------------------------------------

The working folder's 1.5 layouts are those of the layout record (DEF
``ff21ea03`` and ``8632ca41``). Its runs, with ``--record`` for the rows of
``runs/signoff.csv``::

    SIGNOFF PASS trumpeter_bpu-lp-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-lp-strip: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-lp-900mhz-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-lp-900mhz-strip: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and with the release bars::

    SIGNOFF PASS trumpeter_bpu-lp-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS trumpeter_bpu-lp-strip: 30 passed; not applicable: antenna, rebuilt, levels, faults

The four runs took 1,663, 1,653, 1,534 and 1,557 s, and the two release
runs 1,596 and 1,635 s, each beside one other sign-off run. The release bars
have not been run on the two 0.9 GHz runs: their first tries, and a first try
on the 1.0 GHz runs, were killed by the kernel for want of memory while the
views, pictures and clock reports of the layouts were built beside two
sign-off runs (exit 137), and no time was left to run them again.

Not run
-------

``make signoff`` of all sixteen runs from a clean clone of a commit with the
corrected views rule, and the release bars on the four 1.5 runs in that
clone, are still to be run. Until then release 1.5 is not signed off.
