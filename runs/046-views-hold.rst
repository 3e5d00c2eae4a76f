Run 046: hold pessimism of the Liberty views at m_axis_tready
==============================================================

The Liberty views ask more hold at ``m_axis_tready`` than the block's own check needs: 30.9 ps for
a rising input and 43.9 ps for a falling one in release 6.0 at the slow corner, and 30.2 ps and
39.5 ps in release 5.0. Both layouts were read from their routed databases in the releases' build
folders, one corner a session, with the model SDC written from the layout without
``set_driving_cell``. The block's figures were taken with OpenROAD's timer from the DEF and LEF, and
the model was written again with the layout tool, as ``make views`` does, into a folder of its own.
The rewritten models equal the released views to the last digit.

Cause
-----

The writer and the block's check agree on everything but one gate. Both take the arc at zero clock
slew and zero data slew, both end on the same register (``u_sout.u_fifo.read_ptr[1]``, an
``sg13g2_sdfrbpq_1``, on the rising edge of ``clk``), and both see the same clock latency there
(1.2615 ns in release 6.0 at the slow corner, through ``clkbuf_leaf_128_clk``, with no clock gate on
the capture path) and the same library hold time (-0.2227 ns for a falling D and -0.2380 ns for a
rising one). The clock gate ``u_sout.u_fifo.g_head.u_head_gate`` is also reached from the pin, but
its hold figure is 0.060 ns and does not set the arc. Clock uncertainty and the path exceptions
were each removed without any change to the written arc, and without the extracted parasitics the
difference stays (31.7 ps and 45.7 ps undeated). Without derates it grows to 32.3 ps and 46.1 ps,
exactly 1/0.95 of the derated figures, so it lies on the data path.

The difference lies in the ``sg13g2_a22oi_1`` between the input buffer and the read pointer
(``_27498_``, B1 to Y, followed by the hold buffer ``hold8586``). The writer times that gate faster
than its own timer does, by a fixed amount for each arc:

* 42.3 ps less for a rising Y through the ``(!A1*A2)`` arc (falling input)
* 27.5 ps less for a falling Y through the unconditional arc (rising input)

The amounts are before derating and stay the same for input slews of 0 to 0.2 ns at B1 and up to
10 fF added at Y. With the side inputs held by case analysis, the ``(A1*!A2)`` arc, which has the same tables as the
unconditional arc, is timed within 1 ps in both directions. The writer also gives Y a faster slew, which takes another
3.7 ps and 4.7 ps off the hold buffer. After the early derate of 0.95 these sum to 43.8 ps and
30.6 ps. When the gate's delay is set with ``set_assigned_delay`` and its output slew with
``set_assigned_transition`` to the timer's own figures, the written arc equals the block's figure
within 0.01 ps at both corners of both releases. In release 5.0 the shortest paths run through two
such gates (``_26740_`` B1 to Y and ``_26738_`` A1 to Y), and the same setting on every
``sg13g2_a22oi_1`` of the pin's hold paths closes the difference there too.

Which arc the writer picks, or why it gets these values, could not be seen from outside the tool.
The view is pessimistic for the chip's hold check, so the check keeps the arc explained, now with a
bound of 44 ps (was 50 ps), the 43.9 ps that this cause accounts for.

Figures
-------

.. list-table:: Hold at m_axis_tready, view against block (ns, difference in ps)
   :header-rows: 1

   * - Release, corner, input edge
     - View
     - Block
     - Difference
     - Writer, undeated, gate as is
     - Writer, undeated, gate set
     - Block, undeated
   * - 6.0 slow, rise
     - 0.76331
     - 0.73244
     - +30.9
     - 0.68872
     - 0.65644
     - 0.65643
   * - 6.0 slow, fall
     - 0.73327
     - 0.68933
     - +43.9
     - 0.65791
     - 0.61184
     - 0.61184
   * - 6.0 fast, rise
     - 0.38633
     - 0.37287
     - +13.5
     - 0.35242
     - 0.33839
     - 0.33838
   * - 6.0 fast, fall
     - 0.37693
     - 0.35753
     - +19.4
     - 0.34284
     - 0.32257
     - 0.32257
   * - 5.0 slow, rise
     - 0.76267
     - 0.73243
     - +30.2
     - 0.68809
     - 0.65606
     - 0.65607
   * - 5.0 slow, fall
     - 0.76497
     - 0.72552
     - +39.5
     - 0.68994
     - 0.64838
     - 0.64838
   * - 5.0 fast, rise
     - 0.35592
     - 0.34297
     - +13.0
     - 0.32384
     - 0.31011
     - 0.31011
   * - 5.0 fast, fall
     - 0.35890
     - 0.34107
     - +17.8
     - 0.32672
     - 0.30787
     - 0.30788

The block column is OpenROAD's, as ``checks/views_ports.tcl`` figures it (latency plus hold time
less arrival, without uncertainty). The last three columns are the layout tool's timer with the
derates removed. The block's path in release 6.0 at the slow corner, rising input::

        Cap      Slew     Delay      Time   Description
     0.0037    0.0000    0.0000    0.0000 ^ m_axis_tready (in)
     0.0191    0.0752    0.1098    0.1099 ^ input6315/X (sg13g2_buf_2)
     0.0031    0.0594    0.0926    0.2050 v _27498_/Y (sg13g2_a22oi_1)
     0.0029    0.0323    0.1010    0.3062 v hold8586/X (sg13g2_buf_1)
               0.0323    0.0001    0.3063 v u_sout.u_fifo.read_ptr[1]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
               0.0657    0.0058    1.2615 ^ u_sout.u_fifo.read_ptr[1]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                        -0.2227             library hold time

OpenSTA's own ``write_timing_model`` gives scalar arcs of 0.65626 ns and 0.61167 ns, which are
the block's figures without derating, so it cannot stand in for the layout tool's writer here.

Check
-----

The bound in ``checks/views_liberty.py`` went from 0.050 to 0.044 ns, with the cause beside it.
Release 6.0's views and release 5.0's both pass at both corners (667 figures, 2 explained). A copy
of release 6.0's slow view with the falling-input hold raised from 0.73327 to 0.73420 ns (44.9 ps
over the block) fails::

    FAIL hold m_axis_tready clk fall: view 0.7342 ns, block 0.6893 ns

Not checked
-----------

The writer's arcs of the ``sg13g2_a22oi_1`` were measured in release 6.0's instance alone, at the
slow corner. Other cells with conditional arcs were not searched. The ``s_axis_tvalid`` entry of
the check still describes an a22oi on that pin's path, but its shortest paths now run through an
``and2``, ``nor2`` and ``o21ai``, and the view stands within 0.7 ps of the block there. With release
6.1's views (run 048) it stays within the common bound too, so that entry was taken out, and the
m_axis_tready figure of release 6.1 is 43.6 ps at the slow corner for a falling input.
