Run 008: make signoff from a clean checkout
===========================================

A fresh clone of the repository at the commit that added the run 007 record was built with
``make signoff``, with an empty home folder and no build folder, so every stage from synthesis to
the GDS and the views was redone before the sign-off command and the project's own checks ran.
The whole run took 20 minutes on eight pinned threads.

::

    SIGNOFF PASS meizhou_dsp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    utilisation passed
    clock trees at slow passed
    clock trees at fast passed
    acs_loop at slow: worst setup slack 0.500 ns over 5 paths
    pin order: 152 north pins in order, 18 west pins
    scan: all 8 chains pass
    reset: pass

The figures equalled those of run 007 (the record check passed, 16 of 16 items within 2% of
runs/signoff.csv), as the stages are content-stamped and the tools repeat exactly at a fixed
thread count. The lock check was not applicable in the clone, because it compares the copies
with the specification's locked files, which lie outside the repository. In the working checkout
the lock check passes.

The clone predates the correction of the ``acs_loop`` check, so it printed the worst slack of all
groups (+0.500 ns, from ``clk``). The corrected check on the same layout gives +0.760 ns for the
group itself (run 007). The density rules were not run.
