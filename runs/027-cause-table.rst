Run 027: cause table of release 2.1
===================================

What was run
------------

``make buffer-causes`` on release 2.1 as ``make signoff-releases`` rebuilt it from b5c0d82 (final.def
0008efe8), with its sign-off's copy of the layout and its power report on the workload, and the
release 2.0 placement (``7_place.def``) to tell the placement's design repair from setup repair.
``checks/buffer_causes.py`` counts every buffer, inverter and delay cell outside the clock tree and
the spare groups once, by the net at the root of its tree: reset and its recovery, scan enable and
test mode, port buffers, hold repair, setup repair, other nets held to the Liberty fanout limit of 8,
slew and capacitance repair, and inverters from synthesis. A cell that fits no class fails the
script. ``make buffer-causes-fault`` shows it failing on a netlist with one connection cut short.
Power is grouped from the sign-off's per-instance report, and each group equals the sign-off's
own figure to 0.0005 mW. Which registers are clocked while idle was read beside it, flop by flop,
from the same report and the workload's activity, by a throwaway script that is not in the
repository; its figures below are measured per flop, and the savings it gave were estimates.

Buffers and inverters
---------------------

.. list-table:: Release 2.1, 34,589 placed cells
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Example root net (cells, loads)
   * - fanout limit
     - 2,181
     - 14,882
     - ``_19582_``, the one tie cell of the registers without reset (710, 4,062)
   * - setup repair
     - 1,923
     - 14,276
     - ``_03758_`` (30, 76)
   * - synthesized inverters
     - 1,923
     - 11,986
     - ``u_seq.freeze`` (8, 69)
   * - slew and capacitance
     - 1,072
     - 8,920
     - ``_01489_`` (3, 8)
   * - scan enable and test mode
     - 1,047
     - 7,241
     - ``scan_en`` (1,045, 6,176)
   * - reset and recovery
     - 336
     - 2,611
     - ``_00641_``, the core reset (318, 1,897)
   * - port buffers
     - 233
     - 1,853
     - ``s_axis_tdata[21]`` (4, 8)
   * - hold repair
     - 214
     - 2,716
     - ``u_hif.u_core.wdata_c[7]`` (4, 8)
   * - total
     - 8,929
     - 64,484
     - 25.8% of the placed cells

The five largest sources, read from the trees:

- The registers without a reset (4,061 flops) take RESET_B from one tie cell, which timing-driven
  placement buffered into a tree of 710 cells, the largest single tree after scan_en.
- Setup repair after the tree aimed at +0.3 ns on the placement's wire estimate. Its 1,923 cells
  left the sign-off at +0.361 ns, and 291 of them sit where every endpoint downstream has more than
  1 ns of slack.
- The scan enable tree cut its loads in halves down to groups of eight or fewer, so that its 6,176
  loads took 1,024 leaves where 773 full ones serve, and repair added to it.
- The core reset tree grew by repair, 2 to 15 buffers deep with chains of up to nine ``buf_1``,
  where a tree of eight-load groups is four levels deep (recovery slack 1.52 ns, removal 0.81 ns).
- Timing-driven placement adds its own design repair while the cells are still spread out
  (+6.4% of cell area), the fanout and slew classes above.

Power by group
--------------

.. list-table:: Release 2.1 on the workload, slow corner (16.555 mW)
   :header-rows: 1

   * - Group
     - mW
     - Largest unit
   * - registers
     - 7.046
     - ``u_pmf`` 2.363
   * - clock network
     - 5.108
     - ``u_pmf`` 1.213
   * - combinational logic
     - 2.661
     - ``u_pmf`` 2.138
   * - SRAMs
     - 1.740
     - ``u_ymem0`` 0.595
   * - leakage (inside the groups)
     - 0.009
     -

The five largest sources, each with what it spends while idle:

- Registers behind seven stage gates whose enable is only the stall (``u_dp0``/``u_dp1``
  ``u_cg_stage``, the AGUs' ``u_cg_address`` and ``u_cg_field``, ``u_pmf.u_stage_gate``): 314
  flops, 1.82 mW, clocked in 99.3% of the cycles although the sequencer runs in 38% of the workload
  and the stages then hold zeros.
- The 84 spare flops, clocked from the tree at every edge: 0.49 mW in the flops and about 0.49 mW
  of the clock leaves that serve them.
- The path-metric file's registers (1,505 flops, 2.36 mW), behind exact gates and in the
  compare-select loop, left as they are.
- The path-metric file's logic (2.14 mW), the butterflies' real switching.
- The SRAMs (1.74 mW), set by the program's accesses.

Goals of release 3.0
--------------------

The table gives about 1,700 buffers that a designed tie, reset and scan distribution and a
setup repair aimed at the sign-off's own reading would not need, a fifth of the 8,929, and the
idle stage gates and spare flops about 2.8 mW of 16.555. The release 3.0 configuration therefore
takes the goals as asked: power at most 15.70 mW (5% below), cell area at most 632,500 um2 (4%
below), setup at least +0.200 ns and hold at least 0, and the own checks hold buffers and inverters
at least 25% below 8,929 (at most 6,697), ``clk`` skew at most 0.27 ns at the slow corner, and
``acs_loop`` setup met. The goals were committed (7ac6bfc) before the first routed layout of the
release.
