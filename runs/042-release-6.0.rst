Run 042: sign-off of release 6.0
================================

``make signoff SIGNOFF_FLAGS=--record`` signed release 6.0 off on ``signoff/meizhou_dsp_deep.toml``
with layout 7 of run 041 (final.def ffe095a9). A clean clone of commit f1e2cdb then rebuilt the
layout from the sources with ``make signoff`` in 32 minutes (seven processors) and reached the same
final.def and the same verdict with the record held, and the same own checks with the same single
failure. CI (``.ci/run`` from a fresh clone with an empty HOME) passed in 5 minutes 41 seconds.

::

    PASS  goals        14 of 14 items passed, 0 s
    figures: bench_step_cycles=8 bench_ring_peak=448 synth_cells=25619 die_area_um2=1.9679e+06
    core_area_um2=1.9075e+06 cell_area_um2=6.6025e+05 wire_length_um=2.4279e+06 power_mw=13.143
    period_ns=7.407 setup_slack_ns=0.26921 hold_slack_ns=0.052394 die_aspect=1.242
    SIGNOFF PASS meizhou_dsp_deep: 31 passed; not applicable: levels, faults, record

.. list-table:: Goals and limits of release 6.0
   :header-rows: 1

   * - Figure
     - Goal or limit
     - Release 6.0
     - Release 5.0 (run 036)
   * - setup slack
     - at least +0.200 ns (+0.100 ns with the views)
     - +0.269 ns; views met (``make check-views``)
     - +0.263 ns
   * - hold slack
     - at least 0
     - +0.052 ns
     - +0.058 ns
   * - power on the workload
     - at most 15.40 mW
     - 13.143 mW
     - 14.796 mW
   * - cell area
     - at most 665,000 um2
     - 660,251 um2
     - 647,070 um2
   * - die
     - 1563.36 x 1258.74 um, aspect 1.2 to 1.3
     - 1563.36 x 1258.74 um, 1.242
     - 1563.36 x 948.78 um
   * - step cycles, ring peak
     - at most 8; exactly 448
     - 8; 448
     - 8; 192
   * - IR drop
     - at most 3 %
     - 0.056 %
     - 0.05 %

The two power figures come from different benches: release 6.0's from its own workload run (a
1,200-step decode at the full rate, the fir case and the ring read back on both pages), release
5.0's from the locked bench's. The X and Y macros took 1.499 mW of release 6.0's 13.143 mW, the
clock tree 4.717 mW.

The setup path of ``clk`` runs from the select registers to a metric (``u_pmf.entry_sel[54]`` to
``u_pmf.g_bank[4].g_entry[0].stored[8]``), as in release 5.0; ``acs_loop`` keeps +0.356 ns. The
worst path of every group, both modes and all corners, is in ``runs/042-worst-paths.txt``, beside
release 4.0's in ``runs/032-worst-paths.txt`` (slow corner, func: ``clk`` +0.269 against +0.380 ns
at 6.667 ns, ``acs_loop`` +0.356 against +0.415 ns, ``hclk`` +6.897 against +7.503 ns).

The own checks (``make signoff``'s second part) all pass but one:

.. list-table:: Own checks of release 6.0
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-clocks``
     - ``clk`` skew 0.224 ns, insertion 1.338 to 1.562 ns, metrics 0.084 ns; leads 0.292, 0.694,
       0.654, 0.587, 0.480 ns against the plan's 0.25, 0.63, 0.62, 0.56, 0.50 ns; pass
   * - ``make check-clocks-plan-fault``
     - fails as it must (``u_ymem0`` at 0.014 ns of lead)
   * - ``make sram-budget`` on the routed layout
     - reads +0.657, +0.677, +0.355, +0.559 ns (X0, X1, Y0, Y1); paths into the macros +0.760 ns
       and more; paths leaving the holding registers +1.650 ns and more
   * - ``make check-spares``, ``make check-utilisation``
     - 2.90 %, 195 um; 56.2 %
   * - pins, floorplan, abstract and their faults
     - pass; each fault copy fails
   * - scan shift, four-state reset, both benches from a four-state start
     - pass
   * - routed netlist against the deep build, unit proofs of the default build, OVERRUN proof
     - pass; each failing copy fails
   * - ``make buffer-causes``
     - **fails**: 6,800 buffers and inverters outside the clock tree and spares against the bound
       of 6,697 (release 5.0: 6,587)

The buffer count rose mostly in setup repair (846 cells against release 5.0's 612) and in the
synthesized netlist's own buffers (1,705 against 1,568), while the fanout and slew repairs fell. One
attempt was made: the global route's setup repair margin lowered from 0.35 to 0.30 ns (layout 8, in
a folder of its own) left the count within four cells of layout 7's and took the flow's setup
estimate from +0.27 to +0.23 ns, so it was not taken. The bound stays unmet and is listed in the
README; the three attempts that a pending row needs were not made.

Release 5.0 was rebuilt from its release commit 556a7c0 in ``build/releases/src-5`` with its own
``make signoff``: SIGNOFF PASS, final.def 7900bbb5, every own check passing (28 min). ``make
release-layouts`` then held all eight released layouts' hashes and views (1.0 to 5.0). Releases 1.0
to 4.0 were not signed off again in this release.
