Run 009: upper SRAM row turned north
====================================

In the signed-off floorplan of run 008, ``u_xmem0``, ``u_xmem1`` and ``u_ymem1`` stood in R0, so their
pins faced south into the channel, away from the logic that drives them. All of their traffic
funnelled through the 40 um X gap and the channel's east mouth, and the global route needed
annealing rounds to reach zero overflow. This run compares that floorplan with the same outline
and the upper row in MX, pins facing north.

Both were laid out from the same synthesized netlist (the RTL with the register access bound), with
the flow's settings and 8 threads, up to global route. The margin figures come from
``checks/route_margin.tcl`` on each 8_cts database: one global route at the flow's adjustments
(0.1, 0.2, 0.05) and one at the placement's (0.65, 0.5, 0.15), each before any repair or annealing,
with the nets counted across three cuts on their global-route guides. The SRAM slacks come from
``checks/sram_paths.tcl`` on 9_groute at the slow corner with global-route parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Upper row south (R0)
     - Upper row north (MX)
   * - overflow at the flow's adjustments, before annealing
     - 3 tracks on 3 edges
     - 0
   * - overflow at the placement's adjustments
     - 526 tracks on 239 edges
     - 48 tracks on 40 edges
   * - annealing rounds in the route stage
     - 2
     - 0
   * - X gap, nets across 166 tracks (Metal2, Metal4)
     - 132 (80 %)
     - 69 (42 %)
   * - channel mouth, nets across 380 tracks (Metal3, Metal5)
     - 314 (83 %)
     - 240 (63 %)
   * - hub, nets across 1,052 tracks (Metal2, Metal4)
     - 421 (40 %)
     - 541 (51 %)
   * - gcells at 90 % of nominal tracks or more
     - 90
     - 20
   * - global-route wire length
     - 2,986,754 um
     - 2,965,103 um
   * - setup WNS at 9_groute (after repair, 0.25 ns margin)
     - +0.55 ns
     - +0.50 ns
   * - hold WNS at 9_groute
     - +0.05 ns
     - +0.03 ns

.. list-table:: SRAM paths at 9_groute, slow corner (ns)
   :header-rows: 1

   * - Macro
     - Read, south
     - Read, north
     - Address and write, south
     - Address and write, north
   * - ``u_pmem``
     - 0.85
     - 0.97
     - 0.55
     - 0.67
   * - ``u_xmem0``
     - 0.93
     - 1.17
     - 1.61
     - 2.04
   * - ``u_xmem1``
     - 0.87
     - 1.22
     - 0.93
     - 2.07
   * - ``u_ymem0``
     - 1.00
     - 1.26
     - 1.89
     - 1.83
   * - ``u_ymem1``
     - 0.89
     - 1.34
     - 2.07
     - 1.73

The maps ``009-congestion-upper-south.png`` and ``009-congestion-upper-north.png`` (written by
``checks/route_margin_map.py`` from the same guides) show the use of each gcell against its nominal
tracks, from blue through yellow to red at 100 %. In the south-facing floorplan the X gap and the
channel below ``u_xmem1`` are red over their whole length; facing north, the gap is quiet and the
crowding is left at the hub's west corner, where the program memory's read data and the host
write data turn north.

The upper row facing north gains routing margin on every measure, and read-path slack at every
SRAM, and loses 0.05 ns of setup and 0.02 ns of hold after the global-route repair, which repairs
to a margin and is no measure of the final slack. It is kept. A third try, with the core's copies
of the host address and write data guided into the hub at the upper row's height instead of the
channel mouth, gave the same overflow, 1.5 % more wire length, and hold of -0.03 ns at 9_groute,
so the guide stays in the mouth.

Not measured here: the detailed route and sign-off of the south-facing floorplan with this RTL;
the north-facing one goes on to sign-off in the next runs.
