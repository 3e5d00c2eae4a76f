Run 037: release 5.0 from a clean clone, and the earlier releases
=================================================================

A clean clone of commit 556a7c0 ran ``make signoff`` with the simulations on four processors
(34 minutes). It built the release 1.0 layout as the ``frozen`` start, synthesized and laid out
release 5.0 to the same final.def (7900bbb5) and views, and signed it off::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS meizhou_dsp_compact: 31 passed; not applicable: lock, levels, faults

The sign-off's lock check has nothing to compare in a clone outside the project's own checkout,
so it reads not applicable there; it passes in the working checkout. Every own check of the target
passed and ``make signoff`` exited 0: clock trees at both corners, ``acs_loop`` +0.414 ns, pin
order with the north pins at release 1.0's x and its failing copy, spare cells and their faults,
scan shift through all eight chains, the four-state reset, the hand-off views (667 figures a
corner, two explained), the abstract against release 4.0's at the new height, the Liberty delta,
the routed netlist's equivalence, the bench from a four-state start, the stage gates and their
faults, the register faults, the unit proofs, the OVERRUN proof, the cause tables (6,587 buffers
and inverters) and the SRAM paths. Later commits change documents and the pending list only.

Release 4.0 was built from its commit, c7b3e41, in ``build/releases/src-4`` with that commit's own
``make signoff`` on three processors. Its layout kept final.def 89503301 and its sign-off passed::

    SIGNOFF PASS meizhou_dsp_150: 31 passed; not applicable: lock, levels, faults

Its own checks (55 minutes in all) failed only on release 4.0's own misses, which stand in the
pending list of its commit: ``clk`` skew 0.273 ns and insertion 1.714 ns (``make check-clocks``),
the spares at 3.00 % (``make check-spares``) and the buffer count (``make buffer-causes``). Its
``make signoff`` therefore exits non-zero, as in run 033. The build folder of an earlier clean clone
of release 4.0 was copied in first; the layout's stamps matched, so the layout was not rebuilt.

``make release-layouts`` then held all seven released layouts and their views::

    release-1.0 layout: final.def 19a7aee3
    release-1.1 layout: final.def f3af3200
    release-1.2 layout: final.def 6bad584d
    release-2.0 layout: final.def b466db60
    release-2.1 layout: final.def 0008efe8
    release-3.0 layout: final.def ad22dc9d
    release-4.0 layout: final.def 89503301

Releases 1.0 to 3.0 were not signed off again in this session: their clones and layouts from
run 033 were reused, and only their hashes and views were compared. ``make signoff-releases`` as
one target was not run.

CI (``.ci/run`` in a clean clone of 568595a with an empty ``HOME``) passed in 3 minutes 42 seconds
on the derivative's configuration: lock, design, bench, coverage and mutants, the reset order, the
flow through placement on the shorter floorplan with the pin check (152 north pins at release
1.0's x), the floorplan check (aspect 1.648, 64.3 % placed utilisation, eight chains), the placed
netlist's equivalence and the early sign-off of the placed layout.
