Run 054: release 6.3
====================

``make signoff`` of release 6.2 (commit c7a99e1) from a clean checkout exited with an error after
SIGNOFF PASS. Its own checks failed in ``make reset-seeds`` alone, on 13 of the 78 seeds of its
list::

    MISMATCH 0.700 ns [reset_random  ] host_ack not gated as hrst_n falls
    MISMATCH 2.350 ns [reset_random  ] host_ack high while hrst_n is low
    MISMATCH 983.350 ns [reset_random: first access] read back (host 60a): expected 00001000, seen 0000fafd (mask 0000ffff)
    MISMATCH 1183.350 ns [reset_random: first access] read back (host 609): expected 00005b79, seen 00005678 (mask 0000ffff)

The same output held the lines of the fault targets, whose checks must fail on a planted fault
(``depth-define FAIL: XY_WORDS=256 -DMZD_XY_512 elaborated``, ``unit equivalence: vit_tbu FAIL``),
with nothing to tell them from a failure of the run, and it did not say which of the 31 own check
targets had failed.

Random starts
-------------

``reset_random`` starts every register at a random value and applies the shortest core and host
resets at 0.5 ns. Over seeds 1 to 100 on both benches, 32 of the 200 runs failed on release 6.2's
RTL: 16 with ``host_ack`` high as ``hrst_n`` falls and 16 with VINIT and GEN at their start values.

The core reset is synchronous on both edges: ``core_rst_n`` is the inverse of a flop without a
reset. Where that flop and the synchronizer start at the values of a reset in progress,
``core_rst_n`` is low from time zero until it is released, with no falling edge, and the simulator
applies an asynchronous reset only on an edge. A register on the free clock still takes its reset
branch at the first ``clk`` edge, but one behind a closed clock gate sees no edge and keeps its start
value. VINIT and GEN are written only by the register bus, so their gates stay closed through the
reset. On the host side, ``host_sync`` starting low gives ``host_rst_n`` no falling edge when
``hrst_n`` falls at 0.5 ns, and ``ack_q`` keeps its start value until the first ``hclk`` edge, while
``host_ack`` is checked 0.2 ns after the fall. Silicon applies a low reset by its level, but the
block had no means of its own to make the two-state start apply it.

Fix
~~~

The 63 clock gates whose registers have a reset and whose enable did not open in reset (the
address units' field, pointer, modifier, base, length and address gates, both datapaths' copy,
operand, product, accumulator and store gates, the path metric file's GEN, VINIT and counter gates,
the output stream's word count, the branch metric unit's configuration and the traceback unit's
configuration, count, first and last gates) take ``scan_en || !core_rst_n`` on their test enable.
Each of their registers then sees ``clk`` while the core is in reset. The enables' paths are
unchanged; the test enable's path runs from ``core_in_reset`` through the reset's root with 2.3 ns
or more of setup slack. The stage gates and the sequencer's gates already opened in reset.
``host_ack`` is gated by ``host_rst_n`` as well as ``core_rst_h``.

The unit assertions (path metric file, datapaths, output stream, traceback, FIFOs) waited for a
first falling edge of the reset, so on a start with no edge they never ran. They now wait until the
reset has been low at two ``clk`` edges in a row. A single edge was not enough: a start that held
``core_rst_n`` low for one edge only fired the output FIFO's head check at 11.112 ns on 22 runs.

.. list-table:: ``reset_random`` over seeds 1 to 100, both benches (200 runs)
   :header-rows: 1

   * - RTL
     - pass
     - first failure
   * - release 6.2
     - 168
     - ``host_ack`` high as ``hrst_n`` falls (16), VINIT and GEN at their start values (16)
   * - release 6.3 with the gates left as they were
     - 183
     - path metric file assertion at ``pmf_file.sv:407`` (8), VINIT and GEN (9)
   * - release 6.3
     - 200
     - none

``make reset-seeds`` now runs every seed of 1 to 100 (14 s on seven processors). The second row is
the check seen failing on a bad input. Both benches' 24 runs pass in the simulator, and the
sign-off's bench passes on RTL and netlists (below).

Unit proofs
~~~~~~~~~~~

The unit proofs against releases 3.0 and 5.0 apply the gate change to the release's sources as a
patch, as they apply release 6.2's mends (``tests/equivalence``); both datapath proofs against
release 3.0 now take the patch. Release 3.0's output stream counts its words on the free clock, so
against the gated count it differs only at the edge where the reset ends: the equivalence checker
found the pair apart at ``cr_rdata_sout[16]`` in the third cycle, and proves it equal with what a
clear does at that edge taken as settled (tool notes). The sign-off times that edge by its removal
checks. Every proof of ``make unit-equivalence`` and ``make unit-equivalence-depth`` passes, and
both fault targets fail as they must.

Output of make signoff
~~~~~~~~~~~~~~~~~~~~~~

Each own check target runs in a make of its own, and the last line is ``make signoff FAIL:`` with
the targets that failed, or the line that all passed. Every fault target prefixes the failure lines
that it expects from its check with ``expected on the fault:``.

Layouts
-------

The gate change drew a new netlist: 25,998 cells with 3,547 buffers and inverters against release
6.2's 25,459 and 2,959. A change of one line in ``hif_host.sv`` alone gave 26,107 cells, so the
netlist is a new draw of synthesis with any change of the sources. Each layout ran from the stage
that changed, on eight threads. The counts are those of ``make buffer-causes`` on the flow's routed
netlist, and setup and hold those of the flow's last stage.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change and reason
     - Buffers and inverters
     - ``clk`` skew, metric skew (slow)
     - Setup, hold (flow)
   * - 1
     - none
     - 7,075
     - 0.354, 0.050 ns
     - +0.311, +0.023 ns
   * - 2
     - synthesis keeps the best of four builds
     - 6,762
     - 0.355, 0.087 ns
     - +0.298, +0.042 ns
   * - 3
     - the best of eight builds
     - 7,009
     - 0.206, 0.112 ns
     - +0.419, +0.073 ns
   * - 4
     - layout 1 with late gates hung up to three levels up
     - stopped
     - 6 of 32 hung, as in layout 1
     - 
   * - 5
     - layout 1 with the metric group aimed at the registers' mean late arrival
     - 7,082
     - 0.232, 0.049 ns
     - +0.314, +0.034 ns
   * - 6
     - layout 2 with that aim (release 6.3)
     - 6,800
     - 0.264, 0.081 ns
     - +0.375, +0.042 ns

On layout 1 the latest registers were behind the address units' pointer gates (1.746 ns) and the
earliest the path metric file's selects (1.392 ns); the tree stage found 32 late gates. The stage
aims the metric group at ``mean_clock_arrival``, which read 1.484 ns where the registers' mean late
arrival was 1.575 ns, so the metrics and their selects came out 0.1 ns before the mean. Release 6.2's
group had landed 0.12 ns after that aim, near the mean. With the aim at the registers' mean late
arrival, the stage found 15 late gates on layout 5, and the skew fell to 0.232 ns (0.264 ns on
layout 6). Layout 4 let the stage hang a late gate up to three levels up where the net one level up
was full; it hung the same 6 of 32 gates as layout 1, so the run was stopped after the tree stage
and the change was not kept.

Synthesis told to build the operators as release 6.2's run chose them built 86 of 86 as before and
gave the same netlist as one build, so it was not laid out. Layout 6 keeps the best of
four builds. Its count, 6,800, is over the bound of 6,697, with setup repair (625 against 489) and
slew repair (1,062 against 937) up, most of both in the path metric file; it stands in
``signoff/pending``.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran on layout 6 on eight processors in 51 min, 36 of them in
the sign-off command::

    figures: bench_step_cycles=8 bench_ring_peak=448 synth_cells=25556 ... cell_area_um2=6.6098e+05
    wire_length_um=2.4372e+06 power_mw=13.271 period_ns=7.407 setup_slack_ns=0.37514 hold_slack_ns=0.040618 ...
    SIGNOFF PASS meizhou_dsp_deep: 31 passed; not applicable: levels, faults, record

Of the own checks, only ``make buffer-causes`` failed, and the run ended::

    buffer causes: FAIL 6800 buffers and inverters, over the bound of 6697
    make signoff FAIL: buffer-causes

.. list-table:: Sign-off against release 6.2 (run 053)
   :header-rows: 1

   * - Figure
     - Goal or bound
     - Release 6.3
     - Release 6.2
   * - setup slack (slow, func)
     - at least +0.200 ns
     - +0.375 ns
     - +0.269 ns
   * - hold slack (fast)
     - at least 0
     - +0.041 ns
     - +0.090 ns
   * - power, workload, typical
     - at most 15.40 mW
     - 13.271 mW (clock 4.757 mW)
     - 12.731 mW (clock 4.254 mW)
   * - cell area
     - at most 665,000 um2
     - 660,975 um2
     - 658,522 um2
   * - placed cells
     - about 32,000
     - 32,622
     - 32,378
   * - static IR drop, worse rail
     - at most 3 %
     - 0.575 mV, 0.048 %
     - 0.485 mV, 0.040 %
   * - buffers and inverters (``make buffer-causes``)
     - at most 6,697
     - 6,800
     - 6,495
   * - ``clk`` skew and insertion (``make check-clocks``, slow)
     - 0.27 ns, 1.852 ns
     - 0.264 ns, 1.700 ns
     - 0.256 ns, 1.586 ns
   * - metric registers' skew
     - 0.10 ns
     - 0.081 ns
     - 0.085 ns
   * - SRAM leads (``u_pmem``, X and Y)
     - plan -0.05 to +0.25 ns
     - 0.260, 0.666, 0.645, 0.635, 0.621 ns
     - 0.317, 0.682, 0.680, 0.625, 0.653 ns
   * - SRAM reads (``make sram-paths``)
     - met, aimed at +0.30 ns
     - +0.45 to +0.72 ns
     - +0.46 to +0.72 ns
   * - ``acs_loop``
     - met
     - +0.375 ns
     - +0.464 ns
   * - spare cells
     - 1 to 3 %, 250 um
     - 2.83 % in 44 groups, 194 um
     - 2.79 % in 43 groups, 219 um
   * - utilisation
     - 52 to 62 %
     - 56.3 %
     - 56.1 %
   * - track budget above the band, 95th percentile
     - under 85 %
     - 78.6 % (hub above, Metal4)
     - 72.7 %
   * - ``reset_random`` seeds (``make reset-seeds``)
     - both benches pass
     - 100 of 1 to 100
     - 65 of 78

The worst setup path is in the compare-select loop, +0.375 ns, and the worst hold path runs from
``host_wdata[22]`` into the host side's request register at the fast corner, +0.041 ns
(``runs/054-worst-paths.txt``). The sign-off's mutants caught 96.7 % of all and every control
mutant; only the known ``take_ack`` survivor stayed (design review R4-4). The abstract equals
release 6.2's in every pin, outline and blockage, and the Liberty views change a figure at 170 of
170 pins (slow) and keep every arc. Scan shift passes all eight chains, the four-state reset
simulation reads STATUS 0x0000000C, both benches pass from a four-state start, the routed netlist is
proved equal to the deep build of ``rtl/``, the stage gate and register fault copies fail as they
must, ``output_held`` and ``steps_wrap`` pass, and the review's paths keep +1.23 to +1.76 ns of
setup and +0.11 to +0.31 ns of hold. The hold slack fell from +0.090 to +0.041 ns. The worst hold
path is now at the host port's input registers, which ``hclk`` reaches 0.427 to 0.434 ns after its
pin at the fast corner, against 0.390 to 0.410 ns in release 6.2.

Clean clone and CI
------------------

A clean clone of b5501f9 (the layout, views and this run's record) ran ``make signoff`` on the same
processors in 66 min, 16 of them beside the CI run below: the same final.def c8219ccb, SIGNOFF PASS
with the record held (18 of 18 figures), and the same own checks, all passing but ``make
buffer-causes`` (6,800). Its ``make reset-seeds`` passed all 200 runs. ``.ci/run`` on another clone
of b5501f9, with an empty environment but the tool paths, passed in 15 min 57 s.
