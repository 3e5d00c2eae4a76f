Run 016: the decision ring ECO on the release 1.0 layout
=========================================================

Release 1.1 stops the decoder before the decision ring is full (design review, R3-4). The change was
made as an ECO on the routed release 1.0 database of run 014, which ``make`` rebuilt unchanged
(``final.def`` SHA-256 prefix 19a7aee3, as in runs 013 and 014). The RTL, model and testbench change
is ``eco/ring.patch``, applied to a copy by ``make eco-src``.

Bench case on release 1.0
-------------------------

The ``metric_bound`` run gained three frames in which ``m_axis_tready`` stays low until the decoder
stops on INRDY (test cases, ``metric_bound``). The testbench reads STEPS and SOUT_STAT through the
register port about once in 58 cycles and exactly at the stop. ``make eco-bench-release-1.0`` runs
it on the release 1.0 RTL, where it must fail on the occupancy::

    MISMATCH 468383.350 ns [metric_bound: ring filled by the paired program with HFLAG 1] decision ring occupancy 193 > 192 (STEPS 449, 4 windows finished)
    MISMATCH 469783.350 ns [metric_bound: ring filled by the paired program with HFLAG 1] decoder stopped with 193 steps in the ring, model 191
    FIGURE ring_peak 193
    BENCH FAIL

No output word differed, as the release 1.0 specification said. The same target with the patched RTL
in place of release 1.0's ended with ``FIGURE ring_peak 192`` and BENCH PASS, so the target failed,
as it must on that input.

First patch, and the INRDY latency
----------------------------------

The first patch only lowered the threshold: ``ring_room <= (pending_d < 191)``. On it the bench
failed in the first frame (``decoder stopped with 191 steps in the ring, model 192``). Release 1.0's
``ring_room`` was registered from the next occupancy, so its WAIT INRDY saw a store nine words after
the storing word, where the model and the specification give ten. With the canonical decoder,
release 1.0 therefore stopped at 192, and only a program with two stores in the eight words ahead
of a WAIT reached 193 (the third frame). The patch now takes ``ring_room`` from the registered
occupancy, ``pending < 191``, so that the RTL matches the model at every stop (design review, R5-1).
The margin of two stores follows for both latencies (specification, Decision ring and traceback).

The patch list
--------------

Synthesis of the patched copy gave 25,025 cells (25,041 for release 1.0). The router's own netlist
update, run on the release database in a session that writes only the patch list, found 9 of the
19,508 inputs of registers, macros and output ports driven anew, brought 3 gates of the new netlist,
proved 1,815 nets equal to nets of the release database, and changed the kind of 5,957 registers
(its messages are quoted in the tool notes). The stage then wrote::

    eco patch: 1 endpoints, 3 gates, 8 nets read

The nine inputs are ``u_tbu.ring_room``'s D pin and the eight scan outputs, which the new netlist
ties low because scan is stitched after synthesis. The 5,957 changed kinds are the scan flops,
which that session would have swapped back (design review, R5-3). The patch list kept only the
cone of ``ring_room``: an sg13g2_and4_1 and an sg13g2_nand3_1 on ``pending[5:0]`` and an
sg13g2_a21oi_1 that joins two existing nets of the upper bits. The first patch had needed five
gates, since it compared the next occupancy.

The edit
--------

``flow/eco_ring.tcl`` applied the list to the release database::

    added ring_eco_1 sg13g2_a21oi_1 (from _37987__eco19296)
    added ring_eco_2 sg13g2_nand3_1 (from _24252__eco19297)
    added ring_eco_3 sg13g2_and4_1 (from _24251__eco19298)
    moved u_tbu.ring_room$_DFF_PP1_/D from _19152_ to ring_eco_net_1
    removed _38009_ sg13g2_and2_1
    placed ring_eco_1 at 1120.32 763.56 um, 3.57 um from its pins' centre
    placed ring_eco_2 at 1123.68 790.02 um, 3.00 um from its pins' centre
    placed ring_eco_3 at 1120.80 797.58 um, 2.36 um from its pins' centre

Each gate took the nearest run of fill cells wide enough for it. Five fill cells gave way and the
rest of their sites was filled again, as were the removed gate's sites. No other cell moved. The
touched nets lost their wires and were routed again in the router's incremental mode, with no marker
and no antenna violation, and the release's finish stage then ran unchanged on the result.

The sign-off counts 16 nets rerouted: the 14 that the patch needs (three new nets, the eight that
the new gates read, the old threshold's net and the two inputs of the removed gate), and two
neighbours whose wires the router moved for pin access beside ``ring_eco_2``. One is a reset net
(``net4100``). The other is the clock leaf ``clknet_leaf_91_clk``, whose Metal2 wire at x = 1123.92 um
now steps over the new gate on Metal3 and Metal4 for 5 um. The tree's cells, places and sinks are
unchanged (``frozen``), and the clock figures of ``make check-clocks`` equal release 1.0's to the
picosecond.

Sign-off
--------

``signoff run signoff/meizhou_dsp_ring.toml --record`` on this build::

    PASS  frozen       7 of 7 items passed
    PASS  goals        10 of 10 items passed
    figures: bench_step_cycles=8 bench_ring_peak=192 synth_cells=25025 ... setup_slack_ns=0.44866 hold_slack_ns=0.080981 ...
    SIGNOFF PASS meizhou_dsp_ring: 31 passed; not applicable: levels, faults, record

The ``frozen`` figures were cells_added 3, cells_removed 1, cells_resized 0, cells_moved 0 and
nets_rerouted 16, against goals of 3, 1, 0, 0 and 20. The goals for added and removed cells were
set from the patch list before this run. A first pass of the stage on the first patch (5 added,
1 removed, 15 rerouted) had been run before any goal was written. The bench ran all 12 runs with
``FIGURE ring_peak 192``, lines and branches at 100%, and mutants at 29 of 30 and 20 of 20, with the
same survivor as release 1.0 (``take_ack``, design review R4-4). ``make eco-checks`` passed every
own check on the ECO layout, and ``make eco-bench-x`` passed all 12 runs from a four-state start.

.. list-table:: Release 1.0 (run 014) and the ECO layout (run 016)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO
   * - setup slack, func, slow
     - +0.449 ns
     - +0.449 ns
   * - hold slack, func, fast
     - +0.081 ns
     - +0.081 ns
   * - ``acs_loop`` setup (flow extraction)
     - +0.640 ns
     - +0.640 ns
   * - ``ring_room`` D setup, slow (flow extraction)
     - +2.38 ns
     - +5.12 ns
   * - ``ring_room`` D hold, fast (flow extraction)
     - +0.41 ns
     - +0.34 ns
   * - views with the kit's Liberty 0.1.4: setup slow, hold fast
     - +0.045 ns, +0.065 ns
     - +0.045 ns, +0.065 ns
   * - wire length
     - 2,265,969 um
     - 2,266,080 um
   * - placed cells
     - 32,915
     - 32,917
   * - cell area
     - 638,032 um2
     - 638,056 um2
   * - power, typical
     - 15.23 mW
     - 15.23 mW
   * - static IR drop
     - 0.044%
     - 0.044%
   * - ``clk`` skew, slow (own check)
     - 0.196 ns
     - 0.196 ns
   * - peak ring occupancy (bench)
     - 193 (fails)
     - 192

The Liberty views moved by 3.7 ps at most (``m_axis_tready`` setup at the slow corner), and no pin
or arc came or went (``make eco-liberty-delta``). The constraint views name another reference
register for the ``clk`` port budgets (``u_sout.u_fifo.g_entry[2].entry_data[6]``), since the mean
clock arrival moved by a fraction of a picosecond.

Not checked here: the patch list rests on the router's own proof of the nets that it reuses, and
the sign-off's ``equiv`` and ``rtl`` checks then compared the ECO netlist with the patched RTL's
netlist and RTL (both passed; ``rtl`` rests 52 multiplier points on random runs, as in release 1.0).
Density and the SRAMs' insides are unchecked, as in release 1.0.
