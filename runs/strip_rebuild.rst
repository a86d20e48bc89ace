Strip outline on the mended grid
================================

After the power-grid change of commit 79931eb we rebuilt the strip outline
with ``make final OUTLINE=strip`` and ran its own checks. The target checks
pass (58.72% utilization, 234 SLVT cells of 38,948, no misses) and so does
``make kept-pins``. The layout tool's final report, however, misses setup::

    worst slack max -311.3
    tns max -37460.3
    worst slack min 10.2

The worst path runs from ``u_l2_lookup.c_context[35]`` through the L2 tag
compare to ``u_l2_lookup.resume_address[21]``. After the compare's AND5 the
hit signal passes a chain of six ``INVx1`` buffers that drive 6 to 13 loads
each (about 350 ps), where the base outline's repair had sized the same tree.
The strip's earlier build on the first grid met setup by +78.5 ps in the quick
sign-off run, so the grid's added M8 stacks over the macros, which take
routing room in the macro channels of the shorter outline, are the likely
cause. That was not confirmed, and the strip has had no full sign-off run.
