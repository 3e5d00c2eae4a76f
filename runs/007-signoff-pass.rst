Run 007: rebuilt RTL, tree root at the centre, sign-off pass
============================================================

The RTL and the project's sign-off configuration changed after run 006 (219 clock gates, up from
202, and the crossing entries), and the layout was rebuilt from synthesis with
``make finish gds views``. Two stage changes came with it:

- The clock tree builder had left the first branch of ``clk`` 336 um from the centre of its
  registers, near the north edge. The tree stage now moves that buffer to the middle of the buffers
  that it drives, at (768, 707) um against a core centre of (778, 626) um, which cut 0.04 ns of
  insertion delay with no change in skew. The first branch of ``hclk`` stands at (710, 1031) um,
  in the middle of its 87 registers under the host pins.
- The last global route after the repairs overflowed by 1 and then 3 tracks at the corners of the
  band. Two rounds of annealing for room to route cleared it before detailed routing.

The ECO stage found a hold miss on the extracted layout and mended it in one round::

    eco: before hold -0.075 ns
    RCX-0911 Round 1 kept: ...
    eco: after nothing fails

The same stage, run on this database with the SDC's period cut to 6.9 ns, mended a setup miss of
0.065 ns the same way.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup slack (ns)
     - Hold slack (ns)
   * - func, slow
     - +0.527
     - +0.319
   * - func, typical
     - +2.313
     - +0.173
   * - func, fast
     - +2.875
     - +0.088
   * - shift, slow
     - +27.105
     - +0.319
   * - shift, fast
     - +28.716
     - +0.088

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Global-route overflow
     - 0
   * - Router markers, DRC markers, antenna violations
     - 0, 0, 0
   * - Placed cells, cell area (um2), utilisation
     - 33,088, 635,192, 48.6%
   * - ``clk`` insertion delay, slow and fast (ns)
     - 1.44, 0.61 (mean)
   * - ``hclk`` insertion delay, slow and fast (ns)
     - 0.84, 0.36 (mean)
   * - Clock skew, clock-pin slew at typical, port-register skew
     - 0.252 ns, 67 ps, 0.092 ns
   * - SRAM clock lead on ``clk``, slow corner (ns)
     - 0.23 to 0.36
   * - Static IR drop, power
     - 0.06%, 14.9 mW

The first full run on this layout listed no failing item, but failed on the five rows of
``signoff/pending`` that run 006 had needed, since nothing failed under them any more. With the
rows removed, the second run gave::

    SIGNOFF PASS meizhou_dsp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks passed on the same layout: utilisation 48.6%, ``acs_loop`` at +0.760 ns
(the flow's own extraction at the slow corner), the north-edge pin order, and both clock trees at
both corners. Density was not checked by the sign-off run, and the scan shift and reset
simulations were not run with it.

The first reading of the ``acs_loop`` check gave +0.500 ns, but that was the worst slack of all
groups: the timer printed the worst path of every group although the group was named, and the
check took the minimum over them all (the ``clk`` group's +0.50 ns). The check now counts only
paths whose group is ``acs_loop``, which gives +0.760 ns::

    Startpoint: u_pmf.g_bank[0].g_entry[0].stored[7]$_DFF_P_
    Endpoint: u_pmf.g_bank[4].g_entry[4].stored[8]$_DFF_P_
    Path Group: acs_loop
               0.76   slack (MET)

The corrected check was seen to fail on a bad input: with the core clock cut to 6.3 ns in a copy
of the constraints, it printed ``FAIL acs_loop misses setup at slow by 0.350 ns`` and exited 1.
