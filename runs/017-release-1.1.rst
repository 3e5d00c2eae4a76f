Runs 017 and 018: release 1.1 from a clean clone
================================================

Release 1.1 is commit 638215b. A fresh clone of the repository at that commit, beside the
specification's lock, was built with ``make signoff``, with an empty build folder, an empty home
folder and an environment holding only the path, the kit's and flow's locations and the Python with
KLayout (run 017). It rebuilt release 1.0 from synthesis to the views and signed it off, ran the
project's own checks on it, laid out the ECO on its database, built the ECO's views and signed them
off with the ECO's configuration, and ran the own checks on the ECO layout. The whole run took 53
minutes, the layout and the sign-off pinned to processors 7 to 14. Both sign-offs were then run
again on the same build with the release bars (run 018), side by side on processors 7 to 14 and 0
to 6::

    signoff run signoff/meizhou_dsp.toml --release --out build/signoff/release
    signoff run signoff/meizhou_dsp_ring.toml --release --out build/signoff/release-ring

Run 017 (``make signoff``, exit 0)::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      5 of 5 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS meizhou_dsp: 31 passed; not applicable: frozen, levels, faults
    ...
    PASS  lock         1 of 1 items passed
    PASS  frozen       7 of 7 items passed
    PASS  goals        10 of 10 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS meizhou_dsp_ring: 32 passed; not applicable: levels, faults

and on each layout::

    utilisation passed
    clock trees at slow passed
    clock trees at fast passed
    acs_loop at slow: worst setup slack 0.640 ns over 1 paths
    pin order: 152 north pins in order, 18 west pins
    scan: all 8 chains pass
    reset: pass
    liberty ...meizhou_dsp_slow.lib: 667 figures within 2% or 10 ps of the block, 2 explained
    liberty ...meizhou_dsp_fast.lib: 667 figures within 2% or 10 ps of the block, 2 explained

Run 018 (``--release``)::

    SIGNOFF PASS meizhou_dsp: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS meizhou_dsp_ring: 32 passed; not applicable: levels, faults

with the release flag set in both reports and no check left out.

The release 1.0 layout came out as in runs 013, 014 and 016 (``final.def`` SHA-256 prefix 19a7aee3),
and the ECO layout as in run 016 (prefix f3af3200). The rebuilt views of each release equal the
committed ones (``views/release-1.0/`` and ``views/``). The ECO's ``frozen`` figures were again 3
cells added, 1 removed, none resized or moved and 16 nets rerouted, its bench gave
``bench_ring_peak=192``, and every figure of ``runs/signoff.csv`` was met within its 2% for both
configurations (setup +0.449 ns, hold +0.081 ns, 15.23 mW, 32,915 and 32,917 placed cells).

What these runs did not cover:

- The sign-off's DRC run does not check density (its note), and no own density check exists.
- The SRAM macros are black boxes to DRC and LVS (the kit's layouts).
- ``make eco-bench-release-1.0``, ``make eco-bench-x``, ``make eco-liberty-delta`` and ``make
  eco-equivalence`` are not part of ``make signoff``. They were run in the working checkout on the
  same layouts (run 016 record, and the equivalence proof after commit 638215b, which passed).
- The surviving mutant's proof (``make proof-take-ack``) was not run again, since the mutant and
  its module are unchanged.

CI (``.ci/run`` from a fresh clone of commit 638215b, with an empty home folder, pinned to the six
processors 0 to 5) passed in 4 minutes 34 seconds: the sign-off groups lock, design, bench,
coverage and mutants, the ECO configuration's lock, design and bench on the patched copy, the
reset order check, the flow through placement with its checks and the equivalence proof, and the
early sign-off of the placed layout.
