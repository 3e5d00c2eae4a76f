Run 019: the release 1.1 layout timed with the kit's cell Liberty
====================================================================

What was run
------------

``make measure-kit``: the sign-off's ``timing`` group (``signoff run signoff/meizhou_dsp_kit.toml
--only timing``) on the release 1.1 layout (final.def prefix f3af3200, rebuilt unchanged by ``make
eco`` in this run), with the three corners of the kit's own standard-cell Liberty, revision 0.1.4
(``signoff/meizhou_dsp.kit_corners.toml``). The SRAM Liberty is the kit's, as in every earlier
sign-off. The sign-off extracted the layout afresh (maximum RC at the slow corner, minimum at the
fast one). Verdict SIGNOFF PARTIAL, as for any ``--only`` run; all 8 timing checks passed. Its
parasitics are the input of the timing ECO (run 020).

The same layout's sign-off at the flow platform's revision 0.1.3 is run 016's (and 017's).

Figures, worst slack in ns
--------------------------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, 0.1.3 (run 016)
     - setup, 0.1.4 (run 019)
     - hold, 0.1.3 (run 016)
     - hold, 0.1.4 (run 019)
   * - func, slow 1.08 V 125 C
     - +0.449
     - +0.150
     - +0.300
     - +0.270
   * - func, typical 1.20 V 25 C
     - +2.174
     - +2.152
     - +0.162
     - +0.139
   * - func, fast 1.32 V -40 C
     - +2.825
     - +2.805
     - +0.081
     - +0.062
   * - shift, slow
     - +26.529
     - +26.479
     - +0.300
     - +0.270
   * - shift, typical
     - +27.852
     - +27.815
     - +0.162
     - +0.139
   * - shift, fast
     - +28.603
     - +28.571
     - +0.081
     - +0.062

Clock insertion at the slow corner is 1.506 ns at both revisions, and skew 0.183 ns.

Worst paths at revision 0.1.4
-----------------------------

``checks/signoff_paths.py`` on this run's reports gives the worst setup and hold path of every path
group, both modes and all three corners; the whole excerpt stands beside this record
(019-worst-paths-before.txt). Functional mode, slow corner::

    acs_loop: slack +0.473 ns, u_pmf.g_bank[5].g_entry[6].stored[1] -> u_pmf.g_bank[4].g_entry[0].stored[15]
      launch clock at 1.572, capture clock at 1.387; data arrives 7.820 ns through 42 cells
    clk: slack +0.150 ns, u_pmf.entry_sel[15] -> u_pmf.g_bank[4].g_entry[0].stored[15]
      launch clock at 1.627, capture clock at 1.387; data arrives 8.143 ns through 47 cells
      largest cells: 0.427 sg13g2_sdfrbpq_2 (clock to Q), 0.306 sg13g2_and4_1, 0.254 sg13g2_nand4_1
    hclk: slack +7.413 ns, host_req -> u_hif.u_host.req_h

Hold at the fast corner: +0.062 ns on ``host_wdata[12]`` into the host port's input register, and
+0.065 ns on ``scan_in[5]``; both are port paths whose budgets the limits set.

A timer session on the same inputs (the sign-off's exported layout, its SPEF and Liberty, the
committed constraints) reproduced +0.150 ns and read the paths under +0.35 ns: 753 endpoints, of
which 749 are stored metrics of the path-metric file and every one of those starts at a register of
``u_pmf.entry_sel`` (bit 3 for 485, bit 15 for 233, bits 8 and 16 for the rest). 70 endpoints lie
under +0.20 ns and 358 under +0.25 ns. The other four start at ``u_dp0.x_operand[1]`` (+0.293 ns)
and ``u_agux.field_d[3]`` (+0.305 ns).

Finding: the hand-off SPEF reads less slack than the sign-off's extraction
---------------------------------------------------------------------------

The hand-off views are timed with the flow's own extraction (``make check-views``). On this layout:

.. list-table::
   :header-rows: 1

   * - cell Liberty
     - sign-off extraction
     - flow extraction (hand-off SPEF)
     - difference
   * - 0.1.3
     - +0.449 ns (run 016)
     - +0.350 ns
     - 99 ps
   * - 0.1.4
     - +0.150 ns
     - +0.045 ns
     - 105 ps

So the hand-off SPEF is the more pessimistic of the two here, by about 0.1 ns on the worst path.
The +0.496 ns of the flow that the run 013 record gives was the routed repair's own estimate inside
the release 1.0 ECO stage, not the finished layout's extraction, which gave +0.35 ns at 0.1.3 (the
finish stage's summary and ``make check-views`` agree). The figures above come from the finish
stage's SPEF, which the views carry.

What this decided
-----------------

- At revision 0.1.4 the sign-off's worst setup slack is +0.150 ns: the release's setup target of at
  least +0.100 ns is met before any change.
- A chip that times the block with the hand-off views at revision 0.1.4 sees +0.045 ns. The timing
  ECO's own goal was therefore set at +0.200 ns at sign-off, so that the hand-off views read about
  +0.1 ns (``signoff/meizhou_dsp_timing.toml``).
- Every near-critical path starts at one of four entry-select registers, which sit one clock buffer
  level deeper under their clock gate than the stored metrics that they feed (launch 1.627 ns,
  capture 1.387 ns at the slow corner). Run 020 chooses the fix.

Not checked in this run
-----------------------

Only the timing group ran: nothing of function, logic, layout or the decks was judged again on the
unchanged layout. Power was not measured at revision 0.1.4.
