Run 035: layouts of the shorter outline
=======================================

Release 4.0's sources were synthesized at 7.407 ns (579,614 um2 of cells with scan flops, 60.9 %
starting utilisation on the 1543.20 x 926.10 um core) and laid out on the shorter outline with the
floorplan of the specification (section Shorter outline at 135 MHz) after its review. Each layout
was judged at placement and global route before it went further.

Layout 1 stopped at the legaliser (DPL-0036). Its 116 unplaced cells were the host write guide's
registers and their fanout buffers at the hub's foot: the legaliser takes a partial blockage as a
full one, so the guide's region had no room. Its global placement had also kept the band far below
release 4.0's fill (channel 7.6 % against 28.3 %, hub foot 22.5 % against 35.2 %), because the
placer applies its 0.68 target inside each limit as well. Layout 2 took each limit as release 4.0's
fill over 0.68 (52, 61, 64 and 15 %) and took the limits out once global placement was done.

Layout 2 placed and routed clean. The clock tree builder drove ``clk`` and ``hclk`` from several
buffers on the port nets, so the step that moves the first branch to the centre had no buffer to
move and now passes over such a net. At global route it had no overflow, +0.37 ns of setup at the
router's estimate and +0.06 ns of hold; its track use (``make track-budget``, unscaled, picture
``runs/035-track-budget-first-groute.png``) stayed inside the budget of run 034 everywhere above
the band.

.. list-table:: First global route against the budget, 95th percentile of gcell use
   :header-rows: 1

   * - Region and layer
     - Budget (release 4.0 scaled, run 034)
     - Layout 2
   * - metric file, Metal3 and Metal5
     - 93 % and 101 %
     - 54 % and 67 %
   * - hub above the band, Metal3 and Metal5
     - 101 % and 105 %
     - 58 % and 67 %
   * - hub foot, Metal2 and Metal4
     - 91 % and 93 %
     - 89 % and 93 %
   * - mouth, Metal3 and Metal5
     - 83 % and 92 %
     - 92 % and 92 %
   * - X gap, Metal2 and Metal4
     - 100 % and 91 %
     - 40 % and 57 %
   * - north pin field, Metal3 and Metal5
     - 58 % and 38 %
     - 46 % and 50 %

Routed, layout 2 read +0.209 ns of setup (sign-off ``slack``: +0.210 ns, hold +0.061 ns), just
above the +0.200 ns goal. Its worst paths are the compare-select loop and the selects into the
metrics, with 6.37 ns of data through 36 cells, most of them the smallest drive, where release 4.0
had 5.52 ns: synthesis maps the loop for the clock it is given, and at 7.407 ns it met with 0.02 ns
to spare. The routed layout read setup 0.16 ns below the global route's estimate, so layout 3
repairs setup at global route to 0.45 ns in place of 0.25 ns.

.. list-table:: Layouts 2 and 3, routed, slow corner unless named
   :header-rows: 1

   * - Figure
     - Layout 2
     - Layout 3
   * - setup, flow's extraction
     - +0.209 ns
     - +0.371 ns
   * - hold, fast
     - +0.059 ns
     - +0.055 ns
   * - ``acs_loop``
     - +0.334 ns
     - see run 036
   * - ``clk`` skew, insertion
     - 0.183 ns, 1.525 ns
     - 0.184 ns, 1.533 ns
   * - metric registers' skew
     - 0.054 ns
     - 0.050 ns
   * - delay cells on early branches
     - 11 (11 of 14 branches)
     - 11
   * - functional cells, area
     - 31,103, 635,325 um2
     - 31,230, 636,511 um2
   * - spare cells
     - 819 (2.57 %)
     - 819 (2.56 %)
   * - utilisation after routing
     - 65.7 %
     - 65.7 %

Both trees met the skew target (0.27 ns) and the insertion target (1.852 ns) at the first attempt;
their earliest registers are the X address unit's pointer registers and their latest the program
memory's read registers, 0.18 ns apart. The band's fill at layout 3's global route was 13.5 % in
the channel, 32.7 % in the mouth, 32.5 % at the hub foot and 10.5 % in the Y channel, with 65.9 %
above the band. Layout 3 (final.def 1c37ec05), rebuilt in the release's own folder with the same
final.def, was signed off first; its buffer count was over the bound, and layout 4, with setup
repaired to 0.35 ns, became the release (run 036): setup +0.263 ns, hold +0.036 ns at the flow's
extraction, ``clk`` skew 0.176 ns, insertion 1.521 ns, final.def 7900bbb5.
