Run 024: release 2.0 and the earlier releases from clean clones
===============================================================

What was run
------------

Two fresh clones of this repository, each beside the specification's lock, with ``build`` a link to
an empty folder, run side by side: ``make signoff`` in one, on processors 7 to 14, and ``make
signoff-releases RELEASE_CPUS=0-6`` in the other. A third fresh clone ran ``.ci/run`` with an empty
``HOME`` and the environment cleared but for ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and
``PYTHON_EXE``.

Release 2.0
-----------

``make signoff`` at commit 2e31ce4 took 35 minutes. It rebuilt the release 1.0 layout from commit
d6e0b41 (final.def prefix 19a7aee3) as the ``frozen`` start, built release 2.0 from synthesis to
views, and gave SIGNOFF PASS for ``signoff/meizhou_dsp_base.toml`` with 32 checks passed, lock,
``frozen``, ``rebuilt``, goals and record among them (levels and faults not applicable). The layout
came out the same as run 023's (final.def prefix b466db60). Every own check passed:

- utilisation 49.8 % (49.1 % without the spares), clock trees at both corners, ``acs_loop``
  +0.520 ns over its five worst paths, north-edge pin order;
- the spare check (882 planned cells in 42 groups, farthest functional cell 242 um from a group),
  and its two fault copies, on which it failed as it must;
- scan shift through all eight chains, the four-state reset simulation, the reset order, and all
  12 bench runs from a four-state start;
- the hand-off views at both corners in both modes (worst setup +0.361 ns slow, hold +0.054 ns
  fast), the Liberty views against the block's own port timing, the path group report and the
  sign-off's worst paths;
- the routed netlist proved equal to ``rtl/``, the abstract's pins equal to release 1.2's, and the
  Liberty delta from release 1.2 with no pin or arc come or gone.

CI
--

``.ci/run`` passed in 3 minutes 31 seconds: the sign-off's lock, design, bench, coverage and
mutants for the release 2.0 configuration, the reset order, the flow through placement with its
checks and the equivalence proof, and the early sign-off on the placed layout.

Releases 1.0 to 1.2
-------------------

``make signoff-releases`` at commit 0c8c6cc took 94 minutes. In its clone of release commit d6e0b41
that commit's own ``make signoff`` gave SIGNOFF PASS for release 1.0 (30 checks passed), release 1.1
(31) and release 1.2 (31, record among them), with lock not applicable under ``build/``; every own
check, proof, bench run and Liberty delta of that commit passed. The layouts kept their final.def
prefixes (19a7aee3, f3af3200, 6bad584d), and the committed views of each release equal those in
``views/release-1.0/``, ``views/release-1.1/`` and ``views/release-1.2/``.

A first attempt failed in release 1.0's global route (one track over on one gcell edge): the
release commit's flow had taken the current release's cell Liberty folder from the environment and
built release 1.0 at 0.1.4. The target now clears that variable for the release commit's make
(commit 0c8c6cc), and the run above was started afresh.

Not checked
-----------

The earlier releases' lock check is not applicable in their clone under ``build/``; the lock
passed for release 2.0 beside the specification's lock.
