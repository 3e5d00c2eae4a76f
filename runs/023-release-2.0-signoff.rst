Run 023: release 2.0 sign-off in the working checkout
=====================================================

What was run
------------

On the layout of run 022, variant e (final.def prefix b466db60), in the working checkout:

- ``signoff run signoff/meizhou_dsp_base.toml`` at the kit's three corners, before the views were
  committed. Every check passed but ``rebuilt`` (views not yet committed) and ``record`` (no row
  yet); ``frozen`` against the release 1.0 layout and the goal passed.
- ``make release-views`` after ``make check-views``, then ``signoff run ... --record``, which wrote
  the release's rows into ``runs/signoff.csv``.
- ``make checks`` (utilisation, clock trees at both corners, ``acs_loop``, pin order, spare cells
  and their fault copies, scan shift, four-state reset, hand-off views, path groups), ``make
  bench-x``, ``make reset-order``, ``make routed-equivalence``, ``make abstract-pins``, ``make
  liberty-delta`` and ``make ci-flow``. All passed.

Figures
-------

.. list-table:: Sign-off figures (worst over each corner)
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 020)
     - Release 2.0
   * - setup func slow / typical / fast
     - +0.245 / +2.153 / +2.807 ns
     - +0.361 / +2.179 / +2.784 ns
   * - setup shift slow / typical / fast
     - +26.479 / +27.816 / +28.573 ns
     - +26.882 / +28.051 / +28.544 ns
   * - hold func and shift, slow / typical / fast
     - +0.269 / +0.139 / +0.062 ns
     - +0.237 / +0.129 / +0.054 ns
   * - ``acs_loop`` setup, slow
     - +0.507 ns
     - +0.520 ns
   * - hand-off views, setup slow / hold fast (``make check-views``)
     - +0.159 / +0.065 ns
     - +0.361 / +0.054 ns
   * - placed cells: functional, spare
     - 32,917, none
     - 33,707, 882 (630 gates, 252 ties)
   * - cell area, wire length
     - 638,525 um2, 2,266,691 um
     - 658,856 um2, 2,296,715 um
   * - utilisation with and without the spares
     - 48.7 %
     - 49.8 %, 49.1 %
   * - power (clock network), IR drop
     - 15.5 mW (4.6 mW), 0.045 %
     - 16.6 mW (5.1 mW), 0.062 %
   * - ``clk`` insertion and skew, slow (``make check-clocks``)
     - 1.472 to 1.674 ns, 0.202 ns
     - 1.437 to 1.737 ns, 0.300 ns
   * - ``clk`` insertion and skew, fast
     - not recorded
     - 0.624 to 0.742 ns, 0.118 ns
   * - ``clk`` port registers, sign-off mean and spread, slow
     - 1.506 ns, 0.078 ns
     - 1.506 ns, 0.117 ns

The goal of +0.200 ns at sign-off and +0.100 ns with the hand-off views is met with +0.361 ns on
both, since the hand-off SPEF is now extracted as the sign-off's is. The worst ``clk`` path still
starts at a select register (``entry_sel[23]`` to ``g_bank[5].g_entry[0].stored[8]``), but its
launch clock now arrives 0.048 ns after the capture clock instead of 0.27 ns, and its 46 cells of
logic set the slack. The worst path of every group in each mode and corner is in
``023-worst-paths.txt`` (``make signoff-paths``).

Clock tree: the select registers arrive at 1.437 to 1.479 ns at the slow corner and the metrics
at 1.543 to 1.644 ns, so the latest select is 0.064 ns ahead of the earliest metric (0.032 ns at
the fast corner). The worst hold of the selects' paths is +0.310 ns slow and +0.097 ns fast. The
SRAM clock pins lead the mean by 0.286 to 0.413 ns at slow. The skew of 0.300 ns sits on its
target (design review, R7-3).

Spare layout: 42 groups, every planned cell present, unresized, tied and open, within 40 um of its
site; the farthest functional cell is 242 um from a group (``make check-spares``).

Not checked
-----------

Density rules, the SRAMs' insides (black boxes to DRC and LVS), and timing of the spare cells
themselves, which have no function. The power figures compare the release with release 1.2 at the
same revision but not the spare flops' share alone.
