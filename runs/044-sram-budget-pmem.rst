Run 044: SRAM path budget of the program memory and the macros' minimum cycle
=============================================================================

The ``sram-budget`` target now times ``u_pmem`` (RM_IHPSG13_1P_256x64_c2_bm_bist) beside the four X
and Y banks. It reports the same read, address, enable, data and leaving paths, with ``h_rdata`` as
its host read register, and its lead against the flow's SRAM clock plan. The report also gives each
macro's geometry in the timed layout beside that in the band's layout (``SRAM_BUDGET_BAND``), and the
minimum cycle of every macro's A_CLK at both corners against ``clk`` at 7.407 ns. Two layouts were
timed, each corner in a session of its own with the layout's own SPEF:

* release 6.0's routed layout (final.def ffe095a9) with the kit's 512 x 32 Liberty, which is also
  the band,
* release 4.0's routed layout (final.def 89503301) with the 512 x 32 Liberty renamed to the 256 x 32
  cell, as in run 038, against release 6.0's band.

On release 4.0's layout every X and Y figure of run 038 comes out again unchanged (reads -0.124 to
-0.036 ns, planned leads 0.63, 0.62, 0.56 and 0.50 ns). Both runs end with ``sram budget: plan
found``.

Program memory
--------------

``u_pmem`` stands at (10.08, 11.34) um, MX, 784.48 x 118.78 um with its pins north, in both
layouts. The macro does not move, but its 116 holding and 64 host read registers do. On release
6.0's band they lie on average 146 um (holding) and 125 um (host read) further from its pin edge.

.. list-table:: Geometry of ``u_pmem`` (distance of the registers from the pin edge, um)
   :header-rows: 1

   * - Layout
     - Holding registers, mean / largest
     - Host read registers, mean / largest
   * - release 4.0
     - 448.64 / 550.69
     - 438.35 / 514.69
   * - release 6.0
     - 594.28 / 685.21
     - 562.94 / 658.33

.. list-table:: Worst paths of ``u_pmem`` at 7.407 ns (setup slow, hold fast, ns)
   :header-rows: 1

   * - Path
     - Release 4.0 setup / hold
     - Release 6.0 setup / hold
   * - read, holding registers
     - +1.114 / 1.709
     - +0.510 / 1.760
   * - read, host read registers
     - +1.114 / 1.717
     - +0.607 / 1.761
   * - address
     - +1.325 / 0.298
     - +0.952 / 0.243
   * - enable
     - +1.250 / 0.445
     - +0.780 / 0.407
   * - write data
     - +4.586 / 0.173
     - +5.205 / 0.164
   * - leaving holding registers
     - +1.250 / 0.171
     - +0.960 / 0.169
   * - leaving host read registers
     - +4.214 / 0.185
     - +4.506 / 0.161
   * - scan data into holding / host read registers, hold
     - 0.154 / 0.159
     - 0.139 / 0.161

The worst release 6.0 read is ``A_DOUT[4]`` to ``hold1[4]``, and the enable and address paths start
at ``u_seq.freeze``. The leaving path of the holding registers ends at the macro's own A_MEN through
the fetch address. The plan needs no extra lead for ``u_pmem`` in either layout. Its lead is 0.284 ns
on release 4.0 and 0.205 ns on release 6.0, where the plan asks for 0.25 ns::

    bank      plan lead now difference
    u_xmem0   0.63    0.608     -0.022
    u_xmem1   0.62    0.568     -0.052
    u_ymem0   0.56    0.500     -0.060
    u_ymem1   0.50    0.394     -0.106
    u_pmem    0.25    0.205     -0.045

These leads are counted from the budget's own mean ``clk`` register arrival (1.348 ns). They are
0.086 to 0.087 ns below those of ``make check-clocks`` in run 042 (0.292, 0.694, 0.654, 0.587 and
0.480 ns) at every macro, so the two measures differ only in the mean. The budget reports the leads
and does not judge them, because ``make check-clocks`` holds them to the plan.

Minimum cycle
-------------

The clock pin of every macro has no minimum period and only a high pulse width in the Liberty, 0.40
ns at the slow corner and 0.12 ns at the fast one. The cycle that A_CLK asks for is the larger of the
minimum period and the two pulse widths together, so it is 0.40 ns and 0.12 ns. The routed
layout's pulse width check at the pin gives the high pulse after the clock's rise and fall
arrivals.

.. list-table:: A_CLK against ``clk`` at 7.407 ns, high phase 3.704 ns, release 6.0 (ns)
   :header-rows: 1

   * - Corner
     - High pulse width (Liberty)
     - Cycle margin
     - High phase margin
     - High pulse at the pins
     - Pulse width slack at the pins
   * - slow
     - 0.400
     - 7.007
     - 3.304
     - 3.659 to 3.670
     - +3.259 to +3.270
   * - fast
     - 0.120
     - 7.287
     - 3.584
     - 3.681 to 3.688
     - +3.561 to +3.568

On release 4.0's layout the pins keep a high pulse of 3.636 to 3.678 ns at the slow corner (slack
+3.236 ns at the least). ``u_pmem`` read the platform's Liberty copy with the mended capacitance
limit, whose pulse width is the kit's.

Faults
------

``make sram-budget-fault`` runs on the tables of the last budget run, and every case fails as it
must::

    FAIL sram budget: .../fault/removed.lib: no minimum period or pulse width at A_CLK
    FAIL sram budget: negative minimum cycle margin at u_pmem slow
    FAIL sram budget: pulse width of u_pmem slow high 0.400 in the timer, 3.800 in .../fault/raised.lib
    FAIL sram budget: .../fault/plan.tsv plans no lead of u_pmem
    Error: sram_budget.tcl, 324 sram budget: no macro u_pmem1.u_sram

The first case is a copy of ``u_pmem``'s Liberty with the min_pulse_width group of A_CLK removed. The
second raises it to 3.8 ns, above the high phase (high margin -0.096 ns). The third leaves
``u_pmem`` out of the clock plan. The fourth names a bank that is not in the layout, and the layout
session stops and writes no table.

Some things were not checked. The minimum period rests on the Liberty alone, because it has none and
the timer reports no period check at any macro. The low pulse is not bounded by the Liberty. The
budget's geometry compares macro boxes and register positions, not routed net lengths. The fault
target runs among the own checks of ``make signoff``.

.. list-table:: Run times (one processor)
   :header-rows: 1

   * - Target
     - Time
   * - ``make sram-budget``, release 6.0's layout
     - 9 s
   * - ``make sram-budget``, release 4.0's layout against release 6.0's band
     - 9 s
   * - ``make sram-budget-fault``
     - 4 s
