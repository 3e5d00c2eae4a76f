Run 001: butterfly count from the first synthesis
==================================================

The number of butterflies per cycle (``NUM_BFLY``) was set from the first synthesis of the full
design. Both candidates that meet the throughput target were synthesized from the same RTL and
constraints with the project's synthesis script, at the slow corner with scan flops left to the
layout. The only difference was the parameter, given to the RTL reader.

.. list-table::
   :header-rows: 1

   * - ``NUM_BFLY``
     - Synthesized cells
     - Registers
     - Area with SRAMs (um2)
     - Placed cells
   * - 4
     - 25,111
     - 5,954
     - 770,447
     - 30,096 (run 003)
   * - 8
     - 34,575
     - 6,181
     - 871,235
     - about 41,400 (estimate)

The placed count at B = 8 is an estimate: it applies the ratio of placed to synthesized cells
seen at B = 4 (1.20, from scan, the scan-enable tree and repair buffers). B = 4 comes nearest the
planned 32,000 placed cells, and it meets the 8-cycle step at 135 MHz, so ``NUM_BFLY`` stays 4.
B = 2 was not synthesized, because it takes 16 cycles a step and misses the throughput target.

The path-metric file dominates the difference: at B = 8 it has sixteen banks and 16:1 crossbars,
and synthesis reported its ACS loop (``u_pmf.entry_sel`` to a bank register) as the latest path
with 0.04 ns to spare by its own layout estimate, against 0.08 ns at B = 4.

Not checked: B = 8 was not placed, so its placed count and timing rest on the estimate above.
