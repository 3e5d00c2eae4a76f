Run 036: release 5.0 sign-off
=============================

Layout 3 of run 035 (setup repaired to 0.45 ns at global route, final.def 1c37ec05) was signed off
first with ``make signoff SIGNOFF_FLAGS=--record``. The sign-off passed (SIGNOFF PASS, 31 checks;
setup +0.374 ns, hold +0.058 ns, 14.812 mW, 648,399 um2), and every own check passed but one::

    buffer causes: FAIL 6763 buffers and inverters, over the bound of 6697

Of the 6,763, setup repair had put in 863 and the placement's fanout repair 1,763. The extra margin
bought setup that the goal does not ask for with repair buffers, so layout 4 repairs setup to
0.35 ns at global route. Its tree, placement and clock figures stay those of layout 3, since the
change acts after the tree is built, and its setup repair falls to 612 buffers.

Layout 4 (final.def 7900bbb5) was signed off with ``--record`` on ``signoff/meizhou_dsp_compact.toml``
(30 minutes on eight processors)::

    figures: ... cell_area_um2=6.4707e+05 ... power_mw=14.796 period_ns=7.407 setup_slack_ns=0.26293
             hold_slack_ns=0.057658 ... die_aspect=1.6478
    SIGNOFF PASS meizhou_dsp_compact: 31 passed; not applicable: levels, faults, record

Every own check of ``make signoff`` passed but the Liberty delta, which stopped on the fast view's
``rst_n`` to ``s_axis_tready`` output transition: release 4.0's view had it as a table of load alone
and release 5.0's as one of slew and load, with no two index points to pair. The check now pairs
the points that agree on every axis that both tables have, so the old table is compared with every
slew row of the new one at its load points (21 points); it still fails on an arc that came or went,
seen on a copy with one arc's related pin renamed. It then passed at both corners.

.. list-table:: Release 5.0 against release 4.0
   :header-rows: 1

   * - Figure
     - Release 4.0 (run 032, 6.667 ns)
     - Release 5.0 (run 036, 7.407 ns)
     - Goal or target
   * - setup, slow
     - +0.380 ns
     - +0.263 ns
     - at least +0.200 ns
   * - setup with the hand-off views
     - +0.380 ns
     - +0.263 ns
     - at least +0.100 ns
   * - hold, fast
     - +0.072 ns
     - +0.058 ns
     - at least 0
   * - power on the workload
     - 16.465 mW
     - 14.796 mW
     - at most 15.20 mW
   * - cell area
     - 660,570 um2
     - 647,070 um2
     - at most 665,000 um2
   * - ``clk`` skew and insertion, slow
     - 0.273 ns, 1.714 ns
     - 0.176 ns, 1.521 ns
     - 0.27 ns, a quarter period
   * - metric registers' skew, slow
     - 0.079 ns
     - 0.050 ns
     - 0.10 ns
   * - buffers and inverters
     - 7,083
     - 6,587
     - at most 6,697
   * - placed cells, spare share
     - 32,868, 3.003 %
     - 31,809, 2.57 %
     - about 32,000, 1 to 3 %
   * - utilisation after routing
     - 49.9 %
     - 65.6 %, 64.8 % without the spares
     - reported
   * - static IR drop
     - 0.062 %
     - 0.05 % (VDD), 0.04 % (VSS)
     - 3 %
   * - die
     - 1563.36 x 1258.74 um
     - 1563.36 x 948.78 um, aspect 1.648
     - at most 1,484,000 um2, width 1563.36 um, aspect 1.60 to 1.70

.. list-table:: Worst path of each group, functional mode (``make signoff-paths``)
   :header-rows: 1

   * - Group and check
     - Release 4.0
     - Release 5.0
     - Release 5.0 path
   * - ``acs_loop`` setup, slow
     - +0.415 ns, 5.52 ns of data
     - +0.414 ns, 6.32 ns of data
     - metric to metric through 34 cells
   * - ``clk`` setup, slow
     - +0.380 ns
     - +0.263 ns
     - ``u_pmf.entry_sel[35]`` to a metric, 6.39 ns of data
   * - ``asynchronous`` setup, slow
     - +3.053 ns
     - +3.363 ns
     - core reset to a datapath register
   * - ``hclk`` setup, slow
     - +7.503 ns
     - +7.759 ns
     - ``host_req`` to the host's acknowledge register
   * - ``path delay`` setup, slow
     - +0.594 ns
     - +1.383 ns
     - ``rst_n`` to ``m_axis_tlast``
   * - ``acs_loop`` hold, fast
     - +0.126 ns
     - +0.129 ns
     - scan path between metrics
   * - ``clk`` hold, fast
     - +0.072 ns
     - +0.076 ns
     - loop buffer to the metric file's decode register
   * - ``hclk`` hold, fast
     - +0.089 ns
     - +0.058 ns
     - ``host_wdata[30]`` to its host register
   * - ``asynchronous`` hold, fast
     - +0.304 ns
     - +0.297 ns
     - host reset synchroniser to the host state

Synthesis maps the loop for the clock it is given, so at 7.407 ns the compare-select loop has
0.8 ns more data than release 4.0's and the same slack. The full list, both modes and every corner,
is in ``runs/036-worst-paths.txt``. The SRAM reads into their wrapper registers have +0.63 to
+1.25 ns on the routed layout and the address and write paths +0.57 to +1.64 ns (``make
sram-paths``). The clock tree's 11 delay cells stand before 11 early branches with 167 registers,
whose worst hold is +2.04 ns at the slow corner and +0.74 ns at the fast one.
