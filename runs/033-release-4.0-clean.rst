Run 033: release 4.0 from a clean clone, and the earlier releases
==================================================================

``make signoff`` ran in a fresh clone of commit c7b3e41, with an empty ``build/``. It rebuilt the
release 1.0 layout as the ``frozen`` start, synthesized and laid out release 4.0 to GDS and views,
and signed it off. The layout came out as in run 032 (final.def 89503301), and the sign-off gave
the same figures, within the record's 2 %::

   SIGNOFF PASS meizhou_dsp_150: 31 passed; not applicable: lock, levels, faults

``lock`` has nothing to judge in a clone without the locked files beside it. The own checks gave the
same results as in the working tree: the three pending misses (``check-clocks``, ``check-spares``,
``buffer-causes``) and every other check passing, but one. ``make check-clocks-fault`` failed,
because it reads release 3.0's routed layout from ``build/releases/src-3``, which only ``make
signoff-releases`` had built; a check that can't run fails. The target now builds that layout from
its commit first (commit 9a0a333), and run in the same clone it built it and failed on the metric
spread as it must (``FAIL metric registers: skew 0.152 ns is over 0.100 ns``). The whole ``make
signoff`` took 42 minutes on eight processors for the layout and sign-off and four for the
simulations.

CI (``.ci/run`` with an empty ``HOME``, commit f46f1ac) passed in 5 minutes 42 seconds on the
150 MHz configuration: lock, design, bench, coverage and mutants, the reset order, the flow through
placement with its checks and the equivalence proof, and the early sign-off.

``make signoff-releases`` rebuilt releases 1.0 to 1.2 from d6e0b41, 2.0 and 2.1 from b5c0d82 and
3.0 from 8e6b349, each with its own commit's ``make signoff``, and held each layout and its views:

.. list-table::
   :header-rows: 1

   * - Release
     - final.def
     - Sign-off
   * - 1.0, 1.1, 1.2
     - 19a7aee3, f3af3200, 6bad584d
     - SIGNOFF PASS (meizhou_dsp, meizhou_dsp_ring, meizhou_dsp_timing)
   * - 2.0, 2.1
     - b466db60, 0008efe8
     - SIGNOFF PASS (meizhou_dsp_base, meizhou_dsp_overrun)
   * - 3.0
     - ad22dc9d
     - SIGNOFF OPEN, the cell area goal pending at its commit

Every view of each release equals its copy in ``views/release-*/``. The target exits non-zero,
because release 3.0's own ``make signoff`` fails its clock check on the skew that its commit lists
as pending (0.316 ns against 0.27). The run took 181 minutes on five processors beside the release
4.0 layouts.
