Run 022: release 2.0 base layout at the kit's cell Liberty
==========================================================

What was run
------------

In the working checkout, from commit dc5191d on (the ring change in ``rtl/``), the whole flow from
synthesis to the finished layout with the kit's cell Liberty, revision 0.1.4, named once in the
Makefile (``STDCELL_LIB_DIR``). Each variant below is a full ``make finish`` with ``make
report-paths``, timed by the flow. Variants a to d were timed with the hand-off SPEF of the layout
tool's own extractor, variant e onwards with OpenROAD's extractor, as the sign-off extracts (R7-1).
Each layout took under two minutes on eight threads; the path report took three.

Cause of the worst group
------------------------

Variant a, the release flow unchanged at 0.1.4, gave the worst setup path from
``u_pmf.entry_sel[17]`` to ``g_bank[5].g_entry[5].stored[8]``, +0.140 ns. Its clock paths::

    launch   clk -> clkbuf_0_clk 0.193 -> clkbuf_1_0_0_clk 0.466 -> clkbuf_2_1__f_clk 0.640
             -> clkbuf_leaf_5_clk 0.805 -> u_pmf.u_count_gate GCLK 1.029
             -> clkbuf_0__00371_ 1.230 -> clkbuf_2_0__f__00371_ 1.440 -> clkbuf_leaf_1__00371_ 1.623
    capture  clk -> ... -> clkbuf_leaf_14_clk 0.930 -> g_bank[5].g_entry[5].u_entry_gate GCLK 1.068
             -> clkbuf_0__00418_ 1.220 -> clkbuf_leaf_1__00418_ 1.353

Both gates are reached at about the same time. Behind them, the select registers' gate, with about
80 registers, gets three buffer levels and each entry gate, with 16, two. The selects launch 0.27 ns
after the metrics are captured, 0.12 ns of it nominal and the rest the 5% derate on the tree below
the shared buffer.

Variants
--------

.. list-table:: Flow figures at the slow corner (func) and hold at the fast corner
   :header-rows: 1

   * - Variant
     - Change
     - Setup
     - Hold
     - ``acs_loop``
     - Kept
   * - a
     - release flow at 0.1.4, no spares
     - +0.140 ns
     - +0.08 ns
     - +0.464 ns
     - base
   * - b
     - select registers' gate one level higher (mean arrival 1.601 to 1.416 ns, metrics 1.565 ns)
     - +0.226 ns
     - +0.06 ns
     - +0.501 ns
     - yes
   * - c
     - spare groups, four plans while the rule took shape
     - +0.08 to +0.33 ns
     - +0.01 to +0.06 ns
     - not read
     - last plan
   * - d
     - every gated branch more than 0.08 ns late hung a level higher (61 gates)
     - +0.29 ns
     - +0.03 ns
     - not read
     - no: skew 0.300 to 0.448 ns
   * - e
     - variant c's last plan, hand-off SPEF from OpenROAD's extractor
     - +0.361 ns
     - +0.054 ns
     - +0.520 ns
     - release 2.0

Variant c's spread of 0.25 ns comes from the placement alone: each spare plan moves the legaliser's
work, and the selects' paths are 46 cells deep. The plans, in order: groups laid loosely were moved
up to 58 um by the legaliser and one fell into a macro halo (the spare check failed 21 cells); groups
fixed on their rows left the port buffers, which the placement stage adds later, 380 um from a group;
counting the ports and adding groups for reach gave 59 groups (885 spare gates, 2.6%); a 230 um grid
gave the 42 groups that were kept (design review, R7-6).

Variant d raised the late branches at the placement estimate as intended, but the wires from the
upper tree nets to the raised gates slowed every branch under those nets once routed: the skew rose
to 0.448 ns and failed the clock check, so it was dropped (R7-3).

Spare layout
------------

42 groups of 15 spare gates and 6 tie cells: 30 on the 230 um grid, 3 in the sequencer, 2 in the
host port, 1 in each stream port, 2 in the decision ring and traceback control, and 3 added for
reach (the west scan pins, the north-west corner and the channel's west end). 630 spare gates
(1.9% of the placed cells) and 252 tie cells, 14,174 um2. The farthest functional cell,
``u_ymem0.u_sram_6638`` in the channel, is 242 um from a group (bound 250 um). The sites are in the
integration notes (Spare cells).

Floorplan
---------

The floorplan, macro places and grid were kept as designed: no variant overflowed at global route,
the SRAM read paths were not among the worst paths of any group, and the IR drop stayed under
0.1 % (run 023), so no report called for a change.

Checks seen to fail
-------------------

- ``make check-spares-faults``: on a copy with ``spare_00_nand2_2_0`` removed the check reports it
  missing, and on one with its output joined to ``_00001_`` it reports the connection.
- ``make check-acs-loop`` with the clock period cut to 6.5 ns: misses by 0.387 ns.
- ``make liberty-delta`` on a copy with every load index point moved: two tables share under two
  points.
- ``make check-clocks`` on variant d: skew 0.448 ns over 0.3 ns.

Not checked
-----------

The skew at the slow corner sits on its 0.30 ns target; no variant below it was found. Hold of
variants a to d at the fast corner is the flow's figure only. Power was not measured for the
variants.
