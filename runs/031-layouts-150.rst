Run 031: layouts of release 4.0
===============================

Twenty-two layouts at 6.667 ns led from release 3.0's sources to the release 4.0 layout (final.def
89503301, layout 16). The flow reaches GDS in about three minutes on eight threads, so each change was laid
out whole and judged at placement, global route and on the routed layout with the layout's own
extraction (``eco:`` lines of the ECO stage) and ``make check-clocks``. No layout overflowed at
global route but layout 12, and layouts 15, 16 and 17 went to sign-off (run 032), and layout 14 ran
``slack``, ``power``, ``electrical`` and ``clocks`` alone.

.. list-table:: Layouts (slow corner; setup and hold from the routed layout's own extraction)
   :header-rows: 1

   * - Layout
     - Change
     - Setup (ns)
     - Hold (ns)
     - Metric skew (ns)
     - ``clk`` insertion / skew (ns)
   * - 1, 2
     - release 3.0's sources, then the reset tree on reset pins and the test-control port
       buffers at their pins (run 030)
     - +0.24, +0.22 at global route
     -
     -
     -
   * - 3
     - metric gates moved within 0.035 ns of the metrics' mean at the tree
     - +0.212
     - +0.049
     - not read (a bracketed buffer name broke the SPEF)
     -
   * - 4
     - one-hot selects and the fetch change (placement TNS -97.8 to -7.0 ns)
     - +0.354
     - +0.057
     - 0.118
     - 1.574 / 0.267
   * - 5
     - metric branches rebuilt alike
     - +0.393
     - +0.060
     - 0.096
     - 1.569 / 0.204
   * - 6
     - all RTL changes, the select registers aimed 0.04 ns ahead of the metrics
     - +0.372
     - +0.070
     - 0.114
     - 1.788 / 0.350
   * - 7
     - the metric and loop buffer gates on trees of their own
     - +0.354
     - +0.055
     - 0.013
     - 1.868 / 0.765
   * - 8, 9
     - nets named apart from their buffers; the loop buffer's own tree dropped
     - +0.355
     - +0.071
     - 0.081, 0.083
     - 1.782 / 0.314
   * - 10, 11
     - loop buffer branches rebuilt (a trunk and eight leaves, then with two middle buffers)
     - +0.349, +0.320
     - +0.052, +0.062
     - 0.065, 0.088
     - 1.795 / 0.349, 1.931 / 0.449
   * - 12
     - a sg13g2_buf_16 star at each loop buffer entry's centre
     - not routed (1 track of overflow)
     -
     -
     -
   * - 13, 14
     - loop buffer gates hung up where their latest register gains; late leaf buffers sized up
     - +0.343
     - +0.038
     - 0.091
     - 1.758 / 0.284
   * - 15
     - clock gates moved to the centre of their registers before the tree (signed off in run 032,
       final.def b2c917a6)
     - +0.386
     - +0.070
     - 0.068
     - 1.713 / 0.307
   * - 16 (release)
     - the ``scan_en`` and ``test_mode`` port buffers kept from repair and fixed at their pins, which
       the global route stage had moved 223 to 260 um in (final.def 89503301; spares 3.003 % of the
       placed cells against at most 3 %)
     - +0.374
     - +0.063
     - 0.079
     - 1.714 / 0.273
   * - 17
     - one sg13g2_inv_4 a spare group in place of two (spares 2.83 %; signed off, final.def
       425489e6, cell area 665,270 um2 against the 665,000 goal)
     - +0.347
     - +0.074
     - 0.071
     - 1.915 / 0.325
   * - 18
     - the tree's buffers above the gates made sg13g2_buf_16, those behind gates at least
       sg13g2_buf_8 (with every driving buffer at sg13g2_buf_16, 1 track of overflow in the hub)
     - +0.325
     - +0.072
     - 0.073
     - 1.789 / 0.378
   * - 19
     - RTL trial: each loop buffer word behind four clock gates, a quarter of the word each
     - +0.375
     - +0.069
     - 0.243
     - 1.649 / 0.311
   * - 20, 21
     - the same without the sizing of layout 18, then with early metric gates delayed towards the
       latest
     - +0.332, +0.351
     - +0.069, +0.053
     - 0.192, 0.163
     - 1.698 / 0.331, 1.720 / 0.345

The one-hot selects and the fetch change did most of the work: at placement the failing endpoints
fell from 805 to 102 (111 in the release, with ideal clocks), and global route went from +0.24 ns with 666,032 um2 of movable
instances to +0.33 ns with 638,172 um2 (layout 4). Layout 15 has 644,745 um2 at global route.

The metrics' skew is set by the tree, not the logic. Release 3.0's tree hung the 64 metric gates on
a dozen leaf nets whose arrivals differed by up to 0.08 ns, and gave each entry's 16 metrics two or
three unevenly loaded leaves. Rebuilding each entry's branch alike (a buffer beside the gate, a leaf
for each eight metrics) and giving the gates a tree of their own (a root at their centre and a
buffer for each eight gates) brought the spread to 0.013 to 0.09 ns. Layout 7 read 0.013 ns, but
its buffers and nets shared names, which both the netlist and the parasitics of the checks miss;
with the names apart the spread is 0.068 to 0.083 ns.

The loop buffer sets the latest registers. Each entry's 64 registers spread about 770 by 390 um
along the channel under the north SRAMs, and placement had put the entry gates up to 500 um from
their registers. Three attempts at their branches (a tree of their own, rebuilt branches with one
and two levels, a star from the centre) all spread the entries wider than the tree builder's own
branches. Moving every clock gate to the centre of its registers before the tree is built, hanging
late loop buffer gates higher and sizing up the late leaves took the latest register from 1.788 to
1.713 ns (layouts 13 to 15).

The tree builder sizes its levels anew with each placement. Layout 17 differs from layout 16 only in
the spare mix, which was cut to bring the spares under 3 % of the placed cells, and its buffers at
the top and behind the gates came one size smaller, which moved every register about 0.15 ns later:
1.915 ns of insertion against 1.714, and 4,700 um2 more cells, over the area goal. Sizing those
buffers up by rule (layout 18) took the mean back to 1.60 ns but spread the registers to 0.378 ns.
Gating each loop buffer word by quarters (layout 19, an RTL trial) met the insertion target at
1.649 ns, but that placement split some metric entries between the two halves of the metric file,
and the metrics spread to 0.16 to 0.24 ns, over their 0.10 ns bound, with and without the sizing
and with early metric gates delayed (layouts 20, 21). Lower repair margins at global route (0.15 ns
for 0.25) cut 4,200 um2 there but overflowed the channel's east mouth by 2 tracks, at the same two
gcells over the corner of ``u_xmem1`` as layout 18's first trial, and were not routed.

The release is layout 16: every sign-off goal met, metrics 0.079 ns, insertion 1.714 ns against the
quarter-period target of 1.667 ns and skew 0.273 ns against 0.27 ns, both pending, and the spares at
3.003 % of the placed cells, one cell over 3 %, pending. The trials after it are not in the flow.
