Run 034: track budget of the shorter outline
============================================

Release 5.0 puts release 4.0's sources on a die of the same width and 948.78 um height. Before its
first layout, release 4.0's layout (final.def 89503301) was measured in the regions that the
shorter outline changes or keeps, and the figures were scaled to the shorter logic region.

Band fill
---------

The cell area whose centre lies in each region of the band was summed on release 4.0's global
placement, legalised placement and global route, and divided by the region's placeable area.

.. list-table:: Release 4.0 fill of the band's regions
   :header-rows: 1

   * - Region
     - Global placement
     - Placement
     - Global route
   * - channel above ``u_pmem``, 10 um keep-outs off
     - 28.3 %
     - 32.0 %
     - 34.7 %
   * - south of the hub, east of ``u_pmem``
     - 37.3 %
     - 39.5 %
     - 41.4 %
   * - hub foot, beside the upper row
     - 35.2 %
     - 39.4 %
     - 43.0 %
   * - channel between the Y macros
     - 4.1 %
     - 7.5 %
     - 8.0 %
   * - X gap
     - 0
     - 0
     - 0
   * - above the band
     - 39.7 %
     - 41.4 %
     - 42.8 %

The band held about 57,000 um2 of cells at global route. The partial blockages of the shorter
outline take the global route's figures, rounded up: 35, 42, 43 and 10 %.

Track budget
------------

``make track-budget`` routes the stage's placement again with the flow's layer adjustments and reads
each gcell's capacity and use per layer. Two more routes with every net skipped give the tracks that
the obstructions and the adjustments take, so use is the wires' demand against the router's adjusted
capacity (the demand summed over the die equals the router's own report within 1.1 % on Metal2 and
0.1 % on the other layers). The metric file is the box of the 90 % of ``u_pmf`` cells nearest their
median, which is most of the northern logic (x 300 to 1116 um, y 558 to 1230 um), since its registers
spread widely. Horizontal use above the band (Metal3, Metal5) is scaled by 908.5 / 598.5 = 1.518;
vertical use and the band are left as they are.

.. list-table:: Release 4.0 at global route, 95th percentile of gcell use, scaled (peak in brackets)
   :header-rows: 1

   * - Region
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - Gcells over 85 %
   * - metric file
     - 40 (80)
     - 93 (152)
     - 64 (100)
     - 101 (152)
     - 1,548 of 10,622 on Metal5
   * - hub above the band
     - 67 (90)
     - 101 (128)
     - 77 (100)
     - 105 (139)
     - 143 of 595 on Metal5
   * - hub foot
     - 91 (100)
     - 50 (75)
     - 93 (100)
     - 46 (85)
     - 57 of 595 on Metal4
   * - mouth
     - 44 (69)
     - 83 (100)
     - 29 (44)
     - 92 (92)
     - 8 of 121 on Metal5
   * - X gap
     - 100 (100)
     - 26 (36)
     - 91 (93)
     - 35 (65)
     - 79 of 102 on Metal4
   * - channel
     - 39 (100)
     - 75 (100)
     - 27 (91)
     - 77 (92)
     - 5 of 1,199 on Metal5
   * - north pin field
     - 23 (44)
     - 58 (101)
     - 21 (73)
     - 38 (82)
     - 6 of 1,720 on Metal3

The gap's and the hub foot's vertical layers and the mouth's Metal5 were over 85 % in release 4.0
already, unscaled, and routed clean: they carry the band's own nets, which the outline leaves as they
are, and the fill limits keep them. Above the band the horizontal layers of the metric file and of
the hub pass 85 % over whole regions (95th percentile 93 to 105 %). The floorplan was therefore
changed before the first layout: placement is routability-driven, estimating the global route
with the route stage's layer adjustments, at a target density of 0.68, so that the overflowing
gcells' cells are inflated and the rest of the logic above the band packs denser. The picture
``runs/034-track-budget-release-4.0.png`` shows release 4.0's use per gcell, horizontal layers left
and vertical right, red above 85 %.

The script was seen failing on a stage without a global route (8_cts), on a stage name that does not
exist and on a gcell table with a damaged line. The measurement, the review of the changed plan and the floorplan change came
before the first layout of the derivative, but this record and the review rows were committed
22 seconds after that layout (run 035, layout 1) had started.

Goals
-----

Written into ``signoff/meizhou_dsp_compact.toml`` before the first routed layout of the derivative:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Derivation
   * - setup slack
     - at least +0.200 ns, +0.100 ns with the hand-off views
     - release 4.0 met +0.380 ns at 6.667 ns, about +1.1 ns at 7.407 ns before the denser wiring
   * - hold slack
     - at least 0
     - every corner
   * - power
     - at most 15.20 mW
     - release 4.0's 16.465 mW x 135 / 150 = 14.82 mW, and about 0.4 mW for longer horizontal wires
       and the delay cells of the tree
   * - cell area
     - at most 665,000 um2
     - release 4.0's goal; its 660,570 um2 held 150 MHz sizing

Release 4.0's synthesized netlist gives 61.0 % starting utilisation on the shorter core, and the
netlist synthesized at 7.407 ns (579,614 um2 with scan flops) 60.9 %.
