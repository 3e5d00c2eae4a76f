Meizhou-DSP integration notes
=============================

Meizhou-DSP is delivered as a flat hard macro, ``meizhou_dsp``, for the IHP SG13G2 kit. This
page gives what the chip needs to place, power, clock and time it. The behaviour at the ports is
in the interface specification, and the sizes behind the floorplan are derived in the
specification (Floorplan).

Views
-----

``make views`` builds every view under ``build/views`` from a clean checkout, once ``make finish
gds`` has built the layout. The abstract, the Liberty views and the constraints are also kept in
``views/`` for the layout they were last released from. ``make release-views`` renews them from
``build/views`` once ``make check-views`` has passed, and the sign-off holds the copies to the
rebuilt views. The layout, netlist and parasitics are built only.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``meizhou_dsp.gds``
     - merged with the kit's cell and SRAM layouts, pins on the pin datatype of their layer
   * - Abstract
     - ``meizhou_dsp.lef``
     - outline, signal pins on Metal2 (north) and Metal3 (west), supply pins on TopMetal1
   * - Timing
     - ``meizhou_dsp_slow.lib``, ``meizhou_dsp_fast.lib``
     - written one corner a session from the routed layout with extracted parasitics
   * - Netlist
     - ``meizhou_dsp.v``
     - the routed netlist with scan chains and clock trees
   * - Parasitics
     - ``meizhou_dsp_slow.spef``, ``meizhou_dsp_fast.spef``
     - maximum RC at the slow corner, minimum RC at the fast one
   * - Constraints
     - ``meizhou_dsp_func.sdc``, ``meizhou_dsp_shift.sdc``
     - the block's own constraints, one file for each mode, written from the routed layout

Timing views
------------

Each constraint file reads on its own in a timer session that holds the routed netlist, the
SPEF and the kit's cell and SRAM libraries of one corner. It names no other file and reads no
environment variable. The port budgets count from the clock pin of one register for each clock,
chosen where the clock arrives nearest the mean over the registers at both corners together.
``make check-views`` reads each file at both corners and fails on a name that matches nothing, an
unconstrained endpoint or any other warning.

The Liberty views are written in the functional mode, with ``scan_en`` and ``test_mode`` held at 0.
They follow these conventions, and ``make check-views`` holds every port figure of each view to the
block's own timing at its corner, within 2% or 10 ps, whichever is larger.

- Clock-to-output and input-to-output arcs carry no derate, since the chip's own cell derate
  reaches them as it reaches any cell. With the 5% of the block's constraints they give the
  block's own arrivals.
- Each of these arcs is given twice: the group with ``sdf_cond : "1'b1"`` holds the early
  times and the other the late times, so that a timer takes the least for hold and the most for
  setup.
- Setup and hold arcs include the block's derates, with the input slew and clock slew at the
  pins as their indices.
- An output's load index counts the pin's own capacitance, which is the net inside the block, and
  a timer adds it to the load outside.
- The setup arcs of ``rst_n`` and ``hrst_n`` count from the clock pin without the latency inside,
  as the block bounds those inputs by one period of the capturing clock from the pin.

Shift timing is not in the Liberty views. A chip that times the scan ports reads the shift-mode
constraints with the netlist and the SPEF.

The block was closed and signed off with the cell Liberty of the OpenROAD flow's IHP platform
(revision 0.1.3), and the views were written with it. The kit's own cell Liberty (revision 0.1.4)
gives larger pin capacitances, so the block's paths are slower with it than its views say. The
chip should time with the same revision as the block.

Outline and layers
------------------

The die is 1557.12 x 1251.18 um with the core inset by about 10 um on every side. Signals use
Metal1 to Metal5 only. The supply grid ends on TopMetal1, and TopMetal2 is left entirely to the
chip. The five SRAMs lie in a band along the south edge, so Metal1 to Metal4 are blocked there and
only Metal5 (east-west) and TopMetal1 cross them.

Pins
----

Every functional pin is on the north edge, in the order that the demodulator and host bridge above
the block fixed, west to east: ``hclk``, ``hrst_n``, the register port (``host_req``, ``host_we``,
``host_addr``, ``host_wdata``, ``host_ack``, ``host_rdata``), ``clk``, ``rst_n``, the soft-symbol input
(``s_axis_*``) and the decoded output (``m_axis_*``), with the bits of each bus from bit 0 westward.
The scan pins (``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``) are on the west edge.
``checks/pin_order.tcl`` holds a DEF to this order and is run on the routed layout.

Power
-----

The supply pins are TopMetal1 straps, 4 um wide at a 50.4 um pitch, running north-south over the
whole core, VDD and VSS alternating. The chip joins them from TopMetal2. The static IR drop limit
of 3% per rail is the specification's for the block and the chip together, so the block's own
share must be kept small: the figure measured here is the drop from the TopMetal1 pins, and the
chip's grid adds its own.

Clocks and resets
-----------------

``clk`` (135 MHz) and ``hclk`` (50 MHz) are asynchronous. Each has its own tree inside the block,
rooted near its pin. Port timing in the Liberty views is counted from the pin, and the port budgets
of the specification (3.0 ns in and 3.3 ns out on the streams, 10 ns on the register port) are met
against the mean clock arrival at the port registers. ``rst_n`` and ``hrst_n`` are asynchronous
and active low, and each must stay low for its minimum length with both clocks running (interface
specification, Resets).

Test
----

In shift mode (``scan_en`` = 1, ``test_mode`` = 1) eight chains run at up to 25 MHz. Chains 0 to 6
hold ``clk`` registers and chain 7 the ``hclk`` registers, so the two clocks can be pulsed together
or apart. ``test_mode`` bypasses the reset synchronizers, so the resets are controlled from their
pins during test.
