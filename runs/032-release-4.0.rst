Run 032: release 4.0 sign-off
=============================

The release layout (run 031, layout 16, final.def 89503301) was signed off with ``make signoff
SIGNOFF_FLAGS=--record`` on ``signoff/meizhou_dsp_150.toml``, whose goals were committed before the
first routed layout. The run gave SIGNOFF PASS with every goal met::

   figures: bench_step_cycles=8 ... cell_area_um2=6.6057e+05 ... power_mw=16.465 period_ns=6.667
            setup_slack_ns=0.38018 hold_slack_ns=0.072333 ...
   SIGNOFF PASS meizhou_dsp_150: 31 passed; not applicable: levels, faults, record

Two layouts before it were signed off the same way. Layout 15 (final.def b2c917a6) passed with
setup +0.397 ns, hold +0.083 ns, 16.335 mW and 660,373 um2, but its ``scan_en`` and ``test_mode``
port buffers had been moved 223 to 260 um from their pins after global routing. Layout 17 (final.def
425489e6), with one inverter less in each spare group, failed the cell area goal at 665,270 um2
against 665,000. The record holds the release layout's figures.

.. list-table:: Release 4.0 against the goals and release 3.0
   :header-rows: 1

   * - Figure
     - Goal
     - Release 4.0
     - Release 3.0 (run 028, 135 MHz)
   * - setup slack, slow corner
     - at least +0.100 ns
     - +0.380 ns
     - +0.271 ns
   * - hold slack, fast corner
     - at least 0
     - +0.072 ns
     - +0.094 ns
   * - power on the workload
     - at most 16.90 mW
     - 16.465 mW
     - 14.489 mW
   * - cell area
     - at most 665,000 um2
     - 660,570 um2
     - 645,505 um2
   * - ``acs_loop`` (``make check-acs-loop``)
     - setup met
     - +0.415 ns
     - +0.505 ns
   * - hand-off views (``make check-views``)
     - at least +0.050 ns
     - +0.380 ns setup, +0.075 ns hold
     - +0.271 ns
   * - metric skew (``make check-clocks``)
     - at most 0.10 ns
     - 0.079 ns
     - 0.152 ns
   * - ``clk`` skew and insertion (``make check-clocks``)
     - 0.27 ns, 1.667 ns
     - 0.273 ns, 1.714 ns (pending)
     - 0.316 ns, 1.687 ns
   * - spare cells (``make check-spares``)
     - 1 to 3 %, within 250 um
     - 3.003 %, 241 um (pending)
     - 2.9 %, 241 um
   * - SRAM paths (``make sram-paths``)
     - met
     - read +0.39 to +0.58 ns, address and write +0.43 to +1.44 ns
     - not measured routed

The worst path of every group, both modes and all corners, is in ``runs/032-worst-paths.txt``
(``make signoff-paths``), beside release 3.0's in ``runs/028-worst-paths.txt``. At the slow corner
in the functional mode the ``acs_loop`` group's worst path carries 5.52 ns of data through 27
cells (launch 1.618 ns, capture 1.393 ns), against 6.16 ns through 32 at 135 MHz, inside the
5.75 ns budget, and the ``clk`` group's worst path (+0.380 ns) is a read of ``u_pmem`` into its
holding register, with 5.47 ns in the macro.

The timing cause table of the release layout (``make timing-causes``, ``runs/032-causes-groute.txt``)
has no failing endpoint at global route with the tree, the worst at +0.301 ns (selects into the
metrics), with the ACS loop at +0.374 ns, the address units at +0.343 ns and the multiply at
+0.405 ns. At placement, with ideal clocks, 111 endpoints fail, against 805 for release 3.0's
sources (run 030), most of them SRAM reads that the SRAM clocks' lead covers once the tree is built,
and ACS paths that the tree's common path then gives back.

Every own check of ``make signoff`` passed but three, which stand in ``signoff/pending``:
``check-clocks`` (``clk`` skew 0.273 ns and insertion delay 1.714 ns), ``check-spares`` (3.003 % of
the placed cells) and ``buffer-causes`` (7,083 buffers and inverters against at most 6,697). The
routed netlist was proved equal to ``rtl/``, and the changed units to release 3.0's.
