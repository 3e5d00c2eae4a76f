Run 052: layouts of the mended RTL
==================================

The mended RTL (run 051) was laid out from synthesis with release 6.1's floorplan, clock plan and
flow, on eight threads. Seven layouts were made, and the seventh is release 6.2's. Synthesis gave
25,518 cells and 6,240 registers (release 6.1: 25,619 cells), the seven registers more being
STATUS's address register less the GEN write flag. Layout 1 (final.def 60851785) met every figure
of a partial sign-off (placement, electrical, slack, power and goals): setup +0.353 ns, hold +0.062
ns, 13.172 mW, 664,030 um2 of cells. Its buffer count is over the project's bound, and a whole
sign-off later found its reset crossing failing.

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
three buffers on the pin, so the pin's capacitance rose from 19 to 85 fF; on layout 7 it is 39.8 fF
(integration notes).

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
doubled. Layout 4 found no gate that a level up brought earlier. None of the three was kept.

The reset crossing
------------------

A whole ``make signoff`` on layout 1 failed the sign-off's crossing check::

    FAIL  crossings    6 of 7 items passed, 107 s
        fail reset/rst_n: rst_n reaches u_hif.u_host.u_field_gate.u_cell.GATE, which is no flip-flop,
        rst_n reaches u_hif.u_host.u_rdata_gate.u_cell.GATE, which is no flip-flop, rst_n to
        u_hif.u_host.ack_q: stage 1 of 2 (u_hif.u_host.ack_q) must feed one flip-flop of its own clock
        and nothing else, and feeds host_ack, u_hif.u_host.ack_q and 5 more

Synthesis had built the reset unit's bypass ``core_rst_h = test_mode ? rst_n : core_in_hclk`` as
``(sync & rst_n) | (test_mode & rst_n) | (sync & !test_mode)``, an ``sg13g2_a21o_1`` and an
``sg13g2_o21ai_1``, where release 6.1 has an ``sg13g2_mux2_1``. With ``test_mode`` held low the
first term still reads ``rst_n``, so the pin reaches the host side's clock gates without the
synchronizer, and the views gained an arc from ``rst_n`` to ``host_ack``. The run was stopped
there. Layout 5 kept the five bypass nets whole in synthesis, and the same
form came out inside them: crossings failed as before. Each bypass is now a kit multiplexer behind
the wrapper ``crg_test_mux`` (layout 6), and crossings pass, 7 of 7.

Layout 6 missed one clock target: ``u_xmem1``'s clock led the registers' mean by 0.566 ns against
its plan of 0.62 ns (-0.05 to +0.25 ns). The tree stage had climbed its tap to an early net and
then put one lead buffer before the pin, which took it from early to 0.075 ns after its aim at the
placement estimate. The stage now takes out a lead buffer that takes the pin past its planned
point, since the plan allows 0.25 ns more lead but only 0.05 ns less. That is layout 7, release
6.2's layout.

.. list-table:: Layouts 5 to 7
   :header-rows: 1

   * - Layout
     - Change
     - Crossings
     - Buffers and inverters
     - Clock checks
   * - 5
     - bypass nets kept whole in synthesis
     - fail
     - 6,537
     - ``clk`` skew 0.394 ns, ``u_xmem1`` lead 0.554 ns
   * - 6
     - bypasses as ``crg_test_mux``
     - pass
     - 6,591
     - skew 0.247 ns, ``u_xmem1`` lead 0.566 ns
   * - 7
     - and no lead buffer past the plan
     - pass
     - 6,495
     - skew 0.256 ns, leads 0.317, 0.682, 0.680, 0.625, 0.653 ns, all within their plans

Layout 7 meets every own target, the buffer count among them, and its sign-off is run 053. No
global route of the seven had overflow.
