Run 029: release 3.0 from a clean clone, and releases 1.0 to 2.1 again
=======================================================================

What was run
------------

- ``make signoff`` in a clean clone of 8e6b349 (34 minutes on eight threads, with other runs
  beside it). It rebuilt the layout to the same final.def (ad22dc9d) and its views, rebuilt the
  release 1.0 layout as the ``frozen`` start, and ran the sign-off and the own checks.
- The first step of ``make signoff-releases`` for each release commit: that commit's own ``make
  signoff`` in its clone under ``build/releases/`` (d6e0b41 for releases 1.0 to 1.2, b5c0d82 for
  2.0 and 2.1), on four processors, then ``make release-layouts``.
- ``.ci/run`` in a clean clone of 8580813 with an empty ``HOME`` (6 min 19 s).

Results
-------

.. code-block:: text

   SIGNOFF OPEN meizhou_dsp (not signed off): 30 passed; open: goals; not applicable: lock, levels, faults
   fail cell_area_um2: 6.4551e+05 (at most 6.325e+05) [open: ...]
   FAIL clk: skew 0.316 ns is over 0.270 ns

The sign-off's ``record`` check passed against the figures of run 028, and ``lock`` has nothing to
compare outside the working checkout. Every own check of ``make signoff`` passed (utilisation,
``acs_loop``, pin order, spares and their fault copies, scan shift through the eight chains,
four-state reset, hand-off views at +0.271 ns, worst paths, reset order, the bench from a four-state
start, the routed netlist's equivalence with ``rtl/``, abstract pins, Liberty delta, cause table and
its fault copy, OVERRUN proof) but ``make check-clocks``, which stands in ``signoff/pending``. The
cause table's bound of 6,697 was added after 8e6b349 (852fa79), so this run printed 7,237 without
failing on it; in the working checkout it fails, as listed.

.. list-table:: Earlier releases
   :header-rows: 1

   * - Release
     - Sign-off in its clone
     - final.def
     - Views against ``views/release-*/``
   * - 1.0
     - SIGNOFF PASS, 30 checks
     - 19a7aee3
     - equal
   * - 1.1
     - SIGNOFF PASS, 31 checks
     - f3af3200
     - equal
   * - 1.2
     - SIGNOFF PASS, 31 checks
     - 6bad584d
     - equal
   * - 2.0
     - SIGNOFF PASS, 31 checks
     - b466db60
     - equal
   * - 2.1
     - SIGNOFF PASS, 31 checks
     - 0008efe8
     - equal

Each commit's ``make signoff`` ran its own checks, proofs and bench runs, and exited 0. The whole
``make signoff-releases`` was not run in one piece this session: its two clone steps ran by hand with
the same commands and ``make release-layouts`` after them.

CI at 8e6b349 failed on the flow check (46 spare flops unclocked behind their closed spare gate,
which the check did not yet allow); 8580813 allows exactly those, and fails on a copy with one
traceback flop's clock pin cut.
