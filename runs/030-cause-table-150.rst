Run 030: timing cause table of release 3.0 at 150 MHz
=====================================================

Release 3.0's sources (commit 8e6b349) were synthesized and laid out with ``clk`` at 6.667 ns, with
the constraints, scan flops, clock gates, 5 % OCV and 0.22 ns of uncertainty of the 150 MHz grade
(commit 5754733, whose RTL equals release 3.0's). ``make timing-causes`` listed every setup endpoint
under +0.74 ns at the slow corner of the placement, each with its worst path, and grouped them by
class and by start register. The placement has ideal clocks, so the tree's OCV below the common
point, about 0.2 to 0.3 ns, comes on top of these slacks. The full table is in
``runs/030-causes-place.txt``.

.. list-table:: Setup endpoints at placement, 6.667 ns, slow corner
   :header-rows: 1

   * - Class
     - Endpoints under +0.74 ns
     - Failing
     - Worst (ns)
     - Data (ns)
     - Cells
     - Example
   * - core reset into port qualifiers
     - 2
     - 2
     - -0.562
     - 3.39
     - 11
     - ``u_crg.core_in_reset`` to ``m_axis_tlast``
   * - input and output port cones
     - 44
     - 4
     - -0.290
     - 3.36
     - 17
     - ``m_axis_tready`` to ``u_sout.words_sent[15]``
   * - selects into the metrics
     - 1,024
     - 770
     - -0.288
     - 5.78
     - 37
     - ``u_pmf.entry_sel[2]`` to ``u_pmf.g_bank[0].g_entry[6].stored[9]``
   * - program SRAM address and fetch
     - 85
     - 11
     - -0.113
     - 5.88
     - 40
     - ``u_pmem.hold1[60]`` to ``u_pmem.host_sampled``
   * - SRAM reads into the wrapper registers
     - 564
     - 17
     - -0.056
     - 0.60
     - 4
     - ``u_pmem.u_sram/A_DOUT[2]`` to ``u_pmem.hold1[2]``
   * - metric file counters
     - 30
     - 1
     - -0.050
     - 5.41
     - 24
     - ``u_pmf.cycle_q[0]`` to ``u_pmf.entry_sel[18]``
   * - accumulate loop
     - 4
     - 0
     - +0.031
     - 5.41
     - 22
     - ``u_dp0.acc0[39]`` to ``u_dp0.a0_zero``
   * - ACS loop
     - 1,020
     - 0
     - +0.141
     - 5.33
     - 37
     - ``u_pmf.g_bank[6].g_entry[7].stored[0]`` to ``u_pmf.g_bank[0].g_entry[4].stored[12]``
   * - address units
     - 66
     - 0
     - +0.261
     - 5.27
     - 28
     - ``u_agux.field_d[2]`` to ``u_agux.g_pointer[3].pointer_q[8]``
   * - multiply in E1
     - 26
     - 0
     - +0.321
     - 5.28
     - 27
     - ``u_dp0.x_operand[6]`` to ``u_dp0.product[27]``
   * - other (branch metric unit)
     - 44
     - 0
     - +0.213
     - 5.42
     - 25
     - ``u_bmu.shift[3]`` to ``u_bmu.next_bm[22]``
   * - crossings
     - 0
     - 0
     -
     -
     -
     -

Of 2,909 endpoints under +0.74 ns, 805 fail at placement, with TNS -111.8 ns. The ACS loop's own
endpoints keep +0.141 ns at placement, but its paths from the entry selects fail on 770 metrics. The
start register of those paths is one bank's 3-bit entry select, which reaches the entry read
AND-OR through a rebuffer and an and3/and4 decode and drives every entry's write-enable compare.
The port cones are ``words_sent`` (the pop is the carry-in of its 16-bit increment), the output
FIFO's read mux into ``m_axis_tdata`` (-0.044 ns, 2.80 ns through 10 cells) and the FIFO flags
behind ``m_axis_tready`` and ``s_axis_tvalid`` (2.4 to 2.6 ns of data, over the specification's
2.5 ns of logic once the input buffer is counted). The core reset reached ``m_axis_tvalid`` and
``m_axis_tlast`` through five levels of the reset tree that the layout builds for the reset pins.
The fetch paths run 40 cells from the program word in ``u_pmem.hold1`` through the next-address
decision to the host grant and the SRAM enable.

The same layout went on through the tree and global routing, where repair closed it: +0.24 ns at
the slow corner with no overflow, but with 666,032 um2 of movable instances in the global route log,
against 630,874 um2 for release 3.0 at 7.407 ns. Timing at 150 MHz is bought there with area that
the cell area goal (665,000 um2 at sign-off) does not leave.

Changes that follow, each answering a class above (specification, 150 MHz grade):

- selects into the metrics and metric file counters: entry, read and write selects registered
  one-hot;
- port cones: ``words_sent`` behind a clock gate on the pop, FIFO flags and head word from
  registers;
- accumulate loop: the zero flag without the carry chain;
- program SRAM address and fetch: next-address terms registered a cycle ahead;
- core reset into port qualifiers: the reset tree takes only reset pins (layout flow);
- SRAM reads into the wrapper registers: ``u_pmem``'s clock lead after the tree covers them, as in
  release 3.0 (they were above +0.3 ns at global route).

The multiply and the address units stay as they are: at +0.32 and +0.26 ns with 5.3 ns of data
they are inside the 5.8 ns register-to-register budget, and neither appeared among the endpoints
under +0.3 ns at global route.

A second layout of the same sources with the flow's first two changes (reset tree on reset pins
only, ``scan_en`` and ``test_mode`` port buffers at their pins) removed the reset class at
placement (worst -0.289 ns, TNS -97.75 ns) and reached +0.22 ns at global route with 674,311 um2 of
movable instances. No detailed route or sign-off was run on either layout.
