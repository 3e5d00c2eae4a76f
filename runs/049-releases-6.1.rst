Run 049: clean clone of release 6.1, CI and the earlier releases
================================================================

A clean clone of commit 38acc19 ran ``make signoff`` on eight processors in 33 min 50 s and
exited 0: the same final.def (e07a70dd), SIGNOFF PASS on ``signoff/meizhou_dsp_deep.toml`` with the
figures of run 048, and every own check passing. The sign-off's lock group reads not applicable in
a clone outside the project's checkout, as before. CI (``.ci/run`` in a fresh clone, with an empty
``HOME`` and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` set) passed in 8 min 7 s on
seven processors that other runs shared.

Earlier releases
----------------

Release 6.0 was built from its release commit f1e2cdb in a fresh clone (``make release-tree`` then
that commit's ``make signoff`` on seven processors, 43 min 35 s): final.def ffe095a9, SIGNOFF PASS
with the figures of run 042 (setup +0.269 ns, hold +0.052 ns, power 13.143 mW, cell area
660,251 um2), and the one own check that failed at its release, ``make buffer-causes`` with 6,800
buffers and inverters against 6,697, failing again, so that make exits 2.

``make signoff-releases`` then ran as one target on seven processors. It signed off releases 1.0,
1.1 and 1.2 from d6e0b41 (SIGNOFF PASS for ``meizhou_dsp``, ``meizhou_dsp_ring`` and
``meizhou_dsp_timing``) and releases 2.0 and 2.1 from b5c0d82 (SIGNOFF PASS for
``meizhou_dsp_base`` and ``meizhou_dsp_overrun``), each commit's own checks passing, and started
release 3.0 from 8e6b349. To end within the session, releases 4.0 and 5.0 ran by hand on the other
eight processors with the target's own command (``make -C build/releases/src-4 signoff``), and the
target was stopped once release 3.0 had started, so that it would not run release 4.0 twice in one
folder. The script that stopped it also sent SIGTERM to the release 4.0 run on the other processors
(its sign-off then failed on killed tools: gatesim, ir, drc and the timing audit). That run was
discarded and started again from the start. Release 6.0 was not signed off a second time; its run
above stands.

.. list-table:: Earlier releases rebuilt
   :header-rows: 1

   * - Release
     - Commit
     - Sign-off
     - Own checks
   * - 1.0, 1.1, 1.2
     - d6e0b41
     - SIGNOFF PASS, three configurations
     - pass
   * - 2.0, 2.1
     - b5c0d82
     - SIGNOFF PASS, two configurations
     - pass
   * - 3.0
     - 8e6b349
     - SIGNOFF OPEN, cell area goal open as at its release
     - ``clk`` skew 0.316 ns fails, pending at its release
   * - 4.0
     - c7b3e41
     - SIGNOFF PASS (setup +0.380 ns, power 16.465 mW), second run
     - skew 0.273 ns, insertion 1.714 ns, spares 3.00 %, 7,083 buffers fail, pending at its release
   * - 5.0
     - 556a7c0
     - SIGNOFF PASS (setup +0.263 ns, power 14.796 mW)
     - pass, exit 0
   * - 6.0
     - f1e2cdb
     - SIGNOFF PASS (setup +0.269 ns, power 13.143 mW)
     - buffer count fails, as at its release

``make release-layouts`` then held all nine released layouts' final.def prefixes (19a7aee3,
f3af3200, 6bad584d, b466db60, 0008efe8, ad22dc9d, 89503301, 7900bbb5, ffe095a9) and their views
against ``views/release-*/``, and exited 0. Every release thus signed off again with its own
figures, but not within one run of ``make signoff-releases``: the target ran releases 1.0 to 3.0, the
by-hand runs releases 4.0 and 5.0, and release 6.0's run came before the target.
