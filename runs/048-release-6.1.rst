Run 048: release 6.1
====================

Release 6.1 is layout 2 of run 045 (final.def e07a70dd): release 6.0's RTL, floorplan and clock plan,
with the tree cells that the SRAM taps left without load removed in the tree stage and the global
route's setup repair changing a few cells at a time. Its RTL differs from release 6.0's only in
assertions (run 047), and synthesis gives the same netlist (25,619 cells, the same file). ``make
signoff SIGNOFF_FLAGS=--record`` ran on eight processors in 30 min and exited 0: SIGNOFF PASS on
``signoff/meizhou_dsp_deep.toml`` with 31 groups passed, and every own check passing. A first run
stopped at the ``rebuilt`` group because ``views/`` still held release 6.0's views; they were
replaced by release 6.1's (``make release-views``) and the run was started again.

.. list-table:: Sign-off against release 6.0 (run 042)
   :header-rows: 1

   * - Figure
     - Goal
     - Release 6.1
     - Release 6.0
   * - setup slack (slow, func)
     - at least +0.200 ns
     - +0.295 ns
     - +0.269 ns
   * - hold slack (fast)
     - at least 0
     - +0.059 ns
     - +0.052 ns
   * - power, workload, typical
     - at most 15.40 mW
     - 13.092 mW
     - 13.143 mW
   * - clock power
     -
     - 4.663 mW
     - 4.717 mW
   * - cell area
     - at most 665,000 um2
     - 660,084 um2
     - 660,251 um2
   * - placed cells
     - about 32,000
     - 32,472
     - 32,582
   * - wire length
     -
     - 2,427,650 um
     - 2,427,920 um

.. list-table:: Own checks
   :header-rows: 1

   * - Check
     - Bound
     - Release 6.1
     - Release 6.0
   * - buffers and inverters (``make buffer-causes``)
     - at most 6,697
     - 6,676 (setup repair 564, synthesis 1,730)
     - 6,800 (846, 1,705)
   * - clock-tree cells without a clock pin
     - none
     - 0 of 1,346
     - 7 of 1,353
   * - ``clk`` skew, insertion (slow)
     - 0.27 ns, 1.852 ns
     - 0.212 ns, 1.343 to 1.555 ns
     - 0.224 ns, 1.338 to 1.562 ns
   * - metric registers (slow)
     - 0.10 ns
     - 0.093 ns
     - 0.084 ns
   * - SRAM leads (slow), ``u_pmem``, ``u_xmem0``, ``u_xmem1``, ``u_ymem0``, ``u_ymem1``
     - plan 0.25, 0.63, 0.62, 0.56, 0.50 ns, -0.05 to +0.25 ns
     - 0.286, 0.684, 0.664, 0.610, 0.484 ns
     - 0.292, 0.694, 0.654, 0.587, 0.480 ns
   * - ``acs_loop`` (slow)
     - met
     - +0.378 ns
     - +0.356 ns
   * - SRAM reads, layout's timer
     - met, aimed at +0.30 ns
     - +0.39 to +0.68 ns
     - +0.36 to +0.68 ns
   * - spare cells
     - 1 to 3 %, 250 um, clear of the halos
     - 2.91 % (30 cells under the ceiling), 195 um, closest 14.76 um
     - 2.90 %, 195 um
   * - utilisation after routing
     - 52 to 62 %
     - 56.2 %
     - 56.2 %
   * - views, ``m_axis_tready`` hold over the block
     - at most 44 ps, explained
     - 43.6 ps
     - 43.9 ps

``make buffer-table`` on release 6.1 against release 6.0 (rebuilt from f1e2cdb) gives the change
by class: setup repair -282, slew and capacitance +85, fanout +53, synthesized logic +25, hold
repair -5, the rest unchanged. Every setup buffer of release 6.1 stands in the tree stage's layout
(276 on metric paths, 288 on others), since the global route's repair put none in. It took none out
either, where release 6.0's had taken out 362 of the placement's and the tree stage's buffers, which
is the likely reason why the slew, fanout and synthesized classes rise (not traced buffer by
buffer).

The routed netlist is proved equal to the deep build of ``rtl/``; the abstract equals release
6.0's in every pin, the outline and the blockages (``make abstract-pins``); the Liberty views change
a figure at 168 of 170 pins at each corner (``make liberty-delta``, integration notes). ``make
reset-seeds`` passes both benches on its 78 seeds, ``make bench-output-held``, ``make
depth-define`` and its fault pass, and every fault target fails on its copy as it must, among them
``make check-clocks-dead-fault`` on release 6.0's layout rebuilt from f1e2cdb. The sign-off's own
groups: bench 16 items, coverage 5, mutants 2, gatesim 24, equiv 6, drc 3 (1,273 s), lvs 11, ir 2.

Worst paths
-----------

``runs/048-worst-paths.txt`` holds the sign-off's worst path of every group, both modes and all
corners, beside release 6.0's in ``runs/042-worst-paths.txt``. In the functional mode:

.. list-table:: Worst slack by group (ns), release 6.1 against release 6.0
   :header-rows: 1

   * - Group
     - setup, slow
     - release 6.0
     - hold, fast
     - release 6.0
   * - ``clk``
     - +0.295
     - +0.269
     - +0.061
     - +0.052
   * - ``acs_loop``
     - +0.378
     - +0.356
     - +0.116
     - +0.120
   * - ``hclk``
     - +7.098
     - +6.897
     - +0.059
     - +0.058
   * - asynchronous
     - +3.573
     - +3.489
     - +0.227
     - +0.228
   * - path delay
     - +1.397
     - +1.350
     -
     -

The worst ``clk`` path is still a select into the metric file (``u_pmf.entry_sel[54]`` to
``g_bank[0].g_entry[4].stored[10]``, 33 cells, 7.769 ns of data). At the typical corner the worst
``clk`` setup fell from +2.375 to +2.265 ns, on the ``m_axis_tready`` path. The shift mode moves
with the functional one.

``make review-paths`` times the paths that the floorplan review named, on the layout's own timer:
the decision step register +1.191 ns setup and +0.170 ns hold (R13-6); the stream ports
``s_axis_tdata`` +2.154 ns, ``s_axis_tvalid`` and ``s_axis_tlast`` +1.257 ns, ``m_axis_tready``
+0.919 ns setup and +0.092 ns hold, and the outputs +1.372 ns (R13-8).

Not done here: the clean clone's ``make signoff`` and the earlier releases' sign-offs follow in run
049.
