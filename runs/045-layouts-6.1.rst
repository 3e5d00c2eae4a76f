Run 045: layouts of release 6.1
================================

Release 6.1 keeps release 6.0's RTL, floorplan and clock plan. Two changes went into its layouts:
the clock-tree stage removes the tree cells that its SRAM taps leave without load, and the global
route's setup repair changes a few cells at a time. Each layout ran from synthesis to GDS on eight
threads in about 80 s; the stages before the clock tree reproduced release 6.0's exactly (its
``8_cts.def`` from the unchanged tree step, and the same buffer counts up to it).

Clock-tree cells without load
-----------------------------

Release 6.0's layout holds seven ``sg13g2_buf_4`` on ``clk`` that reach no clock pin
(``clkbuf_leaf_78_clk``, ``_79``, ``_99``, ``_125``, ``_130``, and ``clkbuf_5_1_0_clk`` and
``clkbuf_6_0__f_clk``, which drive only ``clkbuf_leaf_79_clk``). The tree builder gives each
SRAM clock pin a leaf buffer of its own, ``u_xmem0``'s under a chain of two more. The tree step then
puts a tap before each ``A_CLK`` and moves the tap's input up the tree to the planned lead, which
leaves the builder's leaf, and the chain above ``u_xmem0``'s, with no load. A rerun of the tree step
from release 6.0's placement, with a count of the seven's loads after each step, reproduced
release 6.0's ``8_cts.def`` and showed each with its load after the holding registers' step and
none after the SRAM clocks::

    PROBE holding:   clkbuf_leaf_78_clk in=clknet_leaf_62_clk loads=1 u_pmem.u_sram/A_CLK
    PROBE sram: 1353 tree cells, 7 dead: clkbuf_5_1_0_clk clkbuf_6_0__f_clk clkbuf_leaf_78_clk ...

The step's removal of unloaded buffers ran only inside the metric group's tree, before the taps.
It now finds the tree cells from the clock ports through the gates, and runs again after each tap
has climbed, until no cell without load is left::

    sram clock: u_xmem0.u_sram from 1.350 to 0.796 ns, mean 1.448 ns, 0 buffers, 3 unloaded tree cells removed

``make check-clocks`` fails on any tree cell that reaches no clock pin and names it. ``make
check-clocks-dead-fault`` runs the check on release 6.0's layout, rebuilt from its release commit,
and passes only where the check fails on exactly the seven.

Setup repair at global route
----------------------------

Run 043 found 334 of release 6.0's setup buffers put in by the global route's repair on metric
paths. That repair now changes a few cells at a time for the ends under its margin of 0.35 ns.

.. list-table:: Layouts (buffers and inverters outside the clock tree and spares; slack in ns)
   :header-rows: 1

   * - layout
     - change
     - ends under the margin at global route
     - buffers put in / taken out there
     - buffers and inverters
     - setup repair class
     - sign-off setup / hold
   * - release 6.0
     - none
     - 55
     - 525 / 362
     - 6,800
     - 846
     - +0.269 / +0.052
   * - 1
     - few cells at global route
     - 55, 9 left at +0.321
     - 0 / 0
     - 6,684
     - 564
     - +0.290 / +0.052
   * - 2
     - layout 1 and the tree cells without load removed
     - 0
     - 0 / 0
     - 6,676
     - 564
     - +0.295 / +0.059
   * - 3
     - tree cells without load removed alone (control)
     - 0
     - 342 / 191
     - 6,818
     - 846
     - not run

The sign-off figures are ``signoff run --only slack,electrical`` on each layout (both groups
passed). The buffer counts of layouts 1 to 3 come from ``checks/buffer_causes.py`` on each layout's
own routed netlist and DEF, with the power figures left out, since no sign-off power report existed
for them; the classes and the count are those of ``make buffer-causes``.

Layout 3 corrects run 043. With the tree cells removed, no end was under the margin at global
route, and the repair still buffered 342 and took out 191 cells on paths that met::

       0  |   0 |    0 |   0 | ... | 0.407 | 0.0 | 0 | u_aguy...pointer_q[9]
       1s |   0 | 1290 |   0 | ... | 0.409 | 0.0 | 0 | u_ymem0.hold0[29]/D
       2b | 191 | 2033 | 342 | ... | 0.409 | 0.0 | 0 | u_ymem0.hold0[0]/D

So the buffering pass runs whether or not ends miss the margin, and it is kept where the repair
finds that it gains. Release 5.0's pass was tried and taken back (its row ``2bx``). The two
``u_ymem0`` read ends that run 043 named as what set off the pass did not set it off. A second
attempt on ``u_ymem0``'s clock lead, planned in run 043 for those ends, was therefore not made.

Layout 2 is the release candidate (final.def e07a70dd). Its own checks on the routed layout:
``clk`` skew 0.212 ns, insertion 1.343 to 1.555 ns, metric registers 0.093 ns at the slow corner;
the SRAM leads 0.286, 0.684, 0.664, 0.610 and 0.484 ns (``u_pmem``, ``u_xmem0``, ``u_xmem1``,
``u_ymem0``, ``u_ymem1``) against plans of 0.25, 0.63, 0.62, 0.56 and 0.50 ns; 1,346 tree cells,
none without a clock pin; utilisation 56.2 %; every spare group clear of the macros' halos (closest
14.76 um). The global route had no overflow at any layout.

Not checked here: the full sign-off and the rest of the own checks, which run with the release
(run 046). Layout 3 was not routed through sign-off.
