Release run of release 1.5
==========================

Release 1.5 is commit d6f7ca6. Its layouts are those of the mended RTL
(commit 7fd74fe, ``lp_mends.rst``), which ``runs/layouts.sha256`` holds.
Commit 07a701c adds the bench's least age of a status read, and commit
d6f7ca6 the port traces of the sign-off's surviving mutants. Neither changes
a layout. The commits after d6f7ca6 change documents and records only.

Clean clone of commit d6f7ca6
-----------------------------

A clean clone of commit d6f7ca6 with an empty ``build/`` and an empty HOME
ran ``make signoff`` from 02:41 UTC on 2026-12-26. It built the twelve
layouts, found them equal to ``runs/layouts.sha256`` and signed off the
sixteen runs, each with its own checks::

    SIGNOFF PASS trumpeter_bpu-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-eco1-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-1ghz-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-spares-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-eco2-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-eco2-900mhz-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-lp-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-lp-900mhz-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-strip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-eco1-strip: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-1ghz-strip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-spares-strip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-eco2-strip: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-eco2-900mhz-strip: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-lp-strip: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trumpeter_bpu-lp-900mhz-strip: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make signoff`` then ran the kept-pins checks of every level and found the
rows of all sixteen runs in ``runs/signoff.csv``. It ended with exit 0
after 17,016 s. Its ``runs/signoff.csv`` was then byte for byte the committed
file, whose 1.5 rows came from the working folder's runs on the same
layouts.

The release bars, in the same clone, each run beside one run of ``make
signoff``::

    SIGNOFF PASS trumpeter_bpu-lp-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS trumpeter_bpu-lp-strip: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS trumpeter_bpu-lp-900mhz-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS trumpeter_bpu-lp-900mhz-strip: 30 passed; not applicable: antenna, rebuilt, levels, faults

The runs took 1,463, 1,370, 1,520 and 1,411 s. The two strip runs were started before
``make signoff`` reached its own runs of the 1.5 strip. Their record item
therefore compared them with the committed rows of the working folder's runs
of commit 7fd74fe, on the same layouts.

Figures of the four 1.5 runs, against those of the same layouts before the
mends (commit 0257b24, ``signoff-lp-*-0257b24`` in ``runs.csv``):

=========================  ================  ================  ================  ================
figure                     base, 1.0 GHz     strip, 1.0 GHz    base, 0.9 GHz     strip, 0.9 GHz
=========================  ================  ================  ================  ================
power at the workload      63.442 mW         63.022 mW         57.354 mW         56.978 mW
(before)                   (63.325)          (63.276)          (57.244)          (57.201)
setup at SS                +62.7 ps          +51.9 ps          +173.7 ps         +162.9 ps
(before)                   (+53.9)           (+84.1)           (+164.9)          (+195.1)
hold at FF                 +9.5 ps           +9.2 ps           +9.5 ps           +9.2 ps
(before)                   (+7.5)            (+8.8)            (+7.5)            (+8.8)
workload cycles            40,139            40,139            40,053            40,053
mutants, all / control     28 / 19           28 / 19           28 / 19           28 / 19
=========================  ================  ================  ================  ================

The sign-off's runs count 40,139 and 40,053 workload cycles, the counts of
1.4.1. The project's simulator gives 40,129 cycles at 1.0 ns and 40,062 at
1.111 ns on the mended RTL, with and without the macros' gates alike (``make
lp-bench-sim``). A two-state build with random initial values gave either
count at 1.0 GHz by seed, so the flops' power-up state decides it
(*Trumpeter-BPU verification*, section Release 1.5). The sign-off's
mutant check now catches the ring reset synchronizer's mutant, which the
least age of a status read kills. Two of the 30 mutants survive
(``u_counter_gate2.ce_last`` stuck at 0 and ``'l2_load & l2_entry.miss'``
inverted in ``u_lookup.wait_epoch``), and one of the 20 control mutants
(``u_update.accept`` stuck at 1). ``make lp-survivors`` finds that none of
them changes a port in any bench run (*Trumpeter-BPU verification*, section
Release 1.5).

Before the release run
----------------------

* In the working folder, on the same layouts (commits 7fd74fe to 7c558ca),
  the four runs passed with ``--record`` (29 passed each), and so did the
  release bars on the two 1.0 GHz runs (30 passed). Those runs took 1,534
  to 1,663 s each beside one other sign-off run. The first tries of the
  release bars on the two 0.9 GHz runs were killed by the kernel for want of
  memory (exit 137). Views, pictures and clock reports were being built
  beside two sign-off runs.
* A clean clone of commit 7fd74fe built the twelve layouts, found them
  equal to the record and passed the six base runs of 1.0 to 1.4.1. Then the
  recipe of its 0.9 GHz run of the 1.5 base synthesized and laid out that
  layout again with the 0.9 GHz constraints, beside the 1.0 GHz run. The
  0.9 GHz verdict therefore judged another layout, and the 1.0 GHz run's
  views check failed. The clone was stopped. Commit 7c558ca builds the 1.5
  layout with the grade's constraints for either part and gives the 0.9 GHz
  constraints to the views alone.
* A clean clone of commit 372878a passed ``trumpeter_bpu-base`` and was
  stopped during its second run. The bench's least age of a status read
  (commit 07a701c) changes what the 1.5 runs judge.
