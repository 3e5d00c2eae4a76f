Run 041: layouts of the deeper memories
=======================================

Release 6.0's layouts were built with ``make`` on the floorplan of run 039 and the SRAM clock plan
of run 038, and judged at global route and on the routed tree with ``make check-clocks``,
``make check-spares``, ``make check-utilisation`` and ``make sram-paths`` before any sign-off run.
Eight threads, one run at a time, so each layout repeats exactly.

Trial on the derivative's floorplan
-----------------------------------

Before the deep RTL existed, release 5.0's synthesized netlist with its four X and Y macros renamed
to the 512 x 32 cell was taken through the derivative's floorplan and routed (layout 0). Its first
tree brought the metric group 0.31 ns after its aim: the metric file lay along the west edge over
nearly 600 um, and the group's ``sg13g2_buf_4`` branches and one entry whose two halves lay 450 um
apart came late, so the routed metrics spread 0.181 ns against the bound of 0.10 ns. The tree step
was changed in three ways (commit 517a496): the metric group's branches are ``sg13g2_buf_8``, a
metric entry whose leaves lie more than 100 um from its gate gets ``sg13g2_buf_8`` for its trunk and
leaves, and the SRAM taps are placed after the gate branches against the mean of the registers
that ``make check-clocks`` counts, so that each lead is the one the plan names. The trial then
routed with 0.150 ns of ``clk`` skew, 1.563 ns of insertion and 0.060 ns across the metrics, and
``make check-clocks-plan-fault`` failed on it as it must (``u_ymem0`` at -0.023 ns of lead against
0.56 ns).

Layouts of the deep RTL
-----------------------

The first synthesis of the deep build gave 25,624 cells and 6,233 registers, 586,844 um2 with scan
flops, against release 5.0's 25,180 cells, 6,175 registers and 579,614 um2. The floorplan then
stands at 52.4 %. Every layout's global route had no overflow. Layout 1's global route read
+0.42 ns of setup and +0.06 ns of hold (the flow's own estimate), and its global route was not kept:
the picture ``runs/041-groute.png`` is layout 7's global route, whose placement equals layout 1's.

.. list-table:: Layouts of the deep build (slow corner, routed, ``make check-clocks``)
   :header-rows: 1

   * - Layout
     - Change
     - Select registers
     - ``clk`` skew, insertion (ns)
     - Metrics (ns)
     - Setup (flow, ns)
   * - 1
     - as committed in 517a496
     - hung a level up, 0.12 ns early
     - 0.326, 1.544 (fails 0.27)
     - 0.092
     - +0.34
   * - 2
     - a cell before the select gate up to 0.03 ns past the metrics' mean
     - sg13g2_buf_2, at the metrics' mean
     - 0.204, 1.541
     - 0.090
     - +0.22 (select to metric)
   * - 3 to 6
     - aim 0.05 ns before the mean, tree nets tried as feeds, larger cells
     - no cell or net within 0.03 ns of the aim; layout 4's tree stopped on a feed inside the
       gate's own branch, since fixed
     - as layout 1
     - 
     - +0.34
   * - 7
     - a cell may take the registers up to the metrics' mean
     - sg13g2_buf_8, 0.006 ns before the mean
     - 0.224, 1.338 to 1.562
     - 0.084
     - +0.27

Layout 6 printed what each cell before the select gate does (``flow/cts.tcl``'s log): sg13g2_buf_8
+0.044 ns past the aim, buf_4 +0.079, buf_2 +0.051, buf_1 +0.048 and dlygate4sd1 +0.161. No tree net
came nearer. Layout 7 takes the nearest one that does not pass the metrics' mean, so select to
metric loses 0.044 ns against layout 1 and the tree keeps its skew bound.

Layout 7 is the release layout. Its partial sign-off (``--only slack,electrical``) read +0.269 ns of
setup and +0.052 ns of hold. Its own checks:

.. list-table:: Layout 7
   :header-rows: 1

   * - Check
     - Figure
     - Target
   * - SRAM clock leads on the registers' mean (``u_pmem``, X0, X1, Y0, Y1)
     - 0.292, 0.694, 0.654, 0.587, 0.480 ns
     - 0.25, 0.63, 0.62, 0.56, 0.50 ns, -0.05 to +0.25
   * - spares
     - 945 of 32,582 placed cells, 2.90 %, 45 groups, farthest cell 195 um
     - 1 to 3 %, 250 um
   * - utilisation after routing
     - 56.2 %, 55.5 % without spares
     - 52 to 62 %
   * - ``acs_loop``
     - +0.356 ns
     - met
   * - SRAM reads (layout's timer)
     - +0.36 to +0.68 ns
     - +0.2 ns
   * - scan shift, four-state reset
     - eight chains pass, reset passes
     - pass
   * - routed netlist against the deep build of ``rtl/``
     - equivalent
     - equivalent

The first global route against the band's budget of run 039 (``make track-budget``, 95th
percentile of gcell use): metric file Metal3 58 %, Metal4 73 %, Metal5 75 %; hub foot Metal2 80 %,
Metal4 79 %; mouth Metal3 58 %, Metal5 50 %; channel under 42 %; X gap under 36 %; Y channel
under 50 %. Every region stays under its budget and under 85 % at the 95th percentile; single
gcells reach 100 % in the metric file, the hub foot and the gap's top edge, as in release 4.0.

The routed utilisation check first held release 5.0's window and failed on layout 1 (56.3 % outside
60 to 70 %); it now holds the derivative's 52 to 62 %, which release 5.0's 65.6 % fails.
