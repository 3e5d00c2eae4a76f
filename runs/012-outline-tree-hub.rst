Run 012: the freeze outline, the clock tree and the host copies at the foot of the hub
======================================================================================

Three changes to the layout after run 011, each judged on layouts of the same netlist (the RTL with
the register access bound), with the flow's settings and 8 threads. Timing figures in this record
come from ``make report-paths`` and ``make check-clocks`` in OpenROAD on the flow's own extraction
(``final_slow.spef``, ``final_fast.spef``), functional mode; the sign-off figures of the kept layout
are in run 013. Routing margin figures come from ``make route-margin`` on the 8_cts database, before
any repair or annealing, as in run 009.

The outline
-----------

The floorplan script sized the core from the netlist's cell area at 45 % utilisation. The register
access bound added cells, and the core came out one site narrower: runs 009 to 011 were laid out on
a die of 1562.88 x 1258.74 um, not the 1563.36 x 1258.74 um of the RTL freeze that the
specification and the sign-off figures of runs 007 and 008 give. The comparison of run 009 stands,
since both of its floorplans had that same outline.

The outline is now fixed in ``flow/floorplan.tcl``: core 1543.20 x 1236.06 um (3,215 sites by 327
rows), die 1563.36 x 1258.74 um, whatever the netlist's area. ``checks/floorplan.tcl`` holds the die
and core boxes to the database unit; on the layout of run 011 it fails with ``die area 0 0 1562880
1258740 dbu, not 0 0 1563360 1258740``. At the floorplan the utilisation is now 44.9 %.

The clock tree
--------------

The tree of ``clk`` had been built with a 0.15 ns skew bound, yet its registers spread over 0.27 ns
after routing in run 007. The bound is the tree builder's own estimate over the sinks that it
balances; at the registers after routing, three things in the tree set the spread, each read from
the earliest and latest registers that ``checks/clock_tree.tcl`` now names:

- The subtrees behind the 217 clock gates (``crg_clock_gate`` on sg13g2_slgcp_1) were built of
  sg13g2_buf_1 and sg13g2_buf_2, whose stages are slow and change most with their wires. The latest
  registers sat behind them. The tree is now built from sg13g2_buf_4 upwards.
- Each SRAM clock pin was moved up the tree for its lead by hanging it, with its long wire, on a
  shared tree net, which delayed up to 250 registers on that net by up to 0.12 ns. Each pin now gets
  a tap buffer of its own, whose input climbs the tree instead.
- The builder put the first buffer behind a gate beside the tree buffer that drives the gate, so the
  sg13g2_slgcp_1 drove up to 130 um back to it. That buffer is now moved beside its gate (183 of 217
  gates have a single buffer behind them).

On one netlist and floorplan (the 1562.88 um outline), the tree before and after, at the slow
corner unless named (registers only, the SRAM clock pins and the gates apart):

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree of run 011
     - Tree now
   * - ``clk`` insertion delay, slow
     - 1.506 to 1.862 ns
     - 1.484 to 1.672 ns
   * - ``clk`` skew, slow / fast
     - 0.357 / 0.120 ns
     - 0.187 / 0.079 ns
   * - worst setup, ``clk`` / ``acs_loop``
     - +0.259 / +0.523 ns
     - +0.265 / +0.600 ns
   * - worst hold, fast
     - +0.106 ns
     - +0.092 ns

Step by step, the slow-corner skew went from 0.357 to 0.252 ns with sg13g2_buf_4 upwards, to
0.234 ns with the SRAM tap buffers, and to 0.187 ns with the buffers beside their gates (fast: 0.120,
0.089, 0.075, 0.079 ns). The SRAM pins lead the mean register by 0.29 to 0.38 ns at the slow corner.

What is left is not the gates. On the kept layout, ``make check-clocks`` gives at the slow corner
272 free registers at 1.457 to 1.602 ns (mean 1.552) and 5,598 gated ones at 1.466 to 1.653 ns
(mean 1.565), every register 8 or 9 cells from the root. Gated and free branches are balanced to
13 ps in the mean; the spread of 0.196 ns (0.187 ns without the 5 % late derate) comes from the
leaf wires and loads of a tree that spans 1.5 mm, and the builder reports that routing may add
46 ps to its own estimate. The check holds the skew to 0.3 ns, twice the builder's bound.

The host copies at the foot of the hub
--------------------------------------

With the fixed outline, the floorplan of run 009 (upper row in MX, the core's copies of the host
address and write data guided into the channel east of ``u_pmem``) overflowed at global route by
3 tracks on 3 gcell edges, and three annealing rounds did not clear it (3, 1, 2 and 3 tracks), so
the flow stopped before detailed routing. The congestion report put every overflowed edge at
x = 878 to 886 um, y = 201 to 216 um: the east corner of ``u_xmem1``, where half of each gcell lies
over the macro, and the nets on it were the host copies (``u_hif.u_core.addr_c``,
``u_hif.u_host.wdata_h``) climbing from the channel to the upper row's north pins.

Two changes were tried, each for that cause: the placer's routability mode, which spreads cells
around a hot spot, and the host copies guided to the foot of the hub, from the channel's east end
to 60 um above the upper row's lower edge, where they reach the channel memories through the mouth
and the upper row's pins up the hub without passing the corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Host copies in the channel
     - Routability mode
     - Host copies at the hub's foot (kept)
   * - overflow at the flow's adjustments, before annealing
     - 3 tracks on 3 edges
     - 1 track on 1 edge
     - 0
   * - overflow at the placement's adjustments
     - 98 tracks on 70 edges
     - 55 tracks on 42 edges
     - 40 tracks on 34 edges
   * - annealing rounds in the route stage
     - 3, still 3 tracks (stopped)
     - 1
     - 0
   * - X gap, nets across 166 tracks
     - 90 (54 %)
     - 78 (47 %)
     - 71 (43 %)
   * - channel mouth, nets across 380 tracks
     - 306 (81 %)
     - 255 (67 %)
     - 226 (59 %)
   * - hub, nets across 1,054 tracks
     - 629 (60 %)
     - 623 (59 %)
     - 521 (49 %)
   * - global-route wire length
     - 2,995,676 um
     - 3,009,676 um
     - 2,974,472 um
   * - worst setup, ``clk``, slow, routed
     - not routed
     - +0.187 ns
     - +0.350 ns
   * - worst hold, fast, routed
     - not routed
     - +0.058 ns
     - +0.082 ns
   * - ``clk`` skew, slow / fast, routed
     - not routed
     - 0.230 / not read
     - 0.196 / 0.078 ns

At 9_groute, slow corner, the kept layout's SRAM slacks are, for read and for address and write:
``u_pmem`` 1.010 and 0.620 ns, ``u_xmem0`` 1.040 and 1.970 ns, ``u_xmem1`` 1.310 and 2.440 ns,
``u_ymem0`` 1.060 and 1.890 ns, ``u_ymem1`` 1.300 and 1.840 ns (``make sram-paths``).

The hub's foot was kept. Its map (``make route-margin``, 012-congestion-hub-foot.png beside this
record) still shows the east edge of ``u_xmem1`` as the warmest column of the band, now under
capacity; the gcells at 90 % or more (59) lie in the path-metric file at the north-west of the
logic, which is placement density rather than through traffic. In run 009 the same guide inside
the hub had cost 1.5 % of wire length; here the hub's foot saves 0.7 %, so that figure depends on
the placement more than on the guide.

The abstract
------------

The abstract LEF is now written with every layer that the block uses (Metal1 to TopMetal1) blocked
over the whole die, so that the chip routes over the block on TopMetal2 alone and no wire of the
chip runs beside the block's own, which its parasitics do not include. The pins keep their shapes.
