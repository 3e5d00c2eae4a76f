Runs 014 and 015: release 1.0 from a clean clone
================================================

Release 1.0 is commit 8e71154. A fresh clone of the repository at that commit was built with
``make signoff``, with no build folder, an empty home folder and an environment holding only the
path, the kit's and flow's locations and the Python with KLayout, so every stage from synthesis to
the GDS and the views was redone before the sign-off command and the project's own checks ran
(run 014). The whole run took 28 minutes, the layout on eight threads pinned to processors 7 to 14.
The sign-off was then run again on the same build with the release bars (run 015)::

    signoff run signoff/meizhou_dsp.toml --release --out build/signoff/release

Run 014 (``make signoff``)::

    PASS  rebuilt      5 of 5 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS meizhou_dsp: 30 passed; not applicable: lock, frozen, levels, faults
    utilisation passed
    clock trees at slow passed
    clock trees at fast passed
    acs_loop at slow: worst setup slack 0.640 ns over 1 paths
    pin order: 152 north pins in order, 18 west pins
    scan: all 8 chains pass
    reset: pass
    liberty build/views/meizhou_dsp_slow.lib: 667 figures within 2% or 10 ps of the block, 2 explained
    liberty build/views/meizhou_dsp_fast.lib: 667 figures within 2% or 10 ps of the block, 2 explained
    paths of every group reported for func, shift at slow, fast
    worst paths of the sign-off run: build/signoff/paths.txt

Run 015 (``--release``)::

    SIGNOFF PASS meizhou_dsp: 30 passed; not applicable: lock, frozen, levels, faults

with the report's release flag set and no check left out. The layout was the same as in run 013
(``final.def`` SHA-256 prefix 19a7aee3), the committed views equal the rebuilt ones, every figure of
``runs/signoff.csv`` was met within its 2 % (setup +0.449 ns, hold +0.081 ns, 15.23 mW,
2,265,969 um of wire, 32,915 placed cells), and the worst-path excerpt equals run 013's line for line.

What these runs did not cover:

- The lock check was not applicable in the clone, because it compares the copies with the
  specification's locked files, which lie outside the repository. In the working checkout
  ``signoff lock`` passes.
- The sign-off's DRC run does not check density (its note), and no own density check exists: the
  block holds no fill, and density is the chip's.
- The SRAM macros are black boxes to DRC and LVS (the kit's layouts).
- One mutant survives (the redundant state compare in the host side's read-data load). Its proof
  is not part of ``make signoff``; run afterwards in the working checkout with ``make
  proof-take-ack`` (81 s), its four tasks ended as required: defined, legal and reach pass, and
  undefined finds the difference that the specified use rules out.

CI (``.ci/run`` from a fresh clone of commit 1e62626, with an empty home folder, pinned to six
processors 0 to 5, so that the Makefile took the small-machine processor sets) passed in 3 minutes
46 seconds: the sign-off groups lock, design, bench, coverage and mutants, the reset order check,
the flow through placement with its checks (frozen outline included) and the equivalence proof,
and the early sign-off of the placed layout.
