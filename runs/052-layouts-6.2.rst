Run 052: layouts of the mended RTL
==================================

The mended RTL (run 051) was laid out from synthesis with release 6.1's floorplan, clock plan and
flow, on eight threads. Synthesis gave 25,518 cells and 6,240 registers (release 6.1: 25,619 cells),
the seven registers more being STATUS's address register less the GEN write flag. The first layout,
layout 1 (final.def 60851785), met every sign-off figure on a partial sign-off (placement,
electrical, slack, power and goals): setup +0.353 ns, hold +0.062 ns, 13.172 mW, 664,030 um2 of
cells. Its buffer count is over the project's bound.

Placement
---------

The placer, which the specification leaves to set where the units go (Floorplan), put the metric
file's registers in the north-west (x 10 to 578 um, y 627 to 1,142 um) with both datapaths in the
east, where release 6.1 had the metric file in the north-east (x 820 to 1,399 um) with the
sequencer in the west. Layout 1's arrangement is the one of run 012 that the specification
describes. The compare-select loop closes at +0.476 ns against release 6.1's +0.378 ns, and the
new pick path from a GEN write's data into ``u_pmf.bf_bm_l`` at +0.830 ns.

The clock tree came out later: the builder's ``clk`` latency 1.317 to 1.627 ns against 1.238 to
1.493 ns, the routed insertion 1.443 to 1.700 ns and skew 0.257 ns (release 6.1: 1.343 to 1.555 ns,
0.212 ns), the metric group 0.073 ns after its aim. The ``hclk`` tree branches at its port net, with
three buffers on the pin, so the pin's capacitance rose from 19 to 85 fF (integration notes).

Buffers and inverters
---------------------

``make buffer-causes`` on the partial sign-off counts 6,803 against the bound of 6,697. The classes
against release 6.1's layout rebuilt on this machine (final.def e07a70dd, 6,676):

.. list-table::
   :header-rows: 1

   * - class
     - release 6.1
     - layout 1
     - change
   * - setup repair
     - 564
     - 617
     - +53
   * - synthesized logic
     - 1,730
     - 1,618
     - -112
   * - fanout limit
     - 1,808
     - 1,767
     - -41
   * - slew and capacitance
     - 939
     - 1,068
     - +129
   * - hold repair
     - 169
     - 257
     - +88
   * - reset, scan enable, ports
     - 1,466
     - 1,476
     - +10
   * - total
     - 6,676
     - 6,803
     - +127

By driving unit, the metric file's slew class rose by 114 and its fanout class fell by 73, all on
synthesized nets. Of the hold buffers, 48 are new at the stream input's FIFO registers, which at
the fast corner arrive 0.165 ns after the clock's mean against 0.10 ns in release 6.1, while the
input budgets count from the mean. The tree stage's setup repair put in 808 buffers and took out
1,038 (release 6.1: 572 and 888).

Attempts
--------

Each ran from the stage that it changed to the routed layout; the count is the buffer check's,
taken on the flow's own routed netlist.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change and reason
     - Buffers and inverters
     - Flow setup and hold after the ECO stage
   * - 1
     - none
     - 6,803
     - +0.352, +0.056 ns
   * - 2
     - tree stage's setup repair to 0.0 ns in place of 0.1 ns, since its estimate reads slow and
       it put in 236 buffers more than release 6.1's
     - 6,802
     - +0.376, +0.061 ns
   * - 3
     - the metric file's registers guided to release 6.1's place (800 to 1,420 by 760 to 1,247 um)
     - 7,768 (setup repair 1,281)
     - +0.284, +0.003 ns
   * - 4
     - gates of registers that an input port reaches held within 0.02 ns after the mean, as the
       loop buffer's entries are, for the input budgets
     - 6,853 (24 gates late, none could be hung a level up)
     - +0.361, +0.056 ns

Layout 2 moved the repair to the global route's stage, which made up the difference. Layout 3 kept
the metric file in place, but the units around it did not follow, and setup repair more than
doubled. Layout 4 found no gate that a level up brought earlier. No attempt met the bound, so none
was kept. Layout 1, with the flow unchanged, is release 6.2's layout, and the count stands in
``signoff/pending`` with its cause and the three attempts.

No global route of the four had overflow. The track budget of layout 1 keeps every region above the
band under 85 % at the 95th percentile (metric file at most 68.8 % on Metal5). The east strip of
the Y banks stays full on Metal2 (100 %) and Metal4 (93.8 %), as in release 6.1.
