Run 040: goals of the deeper memories
=====================================

Release 6.0 is signed off by ``signoff/meizhou_dsp_deep.toml``, which includes the specification's
limits of the derivative and adds four closure goals. They were derived here and committed before
the derivative's first routed layout.

.. list-table:: Goals of release 6.0
   :header-rows: 1

   * - Figure
     - Goal
     - Derivation
   * - ``setup_slack_ns``
     - at least +0.200
     - release 5.0's goal at the same 7.407 ns period; +0.100 ns with the hand-off views, held by
       ``make check-views``
   * - ``hold_slack_ns``
     - at least 0
     - every corner
   * - ``power_mw``
     - at most 15.40
     - release 5.0's 14.80 mW, the X and Y macros' added access energy and the longer band wires
   * - ``cell_area_um2``
     - at most 665,000
     - release 4.0's and 5.0's goal, since the wider pointers, counters and the page bit add well
       under 1 %

Power starts from release 5.0's sign-off (run 036): 14.796 mW on the workload, of which the X and
Y macros took 1.632 mW (``u_xmem0`` 0.164, ``u_xmem1`` 0.367, ``u_ymem0`` 0.595, ``u_ymem1`` 0.505).
The 512 x 32 macro's read costs 36.0 pJ against 26.0 pJ and its write 42.3 pJ against 33.4 pJ,
1.38 and 1.27 times as much. At the workload's mix the four banks therefore take at most
1.632 x 1.38 = 2.25 mW, 0.62 mW more. Release 4.0's power on the full outline scaled to 135 MHz
(16.465 x 135 / 150 = 14.82 mW) is within 0.02 mW of release 5.0's on the shorter one, so the
full outline's wiring costs little, and the band's 145 um longer nets take the rest:
14.80 + 0.62 = 15.42 mW less the X banks' lower share of writes, about 15.40 mW. The goal has no
margin, so power is read at every sign-off run of the derivative.

Setup keeps release 5.0's margin over the limit, which the SRAM path budget (run 038) plans the
reads to with +0.30 ns. Cell area keeps the goal of the two earlier releases: release 5.0 placed
647,070 um2 at the same period, and the derivative adds about 50 register bits of pointers,
lengths, ring counts and the page bit at most.

The locked limits of the derivative hold the full outline's die (1563.36 x 1258.74 um, area and
aspect of release 1.0), ``bench_step_cycles`` at most 8 and ``bench_ring_peak`` exactly 448, the
FIGURE that the deep bench's ring-full case prints.
