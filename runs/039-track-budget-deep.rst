Run 039: track budget of the deeper data memories
==================================================

Release 6.0 puts 512-word X and Y banks (RM_IHPSG13_1P_512x32_c2_bm_bist, 416.64 x 191.34 um) into
release 1.0's die of 1563.36 x 1258.74 um, with ``u_pmem`` unchanged at 118.78 um. The upper row
stands at y = 271.34 um in the core, 80 um above ``u_ymem0``, so the band grows from 317.58 to
462.68 um, the channel above ``u_pmem`` from 80 to 152.56 um, and the logic above the band and its
keep-out shrinks from 908.5 to 763.38 um. Before the first layout, release 4.0's global route
(final.def 89503301) was measured by region and layer with the script of ``make track-budget`` and
scaled to the new band. The script now takes the channel from the top of ``u_pmem``, which is no
longer that of ``u_ymem0``, and measures the Y channel as a region of its own.

Nets across the band
--------------------

On release 4.0's global route, 286 signal nets join a pin below the upper row to the logic above the
band, and each is about 145 um longer in the derivative. 218 more join cells in the hub foot or the
X gap to the logic, and 68 join the channel to the hub, each about 73 um longer. That is about 62 mm
of wire, 1.9 % of release 4.0's 3,203 mm. Every passage of the band (channel, mouth, X gap, hub
foot) grows in height by as much as the nets that cross it grow in length, and keeps its width, so
a crossing net still takes one track of each gcell that it passes. The band's use per gcell is
therefore release 4.0's, as long as the band holds release 4.0's cells. The east-west nets of the
channel and the mouth may spread over 1.9 times the height, which would halve their use; the budget
counts none of that. Above the band the east-west wiring keeps its length in less height, so the
horizontal layers there are scaled by 908.5 / 763.38 = 1.190, as run 034 did for the shorter
outline.

.. list-table:: Budget: release 4.0 at global route, scaled, 95th percentile of gcell use (peak in brackets)
   :header-rows: 1

   * - Region
     - Scale
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - metric file
     - 1.190 on Metal3 and Metal5
     - 40 (80)
     - 73 (119)
     - 64 (100)
     - 79 (119)
   * - hub above the band
     - 1.190 on Metal3 and Metal5
     - 67 (90)
     - 79 (101)
     - 77 (100)
     - 82 (109)
   * - hub foot
     - 1
     - 91 (100)
     - 50 (75)
     - 93 (100)
     - 46 (85)
   * - mouth
     - 1
     - 44 (69)
     - 83 (100)
     - 29 (44)
     - 92 (92)
   * - X gap
     - 1
     - 100 (100)
     - 26 (36)
     - 91 (93)
     - 35 (65)
   * - channel
     - 1
     - 39 (100)
     - 75 (100)
     - 27 (91)
     - 77 (92)
   * - Y channel
     - 1
     - 23 (54)
     - 23 (50)
     - 9 (100)
     - 25 (38)
   * - north pin field
     - 1.190 on Metal3 and Metal5
     - 23 (44)
     - 46 (79)
     - 21 (73)
     - 30 (64)

Band fill
---------

The passages over 85 % (the X gap's and the hub foot's vertical layers, the mouth's Metal3 and
Metal5) were so in release 4.0 already and routed clean. They stay there only if the band holds no
more cells than it did, but the channel, the mouth and the hub foot have 1.4 to 2.4 times their
rows, and the shorter outline's limits would let the placer put 1.4 to 2.2 times release 4.0's cells
in them. Each limit
is therefore release 4.0's cell area at global route over the derivative's rows in the region and
the 0.68 target, rounded up. Rows are counted here, so the fills differ a little from run 034's.

.. list-table:: Band fill limits
   :header-rows: 1

   * - Region
     - Release 4.0 rows, cells (um2)
     - Derivative rows (um2)
     - Fill for the same cells
     - Limit (release 5.0's)
   * - channel
     - 41,515, 16,290
     - 100,821
     - 16.2 %
     - 24 % (52 %)
   * - mouth
     - 63,812, 25,942
     - 88,237
     - 29.4 %
     - 44 % (61 %)
   * - hub foot
     - 29,980, 13,675
     - 46,872
     - 29.2 %
     - 43 % (64 %)
   * - Y channel
     - 22,049, 1,989
     - 23,623
     - 8.4 %
     - 13 % (15 %)

Above the band the budget stays below 85 % at the 95th percentile (73 to 82 % on the horizontal
layers), and only single gcells of the metric file and the hub pass it. Placement therefore stays
routability-driven at a density of 0.68, which inflates the cells of those gcells, and the logic at
about 50 % has room for that. The starting utilisation by the specification's definition is
(579,614 + 412,060) / 1,907,488 = 52.0 %.

Trial placement
---------------

No RTL of the derivative exists yet. The synthesized netlist of release 5.0's sources at 7.407 ns,
with the four X and Y macros renamed to the 512 x 32 cell and ``A_ADDR[8]`` left open, was placed on
this floorplan and routed globally on the placed database, without a clock tree. Release 4.0's
placed layout was routed the same way for comparison, since an unbuffered clock and unrepaired
nets read higher than a global route after the tree (its metric file read 87.5 % on Metal5 there,
against 66.7 % at its own global route).

.. list-table:: Global route of the placed layouts, 95th percentile of gcell use, unscaled
   :header-rows: 1

   * - Region and layer
     - Release 4.0, placed
     - Trial, density 0.68
     - Trial, density 0.60
   * - metric file, Metal3 and Metal5
     - 46 % and 88 %
     - 39 % and 88 %
     - 39 % and 92 %
   * - hub above the band, Metal3 and Metal5
     - 67 % and 75 %
     - 62 % and 75 %
     - 62 % and 70 %
   * - hub foot, Metal2 and Metal4
     - 80 % and 86 %
     - 89 % and 89 %
     - 89 % and 92 %
   * - mouth, Metal3 and Metal5
     - 85 % and 85 %
     - 50 % and 54 %
     - 62 % and 58 %
   * - X gap, Metal2 and Metal4
     - 85 % and 89 %
     - 15 % and 29 %
     - 31 % and 36 %
   * - channel, Metal3 and Metal5
     - 75 % and 75 %
     - 33 % and 44 %
     - 39 % and 50 %
   * - Y channel, Metal3 and Metal5
     - 15 % and 38 %
     - 50 % and 48 %
     - 39 % and 44 %
   * - overflow
     - none
     - none
     - none

The trial's metric file reads as release 4.0's did at the same stage, well under the scaled budget,
and a density of 0.60 made its Metal5 worse, so 0.68 stays. The band held 30,600 um2 of cells after
placement against release 4.0's 54,000, most of it in the hub foot and the Y channel, so the X gap
and the mouth carry far less than before. The hub foot's vertical layers are the band's fullest,
as in release 4.0. At placement the trial had -0.30 ns of setup at the slow corner, and -0.02 ns on
its global route with ideal clocks, on ``u_ymem0``'s read into its holding registers, which the SRAM
clock leads are planned for. Its 42 spare groups (882 cells, seven of them in the band) were 2.87 %
of the placed cells, with every functional cell within 202 um of a group.

The floorplan and pin checks held the trial's placed layout. They failed, as they must, on copies
with ``scan_in[1]`` put below ``scan_out[0]``, with ``scan_en`` one track up, with ``scan_in[0]``
inside the band's keep-out (both checks) and with ``u_xmem1`` 1 um east. The clock tree, detailed
routing and sign-off were not run on the trial, and the derivative's own netlist may place its
wrappers differently.
