Meizhou-DSP integration notes
=============================

Meizhou-DSP is delivered as a flat hard macro, ``meizhou_dsp``, for the IHP SG13G2 kit. This
page gives what the chip needs to place, power, clock and time it. The behaviour at the ports is
in the interface specification, and the sizes behind the floorplan are derived in the
specification (Floorplan).

Views
-----

The block comes as three products with the same ports and north pins. Release 6.3, which replaces
releases 6.0 to 6.2, has X and Y memories of 512 words and runs at 135 MHz on the full outline
(1563.36 x 1258.74 um).
Release 5.0 has the memories of 256 words and runs at 135 MHz on the shorter outline (1563.36 x
948.78 um) for the chip's next floorplan, and release 4.0 is the 150 MHz grade on the full outline.
The current tree builds release 6.3, the deep build of ``rtl/``, from synthesis on with the kit's
own standard-cell Liberty, revision 0.1.4 (``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``),
at every stage, with spare cells for metal-only fixes. ``make views`` builds its views under
``build/views`` from a clean checkout. The abstract, the Liberty views and the constraints are also
kept in ``views/`` (release 6.3, from the layout of run 054), and those of the earlier releases in
``views/release-6.2/``, ``views/release-6.1/`` (also release 6.1.1's), ``views/release-6.0/``,
``views/release-5.0/``, ``views/release-4.0/``, ``views/release-3.0/``, ``views/release-2.1/``,
``views/release-2.0/``, ``views/release-1.2/``, ``views/release-1.1/`` and ``views/release-1.0/``.
``make release-views`` renews ``views/`` once the views' checks have passed, and the release's
sign-off holds it to the rebuilt views. ``make signoff-releases`` rebuilds releases 1.0 to 6.1 and
their views from their release commits, d6e0b41, b5c0d82, 8e6b349, c7b3e41, 556a7c0, f1e2cdb and
05df1af; release 6.2 is commit c7a99e1.
Each file begins with a line that names the make target that wrote it. The layout, netlist and
parasitics are built only. The SRAM views are the kit's in every release.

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
- One figure differs from the block's own timing by more than that and is explained: the hold
  arcs of ``s_axis_tvalid`` ask for 31 to 39 ps more than the block needs at the slow corner and 14
  to 16 ps more at the fast one. The model writer's timer takes the sg13g2_a22oi_1 ahead of the input
  FIFO's write pointer about 26 ps faster at the early corner than the sign-off timer does, at the
  same slew and load. The view is pessimistic for the chip's hold check at that pin, and the check
  lets this figure differ on that side only, by 40 ps at most (run 013).

Shift timing is not in the Liberty views. A chip that times the scan ports reads the shift-mode
constraints with the netlist and the SPEF.

Releases 1.0 and 1.1 were closed and signed off with the cell Liberty of the OpenROAD flow's IHP
platform (revision 0.1.3), release 1.2 was signed off at 0.1.4 after a timing ECO, and release 2.0
was closed and signed off at 0.1.4 throughout. ``make check-views`` reads each mode's constraints
with the routed netlist and the hand-off SPEF and the kit's 0.1.4 libraries, and fails under
+0.100 ns of setup slack or on a hold miss:

.. list-table:: Worst slack of the hand-off views at 0.1.4, functional mode, against the sign-off's own extraction
   :header-rows: 1

   * - Views
     - Setup, slow, hand-off SPEF
     - Setup, slow, sign-off
     - Hold, fast, hand-off SPEF
     - Hold, fast, sign-off
   * - release 1.1 (run 019)
     - +0.045 ns
     - +0.150 ns
     - +0.065 ns
     - +0.062 ns
   * - release 1.2 (run 020)
     - +0.159 ns
     - +0.245 ns
     - +0.065 ns
     - +0.062 ns
   * - release 2.0 (run 023)
     - +0.361 ns
     - +0.361 ns
     - +0.054 ns
     - +0.054 ns

Up to release 1.2 the hand-off SPEF came from the layout tool's own extractor, which read about 6 %
more capacitance than OpenROAD's extractor from the same rules file (median +8 % a net, most of it
at pin accesses and vias), and left 2 ohm on each via where the LEF gives 20. The sign-off extracts
with OpenROAD's extractor on the DEF, so the hand-off SPEF gave the worst path 0.086 ns less setup
slack on release 1.2. One net of that path, ``_03809_`` at the slow corner, read 48.93 fF and
134 ohm in the hand-off SPEF and 47.69 fF and 370 ohm in the sign-off's; the extra capacitance cost
0.117 ns and the low via resistance gave 0.031 ns back (design review, R6-2). Release 2.0 writes
the hand-off SPEF with OpenROAD's extractor in a session of its own on the DEF, with the same rules
and the same capacitance scaling as the sign-off (1.12 at the slow corner, 0.88 at the fast one),
and its worst setup and hold slacks equal the sign-off's to the picosecond. The remaining
difference is the SPEF header, which names the writing session.

The chip should time with the revision that the views were written with: 0.1.4 for releases 1.2
and 2.0.

Release 6.3
-----------

Release 6.3 is a new layout of the block: the same floorplan, pins, clock plan and register map as
release 6.2, with the clock gates of registers with a reset held open while the core is in reset
and ``host_ack`` gated by the host reset (release notes, Release 6.3). Nothing changes at the ports'
function, but the chip takes all masks of the block again and runs its timing with the new views.
Figures are from the sign-off of run 054 and its own checks. What changes for the chip against
release 6.2:

- The abstract keeps every pin, the outline, the obstructions and the supply pins (``make
  abstract-pins`` against ``views/release-6.2``). Only the antenna figures of its pins change.
- The Liberty views change a figure at 170 of the 170 pins at the slow corner and 169 at the fast
  corner, and keep every arc (``make liberty-delta``). At the slow corner the host port's setup
  constraints fall (``host_addr`` -0.95 to -1.20 ns, ``host_wdata`` -0.54 to -0.88 ns, ``host_we``
  -0.95 ns, ``host_req`` -0.72 ns), and so do the clock to output of ``host_ack`` (-0.45 ns) and
  ``hclk``'s minimum period (-0.73 ns). ``s_axis_tdata``'s constraints move -0.45 to +0.69 ns and
  ``m_axis_tdata``'s clock to output +0.21 to +0.37 ns. At the fast corner they stay within -0.41 to
  +0.21 ns.
- ``hclk`` presents 19.0 fF at the slow corner (39.8 fF in release 6.2): its pin drives an
  ``sg13g2_buf_16`` beside it, where release 6.2's first buffer had been moved among the host side's
  registers. ``clk`` presents 74.7 fF (72.5 fF).
- ``clk`` reaches the registers 1.436 to 1.700 ns after its pin at the slow corner (mean 1.561 ns,
  skew 0.264 ns; port registers 1.465 to 1.645 ns, mean 1.576 ns) and 0.601 to 0.718 ns at the fast
  corner. ``hclk`` reaches them 1.009 to 1.025 ns and 0.427 to 0.434 ns after its pin. The SRAM
  clocks lead the ``clk`` registers by 0.260 ns (``u_pmem``), 0.666, 0.645, 0.635 and 0.621 ns
  (``u_xmem0``, ``u_xmem1``, ``u_ymem0``, ``u_ymem1``) at the slow corner.
- The views ask 16.6 ps more hold at ``m_axis_tready`` than the block needs (slow corner, 12.6 ps at
  the fast corner), on the pessimistic side, through the ``sg13g2_a22oi_1`` arc that the model writer
  times faster than its timer (run 046). Every other figure, ``s_axis_tvalid``'s hold among them, is
  within 2 % or 10 ps of the block (``make check-views``).
- Power on the workload is 13.271 mW at the typical corner (12.731 mW in release 6.2), of which
  the clock takes 4.757 mW and the five SRAMs 1.594 mW. The block's own static IR drop is 0.048 % on
  the worse rail (0.575 mV, sign-off ``ir``).
- Ports, registers, scan chains and cycle counts are those of release 6.2.

Release 6.2
-----------

Release 6.2 is commit c7a99e1, a new layout of the block: the same floorplan, pins, clock plan and
register map as release 6.1, with eight faults at the ports mended (release notes, Release 6.2), so
the chip takes all masks of the block again and runs its timing with the new views. Figures are from the
sign-off of run 053 and its own checks. What changes for the chip against release 6.1:

- The abstract keeps every pin, the outline, the obstructions and the supply pins (``make
  abstract-pins`` against ``views/release-6.1``). Only the antenna figures of its pins change.
- The Liberty views change a figure at 168 of the 170 pins at each corner and keep every arc
  (``make liberty-delta``). At the slow corner the largest moves are in the host port's setup
  constraints (``host_addr`` +0.50 to +1.11 ns, ``host_wdata`` up to +0.77 ns), in the clock to
  output of ``m_axis_tvalid`` (-0.75 ns), ``host_rdata`` (+0.23 to +0.60 ns) and ``host_ack``
  (+0.42 ns), and in ``m_axis_tready``'s and ``s_axis_tdata``'s constraints (-0.49 ns, -0.44 to
  +0.45 ns). At the fast corner they stay within -0.25 to +0.42 ns.
- ``hclk`` presents 39.8 fF at the slow corner (19.0 fF in release 6.1): its pin drives the tree's
  first buffer, an ``sg13g2_buf_16``. ``clk`` presents 72.5 fF (79.8 fF).
- The views ask up to 39.0 ps more hold at ``s_axis_tvalid`` and 17.9 ps more at
  ``m_axis_tready`` than the block needs (slow corner), on the pessimistic side, through the
  ``sg13g2_a22oi_1`` arc that the model writer times faster than its timer (run 046).
- ``clk`` reaches the registers 1.329 to 1.586 ns after its pin at the slow corner (mean 1.461 ns,
  skew 0.256 ns; port registers 1.392 to 1.546 ns, mean 1.471 ns) and 0.577 to 0.663 ns at the
  fast corner. ``hclk`` reaches them 0.880 to 0.922 ns and 0.390 to 0.410 ns after its pin. The
  SRAM clocks lead the ``clk`` registers by 0.317 ns (``u_pmem``), 0.682, 0.680, 0.625 and
  0.653 ns (``u_xmem0``, ``u_xmem1``, ``u_ymem0``, ``u_ymem1``) at the slow corner.
- Power on the workload is 12.731 mW at the typical corner (13.092 mW in release 6.1), of which
  the clock takes 4.254 mW. The block's own static IR drop is 0.040 % on the worse rail (0.485 mV,
  sign-off ``ir``).
- The decode program's last step waits TBIDLE, and STATUS[15:8] gives the latest word decoded;
  firmware that reads the field during a WAIT sees the WAIT's own address. Ports, registers, scan
  chains and cycle counts are otherwise those of release 6.1.

Release 6.1.1
-------------

Release 6.1.1 changes nothing for the chip: its layout (final.def e07a70dd), abstract, Liberty views
and constraints are release 6.1's, byte for byte. Its changes are in the layout scripts, the
reference model and the track budget (release notes, Release 6.1.1). The track budget shows the
strip between the Y banks and the east edge full on Metal2 and Metal4 beside ``u_ymem1``. The
abstract obstructs the whole outline on Metal1 to TopMetal1, so the chip's wires keep their spacing
from the block's edge there as everywhere (run 050).

Release 6.1
-----------

Release 6.1 is release 6.0 with the same RTL function, floorplan, pins and clock plan, closed with
every own check passing. The placement up to the clock tree is release 6.0's; the clock tree,
repairs and routing are new, so the chip takes all masks of the block again. Figures are from the
sign-off of run 048 and its own checks. What changes for the chip against release 6.0:

- The abstract keeps every pin, the outline, the obstructions and the supply pins of release 6.0
  (``make abstract-pins`` against ``views/release-6.0``). Only the antenna figures of its pins,
  which follow the wiring inside, change.
- The Liberty views change a figure at 168 of the 170 pins at each corner (``make liberty-delta``
  against release 6.0). At the slow corner the largest moves are in the setup constraints of
  ``s_axis_tdata`` (-496 to +225 ps), ``host_addr`` (-309 to +156 ps), ``host_req`` (-206 ps) and
  ``m_axis_tready`` (+184 ps), and in the clock-to-output of ``host_rdata`` (-116 to +88 ps) and
  ``m_axis_tdata`` (-29 to +92 ps). At the fast corner they stay within -152 to +178 ps. The chip's
  timing must be run again with the new views.
- The views ask 43.6 ps more hold at ``m_axis_tready`` than the block needs at the slow corner, on
  the pessimistic side, because the model writer times one ``sg13g2_a22oi_1`` faster than its own
  timer does (run 046).
- The SRAM clocks lead the ``clk`` registers by 0.286 ns (``u_pmem``), 0.684, 0.664, 0.610 and
  0.484 ns (``u_xmem0``, ``u_xmem1``, ``u_ymem0``, ``u_ymem1``) at the slow corner, within the plan of
  release 6.0. ``clk`` reaches the registers 1.343 to 1.555 ns after its pin (skew 0.212 ns).
- Power on the workload is 13.092 mW at the typical corner (13.143 mW in release 6.0), of which the
  clock takes 4.663 mW and the five SRAMs 1.594 mW. The block's own static IR drop is 0.045 % on VSS
  and 0.039 % on VDD (0.541 mV and 0.464 mV, sign-off ``ir``).
- Registers, programs, scan chains, cycle counts and the host page are those of release 6.0.

Release 6.0
-----------

Release 6.0 is the block for the terminal's long-burst variant: release 5.0's clocks, ports and
instruction set (``clk`` at 7.407 ns, ``hclk`` at 50 MHz) with X and Y memories of 512 words in
place of 256, on release 1.0's die. It is the deep build of ``rtl/`` (``XY_WORDS`` = 512, set by the
synthesis define ``MZD_XY_512``), and every cell is placed and routed anew, so the chip takes all
masks of the block again. Figures are from the sign-off of run 042 and the own checks that ran with
it, unless a line names another run. What changes for the chip:

- The four X and Y banks are RM_IHPSG13_1P_512x32_c2_bm_bist macros, and the program memory stays
  RM_IHPSG13_1P_256x64_c2_bm_bist (Memories below).
- The register layout of the deep build and the host page bit HPAGE at host address 0x7FF, which a
  host driver must know (Host driver below).
- The host setups and the data that moves load into registers are rebuilt for the depth, while
  assembled programs are unchanged (Programs below).
- The outline, the north pins, the supply pins and the obstructions are those of releases 1.0 to
  4.0, and three west pins move up beside the taller SRAM band (Outline and pins below).
- The scan chains are longer (Test below), and power, IR drop and every Liberty figure change
  (Power and Liberty views below).

Outline and pins
~~~~~~~~~~~~~~~~

The die is 1563.36 x 1258.74 um (1,967,864 um2, aspect 1.242), with the core inset by 10.08 um in x
and 11.34 um in y, as up to release 4.0. The abstract's 172 pins, outline and obstructions equal
release 4.0's but for ``scan_in[0]``, ``scan_out[0]`` and ``scan_in[1]`` (``make abstract-pins``
against release 4.0's abstract). The obstructions cover the whole die on Metal1 to TopMetal1 as
before, so the SRAM band does not show in the abstract. The supply pins are the same 30 ``VDD`` and
31 ``VSS`` TopMetal1 straps, from y = 11.12 um to 1248.03 um.

The band's top edge lies at y = 474.02 um on the die (484.02 um with its keep-out), above release
1.0's positions of the three lowest west pins. They keep their order, layer (Metal3) and shape and
move up on Metal3 tracks below ``scan_out[1]``, which stays at 520.59 um. The other 15 west pins and
all 152 north pins keep release 1.0's positions (``make check-pins-final``).

.. list-table:: West pins that move in release 6.0 (pin centres)
   :header-rows: 1

   * - Pin
     - Releases 1.0 to 4.0, y (um)
     - Release 6.0, y (um)
   * - ``scan_in[0]``
     - 371.91
     - 494.13
   * - ``scan_out[0]``
     - 421.47
     - 502.95
   * - ``scan_in[1]``
     - 471.03
     - 511.77

Memories
~~~~~~~~

Each X and Y bank is a RM_IHPSG13_1P_512x32_c2_bm_bist of 416.64 x 191.34 um in place of the 256 x
32 macro's 416.64 x 118.78 um. The macros stand in two rows along the south edge, ``u_pmem`` and
``u_ymem0`` below and the other three above, so the band is 462.68 um high in place of 317.58 um
(specification, Deeper data memories at 135 MHz, Layout). Metal1 to Metal4 are blocked over the
macros, and only Metal5 and TopMetal1 cross them inside the block. The macros' self-test pins are
tied off inside the block as before, and DRC and LVS take the macros as black boxes.

.. list-table:: SRAM power on the workload, typical corner (``make buffer-causes``, run 042)
   :header-rows: 1

   * - Instance
     - Macro
     - Power (mW)
   * - ``u_ymem0``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 0.554
   * - ``u_ymem1``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 0.474
   * - ``u_xmem1``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 0.323
   * - ``u_xmem0``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 0.149
   * - ``u_pmem``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 0.095

The five macros take 1.594 mW of the block's 13.143 mW, against 1.741 mW of 14.796 mW in release
5.0 (run 036) on that release's workload.

Host driver
~~~~~~~~~~~

The host address stays 11 bits wide. The upper half of every X and Y bank is reached through the
page bit HPAGE, bit 0 of host address 0x7FF: with HPAGE set, the host windows 0x000 to 0x3FF reach
words 256 to 511 of their banks. The program memory and the registers ignore the page. HPAGE is
kept on the host side and reset by ``hrst_n`` only, so a core reset never changes the page under a
driver, and a host that never writes 0x7FF sees release 5.0's memory map (interface
specification, Host page).

The deep build moves and widens fields of TB_CFG, XP0 to YL3 and SIN_STAT, and adds SIN_FEND at
register 0x32 (interface specification, Deep build registers). A value written for release 5.0's
layout sets other fields in release 6.0, and nothing reports it: an XL value of 0x140 (MODE 1, L =
64 in release 5.0) reads as MODE 0 with L = 320. A driver that serves both releases finds its build
by writing 1 to 0x7FF and reading it back (1 in release 6.0, 0 in release 5.0), then writes 0.

Programs
~~~~~~~~

No field of the control word depends on the depth, so an assembled program runs unchanged. The
host setup lists and the data that moves load into registers are generated again for the deep
build's register layout with ``python3 tests/cases/gen.py --depth 512``, which writes them to ``tests/cases/deep``.
The decision ring holds 448 steps from a 9-bit ring base, and INRDY is true while fewer than 447
steps are stored, so a program that waits INRDY at least once in every 8 words never overwrites a
step that the traceback has not released. 64 words of each Y bank are left beside the ring, as in
release 5.0. The deep bench passes its 12 runs on the RTL and on the synthesized and routed
netlists, with 8 cycles a step and a ring peak of exactly 448 steps (sign-off ``bench``,
``gatesim`` and ``goals``).

Power and IR drop
~~~~~~~~~~~~~~~~~

Power on the workload is 13.143 mW at the typical corner (sign-off ``power``), below the goal of
15.40 mW, with 4.717 mW in the clock network. Release 5.0 gave 14.796 mW (run 036). The two
releases run their own benches' workloads, which differ in length (310.1 us against 205.9 us)
and energy (4,075 nJ against 3,047 nJ), so the power figures do not compare directly. Release
5.0's workload figures are from its sign-off rebuilt from 556a7c0 beside run 042, on the layout of
run 036.

The block's own static IR drop, fed at its TopMetal1 pins, is 0.056 % on VSS and 0.039 % on VDD
(0.675 mV and 0.464 mV, sign-off ``ir``), so 2.944 % of the specification's 3 % is left for the
chip's grid and bumps.

Liberty views
~~~~~~~~~~~~~

The Liberty views are written at 7.407 ns at both corners, one corner a session, and hold the
block's own port timing (``make check-views``: 667 figures within 2 % or 10 ps at each corner). Two
figures are explained on the pessimistic side: the hold arcs of ``m_axis_tready`` ask for up to
43.9 ps more than the block needs at the slow corner and 19.4 ps more at the fast one, within the
check's allowance of 50 ps. Setup at the slow corner is +0.269 ns in the block and with the views,
and hold at the fast corner is +0.052 ns in both.

Against release 4.0's views, the last on this outline (at 6.667 ns), 169 of the 170 pins have a
changed figure (``make liberty-delta``):

.. list-table:: Largest change of a Liberty figure from release 4.0 to 6.0 (``make liberty-delta``, run 042)
   :header-rows: 1

   * - Port
     - Slow corner
     - Fast corner
   * - ``clk``, ``hclk`` (minimum period)
     - +846.5 ps, +356.7 ps
     - +299.0 ps, +120.0 ps
   * - ``host_req``, ``host_we`` (setup)
     - +570.6 ps, +1093.9 ps
     - +216.7 ps, +429.8 ps
   * - ``host_addr``, ``host_wdata`` (setup)
     - -395.9 to +1343.1 ps
     - -127.4 to +501.3 ps
   * - ``host_ack``, ``host_rdata`` (clock to output)
     - -584.8 to -199.3 ps
     - -195.1 to +111.1 ps
   * - ``hrst_n``, ``rst_n`` (setup)
     - -114.2 ps, +110.9 ps
     - -57.8 ps, -62.7 ps
   * - ``s_axis_tdata``, ``s_axis_tlast`` (setup)
     - -707.3 to +878.5 ps
     - -287.9 to +322.1 ps
   * - ``s_axis_tvalid`` (hold)
     - -465.7 ps
     - -181.3 ps
   * - ``s_axis_tready`` (clock to output)
     - -217.6 ps
     - -101.8 ps
   * - ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid`` (clock to output)
     - -525.3 to +466.2 ps
     - -182.0 to +126.4 ps
   * - ``m_axis_tready`` (setup)
     - +553.6 ps
     - +174.2 ps
   * - ``scan_in`` (setup), ``scan_out`` (clock to output)
     - -552.7 to +169.5 ps
     - -328.6 to +134.8 ps

Each row is the largest change of any point of any table of the port's pins. ``scan_en`` changes
by 0.1 fF at most, and ``test_mode`` not at all. No pin or arc came or went, and every port still
meets its budget in the block (sign-off ``slack``, port budgets).

Clocks
~~~~~~

The trees keep release 5.0's targets at the slow corner (``make check-clocks``): ``clk`` reaches
its 6,144 registers in 1.338 to 1.562 ns, a skew of 0.224 ns, and the 1,024 metric registers within
0.084 ns. At the fast corner ``clk`` reaches them in 0.557 to 0.683 ns. ``hclk`` reaches its 89
registers in 0.998 to 1.016 ns at the slow corner and 0.428 to 0.452 ns at the fast one. The
sign-off gives the port registers' mean arrival as 1.348, 0.860 and 0.579 ns for ``clk`` and 0.945,
0.606 and 0.414 ns for ``hclk`` at the slow, typical and fast corners, with every port register
within 0.080 ns of that mean at the slow corner. A chip that balances its own tree against the
block should aim at these means.

The SRAM clock pins lead the registers on purpose, so that the slower read of the 512 x 32 macro
keeps its margin. Each lead is counted from the mean arrival of the ``clk`` registers to the late
arrival at A_CLK, and at the slow corner it must lie within -0.05 to +0.25 ns of its plan
(specification, Deeper data memories at 135 MHz, Timing). ``make check-clocks-plan-fault`` fails, as
it must, on a copy of the layout with ``u_ymem0``'s clock pin on a holding register's net (lead
0.014 ns).

.. list-table:: SRAM clock leads on the registers' mean (ns, ``make check-clocks``, run 042)
   :header-rows: 1

   * - Instance
     - Plan, slow
     - Slow
     - Fast
   * - ``u_pmem``
     - 0.25
     - 0.292
     - 0.115
   * - ``u_xmem0``
     - 0.63
     - 0.694
     - 0.297
   * - ``u_xmem1``
     - 0.62
     - 0.654
     - 0.270
   * - ``u_ymem0``
     - 0.56
     - 0.587
     - 0.229
   * - ``u_ymem1``
     - 0.50
     - 0.480
     - 0.184

With these leads the reads into the holding registers keep +0.36 to +0.68 ns of setup at the slow
corner (``make sram-paths``), and the read hold at the fast corner is 1.909 ns at the least (``make
sram-budget``).

Test
~~~~

Scan is full: 6,233 flops in eight chains on the same west pins, chains 0 to 5 with 878 flops each,
chain 6 with 876 and chain 7 (``hclk``) with 89 (``make scan-sim``). In shift mode the setup margin
is +26.897 ns at the slow corner and hold +0.052 ns at the fast one. The SRAMs are not in the
chains, and the test modes and resets are those of the sections below.

Release 5.0
-----------

Release 5.0 is the block for the chip's next floorplan: release 4.0's function at 135 MHz
(``clk`` at 7.407 ns, ``hclk`` at 50 MHz) on a die of the same width and 309.96 um less height.
Every cell is placed and routed anew, so the chip takes all masks of the block again. What changes
for the chip:

- The outline is 1563.36 x 948.78 um (1,483,285 um2, aspect 1.648), the core 1543.20 x 926.10 um
  inset by 10.08 um in x and 11.34 um in y. With the north edge where the chip had it, the area
  freed lies along the south edge.
- The north pins keep their x positions, layer, shape and order; they stand 309.96 um lower in the
  block's own coordinates, on its new top edge (``make abstract-pins`` against release 4.0's
  abstract, 172 pins, and ``make check-pins-final`` against release 1.0's x positions).
- The 18 west pins keep their order, layer and shape at a pitch of 33.18 um in place of 49.56 um,
  from y = 371.91 um (``scan_in[0]``) to 935.97 um (``test_mode``); see Pins below.
- The supply pins are the same 30 ``VDD`` and 31 ``VSS`` TopMetal1 straps at the same x positions,
  from y = 11.12 um to 938.07 um. The abstract's obstructions cover the new die on Metal1 to
  TopMetal1 as before.
- The Liberty views are written at 7.407 ns at both corners, one corner a session, and hold the
  block's own port timing (``make check-views``: 667 figures within 2 % or 10 ps at each corner, two
  explained on the pessimistic side, the hold of ``s_axis_tvalid`` and ``m_axis_tready``). Setup
  at the slow corner is +0.263 ns in the block and +0.263 ns with the views; hold at the fast
  corner is +0.058 ns in the block and +0.058 ns with the views.
- Power on the workload is 14.796 mW at the typical corner (sign-off ``power``, run 036), against
  release 4.0's 16.465 mW at 150 MHz (14.82 mW scaled to 135 MHz).
- The block's static IR drop is 0.05 % on VDD and 0.04 % on VSS (0.62 mV and 0.51 mV) (sign-off ``ir``, run 036).

.. list-table:: Largest change of a Liberty figure from release 4.0 to 5.0 (``make liberty-delta``, run 036)
   :header-rows: 1

   * - Port
     - Slow corner
     - Fast corner
   * - ``clk``, ``hclk`` (minimum period, pulse width, clock tree path)
     - +981.5 ps, +1778.4 ps
     - +388.9 ps, +4021.2 ps
   * - ``host_req``, ``host_we`` (setup and hold)
     - -409.9 ps, -601.9 ps
     - +374.8 ps, -282.1 ps
   * - ``host_addr``, ``host_wdata`` (setup and hold)
     - -579.9 to -103.7 ps
     - -277.0 to -137.6 ps
   * - ``host_ack``, ``host_rdata`` (clock to output)
     - -1176.1 to -813.9 ps
     - -480.3 to -310.3 ps
   * - ``hrst_n``, ``rst_n`` (setup)
     - -471.6 ps, -317.3 ps
     - -173.5 ps, -151.9 ps
   * - ``s_axis_tdata``, ``s_axis_tlast``, ``s_axis_tvalid`` (setup and hold)
     - -821.8 to +1114.8 ps
     - -348.5 to +412.7 ps
   * - ``s_axis_tready`` (clock to output)
     - -504.4 ps
     - -202.8 ps
   * - ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid`` (clock to output)
     - -584.1 to -292.4 ps
     - -221.1 to -111.3 ps
   * - ``m_axis_tready`` (setup)
     - +830.8 ps
     - +282.5 ps
   * - ``scan_in`` (setup), ``scan_out`` (clock to output)
     - -535.0 to +748.5 ps
     - -284.7 to +440.1 ps
   * - ``scan_en`` (capacitance, transition)
     - +0.1 fF
     - -0.01 ps

Each row is the largest change of any point of any table of the port's pins. No pin or arc came or
went, and every port still meets its budget in the block (sign-off ``slack``, port budgets).

Release 4.0
-----------

Release 4.0 runs ``clk`` at 6.667 ns (150 MHz) in place of 7.407 ns. The chip runs the demodulator
and the deframer on the same clock, so the streams stay synchronous, and their budgets in
nanoseconds are unchanged (3.0 ns in and 3.3 ns out); ``hclk`` stays at 50 MHz. Every cell is
placed and routed anew, so the chip takes all masks of the block again. What the chip sees:

- The abstract's pins, outline and blockages equal release 3.0's (``make abstract-pins``, pin by
  pin, 172 pins). The supply pins and the grid are unchanged.
- The Liberty views are written at 6.667 ns at both corners, one corner a session, and their timing
  arcs are the block's own at that clock (``make check-views``: 669 figures within 2 % or 10 ps at
  each corner). The block's setup slack at the slow corner is +0.380 ns and the hand-off views
  read +0.380 ns; hold at the fast corner is +0.072 ns in the block and +0.075 ns with the views.
- ``m_axis_tdata`` now comes from a head register, so its clock-to-output falls by about 1.3 to
  1.8 ns at the slow corner; while ``m_axis_tvalid`` is low it holds no defined word (interface
  specification).
- Power on the workload is 16.47 mW at the typical corner against 14.49 mW at 135 MHz (sign-off
  ``power``, run 032); release 3.0's figure scaled to 150 MHz is 16.10 mW.
- ``scan_en`` and ``test_mode`` have their port buffers at their pins again, and present 15.9 and
  14.7 fF less input capacitance at the slow corner (design review, R9-13).

.. list-table:: Largest change of a Liberty figure from release 3.0 to 4.0 (``make liberty-delta``, run 032)
   :header-rows: 1

   * - Port
     - Slow corner
     - Fast corner
   * - ``clk``, ``hclk`` (minimum period, pulse width)
     - -842.4 ps, -475.9 ps
     - -310.1 ps, -121.4 ps
   * - ``host_req``, ``host_we`` (setup)
     - +311.3 ps, -253.0 ps
     - +93.6 ps, +101.1 ps
   * - ``host_addr``, ``host_wdata`` (setup)
     - -451.1 to +321.7 ps
     - -169.5 to +131.0 ps
   * - ``host_ack``, ``host_rdata`` (clock to output)
     - +74.5 to +551.6 ps
     - +50.1 to +194.2 ps
   * - ``hrst_n``, ``rst_n`` (setup)
     - +286.3 ps, -227.0 ps
     - +95.9 ps, -66.6 ps
   * - ``s_axis_tdata``, ``s_axis_tlast``, ``s_axis_tvalid`` (setup and hold)
     - -87.6 to +334.2 ps
     - -47.3 to +126.7 ps
   * - ``s_axis_tready`` (clock to output)
     - +441.8 ps
     - +176.7 ps
   * - ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid`` (clock to output)
     - -1799.1 to -963.6 ps
     - -724.2 to -320.0 ps
   * - ``m_axis_tready`` (setup)
     - -970.3 ps
     - -484.0 ps
   * - ``scan_in`` (setup), ``scan_out`` (clock to output)
     - -142.1 to +511.2 ps
     - -63.1 to +322.1 ps
   * - ``scan_en``, ``test_mode`` (capacitance)
     - -15.9 fF, -14.7 fF
     - -12.1 fF, -11.5 fF

Each row is the largest change of any point of any table of the port's pins. No pin or arc came or
went, and every port still meets its budget in the block (sign-off ``slack``, port budgets).

Release 3.0
-----------

Release 3.0 replaces the whole layout: every cell is placed and routed anew, so the chip takes all
masks of the block again. What the chip sees:

- The abstract's pins, outline and blockages equal release 2.1's (``make abstract-pins``, pin by
  pin, 172 pins). The supply pins and the grid are unchanged.
- Every Liberty figure moved, as in any new layout; the largest change of each port over all its
  tables is below. The block's setup slack at the slow corner is +0.271 ns against +0.361 ns, and
  the hand-off views read the same (``make check-views``).
- Power on the workload is 14.49 mW at the typical corner against 16.56 mW (sign-off ``power``,
  run 028). The stage registers of the datapaths and the path-metric file are no longer clocked
  once the sequencer has stopped, and the spare flops never are.
- ``scan_en`` and ``test_mode`` present 17.7 and 14.7 fF more input capacitance at the slow corner.
  Their port buffers stand 126 and 95 um from the pins, against 10 and 12 um in release 2.1, so the
  pins see that much more wire; the buffer is put in between the port and the tops of the new
  trees, towards those (design review, R9-13).
- The OVERRUN flop is in a scan chain like every other register: the chains hold 5,958 flops.

.. list-table:: Largest change of a Liberty figure from release 2.1 to 3.0 (``make liberty-delta``, run 028)
   :header-rows: 1

   * - Port
     - Slow corner
     - Fast corner
   * - ``clk``, ``hclk`` (pulse width, minimum period)
     - +104.2 ps, +596.9 ps
     - -64.5 ps, +149.4 ps
   * - ``host_req`` (setup)
     - -727.6 ps
     - -284.0 ps
   * - ``host_addr``, ``host_wdata``, ``host_we`` (setup)
     - +221.4 to +459.8 ps
     - +67.7 to +146.5 ps
   * - ``host_ack`` (clock to output)
     - +398.5 ps
     - +112.4 ps
   * - ``host_rdata`` (clock to output)
     - -244.5 to +348.6 ps
     - -87.0 to +112.4 ps
   * - ``hrst_n``, ``rst_n`` (setup)
     - +170.0 ps, +485.6 ps
     - +66.1 ps, +162.0 ps
   * - ``s_axis_tdata``, ``s_axis_tlast``, ``s_axis_tvalid`` (setup)
     - -1029.3 to +977.1 ps
     - -357.8 to +294.6 ps
   * - ``s_axis_tready`` (clock to output)
     - -543.6 ps
     - -217.7 ps
   * - ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid`` (clock to output)
     - -892.7 to +1182.5 ps
     - -384.4 to +406.6 ps
   * - ``m_axis_tready`` (setup)
     - +541.6 ps
     - +288.5 ps
   * - ``scan_in`` (setup), ``scan_out`` (clock to output)
     - -491.5 to +191.4 ps
     - -318.8 to +70.3 ps
   * - ``scan_en``, ``test_mode`` (capacitance)
     - +17.7 fF, +14.7 fF
     - +14.0 fF, +11.5 fF

Each row is the largest change of any point of any table of the port's pins, the corners of the
slew and load tables included, so it bounds what a chip timing run sees. No pin or arc came or went.
Every port still meets its budget in the block (sign-off ``slack``, port budgets).

Spare groups are placed by the same rule as in release 2.0, now 46 of them, 2.9% of the placed cells,
every cell within 241 um of one. A group holds one spare flop and a spare clock gate in place of two
flops (specification, Spare cells), so a fix that needs two new registers in one place takes them
from two groups.

Release 2.1
-----------

Release 2.1 adds STATUS bit 4 (OVERRUN) as a metal-only ECO on the routed release 2.0 database. No
cell was added, removed, resized or moved, the clock tree is release 2.0's, and the layers from
Via4 up are unchanged (sign-off ``frozen``, run 025). Twelve placed spare cells were
reconnected: nine of group ``spare_27`` beside the traceback's occupancy count and three of group
``spare_20`` beside the host port's read data. 31 nets were routed again, on Metal2 and Metal3 with
Via1 to the pins, with every other wire held. The wiring of the four start nets that reached Metal4
was removed with the rest of their old routes, so Via3 and Metal4 lose shapes and gain none. The
changed masks are Metal1 (the new Via1 landings), Via1, Metal2, Via2, Metal3, Via3 and Metal4.

.. list-table:: Spare cells used by release 2.1 (``eco/overrun_spares.tsv``)
   :header-rows: 1

   * - Group
     - Cells
     - Function
   * - ``spare_27``
     - both ``nor2_2``, ``nand3_1``, both ``nand2_2``, ``a21oi_2``, ``inv_4_0``, ``o21ai_1``,
       ``sdfrbpq_1_0``
     - the set condition from the occupancy's next value, the sticky flop and its next state
   * - ``spare_20``
     - both ``nand2_2``, ``inv_4_0``
     - bit 4 of the register read data, gated by the STATUS and CTRL select

The OVERRUN flop is ``spare_27_sdfrbpq_1_0``. Its clock pin stays on its ``clk`` leaf, and its
reset moved from the group's tie onto the core reset branch of the traceback's registers. It stays
out of the scan chains, so the chains and ``scan_out`` are release 2.0's (``make scan-sim``). The
cost is in test coverage: with the flop outside the chains, a single-capture scan test can't set
or observe it, so the stuck-at faults on the 32 pins of the nine cells of ``spare_27`` and on the
flop's input to ``spare_20_nand2_2_0`` are not covered by scan: 66 of about 250,000 in the block
(0.03%, counted from the routed netlist's pins, not from an ATPG run, which the project has not). The bit is tested in function: the
testbench run ``metric_bound`` with ``+ring_overrun`` sets and clears it through the register port.

618 spare cells remain in the 42 groups, 83 of them flops: ``spare_27`` keeps its a22oi, mux2,
xor2, buf_8, one inv_4 and one flop, and ``spare_20`` its two nor2, nand3, a21oi, o21ai, a22oi,
mux2, xor2, buf_8, one inv_4 and both flops. ``make spare-table SPARE_PLAN=build/eco/pnr/spare_plan.tsv
SPARES_USED=build/eco/pnr/used_spares.txt`` adds the used count to the spare table below.
``make check-spares`` on the release 2.1 layout holds the used spares to their place and master
and every other spare to its ties and open output.

The abstract's pins, outline and blockages equal release 2.0's (``make abstract-pins``, which
compares them pin by pin; the file lists the supply pins in another order). The constraint views
are release 2.0's but for the registers that the port budgets count from. The Liberty views moved
by a few picoseconds at most:

.. list-table:: Largest change of a Liberty figure from release 2.0 to 2.1 (``make liberty-delta`` on the ECO's views, run 025)
   :header-rows: 1

   * - Port
     - Slow corner
     - Fast corner
     - Largest at
   * - ``m_axis_tready``
     - +6.50 ps
     - +1.90 ps
     - setup
   * - ``m_axis_tvalid``
     - +0.61 ps
     - +0.20 ps
     - clock to output
   * - ``s_axis_tready``
     - +0.31 ps
     - +0.10 ps
     - clock to output
   * - ``s_axis_tdata``
     - -0.17 to +0.26 ps
     - -0.06 to +0.10 ps
     - setup
   * - ``s_axis_tlast``
     - +0.15 ps
     - -0.05 ps
     - setup, hold
   * - ``host_rdata``
     - +0.01 to +0.13 ps
     - +0.01 to +0.04 ps
     - clock to output
   * - every other port
     - 0.05 ps or less
     - 0.02 ps or less
     -

No pin or arc came or went. A chip that closed on the release 2.0 views keeps its margins to within
these figures.

Release 2.0
-----------

Release 2.0 is a new layout of the same RTL as release 1.1 (the decision ring change is now in the
sources) in the same slot of the chip. The ports, pins, pin order, outline, power pins, macro
places and grid are release 1.2's (sign-off ``frozen`` against the release 1.0 layout, which
releases 1.1 and 1.2 kept). ``make abstract-pins`` holds the abstract to release 1.2's: it differs
only in the pins' antenna figures, which follow the wiring inside. The constraint views differ only
in the register that each port budget counts from. Everything inside the block was synthesized,
placed, clocked and routed again, so the Liberty views change at every port:

.. list-table:: Largest change of the Liberty figures from release 1.2 to 2.0, by port (``make liberty-delta``, run 023)
   :header-rows: 1

   * - Port
     - Slow corner
     - Fast corner
     - Largest at (slow)
   * - ``clk``
     - -200.9 ps
     - +87.8 ps
     - minimum period
   * - ``hclk``
     - -154.7 ps
     - -56.5 ps
     - clock tree path
   * - ``host_req``
     - +299.5 ps
     - +160.5 ps
     - setup
   * - ``host_addr``, ``host_wdata``, ``host_we``
     - -186.4 to -95.8 ps
     - -74.3 to -35.2 ps
     - hold
   * - ``host_ack``
     - -467.9 ps
     - -147.6 ps
     - clock to output
   * - ``host_rdata``
     - -449.4 to +38.0 ps
     - -142.4 to -10.0 ps
     - clock to output
   * - ``hrst_n``, ``rst_n``
     - -276.2 to -138.2 ps
     - -85.1 to -68.5 ps
     - setup
   * - ``s_axis_tdata``
     - -740.9 to +653.7 ps
     - -241.6 to +194.2 ps
     - hold
   * - ``s_axis_tvalid``
     - -361.9 ps
     - -115.7 ps
     - hold
   * - ``s_axis_tlast``
     - +110.0 ps
     - +74.7 ps
     - setup
   * - ``s_axis_tready``
     - +140.6 ps
     - +89.5 ps
     - clock to output
   * - ``m_axis_tdata``
     - -660.1 to +706.3 ps
     - -169.3 to +335.8 ps
     - clock to output
   * - ``m_axis_tlast``, ``m_axis_tvalid``
     - -378.9 to -353.3 ps
     - -146.1 to -145.7 ps
     - clock to output, reset to output
   * - ``m_axis_tready``
     - -438.9 ps
     - -180.9 ps
     - setup
   * - ``scan_in``
     - -229.7 to +657.5 ps
     - -84.5 to +349.0 ps
     - setup
   * - ``scan_out``
     - -199.6 to +243.7 ps
     - -111.0 to +124.9 ps
     - clock to output
   * - ``scan_en``, ``test_mode``
     - under 0.5 ps
     - under 0.5 ps
     - capacitance, transition

Each row gives the range, over the port's pins, of each pin's largest change over all its tables
and index points; the largest changes stand at the tables' extreme slew and load points. No pin or
arc came or went. 162 tables have other index points in release 2.0's views and were compared at
the points that both share. A chip that moves from the release 1.2 views to release 2.0's must time
the block again with the new views; the port budgets of the specification are met in both.

Spare cells
~~~~~~~~~~~

The layout carries 42 groups of spare cells for metal-only fixes, 630 spare gates and 252 tie cells
in all. Each group holds the mix that the specification gives (Floorplan, Spare cells): two
sg13g2_nand2_2, two sg13g2_nor2_2, one each of sg13g2_nand3_1, sg13g2_a21oi_2, sg13g2_o21ai_1,
sg13g2_a22oi_1, sg13g2_mux2_2, sg13g2_xor2_1 and sg13g2_buf_8, two sg13g2_inv_4 and two
sg13g2_sdfrbpq_1, with five sg13g2_tielo and one sg13g2_tiehi. Cells are named
``spare_NN_CELL_INDEX`` (``spare_07_nand2_2_1``) and ties ``spare_NN_tielo_INDEX``, each tie driving the
net of its own name. Every input of a group is on one of its tie nets, eight inputs to a tie at
most, and every output is open. The spare flops' clock pins are on ``clk`` leaves of the tree,
their resets tied high, and they are in no scan chain. All spare cells are fixed in place and
``dont_touch``.

A fix takes an input off its tie net and onto the new signal, and joins the output to its load; a
spare flop used in the ``hclk`` domain moves its clock pin to an ``hclk`` leaf, and one that must be
tested joins a scan chain with two net changes. Every functional cell lies within 250 um of a group
(``make check-spares``, 242 um at most in run 023). The sites are:

.. generated by make spare-table from the spare plan of the layout stage

.. list-table:: Spare groups (site in die coordinates)
   :header-rows: 1

   * - Group
     - Placed for
     - Site x, y (um)
     - Cells
   * - ``spare_00``
     - sequencer
     - 159.8, 515.7
     - 21
   * - ``spare_01``
     - sequencer
     - 331.4, 561.4
     - 21
   * - ``spare_02``
     - sequencer
     - 631.1, 585.2
     - 21
   * - ``spare_03``
     - host port
     - 913.3, 296.3
     - 21
   * - ``spare_04``
     - host port
     - 566.5, 814.0
     - 21
   * - ``spare_05``
     - stream input
     - 913.3, 197.4
     - 21
   * - ``spare_06``
     - stream output
     - 1290.3, 1140.3
     - 21
   * - ``spare_07``
     - decision ring and traceback
     - 1091.6, 560.5
     - 21
   * - ``spare_08``
     - decision ring and traceback
     - 1197.1, 958.0
     - 21
   * - ``spare_09``
     - grid square
     - 124.6, 358.9
     - 21
   * - ``spare_10``
     - grid square
     - 164.7, 717.5
     - 21
   * - ``spare_11``
     - grid square
     - 130.6, 1217.4
     - 21
   * - ``spare_12``
     - grid square
     - 339.9, 358.9
     - 21
   * - ``spare_13``
     - grid square
     - 386.7, 779.5
     - 21
   * - ``spare_14``
     - grid square
     - 388.5, 1031.2
     - 21
   * - ``spare_15``
     - grid square
     - 398.2, 1207.5
     - 21
   * - ``spare_16``
     - grid square
     - 591.6, 358.9
     - 21
   * - ``spare_17``
     - grid square
     - 590.2, 1033.7
     - 21
   * - ``spare_18``
     - grid square
     - 582.2, 1194.0
     - 21
   * - ``spare_19``
     - grid square
     - 817.3, 388.7
     - 21
   * - ``spare_20``
     - grid square
     - 795.3, 572.5
     - 21
   * - ``spare_21``
     - grid square
     - 779.3, 813.4
     - 21
   * - ``spare_22``
     - grid square
     - 787.4, 1032.0
     - 21
   * - ``spare_23``
     - grid square
     - 775.9, 1191.8
     - 21
   * - ``spare_24``
     - grid square
     - 983.2, 134.7
     - 21
   * - ``spare_25``
     - grid square
     - 1000.0, 351.4
     - 21
   * - ``spare_26``
     - grid square
     - 1022.7, 571.6
     - 21
   * - ``spare_27``
     - grid square
     - 1051.0, 808.5
     - 21
   * - ``spare_28``
     - grid square
     - 980.8, 997.4
     - 21
   * - ``spare_29``
     - grid square
     - 1008.3, 1217.4
     - 21
   * - ``spare_30``
     - grid square
     - 1106.6, 170.1
     - 21
   * - ``spare_31``
     - grid square
     - 1257.8, 393.3
     - 21
   * - ``spare_32``
     - grid square
     - 1277.3, 588.9
     - 21
   * - ``spare_33``
     - grid square
     - 1267.3, 786.7
     - 21
   * - ``spare_34``
     - grid square
     - 1461.2, 358.9
     - 21
   * - ``spare_35``
     - grid square
     - 1450.3, 565.5
     - 21
   * - ``spare_36``
     - grid square
     - 1389.2, 754.9
     - 21
   * - ``spare_37``
     - grid square
     - 1404.6, 1127.9
     - 21
   * - ``spare_38``
     - grid square
     - 1416.6, 1201.6
     - 21
   * - ``spare_39``
     - reach
     - 40.1, 966.6
     - 21
   * - ``spare_40``
     - reach
     - 236.0, 358.9
     - 21
   * - ``spare_41``
     - reach
     - 440.8, 358.9
     - 21

Release 1.1
-----------

The make targets named in this section and the next are those of release commit d6e0b41.

Release 1.1 changes the decoder's INRDY condition inside the block and nothing at its boundary.
The ports, pins, pin order, outline, clock tree and the place of every release 1.0 cell are
unchanged (sign-off ``frozen``, run 016). Three gates were added and one removed beside the
traceback unit, and 16 nets were routed again, two of them neighbours that the router moved for pin
access, among them the clock leaf ``clknet_leaf_91_clk``. The abstract is the same file. The
Liberty views moved by a few picoseconds, because the extraction of the rerouted wires and their
neighbours changed, and the constraint views name another ``clk`` reference register
(``u_sout.u_fifo.g_entry[2].entry_data[6]``), the one nearest the mean arrival, which moved by a
fraction of a picosecond.

.. list-table:: Largest change of a Liberty figure from release 1.0 to 1.1 (``make eco-liberty-delta``, run 016)
   :header-rows: 1

   * - Port
     - Slow corner
     - Fast corner
   * - ``m_axis_tready``
     - -3.66 ps (setup)
     - -1.14 ps (setup)
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - +2.67 ps (clock to output)
     - +0.76 ps (clock to output)
   * - ``s_axis_tdata``
     - -0.06 to +2.32 ps (hold)
     - -0.74 to +0.02 ps (setup)
   * - ``m_axis_tdata``
     - -0.17 ps (clock to output)
     - -0.06 ps (clock to output)
   * - ``clk`` tree path
     - -0.14 ps
     - -0.05 ps
   * - every other port
     - 0.17 ps or less
     - 0.06 ps or less

No pin or arc came or went. A chip that had closed on the release 1.0 views keeps its margins to
within these figures.

Release 1.2
-----------

Release 1.2 sizes cells inside the block and changes nothing at its boundary. The ports, pins, pin
order, outline and clock tree are release 1.1's, and every cell that was not sized keeps its place
(sign-off ``frozen``, run 020): 152 cells were sized, 38 of them moved by up to 20 um to fit, and
487 nets were routed again. The abstract and the constraint views are the same files as release
1.1's. The Liberty views differ by more than the ECO itself, because they were written with the
kit's revision 0.1.4 and release 1.1's with 0.1.3: the change is mostly the library's.

.. list-table:: Change of the Liberty figures from release 1.1 to 1.2, by port (``make timing-liberty-delta``, run 020)
   :header-rows: 1

   * - Port
     - Slow corner
     - Fast corner
   * - ``clk`` (minimum period)
     - +190.9 ps
     - +166.4 ps
   * - ``hclk`` (minimum period)
     - +58.8 ps
     - +35.7 ps
   * - ``m_axis_tdata`` (clock to output)
     - +83.9 to +287.2 ps
     - +57.3 to +67.9 ps
   * - ``m_axis_tlast`` (clock to output)
     - +287.0 ps
     - +61.7 ps
   * - ``m_axis_tvalid`` (clock to output)
     - +25.5 ps
     - +15.6 ps
   * - ``m_axis_tready`` (setup)
     - +96.4 ps
     - +52.9 ps
   * - ``s_axis_tvalid`` (setup)
     - +68.5 ps
     - +42.4 ps
   * - ``s_axis_tdata``, ``s_axis_tlast`` (hold)
     - +25.5 to +32.2 ps
     - +14.6 to +17.5 ps
   * - ``s_axis_tready`` (clock to output)
     - +33.4 ps
     - +20.6 ps
   * - ``host_req`` (setup)
     - +45.1 ps
     - +26.6 ps
   * - ``host_addr``, ``host_wdata``, ``host_we`` (setup)
     - +12.6 to +14.2 ps
     - +7.3 to +8.6 ps
   * - ``host_ack`` (clock to output)
     - +32.2 ps
     - +21.4 ps
   * - ``host_rdata`` (clock to output)
     - -26.6 to +19.1 ps
     - -13.4 to +9.8 ps
   * - ``scan_in`` (hold and setup)
     - +13.8 to +20.7 ps
     - +8.0 to +11.7 ps
   * - ``scan_out`` (clock to output)
     - -24.0 to -15.4 ps
     - -14.1 to -9.1 ps
   * - ``rst_n``, ``hrst_n`` (setup)
     - +5.3 to +8.0 ps
     - +3.5 to +6.2 ps
   * - ``scan_en``, ``test_mode`` (capacitance)
     - +0.1 to +0.2 fF
     - +0.2 fF

Each row gives the range of the largest change of each pin of the port over all its tables. No pin
or arc came or went. Five output transition tables of ``m_axis_tdata`` bits have other index points
in release 1.2's views, because the view writer fits each table's points to its curve; they were
compared at the points that both share. A chip that moves from the release 1.1 views at 0.1.3 to
the release 1.2 views at 0.1.4 sees the block slower at its ports by these figures, which is the
library's change; the block's own setup slack at 0.1.4 grew by 95 ps (runs 019 and 020).

Outline and layers
------------------

Figures in this section and below come from the release 2.0 layout of run 023, unless a line names
another run. Releases 3.0 and 4.0 keep the outline, pins, layers and grid; their own figures are in
their sections above. Release 5.0 keeps the layers, the grid's pitch and the north pins, and
changes the outline and the west pins' pitch, as its section above and the tables below give.
Release 6.0 keeps release 1.0's outline, layers and grid and moves three west pins, as its section
above gives.

The die is 1563.36 x 1258.74 um (1,967,864 um2, aspect 1.242) up to release 4.0 and in release
6.0, and 1563.36 x 948.78 um (1,483,285 um2, aspect 1.648) in release 5.0, with the core inset by 10.08 um in x and
11.34 um in y, 1543.20 x 1236.06 um or 1543.20 x 926.10 um. The outline is fixed; it does not
follow the netlist.
Signals use Metal1 to Metal5 only. The supply grid ends on TopMetal1, and TopMetal2 is left entirely
to the chip. The five SRAMs lie in a band along the south edge, so Metal1 to Metal4 are blocked
there and only Metal5 (east-west) and TopMetal1 cross them inside the block.

The abstract blocks Metal1, Metal2, Metal3, Metal4, Metal5 and TopMetal1 over the whole die. The
chip reaches each signal pin from outside the die edge on the pin's layer and crosses the block on
TopMetal2 alone; no chip wire may run on Metal1 to TopMetal1 over the die, since the block's
parasitics do not include it. No cell of the block stands in the 10 um margin between core and
die, which holds only the pins' stubs and the ends of the supply grid. Keep-out: the chip's cells
and macros may abut the south and east edges, spaced by the kit's rules to the block's edge shapes;
on the north and west edges, keep a band free of the chip's macros and cells deep enough for the
chip's router to reach every pin on Metal2 (north) and Metal3 (west), at least 10 um.

Pins
----

Every functional pin is on the north edge, in the order that the demodulator and host bridge above
the block fixed, west to east: ``hclk``, ``hrst_n``, the register port (``host_req``, ``host_we``,
``host_addr``, ``host_wdata``, ``host_ack``, ``host_rdata``), ``clk``, ``rst_n``, the soft-symbol input
(``s_axis_*``) and the decoded output (``m_axis_*``), with the bits of each bus from bit 0 westward.
The scan pins (``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``) are on the west edge.
``checks/pin_order.tcl`` holds a DEF to this order and is run on the routed layout.

.. list-table:: Pin geometry (from the abstract)
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Shape (um)
     - Place and pitch
   * - north
     - 152 signal pins
     - Metal2
     - 0.20 wide, 0.72 deep from the die edge
     - centres from x = 30.48 (``hclk``) to 1473.36 um (``m_axis_tdata[31]``) at 8.64 um in every release, with a
       43.2 um space before ``host_req``, ``clk``, ``s_axis_tvalid`` and ``m_axis_tvalid``
   * - west
     - 18 scan and test pins
     - Metal3
     - 0.20 high, 0.72 deep from the die edge
     - centres from y = 371.91 (``scan_in[0]``) at 33.18 um to 935.97 um (``test_mode``) in release
       5.0, at 49.56 um to 1214.43 um up to release 4.0, above the SRAM band, ``scan_in[n]`` and
       ``scan_out[n]`` alternating, then ``scan_en`` and ``test_mode``; release 6.0 as release 4.0
       but for ``scan_in[0]``, ``scan_out[0]`` and ``scan_in[1]`` at 494.13, 502.95 and 511.77 um
   * - over the core
     - ``VDD`` (30 straps), ``VSS`` (31 straps)
     - TopMetal1
     - 4.0 wide, running north-south over the core (y = 11.12 to 938.07 um in release 5.0, to
       1248.03 um in the other releases)
     - VSS from x = 20.08 um and VDD from 45.28 um, each at 50.4 um, alternating every 25.2 um

Every signal pin has a buffer of its own inside the block (sg13g2_buf_* at the pin), so each input
presents one cell input and each output is driven by one cell. The pins' capacitances and the
outputs' drive are in the Liberty views.

Power
-----

The supply pins are the TopMetal1 straps above; the chip joins them from TopMetal2. The static IR
drop limit of 3 % per rail is the specification's for the block and the chip together. Fed at its
TopMetal1 pins, the block's own drop is 0.062 % (0.75 mV, the worse rail; sign-off, run 023, typical
corner, the workload's activity), so 2.938 % of the 3 % (35.3 mV of 1.20 V) is left for the chip's
grid and bumps down to the straps. The block's power on the workload is 16.6 mW at the typical
corner (run 023), of which 5.1 mW is the clock network and 1.7 mW the SRAMs.

The block holds no metal fill; its rows hold only the sg13g2_fill filler cells, no decap cells:
density on every layer is the chip's to meet, with the fill of its own flow over the whole die,
and the block's obstructions do not forbid fill on TopMetal2. The kit's density rules were not run
on the block alone.

Clocks
------

``clk`` (135 MHz) and ``hclk`` (50 MHz) are asynchronous. Each has its own tree inside the block,
rooted near its pin. The insertion delays below are from the pin to the registers' clock pins,
late arrival with the block's 5 % derate, at each corner (``make check-clocks``, run 023). The SRAM
clock pins lead the registers on purpose and are not in them; the clock gates are not in them
either. The path metric file's select registers are clocked a level higher in the tree on purpose
(specification, Clock tree), and they are the earliest ``clk`` registers at the slow corner.

.. list-table:: Clock insertion delay (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - All registers
     - Mean
     - Port registers
     - Skew
   * - ``clk``
     - slow
     - 1.437 to 1.737
     - 1.599
     - 1.495 to 1.645 (mean 1.612), 315 registers
     - 0.300
   * - ``clk``
     - fast
     - 0.624 to 0.742
     - 0.692
     - 0.651 to 0.728 (mean 0.705)
     - 0.118
   * - ``hclk``
     - slow
     - 0.814 to 0.855
     - 0.844
     - 0.814 to 0.855 (mean 0.845), 85 registers
     - 0.041
   * - ``hclk``
     - fast
     - 0.357 to 0.377
     - 0.372
     - 0.357 to 0.377 (mean 0.373)
     - 0.020

The port registers are those that an input pin reaches and those that reach an output pin. The
sign-off, with its own extraction, takes in more paths (the resets' among them) and gives the port
registers' mean arrival as 1.506, 0.957 and 0.648 ns for ``clk`` and 0.792, 0.508 and 0.347 ns for
``hclk`` at the slow, typical and fast corners, with every port register within 0.117 ns of that
mean (run 023). A chip that balances its own tree against the block should aim its launching and
capturing registers at these means. The Liberty views give port timing from the pin, with these
latencies inside the arcs, so a timer that reads them needs no latency of its own for the block.

The port budgets of the specification (3.0 ns in and 3.3 ns out on the streams, 10 ns on the
register port) are met against the port registers' clock arrival (sign-off, run 023).

Resets
------

``rst_n`` and ``hrst_n`` are asynchronous and active low; both clocks must run while either is low
(interface specification, Resets). Their minimum lengths are the specification's:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low
     - What it alone does at the ports
   * - ``rst_n``
     - 80 ns (four ``hclk`` periods)
     - ``s_axis_tready`` and ``m_axis_tvalid`` fall at once (gated by the pin). ``s_axis_tready``
       rises in the first ``clk`` cycle after the synchronized core reset rises, three ``clk`` edges
       after ``rst_n`` rises; ``m_axis_tvalid`` stays low until a word is decoded after the reset,
       and ``m_axis_tlast`` is low with it. Both FIFOs are emptied. An access in progress on the
       register port is dropped (``host_ack`` never rises for it), and a request raised during the
       reset completes after it. The SRAM contents are kept.
   * - ``hrst_n``
     - 40 ns (two ``hclk`` periods)
     - ``host_ack`` falls at once. A request that the core has not granted is cancelled; a granted
       one completes in the core and its acknowledge is discarded. The host side takes a request
       from the third ``hclk`` edge after ``hrst_n`` rises. The streams and the core run on.

Both together act as each alone, and the longer minimum applies. In ``test_mode`` the reset
synchronizers are bypassed (below).

Test
----

Scan is full: 5,957 flops in eight chains, on the west pins (5,958 from release 3.0, with the
OVERRUN flop; chains 0 to 5 hold 839, chain 6 837 and chain 7 87, run 028). In shift mode (``scan_en`` = 1,
``test_mode`` = 1) the chains shift at up to 25 MHz, the shift mode's constraint, with setup margin
+26.88 ns at the slow corner and hold +0.054 ns at the fast one (sign-off, runs 023 and 025). The
spare flops are in no chain, the release 2.1 OVERRUN flop among them, so the chains are the same in
both releases.

.. list-table:: Scan chains (``make scan-sim``, run 023)
   :header-rows: 1

   * - Chain
     - Clock
     - Length
     - Pins
   * - 0 to 5
     - ``clk``
     - 839 each
     - ``scan_in[n]`` to ``scan_out[n]``
   * - 6
     - ``clk``
     - 836
     - ``scan_in[6]`` to ``scan_out[6]``
   * - 7
     - ``hclk``
     - 87
     - ``scan_in[7]`` to ``scan_out[7]``

Each chain holds the flops of one clock only, so the two clocks can be pulsed together or apart,
and no chain needs a lock-up latch. A chain shifts on the rising edge of its clock; ``scan_out[n]``
changes after that edge, through the port buffer.

``test_mode`` bypasses the reset synchronizers. With it high, the core reset and the SRAM enable
follow ``rst_n`` directly and the host side's resets follow ``hrst_n``, so the resets are controlled
from their pins during test. Shifting with ``rst_n`` low leaves every SRAM disabled and its contents
intact; shifting with ``rst_n`` high may write any SRAM. The clock gates pass the clock whenever
``scan_en`` is high. The SRAMs are not in the chains; their built-in self-test pins are tied off in
the block and not brought out.
