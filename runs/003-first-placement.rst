Run 003: first placement at 135 MHz
===================================

The full RTL (``NUM_BFLY`` = 4) was synthesized, floorplanned, scan-swapped, placed, stitched
into eight chains and repaired with ``make place report``. Timing is at the slow corner
(1.08 V, 125 C) in func mode with ideal clocks, 5% derates, the specification's uncertainties and
wires estimated from placement.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized cells
     - 24,931 (5,882 registers, 202 clock gates)
   * - Placed cells
     - 30,096
   * - Core, die (um)
     - 1536.96 x 1228.50, 1557.12 x 1251.18
   * - Utilisation
     - 47.7%
   * - Scan chains
     - seven of 827 or 828 ``clk`` flops, one of 87 ``hclk`` flops
   * - Setup WNS, TNS
     - +0.058 ns (``acs_loop``), 0
   * - Global-route overflow estimate
     - 794 tracks on 159 gcell edges

Worst paths by group:

.. list-table::
   :header-rows: 1

   * - Group
     - WNS (ns)
     - Worst path
   * - ``acs_loop``
     - +0.058
     - ``u_pmf.g_bank[1].g_entry[2].stored[6]`` to ``u_pmf.g_bank[6].g_entry[7].stored[12]``
   * - ``clk``
     - +0.264
     - ``u_pmf.entry_sel[6]`` to a metric register
   * - ``hclk``
     - +7.796
     -
   * - crossings (``set_max_delay``)
     - +2.231
     -

The ACS loop arrives at 6.75 ns against 6.80 ns required. About 0.9 ns of it is the
clock-to-output of the first metric register, which drives 0.18 pF because the eight banks are
spread over the centre of the core. The rest is the entry selector, the crossbar, the carry-save
compare, the 2:1 survivor select and the write selector, as the specification's ACS loop budget
expects. About 2,000 metric-file endpoints lie within 1 ns of failing, so the clock tree's skew
inside the metric file must stay small.

The overflow estimate lies in the 80 um channel between ``u_pmem`` and ``u_xmem1`` where it opens
into the hub (x about 770 to 800 um, y 130 to 180 um), from the wrapper registers and the fetch unit
that the channel holds.

The result meets the trial-netlist goal of a placed WNS within 5% of the period. Not yet run: the
clock tree, hold, routing and shift-mode timing (shift constraints were read only by the early
sign-off run).
