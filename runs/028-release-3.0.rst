Run 028: release 3.0, area and power recovery on a new base layout
==================================================================

What was run
------------

Sixteen layouts of the release 3.0 sources (the release 2.1 change folded into ``rtl/``) were made
from synthesis to the finished, routed database, each judged on the flow's own figures and, where
they looked useful, on the sign-off's ``slack``, ``power`` and ``electrical`` checks and the cause
table (``make buffer-causes``). Layouts 7, 8, 11 and 12 were made in a copy of the tree on seven
threads and are comparable only roughly; the others ran on eight. The last one is the release, which
``make`` rebuilt unchanged in ``build/pnr`` (final.def ad22dc9d) and which was then signed off with
``--record``. The goals of ``signoff/meizhou_dsp.toml`` were committed before the first of them
(run 027).

Fixes, each from the cause table
--------------------------------

- Core reset, scan enable and the tie of the registers without reset get trees of full groups of
  eight, built after placement and kept from repair (``flow/scan.tcl``). Placement's own buffers
  on these nets are taken out first. Kept from placement instead, the unbuffered reset read
  -7.2 ns of recovery slack there, which pulled the timing-driven placement off the real paths
  (placement WNS -0.76 ns against +0.23 ns), so the nets are left to it and rebuilt after.
- Tie cells of eight SRAM pins, kept from repair, crowded the X gap by 3 tracks at global route
  (layout 5 first try); the SRAM ties are left to repair, which gives each pin its own.
- Setup repair after the tree aimed at 0.3 ns on the placement's estimate, which read +0.53 ns at
  sign-off (layout 4). It now aims at 0.1 ns, power recovery follows the global-route repair, and
  the routed repair stage counts setup under the +0.200 ns goal as a miss (layout 6 read +0.194 ns
  without that).
- Synthesis at high effort (tool notes) left the setup repair about a quarter of the gates to
  rebuild (619 against 2,302, layouts 7 and 6).
- The stage gates of both datapaths and the path-metric file close once the sequencer has stopped
  (RTL, ``a41ff1d``).
- Spare flops are clocked through a spare clock gate held closed, one flop a group.
- Scan chains take each clock gate's flops together; hold cells fell from 399 to 165 (layouts 5 and
  7).

.. list-table:: Layouts
   :header-rows: 1

   * - Layout
     - Change
     - Cell area (um2)
     - Buffers and inverters
     - Setup (ns)
     - Power (mW)
   * - 1
     - trees, ties, spare clock gates; trees left to repair
     - 671,408
     - 9,104
     -
     - 15.943
   * - 3
     - placement buffers of the trees taken out, trees rebuilt
     - 659,943
     - 8,351
     -
     - 15.835
   * - 4
     - synthesis at high effort, SRAM ties split
     - 663,628
     - 8,227
     - +0.533
     - 15.909
   * - 5
     - stage gates in the RTL, tree repair at 0.1 ns, SRAM ties to repair
     - 646,957
     - 7,522
     - +0.251
     - 14.549
   * - 6
     - synthesis at medium effort, chains by clock gate
     - 654,670
     - 7,824
     - +0.194
     - 15.322
   * - 7
     - synthesis at high effort, chains by clock gate
     - 644,243
     - 7,282
     -
     -
   * - 8
     - global placement without timing
     - 676,120
     - 8,258
     -
     -
   * - 9
     - placement's buffers taken out before repair
     - 650,357
     - 7,612
     -
     -
   * - 11
     - synthesis for area
     - 658,645
     - 7,616
     -
     -
   * - 12
     - the layout tool's evening of the tree, one spare flop a group
     - 648,545
     - 7,682
     -
     -
   * - 16 (release)
     - select gate delay, gated branches moved, routed repair to the goal
     - 645,505
     - 7,237
     - +0.271
     - 14.489

Buffers and inverters are counted by the cause table where a sign-off power report was made
(layouts 3, 5 and 16) and by master and name otherwise. Layout 2 (power recovery alone), 10 and 13
to 15 were steps towards layout 16: 13 met the skew target at 0.264 ns with the select gate's delay
alone, 14 failed ``electrical`` on 64.33 fF at ``u_pmem.u_sram/A_DOUT[45]`` (limit 64 fF), which the
routed repair cannot mend on a macro's output, and 15 moved a spare group to reach the SRAM pins'
tie cells, 251 um from a group in layout 13.

Result
------

.. list-table:: Release 3.0 against release 2.1 (sign-off, run 026 and this run)
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 3.0
     - Goal
   * - power on the workload
     - 16.555 mW
     - 14.489 mW
     - at most 15.70 mW, met
   * - cell area
     - 658,856 um2
     - 645,505 um2
     - at most 632,500 um2, missed (pending)
   * - setup, func, slow
     - +0.361 ns
     - +0.271 ns
     - at least +0.200 ns, met
   * - hold, fast
     - +0.054 ns
     - +0.094 ns
     - at least 0, met
   * - hand-off views, setup
     - +0.361 ns
     - +0.271 ns
     - at least +0.100 ns, met
   * - buffers and inverters outside the tree and spares
     - 8,929
     - 7,237
     - at most 6,697, missed (pending)
   * - ``clk`` skew, slow
     - 0.300 ns (own check)
     - 0.316 ns
     - at most 0.27 ns, missed (pending)
   * - ``acs_loop`` setup, slow
     - +0.520 ns
     - +0.505 ns
     - met
   * - spare cells
     - 882 (2.6%), 242 um
     - 966 (2.9%), 241 um
     - 1 to 3%, within 250 um
   * - utilisation with and without spares
     - 49.8% and 49.1%
     - 49.1% and 48.4%
     - reported

.. list-table:: Cause table after (release 3.0)
   :header-rows: 1

   * - Class
     - Release 2.1
     - Release 3.0
   * - reset and recovery
     - 336
     - 297
   * - scan enable and test mode
     - 1,047
     - 888
   * - port buffers
     - 233
     - 212
   * - hold repair
     - 214
     - 302
   * - setup repair
     - 1,923
     - 1,064
   * - fanout limit
     - 2,181
     - 1,662
   * - slew and capacitance
     - 1,072
     - 1,224
   * - synthesized inverters
     - 1,923
     - 1,588
   * - total
     - 8,929
     - 7,237

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - Group
     - Release 2.1
     - Release 3.0
   * - clock network
     - 5.108
     - 4.309
   * - registers
     - 7.046
     - 5.979
   * - combinational logic
     - 2.661
     - 2.460
   * - SRAMs
     - 1.740
     - 1.741
   * - leakage (inside the groups)
     - 0.009
     - 0.009
   * - total
     - 16.555
     - 14.489

The figures are the sign-off's. The cause table puts the 46 spare clock gates (0.092 mW) in the
clock network, the sign-off in the logic, since their outputs carry no clock. The path-metric file
is still the largest unit in every group (registers 2.23 mW, logic 1.84 mW, clock 0.97 mW).

The sign-off ended SIGNOFF OPEN, 30 checks passed and ``goals`` open on the cell area alone, which
stands in ``signoff/pending``. DRC, LVS, antenna, IR drop, electrical, slack at every mode and corner,
crossings, equivalence, gate-level simulation, coverage and mutants passed. The own checks:
utilisation, ``acs_loop``, pin order, spares and their fault copies, scan shift through all eight
chains, four-state reset, hand-off views, abstract pins, Liberty delta, the bench from a four-state
start, the routed netlist's equivalence with ``rtl/``, the reset order and the OVERRUN proof passed;
``make check-clocks`` failed on the skew (0.316 ns) and stands in ``signoff/pending``, and it stops
there, so its fast-corner report was not printed for this layout (layouts 7 and 13 read 0.142 and
0.098 ns at the fast corner).

.. code-block:: text

   SIGNOFF OPEN meizhou_dsp (not signed off): 30 passed; open: goals; not applicable: levels, faults, record
   fail cell_area_um2: 6.4551e+05 (at most 6.325e+05)
   figures: power_mw=14.489 setup_slack_ns=0.27129 hold_slack_ns=0.09369 cell_area_um2=6.4551e+05

.. list-table:: Worst path of each group, func mode (sign-off; release 2.1 from run 025)
   :header-rows: 1

   * - Group, check
     - Release 2.1
     - Release 3.0
     - Release 3.0 path
   * - ``acs_loop``, setup at slow
     - +0.520 ns
     - +0.505 ns
     - ``u_pmf.g_bank[7].g_entry[1].stored[0]`` to ``g_bank[7].g_entry[4].stored[5]``
   * - ``clk``, setup at slow
     - +0.361 ns
     - +0.271 ns
     - ``u_pmf.entry_sel[12]`` to ``g_bank[5].g_entry[7].stored[1]``
   * - ``asynchronous``, recovery at slow
     - +1.524 ns
     - +4.200 ns
     - ``u_crg.core_in_reset`` to ``u_dp1.product[17]``, through the reset tree
   * - ``hclk``, setup at slow
     - +7.240 ns
     - +7.821 ns
     - ``u_crg.u_core_in_hclk.sync_q2`` to ``host_ack``
   * - path delay, setup at slow
     - +1.100 ns
     - +1.294 ns
     - ``rst_n`` to ``s_axis_tready``
   * - ``acs_loop``, hold at fast
     - +0.094 ns
     - +0.101 ns
     - ``g_bank[6].g_entry[1].stored[14]`` to ``g_bank[2].g_entry[5].stored[15]``
   * - ``clk``, hold at fast
     - +0.054 ns
     - +0.094 ns
     - ``scan_in[5]`` to ``g_bank[5].g_entry[2].stored[5]``
   * - ``hclk``, hold at fast
     - +0.065 ns
     - +0.115 ns
     - ``scan_in[7]`` to ``u_hif.u_host.addr_h[0]``
   * - ``asynchronous``, removal at fast
     - +0.284 ns
     - +0.292 ns
     - ``u_crg.u_host_sync.sync_q2`` to ``u_hif.u_host.ack_q``

Every group, mode and corner is in ``runs/028-worst-paths.txt`` (``make signoff-paths``). The worst
``clk`` path is still the select registers' fan-out into the metrics (design review, R6-3).

What stays open
---------------

The cell area, the skew and the buffer count missed their goals after three different attempts each,
and stand in ``signoff/pending`` with their figures. The area is held by timing: the release keeps
+0.27 ns of setup, the flops take 378,500 um2 of the 645,505, and layouts that took out placement's
buffers or its timing came out larger. The skew is set by the loop buffer's gated branches, which
the routed tree makes up to 0.19 ns later than the mean while the placement's estimate shows them
within 0.12 ns; the layout tool's own evening met 0.306 ns at the price of 0.37 ns more insertion
delay. Fanout and slew repair from timing-driven placement hold most of the remaining buffers.
