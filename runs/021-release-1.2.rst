Run 021: release 1.2 from a clean clone
=========================================

What was run
------------

A fresh clone of commit ebeaaa4, beside the specification's lock, with ``build/`` a link to an empty
folder: ``make signoff`` (13:42 to 15:05, 83 minutes, layout on eight threads). It rebuilt and
signed off release 1.0, laid out the ring ECO and signed off release 1.1, measured the release 1.1
layout at the kit's cell Liberty (``make measure-kit``), laid out the timing ECO and signed off
release 1.2, and ran the project's own checks on each layout with the ECOs' proofs, bench runs and
Liberty deltas.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - release 1.0 layout
     - final.def prefix 19a7aee3, as in runs 013 to 017
   * - release 1.0 sign-off (``signoff/meizhou_dsp.toml``, 0.1.3)
     - SIGNOFF PASS, 31 passed, lock among them; frozen, levels and faults not applicable
   * - release 1.0 own checks
     - utilisation, clock trees, ``acs_loop``, pin order, scan shift through all eight chains,
       four-state reset, hand-off views, path groups: all pass
   * - release 1.1 layout
     - final.def prefix f3af3200, as in runs 016 and 017
   * - release 1.1 sign-off (``signoff/meizhou_dsp_ring.toml``, 0.1.3)
     - SIGNOFF PASS, 32 passed, frozen and goals among them; levels and faults not applicable
   * - release 1.1 own checks
     - all pass
   * - ``eco-equivalence``, ``eco-bench-x``, ``eco-bench-release-1.0``, ``eco-liberty-delta``
     - EQUIVALENT; 12 of 12 runs pass from a four-state start; the release 1.0 RTL fails the ring
       case as it must (ring_peak 193); Liberty delta from release 1.0 passes
   * - measurement at 0.1.4 (``signoff/meizhou_dsp_kit.toml --only timing``)
     - SIGNOFF PARTIAL, all 8 timing checks pass; setup +0.150 ns, hold +0.062 ns, as run 019
   * - release 1.2 layout
     - final.def prefix 6bad584d, as run 020
   * - release 1.2 sign-off (``signoff/meizhou_dsp_timing.toml``, 0.1.4)
     - SIGNOFF FAIL: 31 passed, frozen and goals among them, and one failed, ``record``, since the
       clone's commit predates the commit of run 020's recorded figures in runs/signoff.csv. The
       figures equal run 020's (setup +0.245 ns, hold +0.062 ns). See the rerun below.
   * - release 1.2 own checks (at 0.1.4)
     - all pass: utilisation 48.7%; ``clk`` skew 0.202 ns at the slow corner; ``acs_loop`` +0.430
       ns on the flow's extraction; pin order; scan shift through all eight chains; four-state reset;
       hand-off views at both revisions; path groups
   * - ``timing-except``, ``timing-equivalence``, ``timing-liberty-delta``
     - the committed ``[frozen]`` list equals the stage's; EQUIVALENT; the delta from release 1.1
       passes, with five tables compared at shared index points

``make signoff`` exited with an error for that one ``record`` item alone.

Rerun of the release 1.2 sign-off
---------------------------------

The clone was brought to commit d6e0b41, which adds run 020's recorded rows, the records and
documents, and a comment in the generated ``[frozen]`` list. The layout and every build input were
unchanged. ``signoff run signoff/meizhou_dsp_timing.toml`` was then run again in the clone, and
``make timing-except`` with it:

SIGNOFF PASS, 32 checks passed (lock, frozen, goals and record among them; levels and faults not
applicable), with setup +0.245 ns, hold +0.062 ns, 15.455 mW and the other figures equal to run
020's; the committed ``[frozen]`` list equals the stage's.

The sign-off with the release bars, ``signoff run signoff/meizhou_dsp_timing.toml --release``, on run
020's working checkout (the same layout, at d6e0b41): SIGNOFF PASS, 32 passed, nothing open.

Not checked
-----------

``make measure-platform``, ``make proof-take-ack`` and the route-margin and SRAM-path reports are not
part of ``make signoff`` and did not run in the clone (the first ran in run 020's checkout).
