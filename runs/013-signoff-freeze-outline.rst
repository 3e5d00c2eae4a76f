Run 013: sign-off of the layout on the freeze outline
=====================================================

The layout of run 012 (outline of the RTL freeze, upper SRAM row north, host copies at the foot of
the hub, the reworked clock tree) was built with ``make signoff`` in the working checkout at commit
06bd8b6, 8 threads on processors 7 to 14. ``final.def`` has the SHA-256 prefix 19a7aee3. Every
check of the sign-off command passed but two, which failed as they had to on a new layout: the
committed views were those of run 011 (``rebuilt``, 0 of 5), and ``runs/signoff.csv`` held the figures
of run 007 (``record``, 12 of 16). The views were then released from this layout and the figures
recorded from this run's report; run 014 repeats the sign-off from a clean clone with them.

::

    FAIL  rebuilt      0 of 5 items passed
    PASS  (27 groups: lock, design, size, structure, antenna, placement, crossings, grid, equiv,
           parasitics, corners, electrical, slack, lvs, bench, routing, power, rtl, macros, coverage,
           constrained, clocks, exceptions, sdc, ir, gatesim, mutants, drc, goals)
    FAIL  record       12 of 16 items passed
    SIGNOFF FAIL meizhou_dsp (not signed off): 29 passed; failed: rebuilt, record

The project's own checks were run on the same layout (``make checks check-floorplan``): utilisation,
clock trees at both corners, ``acs_loop``, pin order, scan shift through all eight chains, the
four-state reset simulation, the hand-off view checks and the path group report all pass.

Figures
-------

.. list-table:: Slack by mode and corner (sign-off, ns)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow
     - +0.449
     - +0.300
   * - func, typical
     - +2.174
     - +0.162
   * - func, fast
     - +2.825
     - +0.081
   * - shift, slow
     - +26.529
     - +0.300
   * - shift, fast
     - +28.603
     - +0.081

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die, core
     - 1563.36 x 1258.74 um (aspect 1.242, 1,967,864 um2), 1543.20 x 1236.06 um
   * - synthesized cells, placed cells, cell area, utilisation
     - 25,041; 32,915; 638,032 um2; 48.7 %
   * - registers, scan flops
     - 5,957, all in the eight chains
   * - wire length, vias, router and DRC markers
     - 2,265,969 um; 290,411; 0; 0
   * - ``clk`` skew, clock-pin slew at typical, port-register skew (sign-off)
     - 0.183 ns, 60 ps, 0.078 ns
   * - ``clk`` insertion delay at the registers, slow and fast (``make check-clocks``)
     - 1.457 to 1.653 ns, 0.592 to 0.669 ns
   * - ``acs_loop`` worst setup at slow (``make check-acs-loop``, flow extraction; sign-off 0.739)
     - +0.640 ns
   * - static IR drop, VDD and VSS
     - 0.044 % (0.53 mV), 0.039 % (0.47 mV)
   * - power on the workload, typical corner
     - 15.2 mW (clock network 4.5 mW, SRAMs 1.7 mW)
   * - bench, coverage, mutants
     - 12 of 12 runs pass; lines and branches 100 %; 29 of 30 mutants and 20 of 20 control mutants
       caught

``make check-clocks`` now also reports the clock arrival at the port registers (315 on ``clk``, 84
on ``hclk``, found from the port paths of the constraints); with a copy of the constraints that has
no port delays or bounds it fails with ``clk: no port register found``.

The ECO stage found one hold miss on the extracted layout and mended it in one round::

    eco: before hold -0.038 ns
    RCX-0911 Round 1 kept: setup slack 0.496, total 0.000, hold slack 0.087, pins at or over limits 0.
    eco: after nothing fails

Worst paths
-----------

``make signoff-paths`` reads the sign-off's own timing reports and gives the worst setup and hold
path of every path group, both modes, all three corners; the whole excerpt stands beside this
record (013-worst-paths.txt). At the slow corner, functional mode::

    acs_loop: slack +0.739 ns, u_pmf.g_bank[5].g_entry[6].stored[1] -> u_pmf.g_bank[0].g_entry[1].stored[12]
      launch clock at 1.555, capture clock at 1.421; data arrives 7.587 ns through 43 cells
    clk: slack +0.449 ns, u_pmf.entry_sel[15] -> u_pmf.g_bank[0].g_entry[1].stored[12]
      launch clock at 1.612, capture clock at 1.421; data arrives 7.877 ns through 48 cells
      largest cells: 0.421 sg13g2_sdfrbpq_2 (clock to Q), 0.301 sg13g2_and4_1, 0.231 sg13g2_xnor2_1
      clock uncertainty -0.220, clock reconvergence pessimism +0.057, library setup time -0.339
    hclk: slack +7.476 ns, host_req -> u_hif.u_host.req_h
    asynchronous: slack +3.064 ns, u_crg.core_in_reset -> u_dp1.y_copy[31] (recovery)
    path delay: slack +1.012 ns, rst_n -> m_axis_tlast

At the fast corner the worst hold paths are ``host_wdata[12]`` into ``u_hif.u_host.wdata_h[12]``
(``hclk``, +0.081 ns), ``scan_in[5]`` into the scan input of a metric-file register (``clk``,
+0.089 ns) and a metric-file register into its neighbour's scan input (``acs_loop``, +0.129 ns).

What limits the worst path: the setup slack of +0.449 ns is set inside the path-metric file. The
path leaves a select register of the metric file's read crossbar (``u_pmf.entry_sel``), goes
through the selected entry's compare and add (the same cone as the ``acs_loop`` path, which joins
it at the first sg13g2_a22oi_1) and ends at a stored metric. It is 48 cells deep with no cell over
0.43 ns, so its length is logic depth, not a weak driver or a long wire (on the worst ``clk`` path
of the flow's own report, ``make report-paths``, the largest net delay is 0.017 ns). The select
register is launched late, at 1.612 ns, behind its clock gate ``u_pmf.u_count_gate`` and three
buffers,
while the stored metric is captured at 1.421 ns (early derate applied), which costs 0.19 ns; the
registers' arrivals without derates differ by 0.07 ns, and the rest is the 5 % derate on 1.5 ns of
tree at each end. The worst hold paths are port inputs into registers near the pins, where the
tree is short and the fast corner's margin is set by the hold repair's margin of 0.05 ns.

Hand-off views
--------------

``make check-views`` on this layout: both constraint files read alone at both corners with no
warning, and 667 port figures of each Liberty view lie within 2 % or 10 ps of the block's own
timing. Two figures of each view lie beyond, both at ``s_axis_tvalid`` and both on the safe side::

    slow  hold s_axis_tvalid clk rise: view 0.4376 ns, block 0.4064 ns (+31.2 ps)
    slow  hold s_axis_tvalid clk fall: view 0.6511 ns, block 0.6126 ns (+38.5 ps)
    fast  hold s_axis_tvalid clk rise: view 0.2137 ns, block 0.1997 ns (+14.0 ps)
    fast  hold s_axis_tvalid clk fall: view 0.2883 ns, block 0.2723 ns (+16.0 ps)

The early path from the pin runs through the port buffer, an sg13g2_nor2b_2 and an sg13g2_a22oi_1
(entered at B2) into ``u_sin.u_fifo.write_ptr[0]``. Timed by hand on this layout at the slow corner,
with the same libraries, SPEF and constraints in each, the two timers agree on every stage but the
last gate::

    stage                        sign-off timer (OpenROAD)   model writer's timer
    input buffer, nor2b_2        0.210 + 0.437 ns            0.210 + 0.437 ns
    a22oi_1 B2 -> Y (falling)    0.158 ns, slew 0.078 ns     0.132 ns, slew 0.063 ns
    library hold time            0.242 ns                    0.237 ns

The gate has two conditional arcs from B2 beside its default one; at the path's slew and load the
three differ by about 1 ps in the library's tables, so the difference lies in the model writer's
timer, not in the choice of arc. The view equals the writer's own timing of the path (0.6262 ns
for 0.6262 ns on an earlier layout), so it was written as its timer sees the block, and it asks the
chip for more hold than the block needs. The Liberty check now lets this figure alone differ, on
that side only and by at most 40 ps; a copy of the block's figures with the hold at 0.70 ns (view
below block) or 0.55 ns (76 ps apart) fails it.
