Run 011: hand-off views from the routed layout
==============================================

The views were built from the routed layout whose last sign-off passed (``final.def`` 5ddd97c2),
with ``make views check-views release-views`` pinned to two processors with two threads. The
layout files were copied into the build folder and held with ``make -o``, so no layout stage ran.
The views took 11 s and the checks under four minutes, most of it the two port timing sessions.

Constraints
-----------

Each mode's SDC is written from the routed database with both corners and both SPEF files
loaded, so the port budgets keep one reference pin for each clock: ``u_tbu.steps[8]$_DFF_PP0_/CLK``
for ``clk`` and ``u_hif.u_host.host_rdata[2]$_DFF_P_/CLK`` for ``hclk``. Both files read clean in
OpenSTA with the kit's Liberty, the netlist and the SPEF::

    views sdc meizhou_dsp_func.sdc at slow: 2 clocks, 94 inputs, read clean, check_setup clean, worst setup 0.194 ns, hold 0.293 ns
    views sdc meizhou_dsp_func.sdc at fast: 2 clocks, 94 inputs, read clean, check_setup clean, worst setup 2.862 ns, hold 0.070 ns
    views sdc meizhou_dsp_shift.sdc at slow: 2 clocks, 94 inputs, read clean, check_setup clean, worst setup 27.041 ns, hold 0.293 ns
    views sdc meizhou_dsp_shift.sdc at fast: 2 clocks, 94 inputs, read clean, check_setup clean, worst setup 28.699 ns, hold 0.070 ns

The budgets were compared with the project SDC as the sign-off reads it (one corner a session,
``SIGNOFF_MODE`` set, clock tree built), in OpenROAD with the same libraries and the hand-off
SPEF. The worst setup and hold slack from every input and to every output (332 figures for each
mode and corner) agreed within 0.09 ps at slow and 0.73 ps at fast, in both modes.

The sign-off's own extraction gives other latencies, and there the reference pins stand a little
off the sign-off's own choice of each corner:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Sign-off reference (ns)
     - Hand-off pin, sign-off SPEF (ns)
     - Hand-off pin against the mean, hand-off SPEF (ps)
   * - clk, slow
     - 1.4387
     - 1.4297
     - +0.0
   * - clk, fast
     - 0.6095
     - 0.6033
     - +0.1
   * - hclk, slow
     - 0.8423
     - 0.8435
     - +0.8
   * - hclk, fast
     - 0.3584
     - 0.3585
     - -0.7

The check was seen to fail on four bad inputs, each run by hand on the slow corner with
``CHECK_SDC`` pointing at the file::

    misspelt port (host_addr[3] as host_adr[3])
    FAIL constraints: Warning 366: misspelt.sdc line 19, port 'host_adr[3]' not found.
    FAIL check_setup: Warning: There is 1 unconstrained endpoint.
    both set_input_delay lines of s_axis_tvalid dropped
    FAIL check_setup: Warning: There is 1 input port missing set_input_delay.
    no such file
    FAIL missing .../bad/nosuch.sdc
    the project SDC
    FAIL constraints/meizhou_dsp.sdc line 2 reaches outside the file: if {[info exists ::env(SIGNOFF_MODE)]} {
    FAIL constraints/meizhou_dsp.sdc line 44 reaches outside the file: source /opt/signoff/sdc.tcl

The sign-off still reads ``constraints/meizhou_dsp.sdc``. The written files carry no comments,
so the exceptions check would fail on them, and they exist only once a layout is routed.

Liberty views
-------------

The first comparison failed on the seven setup arcs of ``rst_n`` and ``hrst_n`` at both corners.
The block bounds those paths by ``set_max_delay -ignore_clock_latency`` from the pin, but the model
writer leaves out exceptions that name ``-to`` and timed them as plain inputs, less the clock
latency at the synchronizer::

    FAIL setup rst_n clk rise: view -0.5215 ns, block 0.7761 ns
    FAIL setup hrst_n clk rise: view -0.3453 ns, block 0.9521 ns
    FAIL setup rst_n hclk rise: view 0.0644 ns, block 0.7846 ns

The view flow now measures that latency at each clock slew of the arc's table and adds it to the
row. The corrected tables no longer change along the clock slew, as expected of a bound that
ignores the latency. Every other figure agreed from the start.

.. list-table::
   :header-rows: 1

   * - Figures (count at each corner)
     - Worst, slow, before (ps)
     - Worst, slow, after (ps)
     - Worst, fast, before (ps)
     - Worst, fast, after (ps)
   * - setup (183)
     - -1297.6 (rst_n)
     - +1.1 (s_axis_tdata[1])
     - -525.1 (hrst_n)
     - -0.3 (s_axis_tdata[21])
   * - hold (176)
     - -1.0
     - -1.0 (s_axis_tdata[1])
     - +0.3
     - +0.3 (s_axis_tdata[21])
   * - clock to output, late (152)
     - +2.1
     - +2.1 (m_axis_tdata[21])
     - +0.9
     - +0.9 (m_axis_tvalid)
   * - clock to output, early (152)
     - -2.1
     - -2.1 (scan_out[5])
     - -0.9
     - -0.9 (m_axis_tdata[28])
   * - input to output, late (6)
     - +0.9
     - +0.9 (m_axis_tvalid)
     - +0.3
     - +0.3 (m_axis_tvalid)

The worst ports at the slow corner after the fix::

    figure       port               from     edge    view ns  block ns  diff ps
    c2q_max      m_axis_tdata[21]   clk      rise     3.8610    3.8589     +2.1
    c2q_max      m_axis_tdata[22]   clk      fall     3.6769    3.6748     +2.1
    c2q_min      scan_out[5]        clk      rise     1.9508    1.9529     -2.1
    c2q_min      scan_out[5]        clk      fall     1.9349    1.9369     -2.0
    c2q_min      scan_out[3]        clk      fall     1.9115    1.9134     -2.0

The delay arcs of the views carry no derate, and the comparison applies the SDC's 5% to them as a
chip timer does to any cell. As a cross-check, OpenSTA timed the slow view inside a one-cell
wrapper with those derates and the SDC's 0.010 pF load: ``host_ack`` rose 2.0677 ns after ``hclk``,
against 2.0674 ns in the block. That run also showed that the early and late arcs need a
propagated clock at the chip. With an ideal clock the timer took off the view's clock tree delay
and gave 1.2004 ns.

A clean clone of the branch, given the same layout files, rebuilt all five released views byte
for byte, passed ``make check-views``, and the sign-off's rebuilt check passed 5 of 5.

A later layout
--------------

The main build's layout was rebuilt while this work went on (``final.def`` 9adf15ca, not signed
off). From a clean clone on that layout, the constraints read clean, the reset arcs agreed, and
the sign-off's rebuilt check failed on all five committed views, as it should for a new layout.
The Liberty check failed on one port::

    hold         s_axis_tvalid      clk      fall     0.8409    0.8027    +38.2 FAULT
    hold         s_axis_tvalid      clk      rise     0.6825    0.6516    +30.9 FAULT

At the fast corner the same arcs were 15.6 and 13.8 ps off. On the early path to
``u_sin.u_fifo.write_ptr[0]``, the last gate is an ``sg13g2_a22oi_1`` entered at B2, whose Liberty
has two conditional arcs beside the default one. The model writer's timer gave it 0.100 ns and
OpenROAD, which the sign-off uses, 0.133 ns. The view then asks for more hold than the block
needs, which is safe but beyond the bound, and it stays open for the final layout.

Not checked
-----------

- The threshold was read as 2% or 10 ps, whichever is larger. Read as whichever is smaller, six
  figures of nearly zero (hold or setup under 0.03 ns) would fail by 0.1 to 0.7 ps.
- Only zero slews and the SDC's load were compared. The reset correction is exact in the first
  column of each table and assumes the same shift for larger input slews.
- The views hold the functional mode only. Shift timing of the scan ports is in the shift SDC,
  not in any Liberty view.
- The typical corner has no view and was not compared.
- The kit's own cell Liberty (revision 0.1.4) times the block slower than the platform copy
  (revision 0.1.3) that the flow and sign-off use: worst setup 0.194 against 0.496 ns at slow,
  and hold 0.070 against 0.089 ns at fast.
- The hand-off SPEF comes from the flow's extraction. The sign-off extracts its own, where the
  mean ``clk`` arrival is 1.439 and 0.610 ns against 1.430 and 0.575 ns.
- The integration notes give the die as 1557.12 x 1251.18 um, while the LEF and DEF of this layout
  say 1563.36 x 1258.74 um.
