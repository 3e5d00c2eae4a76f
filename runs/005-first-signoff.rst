Run 005 and 006: first routed layouts and sign-off
==================================================

The layout was taken from the placement of run 004 through the clock trees, global and detailed
routing, the ECO stage and fill with ``make finish gds views``, which takes about a minute, and
judged by a full ``signoff run``. Run 005 was the first routed layout, and run 006 the layout after
the fixes below.

Run 005
-------

The sign-off failed four layout items and stopped on a fifth::

    ERROR rtl   yosys exited with 1: final.v:113552: ERROR: Cannot add cell `\scan_en_tree_0_0'
                because a signal with the same name was already created
    FAIL  parasitics  738 of 32738 loaded nets have no or partial parasitics: scan_en_tree_0_0, ...
    FAIL  electrical  port_buffers: 90 ports meet logic with no buffer or pad between
    FAIL  drc   rule/M1.e: 6 of '5.16. M1.e Min. space of Metal1 lines ...' at (302.03, 130.23) ...

The scan-enable tree gives each buffer and the net that it drives the same name. A Verilog netlist
cannot hold both, and the SPEF reader took the net's nodes for pins of the instance. The placement's
repair step now renames such nets (1,170 of them) before anything is written.

No port had a buffer of its own. The repair step now runs ``buffer_ports`` with the port buffers
kept, and gives ``scan_en`` and ``test_mode``, which case analysis hides from it, a buffer by hand.

The six Metal1 markers lay on the north edge of ``u_pmem``, where the router had run Metal1 signal
wires (248 segments within 5 um of the edge) beside the macro's own wide Metal1, which its LEF
covers only as one obstruction. Detailed routing now starts at Metal2, and Metal1 serves only to
reach pins.

The project's clock check also failed on this layout. Routing had moved the SRAM clocks 0.1 to
0.15 ns further ahead of the registers than the tree had set them::

    clock clk slow: u_pmem.u_sram/A_CLK at 0.947 ns leads the mean by 0.519 ns
    FAIL clk: u_xmem0.u_sram/A_CLK leads the mean by 0.550 ns, outside 0 to 0.5 ns

The tree stage now sets a lead of 0.25 ns, within 0.03 ns.

Run 006
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 006
   * - Setup slack, slow corner (ns)
     - +0.390
     - +0.568
   * - Hold slack, fast corner (ns)
     - +0.005
     - +0.067
   * - Global-route overflow (tracks)
     - 0
     - 0
   * - Router markers, DRC markers
     - 0, 6
     - 0, 0
   * - Antenna violations
     - 0
     - 0
   * - Placed cells, cell area (um2)
     - 32,455, 634,850
     - 32,978, 636,011
   * - Utilisation
     - 48.6%
     - 48.6%

Run 006 at each mode and corner, from extracted parasitics with 5% derates:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup slack (ns)
     - Hold slack (ns)
   * - func, slow
     - +0.568
     - +0.235
   * - func, typical
     - +2.207
     - +0.129
   * - func, fast
     - +2.876
     - +0.067
   * - shift, slow
     - +26.359
     - +0.235
   * - shift, fast
     - +28.564
     - +0.067

The clock ``clk`` reaches its registers at 1.41 ns on average at the slow corner (0.59 ns fast),
with 0.196 ns of skew, 67 ps of clock-pin slew at the typical corner and 0.105 ns of port-register
skew. Static IR drop is 0.06%. Every timing, layout and deck check passed: slack, clocks, electrical,
parasitics, placement, routing, antenna, grid, power, ir, drc and lvs.

The project's checks passed on run 006: utilisation 48.6%, the ``acs_loop`` group at +0.440 ns at
the slow corner (the flow's own extraction), the north-edge pin order, and both clock trees (slow
corner: ``clk`` insertion delay 1.356 to 1.571 ns with 0.215 ns of skew, SRAM leads 0.19 to
0.35 ns; ``hclk`` 1.012 to 1.020 ns). Each was seen to fail once: the clock check on run 005 as
above, the utilisation check on a floorplan made at 38% (34.2%), the ``acs_loop`` check with the
SDC's period cut to 6.8 ns (misses by 0.160 ns) and the pin-order check on a DEF with
``host_addr[0]`` and ``host_addr[1]`` swapped. No clock-pin slew check runs, because the SDC sets no
``set_max_transition -clock_path``.

Still failing, and listed in ``signoff/pending``: ``rtl`` (101 registers and 172 SRAM inputs of the
synthesized logic differ from the RTL, while ``equiv`` proves the routed netlist equal to the
synthesized one), ``gatesim`` (test ``host_busy`` fails on the synthesized and the routed netlist
alike) and ``crossings`` (126 crossings with no ``[[crossing]]`` entry). None of them comes from the
layout. Density was not checked by the sign-off run.
