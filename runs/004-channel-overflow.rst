Run 004: global-route overflow in the SRAM band
===============================================

The first clock tree (``make cts`` on the placement of run 003) was routed globally with the
placement's layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above). The overflow rose from
794 tracks at placement to 1,072 tracks on 577 gcell edges::

    Metal2          127389         44678           35.07%             0 /  8 / 669
    Metal3          243146         68084           28.00%             2 /  0 / 210
    GRT-9011 Tightest area (460.8, 288.0) (489.6, 316.8) um: 123% of what detailed routing can fill

Binned by 50 um, nine tenths of it lay in the 40 um X gap between ``u_xmem0`` and ``u_xmem1``
(vertical, x 400 to 500 um, y 200 to 350 um), and the rest at the channel's east mouth beside the
north-east corner of ``u_pmem`` (horizontal, x 700 to 850 um, y 100 to 200 um). The guides of the
gap showed 78 to 154 nets, depending on the placement. Three causes were found:

- The X gap is the only way north for every net of ``u_xmem0`` and for the program memory's
  pins west of it. Its Metal2 and Metal4 hold 166 tracks, of which the adjustments left about 100.
- The placer put the program memory's 192 read registers north of ``u_xmem0``, the core's copies of
  the host write data in the channel under it, and took both through the gap.
- The 20 um row pieces left in the gap carried rails, and the grid's ten-cut stacks from Metal1 to
  TopMetal1 under the strap at x = 450 um closed 12 of the gap's tracks.

Soft and hard blockages over the gap or the whole channel moved no net out of the gap (1,021 and
1,036 tracks). A guide that put the sequencer between the datapaths and the hub raised the
overflow to 5,955 tracks in the hub. The cure that was kept has four parts:

- The floorplan drops row pieces under 30 um, so the gap holds no rails or grid vias.
- Placement guides keep the program memory's read registers above the hub and the host address and
  write-data copies in the channel's east mouth. The program memory's traffic then leaves the
  channel eastwards.
- The grid's stacks from the rails to TopMetal1 are four cuts wide.
- Global routing keeps back 0.1 of Metal2, 0.2 of Metal3 and 0.05 above for pin access.

.. list-table::
   :header-rows: 1

   * - Placement and grid
     - Adjustments (Metal2, Metal3, above)
     - Overflow (tracks)
   * - run 003, first tree
     - 0.65, 0.5, 0.15
     - 1,072
   * - no rows in the gap
     - 0.65, 0.5, 0.15
     - 1,102
   * - no rows in the gap
     - 0.5, 0.4, 0.1
     - 174
   * - and both guides
     - 0.65, 0.5, 0.15
     - 511
   * - and both guides
     - 0.2, 0.3, 0.1
     - 5
   * - guides, four-cut stacks, write copies in the mouth
     - 0.1, 0.2, 0.05
     - 0

The guides with the last adjustments routed with no overflow, both before and after the repairs on
the global routes. The detailed router closed every one of these routes without a marker in about
a minute, so the smaller shares cost no run time here. After the repairs, a buffer can still push
a crowded corner of the band over by a track. The route stage then anneals the placement for room
to route and routes again, and it stops before detailed routing if any overflow remains.

Diodes inserted on the global routes pushed the mouth back into overflow once (1 track). Antennas
are now cured by the detailed router with jumpers, and diodes come only for what it leaves, which
was nothing in every run since.
