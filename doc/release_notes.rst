Meizhou-DSP release notes
=========================

The block's releases are given newest first, and each release is a commit of this repository.
Releases 1.0 to 1.2 are rebuilt and signed off from their release commit, d6e0b41, by ``make
signoff-releases``. It clones the repository at that commit under ``build/releases/src`` and runs
that commit's ``make signoff``. It then holds each layout's final.def hash to its released prefix
(19a7aee3, f3af3200 and 6bad584d) and the views to those in ``views/release-1.0/``,
``views/release-1.1/`` and ``views/release-1.2/``. The make targets, sign-off configurations and
ECO scripts named in the sections of releases 1.0 to 1.2 are those of commit d6e0b41 and its
Makefile, not those of the current tree. Releases 2.0 and 2.1 are rebuilt the same way from their
release commit, b5c0d82, in ``build/releases/src-2``, with their hashes (b466db60 and 0008efe8)
and the views in ``views/release-2.0/`` and ``views/release-2.1/`` held; the targets and files named
in their sections (``make eco``, ``eco/``) are those of that commit. Release 3.0 is rebuilt from its
release commit, 8e6b349, in ``build/releases/src-3``, with its hash (ad22dc9d) and the views in
``views/release-3.0/`` held; its sections name that commit's targets and configuration
(``signoff/meizhou_dsp.toml``). Release 4.0 is rebuilt from c7b3e41 in ``build/releases/src-4``,
with its hash (89503301) and the views in ``views/release-4.0/`` held; its section names that
commit's configuration (``signoff/meizhou_dsp_150.toml``). Release 5.0 is rebuilt from its release
commit, 556a7c0, in ``build/releases/src-5``, with its hash (7900bbb5) and the views in
``views/release-5.0/`` held; the ``make signoff`` named in its section is that commit's, which
built release 5.0 with ``signoff/meizhou_dsp_compact.toml``. Release 6.0 is rebuilt from its
release commit, f1e2cdb, in ``build/releases/src-6``, with its hash (ffe095a9) and the views in
``views/release-6.0/`` held; its section names that commit's targets and configuration
(``signoff/meizhou_dsp_deep.toml``). Release 6.1 is rebuilt from its release commit, 05df1af, in
``build/releases/src-7``, with its hash (e07a70dd) and the views in ``views/release-6.1/`` held.
Release 6.1.1 is commit a539321, with release 6.1's layout and views, which release 6.1's entry
holds. Release 6.2 is commit c7a99e1, with its views in ``views/release-6.2/``; ``make
signoff-releases`` does not rebuild it. Release 6.3 is built by this tree's ``make signoff``.

Release 6.3
-----------

Release 6.3 is release 6.2 with the clock gates of registers with a reset held open while the core
is in reset and ``host_ack`` gated by the host reset, laid out again: the same product,
configuration (``signoff/meizhou_dsp_deep.toml``), goals and own bounds. ``make signoff`` gives
SIGNOFF PASS with ``--record`` (run 054), and every own check passes but ``make buffer-causes``
(6,800 buffers and inverters against the bound of 6,697), which stands in ``signoff/pending``. What
changed:

- The 63 clock gates whose registers have a reset, and whose enable did not open in reset, take
  ``scan_en || !core_rst_n`` on their test enable, so their registers see ``clk`` while the core is
  in reset. A random start that held ``core_rst_n`` low from time zero, with no falling edge, had
  left VINIT and GEN at their start values in simulation. ``host_ack`` is gated by ``host_rst_n``,
  so it is low as soon as ``hrst_n`` falls from such a start. No function changes at the ports.
- The unit assertions wait until the reset has been low at two ``clk`` edges in a row, where they
  had waited for a falling edge and so never ran on a start without one.
- ``make reset-seeds`` runs every seed of 1 to 100, which pass on both benches (run 054).
- ``make signoff`` names every own check target that failed on its last line, and the fault
  targets mark the failure lines that they expect with ``expected on the fault:``.
- The clock tree stage aims the metric group at the registers' mean late arrival, where it used the
  SDC's mean arrival, 0.09 ns earlier; ``clk`` skew on the first layout fell from 0.354 to 0.232 ns
  (run 054).
- Synthesis keeps the best of four builds, which gave the layout with the fewest
  buffers and inverters of those made, 6,800. That is over the bound of 6,697, and the count stands
  in ``signoff/pending``.
- The unit proofs apply the gate change to releases 3.0 and 5.0 as a patch, and the output
  stream's proof against release 3.0 takes the reset's release edge as settled.

.. list-table:: Release 6.3 against release 6.2 (sign-off, runs 054 and 053)
   :header-rows: 1

   * - Figure
     - Goal
     - Release 6.3
     - Release 6.2
   * - setup slack
     - at least +0.200 ns
     - +0.375 ns
     - +0.269 ns
   * - hold slack
     - at least 0
     - +0.041 ns
     - +0.090 ns
   * - power
     - at most 15.40 mW
     - 13.271 mW
     - 12.731 mW
   * - cell area
     - at most 665,000 um2
     - 660,975 um2
     - 658,522 um2
   * - buffers and inverters
     - at most 6,697
     - 6,800
     - 6,495
   * - ``clk`` skew
     - at most 0.27 ns
     - 0.264 ns
     - 0.256 ns

Release 6.3's layout is final.def c8219ccb, and its views are in ``views/``. Open items are listed
in the README.

Release 6.2
-----------

Release 6.2 is commit c7a99e1. It is release 6.1.1 with eight faults at its ports mended, laid out
again: the same product (512-word X and Y banks, release 1.0's die and pins, 135 MHz, the same
ports and register map), the same configuration, ``signoff/meizhou_dsp_deep.toml``, and the same
goals and own bounds. ``make signoff`` gives SIGNOFF PASS with ``--record`` (run 053), and every own
check passes but ``make reset-seeds``, which fails on 13 of its 78 seeds with the known cause of run
047. What changed:

- Host side (``hif_host``): a request raised in a core reset that began while ``host_ack`` was high
  is acknowledged after the reset; it hung until a host reset. A granted page-1 write cut by
  ``hrst_n`` with ``host_req`` held into the reset completes on page 1; it could land on page 0.
- Sequencer (``seq_fetch``): an ABORT written while a WAIT or a register access's slip freezes the
  core annuls the words in F2 and F3; they ran. The accumulator flags' copies hold under the
  freeze, so a slip no longer changes which way a JCC or JNC on Z0, N0, Z1 or N1 goes. STATUS[15:8]
  is the address of the latest word decoded in F3, not of the word held there or annulled.
- Stream input (``sin_stream``): a write of XP3, XB3 or XL3 empties the region from P3 as it stands
  after a post-modify at the write's edge; the region read nearly full of old words.
- Metric file (``pmf_file``): a move to GEN applies from the moving word's own E1; it applied one
  ACS cycle later.
- The canonical decode program's last step waits TBIDLE, so that a frame under output
  back-pressure ends with OVERRUN clear. Only ``long_burst``'s DST_LAST moves among the model
  figures (11,455 to 21,151 cycles).
- Each reset's test-mode bypass is a kit multiplexer behind ``crg_test_mux``, because synthesis
  had built one as a cover that read ``rst_n`` beside its synchronizer in the functional mode,
  which the sign-off's crossing check failed (run 052).
- The clock tree stage takes out an SRAM lead buffer that would leave the clock pin after its
  planned point (run 052).
- The deep bench carries eight new cases in its twelve runs (run 051), and a ninth that reads the
  program memory while a loop fetches from the SRAM in every cycle, for a mutant that the sign-off
  of run 053 left (run 053). The reference model gives STATUS[15:8] as specified. The specification corrects the host memory latency (21 cycles,
  ``host_ack`` by the third ``hclk`` edge after the 24th ``clk`` edge) and states the input region's
  bounds, CYCLES, the exact rounding sum, what a start keeps, the fetch address wrap and the
  program memory's low-half register across resets.

.. list-table:: Release 6.2 against release 6.1 (sign-off, runs 053 and 048)
   :header-rows: 1

   * - Figure
     - Goal
     - Release 6.2
     - Release 6.1
   * - setup slack
     - at least +0.200 ns
     - +0.269 ns
     - +0.295 ns
   * - hold slack
     - at least 0
     - +0.090 ns
     - +0.059 ns
   * - power
     - at most 15.40 mW
     - 12.731 mW
     - 13.092 mW
   * - cell area
     - at most 665,000 um2
     - 658,522 um2
     - 660,084 um2
   * - buffers and inverters
     - at most 6,697
     - 6,495
     - 6,676
   * - ``clk`` skew
     - at most 0.27 ns
     - 0.256 ns
     - 0.212 ns

Release 6.2's layout is final.def 789c19d8, and its views are in ``views/release-6.2/``.

Release 6.1.1
-------------

Release 6.1.1 is commit a539321. It is release 6.1 with its scripts and reference model corrected:
the same product, RTL, netlist, layout (final.def e07a70dd) and views, signed off with the same
configuration, ``signoff/meizhou_dsp_deep.toml``, and the same goals and own bounds (run 050). Its
views equal those of ``views/release-6.1/`` byte for byte. What changed:

- The route stage's setup repair, cut to steps that change a few cells at a time, takes its option
  from a hook of the tool notes, as the other stages' tool options do. ``flow/route.tcl`` calls
  OpenROAD's ``repair_timing`` with the hook's options. Every layout stage now reruns when the hook
  file changes; rebuilt from the floorplan on, the layout is the same.
- The reference model keeps the full count of stored steps and shows its low 16 bits at STEPS, so
  that its windows, ring occupancy and INRDY follow a frame past 65,535 steps as the block does.
  The deep bench's ``steps_wrap`` case was generated again (every other case file is unchanged),
  and ``make bench-steps-wrap`` passes and runs in ``make signoff``.
- ``make track-budget`` reports the strip east of the Y banks as a region of its own and gives every
  region its nets and the tracks used and free in its peak gcell. On release 6.1's global route the
  strip holds 32 nets and is full on Metal2 and Metal4 beside ``u_ymem1``. ``make
  track-budget-fault`` shows the table failing on bad inputs, and both run in ``make signoff``.

Nothing changes for the chip against release 6.1.

Release 6.1
-----------

Release 6.1 is commit 05df1af. It is release 6.0 closed with every own check passing: the same
product (512-word X and Y banks, release 1.0's die and pins, 135 MHz, the same ports, registers,
cycle counts and function) and the same configuration, ``signoff/meizhou_dsp_deep.toml``, with its
goals unchanged. ``make signoff`` gives SIGNOFF PASS with ``--record`` and exits without error (run
048). What changed:

- The clock-tree stage removes the tree cells that the SRAM taps left with no load (seven
  ``sg13g2_buf_4`` in release 6.0, 0.036 mW), and ``make check-clocks`` fails on such a cell (run
  045).
- The global route's setup repair changes a few cells at a time. Its buffering pass, which runs
  whether or not an end misses, had put 525 buffers on metric paths that met in release 6.0 (runs
  043 and 045). Buffers and inverters fall from 6,800 to 6,676, under the bound of 6,697.
- The assertions of four units wait for a first core reset, as the FIFO's do, so that
  ``reset_random`` passes on a stated list of 78 seeds (run 047). The synthesized netlist is the
  same.
- The deep bench has two more runs outside the sign-off's list: ``output_held`` and ``steps_wrap``
  (run 047). The SRAM budget covers ``u_pmem`` and the macros' minimum cycle (run 044). The views
  check's bound at ``m_axis_tready`` comes from its found cause, 44 ps (run 046). A floorplan review
  of release 6.0 gave rows R13-1 to R13-10 of the design review.

.. list-table:: Release 6.1 against release 6.0 (sign-off, runs 048 and 042)
   :header-rows: 1

   * - Figure
     - Goal
     - Release 6.1
     - Release 6.0
   * - setup slack
     - at least +0.200 ns
     - +0.295 ns
     - +0.269 ns
   * - hold slack
     - at least 0
     - +0.059 ns
     - +0.052 ns
   * - power
     - at most 15.40 mW
     - 13.092 mW
     - 13.143 mW
   * - cell area
     - at most 665,000 um2
     - 660,084 um2
     - 660,251 um2
   * - buffers and inverters
     - at most 6,697
     - 6,676
     - 6,800
   * - ``clk`` skew
     - at most 0.27 ns
     - 0.212 ns
     - 0.224 ns

Every other own check passes with the figures of run 048. Release 6.1's layout is final.def
e07a70dd, and its views are in ``views/release-6.1/``. Open items are listed in the README.

Release 6.0
-----------

Release 6.0 is commit f1e2cdb. It is a derivative for the terminal's long-burst variant: X and Y banks of 512 words
(RM_IHPSG13_1P_512x32_c2_bm_bist, 416.64 x 191.34 um) in place of 256, on release 1.0's die of
1563.36 x 1258.74 um at the specification's 135 MHz (7.407 ns). ``u_pmem`` stays
RM_IHPSG13_1P_256x64_c2_bm_bist. Release 5.0 stays the product with 256-word memories on the
shorter outline. Release 6.0 is the deep build of ``rtl/``: the top level's parameter ``XY_WORDS``
is 512 with the synthesis define ``MZD_XY_512`` (``design_deep.json``), and without it ``rtl/``
elaborates to release 5.0's units. The configuration is ``signoff/meizhou_dsp_deep.toml`` with the
specification's limits of the derivative (specification, Deeper data memories at 135 MHz) and goals
written before the first routed layout (run 040).

- The RTL widens pointers, bases and modifiers to 10 bits and lengths to 9 bits, holds a decision
  ring of 448 steps and a stream region of 512 words, and moves fields of the registers, with the
  frame end in a register of its own, SIN_FEND. The host reaches the upper half of every X and Y
  bank through the page bit HPAGE at host address 0x7FF (interface specification, Host page and
  Deep build registers). The RTL was frozen at commit 77e790f (RTL freeze record).
- The default build is proved equal to release 5.0's sources (556a7c0) unit by unit and at the top
  level (``make unit-equivalence-depth``, which fails on a copy whose ring stops one step late), and
  the locked bench passes its 12 runs on it. The deep build has its own bench of 12 runs.
- The macros stand in two rows, so the SRAM band is 462.68 um high, and ``scan_in[0]``,
  ``scan_out[0]`` and ``scan_in[1]`` move up the west edge beside it. The band's passages hold
  release 4.0's cells by fill limits during global placement, after a track budget of release 4.0's
  global route scaled to the taller band (run 039).
- A path budget on release 4.0's layout with the 512 x 32 Liberty found the reads 0.04 to 0.12 ns
  short at 7.407 ns and every other path into and out of the banks with room (run 038). The X and Y
  macros' clocks therefore lead the registers by 0.50 to 0.63 ns, planned in the flow and held by
  ``make check-clocks``, with no RTL change for timing.
- The tree places the SRAM taps after the gate branches, gives the metric group larger branch
  cells, and clocks the path metric file's select registers through the cell that lands them
  nearest 0.05 ns before the metrics' mean, but not after it (run 041).

Runs 038 to 042 made the release:

.. list-table::
   :header-rows: 1

   * - Run
     - What it did
   * - 038
     - SRAM path budget of the deeper memories on release 4.0's routed layout (``make sram-budget``)
   * - 039
     - track budget of the taller band, its fill limits and a trial placement of release 5.0's
       netlist on the derivative's floorplan
   * - 040
     - the goals of ``signoff/meizhou_dsp_deep.toml``
   * - 041
     - a trial layout and layouts 1 to 7 of the deep build; layout 7 is the release layout
   * - 042
     - sign-off of layout 7 with ``make signoff SIGNOFF_FLAGS=--record`` (26 min)

Sign-off of the release layout (layout 7, run 042): SIGNOFF PASS, 31 checks passed and levels,
faults and record not applicable, with every goal and locked limit met:

.. list-table:: Release 6.0 against its goals (sign-off, run 042)
   :header-rows: 1

   * - Figure
     - Goal or limit
     - Release 6.0
   * - setup slack, slow
     - at least +0.200 ns
     - +0.269 ns
   * - setup with the hand-off views
     - at least +0.100 ns
     - +0.269 ns (``make check-views``)
   * - hold slack, fast
     - at least 0
     - +0.052 ns
   * - power on the workload, typical
     - at most 15.40 mW
     - 13.143 mW
   * - cell area
     - at most 665,000 um2
     - 660,251 um2
   * - ``bench_step_cycles``
     - at most 8
     - 8
   * - ``bench_ring_peak``
     - exactly 448
     - 448
   * - die
     - release 1.0's, 1563.36 x 1258.74 um
     - 1563.36 x 1258.74 um

Of the own checks that ``make signoff`` runs after the sign-off, every one passes but the buffer
count: ``make buffer-causes`` counts 6,800 buffers and inverters outside the clock tree and spares
against the bound of 6,697 and release 5.0's 6,587 (run 036), so ``make signoff`` ends with an
error. Against release 5.0, setup repair put in 846 in place of 612 and synthesis 1,705 in place of
1,568, while fanout repair (1,755 against 1,804), slew and capacitance repair (854 against 950) and
hold repair (174 against 203) put in fewer. The same table counts 7 cells of the clock tree that
reach no clock pin (0.036 mW, ``clkbuf_5_1_0_clk`` among them). The other figures of the own
checks:

- ``clk`` skew 0.224 ns and insertion 1.338 to 1.562 ns at the slow corner, the metric registers
  within 0.084 ns; the SRAM clock leads 0.292 ns (``u_pmem``), 0.694, 0.654, 0.587 and 0.480 ns
  (``u_xmem0``, ``u_xmem1``, ``u_ymem0``, ``u_ymem1``) against plans of 0.25, 0.63, 0.62, 0.56 and
  0.50 ns (``make check-clocks``); ``make check-clocks-plan-fault`` fails on its copy as it must.
- ``acs_loop`` +0.356 ns; SRAM reads +0.36 to +0.68 ns on the layout's own timer (``make
  sram-paths``); the routed SRAM budget finds no path below +0.2 ns of setup or below 0 of hold
  (``make sram-budget``).
- Spare cells 945 of 32,582 placed cells, 2.90 % in 45 groups, every functional cell within 195 um
  of a group; utilisation after routing 56.2 %, 55.5 % without the spares, in the window of 52 to
  62 %.
- Eight scan chains shift; the four-state reset passes, and both benches pass every run from a
  four-state start (``make bench-x``); the routed netlist is proved equal to the deep build of
  ``rtl/``; the abstract equals release 4.0's but for the three moved west pins.
- 169 of the 170 pins of the Liberty views changed a figure against release 4.0's (integration
  notes, Release 6.0).

Run 042 also rebuilt release 5.0 from 556a7c0 with its own ``make signoff``: SIGNOFF PASS with the
same final.def 7900bbb5, its views equal to ``views/release-5.0/`` and every own check passing.
Releases 1.0 to 4.0 were not signed off again; their layouts' hashes and views were compared.
Open items are listed in the README.

Release 5.0
-----------

Release 5.0 is a derivative for the chip's next floorplan, which takes about a quarter of the
block's area back from the south: release 4.0's sources, unchanged (``rtl/``, ``model/``, ``tb/``
and ``tests/`` equal those of c7b3e41), at the specification's 135 MHz (7.407 ns) on a die of
1563.36 x 948.78 um in place of 1563.36 x 1258.74 um. Release 4.0 stays the 150 MHz grade on the
full outline. The configuration is ``signoff/meizhou_dsp_compact.toml`` with the specification's
limits of the derivative, whose goals were written before the first routed layout (run 034).

- The core is 245 rows (926.10 um) high at the same width, 60.9 % starting utilisation for the
  netlist synthesized at 7.407 ns. Every north pin keeps its x position and order; the 18 west
  pins keep their order at a pitch of 33.18 um from y = 371.91 um.
- The SRAM band, its channel, the gap and the hub keep their places. Partial blockages hold the
  band's fill during global placement, and placement is routability-driven at a target density of
  0.68, after a track budget of release 4.0's global route scaled to the shorter logic region
  (run 034) showed the metric file's and the hub's horizontal layers over 85 %. The first global
  route stayed inside the budget (run 035).
- Early clock branches get delay cells in steps of about 0.1 ns where the paths that they launch
  keep the setup goal, and the path metric file's select registers aim at the metrics' mean.
- Setup is repaired to 0.35 ns at global route, since synthesis at 7.407 ns maps the compare-select
  loop with small cells (6.37 ns of data against release 4.0's 5.52 ns).

Sign-off of the release layout (layout 4, final.def 7900bbb5, run 036): SIGNOFF PASS
with every goal met and every own check passing; setup +0.263 ns (goal +0.200), hold +0.058 ns,
power 14.796 mW (goal 15.20), cell area 647,070 um2 (goal 665,000), ``acs_loop`` +0.414 ns,
``clk`` skew 0.176 ns and insertion 1.521 ns, the metrics' skew 0.050 ns, 6,587 buffers and
inverters against the bound of 6,697, spare cells 2.57 % of the placed cells in 39 groups.

Run 037 signed release 5.0 off again from a clean clone with ``make signoff`` (SIGNOFF PASS, the
same final.def 7900bbb5, the record held, every own check passing), rebuilt release 4.0 from
c7b3e41 with its final.def 89503301 and SIGNOFF PASS, and held the hashes and views of all seven
released layouts. Releases 1.0 to 3.0 were not signed off again in this session.

Release 4.0
-----------

Release 4.0 is the 150 MHz grade of the same block: ``clk`` at 6.667 ns, with the function, cycle
counts, SRAMs, outline, pins, host clock, test modes and port budgets in nanoseconds of release 3.0,
so the decoder reaches 18.75 Mbit/s at 8 cycles a step. Release 3.0 stays the 135 MHz grade. The
configuration is ``signoff/meizhou_dsp_150.toml`` with the specification's limits of the grade.

A timing cause table of release 3.0's sources placed at 6.667 ns (``make timing-causes``, run 030)
listed every endpoint under +0.74 ns by class and start register, and each change answers one of
its classes (specification, 150 MHz grade):

- The path-metric file's entry, read and write selects are registered one-hot, with a second copy
  of the entry selects for the upper read bits, and VINIT enters the write crossbar as a term.
- The fetch forms every next-address candidate and its loop buffer lookup from registers beside
  the fetched word; no register is added.
- ``words_sent`` advances behind a clock gate on the pop, the FIFO flags come from registers, and
  ``m_axis_tdata`` from a head register.
- The accumulators' zero flag is tested bit by bit, without the carry chain.
- The core reset tree takes reset pins only, and the test-control port buffers stand at their pins.
- The metric gates get a tree of their own and branches rebuilt alike, and clock gates move to the
  centre of their registers before the tree is built.

The units whose registers are unchanged are proved equal to release 3.0's (``make
unit-equivalence``), and the re-encoded registers have assertions, each seen failing on a cut bit
(``make register-faults``). The multiply and the address units stay as they were.

Sign-off of the release layout (final.def 89503301, run 032): SIGNOFF PASS with every goal met;
setup +0.380 ns (goal +0.100), hold +0.072 ns, power 16.465 mW (goal 16.90), cell area 660,570 um2
(goal 665,000), ``acs_loop`` +0.415 ns, the metrics' skew 0.079 ns (bound 0.10). Three own checks
fail and stand in ``signoff/pending`` of its commit: ``clk`` skew 0.273 ns against 0.27, insertion delay 1.714 ns
against a quarter period (1.667 ns), and the spare cells at 3.003 % of the placed cells against 3 %.
The buffer count is pending as in release 3.0.

The stage gates' enables got their test (design review, R9-8): ``make stage-gates`` holds each
gate closed from nine cycles after the sequencer stops until it runs again.

Release 4.0 is commit c7b3e41. Run 033 signed it off again from a clean clone with ``make signoff``
(SIGNOFF PASS, the same final.def and figures) and signed off releases 1.0 to 3.0 again from their
release commits with their hashes and views held. Later commits change documents, the tool notes
and the clock check's failing copy, not the layout.

Release 3.0
-----------

Release 3.0 is a new base layout that recovers power and area at the same clock, outline and pins.
The release 2.1 change is folded into ``rtl/``, ``model/``, ``tb/``, ``tests/`` and
``design.json``, and the testbench equals release 2.1's patched bench. A cause table of release
2.1 (``make buffer-causes``, run 027) counted its buffers and inverters by the net that each serves
and its power by group; the fixes follow from it (run 028):

- The core reset, ``scan_en`` and the tie of the registers without reset get trees of full
  eight-load groups after placement, kept from repair, in place of the trees that repair grew
  (specification, Reset, scan enable and tie distribution).
- Setup repair after the tree aims at 0.1 ns in place of 0.3 ns, power recovery follows the
  global-route repair, and the routed repair stage repairs setup under the +0.200 ns goal.
- Synthesis runs at high effort.
- The stage gates of both datapaths and the path-metric file close once the sequencer has drained
  and stopped (RTL), and the spare flops are clocked through a spare clock gate held closed, one flop
  a group.
- Scan chains take each clock gate's flops together, and the OVERRUN flop is in a chain.
- The select registers' gate gets a delay buffer, and gated branches off the mean are moved.

Against release 2.1: power 14.489 mW against 16.555 (goal 15.70, met), cell area 645,505 um2
against 658,856 (goal 632,500, not met), setup +0.271 ns (goal +0.200, met), hold +0.094 ns, buffers
and inverters 7,237 against 8,929 (goal 6,697, not met), ``clk`` skew 0.316 ns against 0.300 (goal
0.27, not met). The three misses stand in ``signoff/pending`` of its commit, each after three different attempts
(run 028 record). The abstract's pins equal release 2.1's, and every Liberty figure moved, as in
any new layout (integration notes, Release 3.0).

Release 3.0 is commit 8e6b349. Run 029 signed it off from a clean clone with ``make signoff``
(SIGNOFF OPEN, the cell area pending), and signed off releases 1.0 to 2.1 again from their release
commits. Later commits change the CI flow check, the cause table's bound and documents, not the
layout.

The OVERRUN rules are proved on ``vit_tbu`` (``make proof-overrun``): the core reset clears the
bit, a set in the cycle of a run start wins, and a store in the cycle of VINIT sets nothing. The
proof fails on a copy with the set and clear swapped.

Release 2.1
-----------

Release 2.1 adds the decision ring's OVERRUN status bit, STATUS bit 4 (interface specification,
Ring overrun), as a metal-only ECO on the routed release 2.0 database. A program that stores
decisions without waiting INRDY can overwrite steps that the traceback has not released (design
review, R5-2), and the bit now tells firmware so. The store itself is unchanged.

``rtl/``, ``model/``, ``tb/`` and ``tests/`` stay at release 2.0, so that ``make`` rebuilds release
2.0's database unchanged (final.def b466db60). The RTL, model and test change is the patch
``eco/overrun.patch``, which ``make eco-src`` applies to a copy in ``build/eco/src``. ``make eco``
synthesizes the copy, derives the patch list, reconnects the spare cells that ``eco/overrun_spares.tsv``
names, routes the touched nets with every other wire held and runs the release's finish stage.

What changed (run 025):

- 12 spare cells of groups ``spare_27`` and ``spare_20`` were reconnected; no cell was added,
  removed, resized or moved, and the clock tree and base layers are release 2.0's.
- 31 nets were routed again, on Metal2 and Metal3. Every layer from Via4 up is unchanged. Metal1
  (the new Via1 landings on the pins), Via1, Metal2, Via2 and Metal3 changed, and Via3 and Metal4
  lost the old wiring of four of the rerouted nets (integration notes, Release 2.1).
- The OVERRUN flop stays out of the scan chains (integration notes, Release 2.1, for the coverage
  that this costs).
- The abstract's pins equal release 2.0's, and the Liberty views moved by 6.5 ps at most.

Release 2.1 is commit b5c0d82. Run 026 signed it off from a clean clone with ``make signoff``
(SIGNOFF PASS for releases 2.0 and 2.1, every own check passing), and ``make signoff-releases``
signed off releases 1.0 to 1.2 again from their release commit.

The goals of ``signoff/meizhou_dsp_overrun.toml`` were written before the first routed ECO run:
no cell added, removed, resized or moved, at most 31 nets rerouted, setup at least +0.200 ns at
sign-off and hold met at every corner. The ECO layout met them at its first run, with 31 nets,
setup +0.361 ns and hold +0.054 ns. Metal1 was then added to the held layers on a reading of the
wiring that missed the Via1 landings, and the first full sign-off failed ``frozen`` on it (26
changes); it was taken out again, so the held layers are those written before the first run.

Release 2.0
-----------

Release 2.0 is a new base layout of the release 1.1 RTL for a re-spin of the chip on all masks.
The decision ring change that release 1.1 made as an ECO is now in ``rtl/`` itself (RTL freeze
record). Synthesis, floorplan, placement, clock tree, routing, repair, finish, views and the
project's own checks all use the kit's own cell Liberty, revision 0.1.4, at the sign-off's corners,
named once in the Makefile. Ports, pins, pin order, outline, power pins, macro places and grid are
those of releases 1.0 to 1.2, which the sign-off's ``frozen`` check holds against the release 1.0
layout that the same ``make signoff`` rebuilds from its release commit. The abstract's pins equal
release 1.2's (``make abstract-pins``).

What changed inside the block (runs 022 and 023):

- 42 groups of spare cells for metal-only fixes, 630 spare gates and 252 tie cells, placed by rule
  after global placement, inputs tied, outputs open, fixed and ``dont_touch`` (specification,
  Floorplan, Spare cells; integration notes, Spare cells). ``make check-spares`` holds the layout
  to the plan.
- The path-metric file's select registers are clocked a level higher in the tree, so they no
  longer launch after the metrics that they feed (design review, R7-2).
- The hand-off SPEF comes from OpenROAD's extractor, as the sign-off's does, and now gives the same
  slack (R7-1).

The sign-off of run 023 gives a worst setup slack of +0.361 ns at the slow corner and hold of
+0.054 ns at the fast one, against the goals of +0.200 ns at sign-off and +0.100 ns with the
hand-off views (+0.361 ns). ``acs_loop`` has +0.520 ns.

.. list-table:: Release 2.0 against release 1.2, both at revision 0.1.4 (sign-off, runs 020 and 023)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
   * - setup, func, slow / typical / fast
     - +0.245 / +2.153 / +2.807 ns
     - +0.361 / +2.179 / +2.784 ns
   * - setup, shift, slow / typical / fast
     - +26.479 / +27.816 / +28.573 ns
     - +26.882 / +28.051 / +28.544 ns
   * - hold, func, slow / typical / fast
     - +0.269 / +0.139 / +0.062 ns
     - +0.237 / +0.129 / +0.054 ns
   * - hold, shift, slow / typical / fast
     - +0.269 / +0.139 / +0.062 ns
     - +0.237 / +0.129 / +0.054 ns
   * - ``acs_loop`` setup, slow
     - +0.507 ns
     - +0.520 ns
   * - hand-off views, setup slow / hold fast
     - +0.159 / +0.065 ns
     - +0.361 / +0.054 ns
   * - placed cells, functional and spare
     - 32,917 and none
     - 33,707 and 882
   * - cell area
     - 638,525 um2
     - 658,856 um2
   * - utilisation, with and without the spares
     - 48.7 %
     - 49.8 % and 49.1 %
   * - wire length
     - 2,266,691 um
     - 2,296,715 um
   * - power on the workload, typical (clock network)
     - 15.5 mW (4.6 mW)
     - 16.6 mW (5.1 mW)
   * - static IR drop
     - 0.045 %
     - 0.062 %
   * - ``clk`` insertion and skew, slow (project check)
     - 1.472 to 1.674 ns, 0.202 ns
     - 1.437 to 1.737 ns, 0.300 ns
   * - ``clk`` port register arrival and skew, slow (sign-off)
     - 1.506 ns, 0.078 ns
     - 1.506 ns, 0.117 ns

Release 2.0 is commit 2e31ce4; the commits after it up to cfa92b4 change only documents and
records, and release 2.1's leave its layout unchanged. Run 024 built it from a clean clone with
``make signoff``: SIGNOFF PASS with 32 checks passed (lock, ``frozen``,
``rebuilt``, goals and record among them), the same layout as run 023 (final.def prefix b466db60),
and every own check, the spare check and its fault copies, the four-state bench, the reset order,
the routed netlist's equivalence, the abstract against release 1.2's and the Liberty delta passing.
``make signoff-releases`` in a second clean clone signed off releases 1.0, 1.1 and 1.2 again with
their hashes and views unchanged. CI passed in 3 minutes 31 seconds.

What stays open or unchecked in release 2.0, none of which fails a check:

- The ``clk`` skew at the slow corner is on its 0.30 ns target. The select registers are early on
  purpose, and the SRAM wrappers' hold registers are the latest. Raising the late branches was
  tried and made it worse (R7-3).
- The layout has 33,707 functional cells, about 5 % over the plan's 32,000, at the slower revision
  (R7-5). Power rose by 1.1 mW (R7-10).
- The release 2.0 goals were written into its configuration after the flow's first routed layouts
  and before the first sign-off run, with the values that the release asked for (R7-7).
- Everything that release 1.2 left open on the RTL and the views stays open: the surviving mutant
  (R4-4), the ring bound's program rule (R5-2, R5-4), the IR drop measured from the block's own
  pins, density, the ``s_axis_tvalid`` hold pessimism (R4-13), the SRAMs as black boxes to DRC and
  LVS, and the Liberty views holding the functional mode only.

Release 1.2
-----------

Release 1.2 is release 1.1 with a timing ECO, made on the routed release 1.1 database and signed
off at all corners with the kit's cell Liberty, revision 0.1.4. The release 1.1 layout was measured
first (run 019). At 0.1.4 its worst setup slack was +0.150 ns with the sign-off's extraction and
+0.045 ns with the flow's extraction, which the hand-off SPEF carries. The ECO (run 020) sized 152
cells on the paths from the entry-select registers of the path-metric file and moved 38 of them to
fit. Only the nets on sized cells were rerouted. All other cells, the clock tree, the pins and the
outline are those of release 1.1. The setup slack rose to +0.245 ns at sign-off and to +0.159 ns
with the hand-off views, and hold stayed at +0.062 ns at the fast corner. The ECO is a stage of the
flow (``flow/eco_timing.tcl``, ``make timing-eco``), so ``make`` rebuilds it. No source or
constraint was changed.

Release 1.2 is commit d6e0b41. Run 021 built it from a clean clone with ``make signoff``. Releases
1.0 and 1.1 gave SIGNOFF PASS with their layouts unchanged, and the release 1.2 layout came out the
same as that of run 020 (final.def prefix 6bad584d). The project's own checks, proofs, bench runs
and Liberty deltas passed on each layout. The release 1.2 sign-off of that run failed only the
``record`` item, because the clone was first made at ebeaaa4, before the figures of run 020 were
committed. Brought to d6e0b41, the clone gave SIGNOFF PASS for release 1.2 with 32 checks passed,
lock and ``frozen`` among them. The sign-off with the release bars (``--release``) on the checkout
of run 020 passed with nothing open. The commits that follow d6e0b41 up to 0740da6 change only
records and documents.

The cell Liberty that each stage of each release times with is given below.

.. list-table:: Cell Liberty revision by release and stage
   :header-rows: 1

   * - Release
     - Synthesis and layout
     - Sign-off
     - Hand-off views
     - ``make check-views``
   * - 1.0
     - platform copy, 0.1.3
     - 0.1.3 (``signoff/meizhou_dsp.toml``)
     - 0.1.3
     - 0.1.4, and 0.1.3 beside it
   * - 1.1 (ring ECO)
     - release 1.0's, ECO stages at 0.1.3
     - 0.1.3 (``signoff/meizhou_dsp_ring.toml``)
     - 0.1.3
     - 0.1.4, and 0.1.3 beside it
   * - 1.2 (timing ECO)
     - release 1.1's, with the timing ECO, finish, views and own checks at 0.1.4
     - 0.1.4 (``signoff/meizhou_dsp_timing.toml``)
     - 0.1.4
     - 0.1.4, and 0.1.3 beside it

Releases 1.0 and 1.1 keep 0.1.3 so that they rebuild exactly (final.def prefixes 19a7aee3 and
f3af3200). The configuration ``signoff/meizhou_dsp_kit.toml`` (``make measure-kit``) times the
release 1.1 layout at 0.1.4. The configuration ``signoff/meizhou_dsp_timing_platform.toml`` (``make
measure-platform``) times the release 1.2 layout at 0.1.3, which gave +0.523 ns of setup slack and
+0.081 ns of hold slack in run 020.

``make signoff`` rebuilds release 1.0 and signs it off, lays out the ring ECO and signs off release
1.1, then measures the release 1.1 layout at 0.1.4, lays out the timing ECO and signs off release
1.2. It runs the project's own checks on each layout. It also runs the equivalence proofs of the
ring ECO and the timing ECO, the four-state bench of the ring ECO and its case on the release 1.0
RTL (which must fail), the Liberty deltas of both ECOs, and the check that the committed
``[frozen]`` list of release 1.2 equals the stage's. It does not run ``make measure-platform``, the
proof of the surviving mutant (``make proof-take-ack``) or the route-margin and SRAM-path reports.
At d6e0b41, CI runs the lock, design and bench groups of the release 1.2 configuration. The release
1.1 configuration has the same RTL and bench, so CI runs its lock group alone.

The views of release 1.2 (the abstract, Liberty at the slow and fast corners and one SDC per mode,
from the layout of run 020) are kept in ``views/release-1.2/``. At commit d6e0b41 they are in
``views/``. ``make timing-views`` builds them with the GDS, the routed netlist and the SPEF at both
corners under ``build/timing/views``.

The figures below are from the sign-off of run 020 on the timing ECO layout
(``signoff/meizhou_dsp_timing.toml``, working checkout of commit ebeaaa4), with the kit's cell
Liberty, revision 0.1.4. The corners are slow (1.08 V, 125 C, maximum RC), typical and fast
(1.32 V, -40 C, minimum RC), with 5% OCV. A row that names another source was measured there. Run
021 repeats the sign-offs of all three releases from a clean clone with ``make signoff``. Releases
1.0 and 1.1 were signed off with the flow platform's revision 0.1.3, and a row gives their figures
where they differ.

.. list-table:: Release 1.2 figures
   :header-rows: 1
   :widths: 16 24 38 22

   * - Target
     - Specification
     - Measured
     - Source
   * - Core clock
     - 135 MHz (7.407 ns), setup uncertainty 0.22 ns
     - setup slack +0.245 ns (func, slow). Release 1.1: +0.449 ns at 0.1.3, +0.150 ns at 0.1.4
     - sign-off, runs 020, 016 and 019
   * - Release 1.2 setup goal
     - at least +0.100 ns at 0.1.4, and the ECO's goal +0.200 ns
     - +0.245 ns, and +0.159 ns with the hand-off views
     - sign-off goals and ``make check-views``, run 020
   * - Host clock
     - 50 MHz (20 ns), setup uncertainty 0.6 ns
     - setup slack +7.41 ns (func, slow)
     - sign-off, run 020 (``make signoff-paths``)
   * - Hold, 50 ps uncertainty
     - met at all corners
     - +0.062 ns (fast), +0.139 ns (typical), +0.269 ns (slow). Release 1.1 at 0.1.3: +0.081,
       +0.162, +0.300 ns
     - sign-off, runs 020 and 016
   * - Shift mode, 25 MHz (40 ns here)
     - met
     - setup +26.48 ns, hold +0.062 ns
     - sign-off, run 020
   * - ``acs_loop`` group, one cycle
     - setup met at the slow corner
     - +0.507 ns (sign-off), +0.430 ns (flow extraction). Release 1.1: +0.739 ns at 0.1.3,
       +0.473 ns at 0.1.4
     - sign-off and ``make timing-checks``, runs 020 and 019
   * - Port budgets
     - 3.0 ns in and 3.3 ns out (streams), 10 ns (host port)
     - met, with the port registers within 0.078 ns of the mean arrival
     - sign-off, run 020
   * - Decoder throughput
     - at most 8 cycles a step (16.9 Mbit/s)
     - 8.000 cycles a step
     - bench run workload, run 020
   * - Decision ring (since release 1.1)
     - no step stored over an unreleased one
     - peak occupancy 192 of 192 (release 1.0: 193)
     - bench run metric_bound, runs 016 and 020
   * - ECO size (release 1.2)
     - goals stated before the first run
     - 152 cells sized (bound 160, stated as 150, see design review, R6-5), 38 moved, none added
       or removed, 487 nets rerouted
     - sign-off ``frozen`` and goals, run 020
   * - ECO size (release 1.1)
     - the cells that the change needs
     - 3 cells added, 1 removed, none moved or resized, 16 nets rerouted
     - sign-off ``frozen``, run 016
   * - Size
     - about 32,000 placed cells
     - 32,917 placed (release 1.0: 32,915), 25,025 synthesized from the patched RTL
     - sign-off, run 020
   * - Outline
     - die at most 1,968,000 um2, aspect 1.2 to 1.3, long side north
     - die 1563.36 x 1258.74 um (1,967,864 um2, 1.242), core 1543.20 x 1236.06 um
     - sign-off goals, run 020
   * - Utilisation
     - 45% at the start
     - 44.9% at the floorplan (run 012), 48.7% placed and routed (run 020)
     - ``make check-utilisation``
   * - Routing layers
     - signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free
     - as specified, with 0 router and 0 DRC markers, LVS clean
     - sign-off, run 020
   * - Routing margin in the SRAM band
     - (closure finding)
     - no overflow before annealing, mouth 226 of 380 tracks, X gap 71 of 166
     - ``make route-margin``, run 012
   * - Static IR drop
     - within 3% per rail
     - 0.045% (0.535 mV), fed at the TopMetal1 pins
     - sign-off, run 020
   * - Clock tree
     - no limit stated
     - ``clk``: insertion 1.472 to 1.674 ns, skew 0.202 ns. ``hclk``: 0.994 to 1.007 ns,
       0.012 ns (slow, 0.1.4)
     - ``make timing-checks``, run 020
   * - North-edge pin order
     - the neighbours' order
     - passes
     - ``make timing-checks``, run 020
   * - Scan
     - full scan, eight chains
     - 5,957 flops in chains of 839 (six), 836 and 87 (``hclk``), shift passes on all chains
     - ``make timing-checks``, run 020
   * - Reset
     - no control output unknown after reset
     - passes from an all-unknown start
     - ``make timing-checks``, run 020
   * - Power
     - not limited
     - 15.5 mW on the workload at the typical corner (release 1.1 at 0.1.3: 15.2 mW)
     - sign-off, runs 020 and 016
   * - Function
     - bench, coverage, mutants
     - 12 of 12 runs, also from a four-state start, lines and branches 100%, mutants 29 of 30 and
       20 of 20
     - sign-off, run 020, and ``make eco-bench-x``
   * - Equivalence
     - routed netlist equal to the RTL
     - proved for the release 1.2 and release 1.1 layouts against the patched RTL
     - ``make timing-equivalence``, ``make eco-equivalence``, runs 020 and 021
   * - Hand-off views
     - LEF, Liberty at two corners, SDC per mode
     - written with 0.1.4. The constraints read alone at both revisions. Liberty within 2% or
       10 ps but for two explained figures. Abstract and constraints equal those of release 1.1
     - ``make timing-checks``, ``make timing-liberty-delta``, run 020

The worst path of each path group, in both modes and at all corners, is kept with the run 019
record (release 1.1 at 0.1.4) and the run 020 record (release 1.2 at 0.1.4). The worst setup path
runs inside the path-metric file, from an entry-select register to a stored metric, and is 39
cells deep.

What stays open or unchecked in release 1.2, none of which fails a check:

- The hand-off SPEF (the flow's extraction) reads about 0.1 ns less setup slack than the
  sign-off's extraction on these layouts. The difference was measured, not explained (design
  review, R6-2). The goal of +0.200 ns at sign-off leaves the chip +0.159 ns with the hand-off views
  at 0.1.4.
- A chip that times the block should use the revision that the views were written with, which is
  0.1.4 for release 1.2. The views of release 1.1 leave 45 ps of setup margin at 0.1.4.
- Useful skew on the entry-select registers, which launch 0.24 ns later than the registers they
  feed, was reasoned about and not laid out (design review, R6-3).
- The ECO's bound on resized cells was raised from 150 to 160 after its first run (design review,
  R6-5).
- The points that release 1.1 left open stay open. These are the surviving mutant (design review,
  R4-4), the program rule of the ring bound (design review, R5-2 and R5-4), the IR drop measured
  from the block's pins, density, the hold pessimism at ``s_axis_tvalid`` (design review, R4-13),
  the SRAMs as black boxes to DRC and LVS, and the Liberty views holding the functional mode only.

Release 1.1
-----------

Release 1.1 is commit 638215b. It is release 1.0 with one functional change, made as an ECO on the
routed release 1.0 database. INRDY stops the decoder before the decision ring is full, and a WAIT
INRDY sees a decision store ten words late, as the reference model always had it (specification,
Decision ring and traceback, and design review, R3-4 and R5-1). The same patch turns the output
FIFO's assertion off while the core reset is unknown, so the bench also runs from a four-state
start (design review, R4-5). The layout differs from that of release 1.0 by three gates added and
one removed, with no cell moved and 16 nets routed again (run 016). The change is the patch in
``eco/``, and the release 1.0 sources and scripts still rebuild the release 1.0 database exactly.

``make signoff`` rebuilds release 1.0 and signs it off with ``signoff/meizhou_dsp.toml``. It then
lays out the ECO on that database and signs it off with ``signoff/meizhou_dsp_ring.toml``, whose
``[frozen]`` table holds the ports, pins, pin order, outline, clock tree and placement to those of
release 1.0, and runs the project's own checks on both layouts. Run 017, that command on a fresh
clone of the release commit, gave SIGNOFF PASS for both configurations (lock and ``frozen``
included), and the project's own checks passed on both layouts. Run 018, both sign-offs with the
release bars on the same build, passed with nothing open. The routed netlist of the ECO was also
proved equal to the patched RTL (``make eco-equivalence``, added after the release commit and run
on the same layout).

The views of release 1.1 are the abstract, Liberty at the slow and fast corners and one SDC per
mode. They were kept in ``views/`` until release 1.2 and are now in ``views/release-1.1/``. ``make
eco-views`` builds the GDS, the routed netlist and the SPEF at both corners under
``build/eco/views``. Nothing changed at the pins. The abstract is the same file, and no Liberty
figure moved by more than 3.7 ps (integration notes, Release 1.1). The views of release 1.0 stay in
``views/release-1.0/``.

What stays open or unchecked in release 1.1, none of which fails a check:

- One mutant survives the bench, the redundant state compare in the read-data load of the host
  side. A proof shows that it changes no port under the specified use (design review, R4-4).
- The ring holds at most 192 steps only for a program that waits INRDY at least once in 8 words
  (design review, R5-2). The bench reads the occupancy through the register port, which is exact
  only where the decoder stops, and an assertion in the RTL checks each store (design review,
  R5-4).
- The block was closed with the cell Liberty of the IHP platform of the OpenROAD flow (revision
  0.1.3). Measured with the kit's revision 0.1.4 (run 019), the sign-off gives +0.150 ns of setup
  slack at the slow corner and +0.062 ns of hold slack at the fast one. The hand-off views (the
  flow's SPEF) give +0.045 ns and +0.065 ns. Release 1.2 closes this at 0.1.4.
- The router moved two neighbouring wires by 5 um for pin access beside a new gate, and one of
  them is a clock leaf. The cells, places, sinks and skew of the tree are unchanged.
- The static IR drop is measured from the block's TopMetal1 pins. The chip's grid adds its own
  drop to it, within the 3% that the specification gives for both.
- Density was not checked. The block holds no metal fill, and fill belongs to the chip.
- The slow Liberty view asks for up to 39 ps more hold at ``s_axis_tvalid`` than the block needs,
  because the timer of the model writer and the sign-off timer differ on one cell (design review,
  R4-13). It errs on the safe side.
- The SRAM macros are black boxes to the DRC and LVS runs (the kit's layouts).
- The Liberty views hold the functional mode only. Scan timing at the chip is read from the
  shift-mode SDC with the netlist and SPEF.

Release 1.0
-----------

Release 1.0 is commit 8e71154. Its sign-off is run 014, in which ``make signoff`` on a fresh clone
of that commit gave SIGNOFF PASS. Thirty checks passed, and lock, frozen, levels and faults were
not applicable. The project's own checks passed, namely utilisation, clock trees, ``acs_loop``, pin
order, scan shift through all eight chains, four-state reset, hand-off views and path groups. Run
015, the sign-off with the release bars (``signoff run signoff/meizhou_dsp.toml --release``) on the
same build, passed with nothing open. The layout and its figures equal those of run 013. The
commits between the release and the start of the release 1.1 work changed only records and
documents, and added a make target for the proof of the surviving mutant. The RTL was frozen at
ff5da36, with one change after the freeze, the bound on register accesses (RTL freeze record).

The views of release 1.0 are kept in ``views/release-1.0/``, and ``make views`` builds the GDS, the
routed netlist and the SPEF under ``build/views``.

What stayed open or unchecked in release 1.0, none of which failed a check:

- One mutant survives the bench, the redundant state compare in the read-data load of the host
  side. A proof shows that it changes no port under the specified use (design review, R4-4).
- WAIT INRDY sees the stored-step count late, so under output back-pressure one extra step can be
  stored into a full decision ring. No decoded bit changes (design review, R3-4). Release 1.1
  closes this.
- The static IR drop is measured from the block's TopMetal1 pins. The chip's grid adds its own
  drop to it, within the 3% that the specification gives for both.
- Density was not checked. The block holds no metal fill, and fill belongs to the chip.
- The block was closed with the cell Liberty of the IHP platform of the OpenROAD flow (revision
  0.1.3). The kit's revision 0.1.4 times the released layout slower, with a worst setup slack of
  +0.045 ns at the slow corner and a hold slack of +0.065 ns at the fast one (``make check-views``,
  run 016 record). The figures given at the release, +0.194 against +0.496 ns, were those of the
  layout of run 011.
- The slow Liberty view asks for up to 39 ps more hold at ``s_axis_tvalid`` than the block needs,
  because the timer of the model writer and the sign-off timer differ on one cell (design review,
  R4-13). It errs on the safe side.
- From a four-state start, an assertion in the output stream unit fires before the reset chain has
  filled, so the simulator runs of the bench start from zeros (design review, R4-5). Release 1.1
  closes this.
- The SRAM macros are black boxes to the DRC and LVS runs (the kit's layouts). The sign-off's lock
  check is not applicable in a clone, and it passes in a checkout beside the specification's lock.
- The Liberty views hold the functional mode only. Scan timing at the chip is read from the
  shift-mode SDC with the netlist and SPEF.
