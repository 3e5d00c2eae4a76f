Meizhou-DSP design review
=========================

The table keeps the faults found in the design, each with a case that fails, its severity, the fix
or the reason for none, and the test or run that covers it. Rows DR-1 to DR-11 were found in the
first version of the design, rows R2-1 to R2-6 in the revised pipeline and interfaces, rows R3-1 to
R3-4 before the RTL freeze, rows R4-1 to R4-15 in the closure on the frozen outline and the
hand-off views, rows R5-1 to R5-5 in the review of the release 1.1 ECO, which changes the
decision ring's INRDY threshold, rows R6-1 to R6-5 in the timing of the release 1.1 layout with
the kit's own cell Liberty and the release 1.2 timing ECO, rows R7-1 to R7-10 in the release 2.0
base layout, rows R8-1 to R8-10 in the release 2.1 ECO, which adds the OVERRUN status bit from
spare cells, and rows R9-1 to R9-13 in the release 3.0 base layout.

Release 4.0 is the 150 MHz grade. Rows DR-12 to DR-16 were found in its plan, before the cause
table, and rows R10-1 to R10-20 in the review of the changed specification (section 150 MHz
grade), by reading it against the requirements and the Liberty data, with each change worked
through cycle by cycle.

Release 5.0 puts release 4.0's sources on a shorter outline at 135 MHz. Rows DR-17 to DR-20 were
found in its plan, and rows R11-1 to R11-15 in the review of the changed specification (section
Shorter outline at 135 MHz) before the first layout, by reading it against the requirements and the
kit's cell and SRAM data.

Release 6.0 has 512-word X and Y banks on release 1.0's die at 135 MHz. Rows DR-21 to DR-27 were
found in its plan, and rows R12-1 to R12-27 in the review of the changed specification (section
Deeper data memories at 135 MHz) before the RTL changes, by reading it against the requirements and
the plan. The deep build's bench was written after this review, and the rows name its runs.

Release 6.1 is release 6.0 with its open items closed. Rows R13-1 to R13-10 were found in a review
of release 6.0's floorplan before the first layout of release 6.1, by working the data flow through
the layout picture, the worst paths and the routed DEF against the requirements and the
specification's floorplan sections.

Release 6.1.1 has release 6.1's layout and adds no rows. Rows R12-14, R13-3 and R13-10 name what now
covers them (run 050).

Release 6.2 mends faults of release 6.1.1 at its ports, rows R14-1 to R14-8: seven in the RTL of
both builds and one in the canonical decode program. Each row's case fails on release 6.1.1 and
passes on release 6.2 (run 051). Row R14-9 was found in release 6.2's first layout (run 052). No row
changes the architecture.

Release 6.3 mends rows R15-1 to R15-3, found when release 6.2's random starts failed on seeds of 1
to 100, and row R15-4, found in release 6.3's first layout (run 054). No row changes the
architecture.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - At B = 4 the butterflies fill all eight cycles of a step, so no ALU is left to form the four
       branch metrics, and a MAC pass for them makes a step 9 to 13 cycles long.
     - high
     - A branch-metric unit loads the four metrics and their differences from one X word per step
       (BML).
     - bench run workload (decoded words against the model, step_cycles)
   * - DR-2
     - Two Y words per step fill Y after 256 steps, and a traceback loop on the datapaths stops the
       butterflies, so a 1,000-step decode runs at 9.3 to 14 cycles per step and the input overflows.
     - high
     - A traceback unit beside the butterflies reads both Y banks in one free cycle, with windows of
       L = 64 and D = 64 in a ring of 192 words, and the writer stops at the read pointer.
     - bench run workload at one beat per 8 cycles, step_cycles at most 8
   * - DR-3
     - Y data registered beside the macro reach DP0 over about 1.55 mm inside the multiply stage,
       7.99 ns against 7.407 ns, and the AGU address, next PC and branch metrics cross the block the
       same way.
     - high
     - Stage T registers read data at the consumers, the fetch unit sits beside the program SRAM, and
       every stage is listed in the pipeline table.
     - placed timing at the slow corner in runs/; model cycle counts in bench run workload
   * - DR-4
     - With three selector levels, a serial compare and 5 % OCV the ACS loop takes 7.2 ns, and 7.76 ns
       when the butterflies share the datapath adders.
     - medium
     - Butterflies have their own adders, sit against the metric file, and compare in parallel from
       registered branch-metric differences (about 5.9 ns).
     - ``acs_loop`` path group at the slow corner in runs/
   * - DR-5
     - A host read forced into a bank that a filter reads every cycle takes the read in flight on
       A_DOUT, so one multiply uses the host's word.
     - high
     - A slip with a holding register in each wrapper, so no core read is lost (superseded by R2-1).
     - bench run host_busy
   * - DR-6
     - At one beat per 8 cycles the writer's single free cycle in eight equals the arrival rate, so
       about eight host accesses to its bank fill the FIFO and drop ``s_axis_tready``.
     - medium
     - The writer ranks above the host, programs leave the writer two free cycles in eight, and the
       writer forces a slip when its FIFO holds more than six beats.
     - bench run stream_host
   * - DR-7
     - A core reset after the core raised its acknowledge still passes the acknowledge through the
       ``hclk`` synchronizer, and the host takes cleared data; after the reset the sequencer runs
       whatever the program SRAM holds.
     - high
     - ``rst_n`` synchronized into ``hclk`` holds ``host_ack`` low, the host side loads read data only
       on the synchronized acknowledge, and the sequencer leaves reset halted.
     - bench runs reset_core and reset_min
   * - DR-8
     - A host reset while the core waits for a busy bank lets the core write cleared or torn fields,
       and after a short reset the core takes a new request for the old one with stale data.
     - medium
     - The core copies the fields on the first synchronized request, the host-side copies have no
       reset, and ``hrst_n`` synchronized into ``clk`` cancels an ungranted request.
     - bench runs reset_host and reset_min
   * - DR-9
     - A host write into a loop that runs from the loop buffer takes effect at a host-dependent time,
       a half write can meet a fetch between the halves, and a restart can return into a stale loop
       stack.
     - medium
     - Whole 64-bit writes through a low-half register, every program write clears the loop buffer's
       valid bits, and a start clears the loop stack and the buffer.
     - bench run loop_rewrite
   * - DR-10
     - The Y macros at x = 1083.4 um end at 1500.04 um in a 1500 um core.
     - low
     - The Y macros are placed flush with the east edge of the core (x = 1126.56 um in the core
       sized from synthesis), so they end on it.
     - CI floorplan check
   * - DR-11
     - Two candidates can differ by 28,665, so initial metrics more than 8,197 apart can wrap the
       sign compare within the first six steps.
     - low
     - The VINIT register is bounded at 8,197 by the specification.
     - bench run metric_bound; model case metric_bound
   * - R2-1
     - The slip of DR-5 held F1 to D and let a bubble into M1, which changed the spacing of the words
       behind it, so a store met a read that the program had put in another cycle.
     - high
     - A slip freezes every stage, and each SRAM wrapper holds the read data in flight.
     - bench runs host_busy and stream_host against the model; for the sequencer's flag copies,
       R14-4
   * - R2-2
     - Nothing stopped the decoder when the output stream blocked or the input region was empty, so
       it read stale symbols and overwrote decisions not yet traced.
     - high
     - Each step starts with WAIT INRDY (an input word present and room in the decision ring), and a
       traceback window starts only with two free output FIFO entries.
     - bench run workload with ``m_axis_tready`` and input gaps; model back-pressure case
   * - R2-3
     - With the region full and the FIFO nearly full, the writer forced slips that could never let it
       write, and the core stalled for good.
     - high
     - The writer forces a slip only when the region has room for its beat.
     - bench run stream_host (region full with eight beats in the FIFO while the program reads the
       writer's bank, then drained)
   * - R2-4
     - The loop buffer replayed words it did not hold, after a start or a program write.
     - high
     - Each entry has a valid bit, the source is chosen in F1 and carried to F3, and host writes clear
       only the valid bits.
     - bench runs loops (a jump that skips body words on the first pass only) and loop_rewrite
   * - R2-5
     - The bits after the last full window of a frame were never traced back, so the end of every
       frame was lost.
     - high
     - VFLUSH traces back from END_STATE, zero-fills the last word and raises ``m_axis_tlast`` on it,
       and a beat with ``s_axis_tlast`` records its address as FEND_ADDR.
     - bench run workload (frame end and tlast against the model)
   * - R2-6
     - An asynchronous core reset assertion could cut an SRAM write and corrupt a word.
     - high
     - ``rst_n`` is synchronized on both edges, the SRAM enable is withdrawn one cycle before the other
       registers reset, and the port handshakes are gated by the raw ``rst_n``.
     - bench runs reset_core, reset_random and reset_min
   * - R3-1
     - With one core holding register per wrapper, a freeze while a word sits in T let the read in
       flight behind it overwrite that word's data (an accumulate under three host slips gave
       0x4E87 for 0x4E84).
     - high
     - Two holding registers filled in turn, one for the word in T and one for the word in M2.
     - bench runs host_busy and loops (one-cycle WAIT freeze with a read in M2)
   * - R3-2
     - In the two or three ``clk`` cycles between ``rst_n`` falling and the synchronized core reset,
       the input FIFO can still push on ``s_axis_tvalid`` and the output FIFO pop on
       ``m_axis_tready`` while the port shows no handshake, and ``m_axis_tlast`` was unknown after
       reset.
     - low
     - The pushes and pops stay as they are, because the core reset that must follow clears both
       FIFOs, and gating them with the raw ``rst_n`` would feed an unsynchronized input into
       ``clk`` registers. ``m_axis_tlast`` is gated by ``m_axis_tvalid``.
     - bench run reset_core; four-state reset simulation (``make reset-sim``); crossings check
   * - R3-3
     - After an access dropped by a reset, a host that raised ``host_req`` again within the same
       ``hclk`` cycle was never seen to release it, and the port stayed busy.
     - medium
     - The interface requires ``host_req`` low at one rising edge of ``hclk`` between accesses.
     - bench run reset_min
   * - R3-4
     - WAIT INRDY sees the stored-step count a few words late, so under output back-pressure one
       more step can be stored into a full decision ring.
     - low
     - Release 1.0 had none: the overwritten step is the oldest of the window being traced, whose
       decision is read but decides no output bit. Release 1.1 (ECO) makes INRDY false at an
       occupancy of 191, so that the at most two stores in flight fill the ring to 192 and never
       beyond (specification, Decision ring and traceback).
     - bench run metric_bound (three frames with the output held, occupancy read through the
       register port, fails on release 1.0 with 193); assertion in ``vit_tbu`` on every store;
       runs 016 and 017
   * - R4-1
     - A host register access waited for as long as the program moved into registers in consecutive
       cycles. With a move in every cycle of a 2,000-pass loop, no access was acknowledged within
       300 ``hclk`` cycles (RTL before the register slip).
     - medium
     - After four cycles held off by moves, the core side freezes the sequencer for one cycle and
       makes the access in it, so an access is done within 7 ``clk`` cycles of being taken.
     - bench run host_busy (register accesses while every word moves, CYCLES with one slip per
       access); port bound checked on every register access of every run
   * - R4-2
     - The stated port bound of a register access is counted from the ``hclk`` edge that samples the
       request. A request raised as soon as ``host_ack`` falls is taken only once the previous
       acknowledge has left the synchronizer, so ``host_ack`` rises up to four ``hclk`` cycles after
       the bound (at the seventh edge after the fifth ``clk`` edge while halted).
     - low
     - None in the design. The bound holds when counted from the later of that edge and the fifth
       ``hclk`` edge after ``host_req`` was sampled low, and the interface specification (Host port,
       register accesses) states it so.
     - port bound check in every run (tight: four edges fail); spaced accesses in bench run
       host_busy
   * - R4-3
     - The reset order of R2-6 was seen only through its effects, and a program store in flight looks
       the same whether the SRAM enable falls early or late. A reset unit whose enable falls with
       ``core_rst_n`` (one store more, made in the cycle the registers clear) or with the raw
       ``rst_n`` outside test mode (two stores fewer) passed every run.
     - medium
     - None in the design. The bench cuts a store in every cycle with ``rst_n`` at a fixed cycle
       after an input beat, in and out of test mode, and requires exactly two more stores outside
       it. An assertion bound into ``crg_reset`` checks that the enable falls and rises one cycle
       before ``core_rst_n``.
     - bench run reset_core (stores cut by rst_n); ``make reset-order``
   * - R4-4
     - With bit 1 of the ``hif_host`` state lost in the ``take_ack`` compare, ``host_rdata`` is
       loaded again in RELEASE. No bench run sees it.
     - low
     - None needed. The reload changes ``host_rdata`` only while ``host_ack`` is low, and under the
       specified use not at all, which a proof shows.
     - ``make proof-take-ack`` (``tests/formal/take_ack.sh``: defined and legal proved, undefined
       refuted, reach covered)
   * - R4-5
     - From a four-state start the simulator fails every bench run on the assertion in
       ``sout_stream``, whose ``disable iff (!core_rst_n)`` sees ``core_rst_n`` unknown at the first
       two ``clk`` edges, before the reset chain has filled.
     - low
     - Release 1.1 (ECO): the assertion is off while ``core_rst_n`` is anything but 1. The release 1.0
       bench runs in the simulator still start from zeros.
     - ``make eco-bench-x`` (every run of the release 1.1 bench once from a four-state start); run 016
   * - R4-6
     - The floorplan sized the core from the netlist's area, so the register access bound's cells
       narrowed the die by one site: runs 009 to 011 were laid out at 1562.88 um, not the 1563.36 um
       of the freeze outline.
     - medium
     - The outline is fixed in the floorplan script, and the floorplan check holds die and core to
       the database unit (it fails on the layout of run 011).
     - ``make check-floorplan`` in CI; run 012
   * - R4-7
     - Two layout stages called the router's own commands (``repair_routed_timing``,
       ``check_wiring``) beside OpenROAD's, so the layout scripts did not keep to OpenROAD's commands.
     - low
     - The router's own commands and options stand in a hook file of the tool layer, which each
       stage sources. Every command and option of the layout scripts, the checks and the constraints
       was tried once by hand in ``openroad -no_init``; only those in the hook file were missing. That
       reading is not scripted.
     - ``make finish`` (the layout rebuilt unchanged through the hooks)
   * - R4-8
     - The Makefile pinned runs to processors 7 to 14 and 0 to 5, so on a machine with fewer than
       15 processors ``make signoff`` and CI stopped at the first ``taskset``.
     - medium
     - The sets follow ``nproc``: on a smaller machine every run takes the processors that make may
       use, at the same thread counts.
     - CI from a clean clone on six processors (record of runs 014 and 015)
   * - R4-9
     - The upper SRAM row faced its pins south into the channel, so all of its traffic crossed the
       X gap and the channel's mouth, and global routing needed annealing to reach no overflow.
     - medium
     - Upper row in MX (run 009), and the host copies at the foot of the hub (run 012): no overflow
       before annealing, the mouth at 59 % and the gap at 43 % of their tracks.
     - ``make route-margin``; runs 009 and 012
   * - R4-10
     - ``clk`` spread over 0.25 ns at the registers against the tree builder's 0.15 ns bound.
     - low
     - The tree is built from sg13g2_buf_4 upwards, each SRAM clock pin has a tap buffer, and the
       first buffer behind each clock gate stands beside the gate: 0.357 to 0.187 ns on one layout.
       What remains (0.196 ns) is leaf wires and loads; gated and free registers are balanced to
       13 ps in the mean.
     - ``make check-clocks`` (skew held to 0.3 ns, gated and free registers reported); run 012
   * - R4-11
     - The records gave the ``acs_loop`` path but not the worst path behind the sign-off's setup
       slack.
     - low
     - ``make report-paths`` writes the worst setup and hold path of every path group, both modes,
       both corners, and fails when a group has no path; each signed-off layout's record carries an
       excerpt.
     - ``make report-paths`` (part of ``make checks``); run 013
   * - R4-12
     - The delivered constraints sourced a Tcl file of the sign-off installation by its absolute
       path and took their mode from an environment variable, so the chip could not read them.
     - high
     - One self-contained SDC for each mode, written from the routed layout; the check reads each
       alone with the netlist, the kit's Liberty and the SPEF, and fails on any warning.
     - ``make check-views-sdc``; runs 011 and 013
   * - R4-13
     - The slow Liberty view asks for 31 to 39 ps more hold at ``s_axis_tvalid`` than the block's own
       timing (14 to 16 ps at the fast corner), beyond the 2 % or 10 ps of the hand-off rule. The
       model writer's timer takes the sg13g2_a22oi_1 ahead of the input FIFO's write pointer 26 ps
       faster at the early corner than the sign-off timer, at the same slew and load.
     - low
     - None in the design. The view is pessimistic for the chip's hold check and equals the
       writer's own timing of the path. The Liberty check lets this figure differ only on that side
       and by 40 ps at most, and fails otherwise.
     - ``make check-views-liberty``; run 013
   * - R4-14
     - The abstract's obstructions followed the block's shapes, so a chip router could run Metal2 to
       Metal5 wires through the block's free tracks, beside nets whose parasitics do not include them.
     - medium
     - The abstract blocks every used layer, Metal1 to TopMetal1, over the whole die; the chip
       crosses the block on TopMetal2 alone.
     - committed abstract held to the rebuilt one by the sign-off; run 012
   * - R4-15
     - The integration notes gave the die as 1557.12 x 1251.18 um, and lacked the pin geometry,
       insertion delays, IR drop share, fill, scan and reset figures that the chip needs.
     - medium
     - The notes give each figure with the run that made it.
     - integration notes; run 013
   * - R5-1
     - The release 1.0 RTL's WAIT INRDY saw a decision store nine words after the storing word, one
       word sooner than the reference model, because ``ring_room`` was registered from the next
       occupancy. Under back-pressure its DST times could differ from the model's, against the
       specification's statement that they equal it. The canonical decoder stopped at 192 steps, and a
       program with two stores in the eight words ahead of a WAIT stored a 193rd.
     - medium
     - Release 1.1 takes ``ring_room`` from the registered occupancy, so a WAIT INRDY sees a store ten
       words later, as the specification and the model give. The ECO's first patch kept the old
       timing and failed the bench's check of the stopped occupancy (191 against the model's 192).
     - bench run metric_bound (stopped occupancy equal to the model's in all three frames); run 016
   * - R5-2
     - The ring's bound of 192 steps rests on a program that waits INRDY at least once in every 8
       words at B = 4. A program that waits less often can still store into a full ring, since INRDY
       stops no DST.
     - low
     - None in the design. The specification states the rule. In simulation the assertion in
       ``vit_tbu`` fails on any store that leaves more than 192 steps, and the model reports a store
       into a full ring.
     - assertion in ``vit_tbu`` (every bench run); model error on every store; run 016
   * - R5-3
     - The router's own netlist update, given the patched RTL's netlist, also swaps the 5,957 scan
       flops back to plain flops, removes the ``scan_en`` tree and ties the scan outputs low, because
       that netlist has no scan.
     - high
     - The update runs in a session that writes only the patch list (the gates that drive a changed
       register, macro or port input), and the ECO stage applies that list to the release database.
     - sign-off ``frozen`` (placement and clock tree unchanged, one listed removal); ``make scan-sim``
       on the ECO layout; run 016
   * - R5-4
     - The bench reads the occupancy through the register port about once in 58 cycles, so a
       transient above 192 between samples before the output FIFO fills, or after it is released,
       is not seen. Only the value at the stop, where the occupancy peaks, is exact.
     - low
     - None in the bench, which may not look inside the design. The assertion in ``vit_tbu`` checks
       the occupancy at every store in every run.
     - assertion in ``vit_tbu``; run 016
   * - R5-5
     - The specification does not say when a window counts as finished relative to its second output
       word, so an occupancy read at the ports is exact only while the traceback is idle.
     - low
     - None. The bench counts a sample only when the words sent plus the FIFO level are even and
       equal before and after its STEPS read.
     - bench run metric_bound; run 016
   * - R6-1
     - Releases 1.0 and 1.1 were closed, signed off and given views with the flow platform's cell
       Liberty, revision 0.1.3, while a chip times with the kit's revision 0.1.4. At 0.1.4 the
       sign-off's worst setup slack on the release 1.1 layout is +0.150 ns against +0.449 ns.
     - medium
     - Release 1.2 is signed off at 0.1.4 at every corner, after a timing ECO, and its views are
       written with 0.1.4. Releases 1.0 and 1.1 keep 0.1.3 so that they rebuild exactly.
     - ``signoff/meizhou_dsp_timing.toml``; runs 019 and 020
   * - R6-2
     - The hand-off SPEF (the flow's extraction) reads about 0.1 ns less setup slack than the
       sign-off's own extraction on the worst path (+0.045 against +0.150 ns on release 1.1 at
       0.1.4), the opposite sign to the run 013 record's comparison, which had taken the routed
       repair's own estimate (+0.496 ns) for the flow's extraction.
     - low
     - The release 1.2 goal is +0.200 ns at sign-off, so that the hand-off views read about +0.1 ns
       at 0.1.4 (+0.159 ns measured). The two extractions are not reconciled.
     - ``make check-views`` (both revisions); runs 019 and 020
   * - R6-3
     - Every setup path within 0.35 ns of failing at 0.1.4 (749 of 753) starts at one of four
       ``u_pmf.entry_sel`` registers, which sit one clock buffer level deeper under their clock gate
       than the stored metrics that they feed (launch 1.627 ns, capture 1.387 ns at the slow
       corner).
     - low
     - Sized in the release 1.2 ECO. Useful skew (an earlier clock for those registers) could gain up
       to about the leaf buffer's 0.2 ns, at the cost of changing the clock tree; not tried, since
       sizing met the goal.
     - run 020
   * - R6-4
     - The liberty delta check failed between views written with different cell Liberty revisions,
       because the view writer fits each output transition table's index points to its curve and
       five tables got other points.
     - low
     - Tables with other index points are compared at the points that both share; under two shared
       points is a fault (seen to fail on a copy with every index moved).
     - ``make timing-liberty-delta``; run 020
   * - R6-5
     - The timing ECO's size goal of at most 150 resized cells, stated before its first run from a
       trial, was exceeded by that run (152): the stage takes the fill out before sizing and the
       trial had not.
     - low
     - The bound was raised to 160 with the reason written beside it; the other size bounds held.
     - ``signoff/meizhou_dsp_timing.toml``; run 020
   * - R7-1
     - Cause of R6-2: the layout tool's own extractor read about 6 % more capacitance than OpenROAD's
       extractor from the same rules file (341.5 against 322.1 pF over the release 1.2 layout, most
       of it at pin accesses and vias), and the platform's RC script left 2 ohm on each via against
       the LEF's 20. Net ``_03809_`` at slow: 48.93 fF and 134 ohm against 47.69 fF and 370 ohm.
     - low
     - The hand-off SPEF is written by OpenROAD's extractor in a session of its own on the DEF, as
       the sign-off does. On release 2.0 the hand-off views and the sign-off give the same worst
       setup (+0.361 ns) and hold (+0.054 ns). Closes R6-2.
     - ``make check-views``; runs 022 and 023
   * - R7-2
     - Cause of R6-3: the path metric file's entry, read and write select registers share one clock
       gate with about 80 registers, whose branch the tree builder makes a level deeper than the
       metrics' entry gates, so the selects launched about 0.27 ns after the metrics were captured.
     - medium
     - The clock tree stage hangs that gate a level higher. The selects now launch 0.064 ns before
       the earliest metric at slow, the worst setup rose from +0.140 to +0.226 ns on the same
       extraction, and the hold of the selects' paths is +0.097 ns at fast. Closes R6-3.
     - ``make check-clocks``; runs 022 and 023
   * - R7-3
     - The ``clk`` skew at the slow corner is 0.300 ns, on its target: the select registers (early on
       purpose) at 1.437 ns and the SRAM wrappers' hold registers at 1.737 ns. Hanging every late
       gated branch a level higher (61 gates) made it 0.448 ns, since the wires to the raised gates
       loaded the upper tree nets, and was dropped.
     - low
     - None beyond the target; the late branches are not balanced further.
     - ``make check-clocks``; run 022
   * - R7-4
     - The ``acs_loop`` check parsed a report that held one path of every group, so it counted one
       path of the group and reported it as the group's five, and the release 1.2 record named a
       reset path from the report.
     - low
     - The check takes the group's five worst paths from the timer's path search; with the clock
       cut to 6.5 ns it fails (misses by 0.387 ns).
     - ``make check-acs-loop``; run 022
   * - R7-5
     - Closed at revision 0.1.4, the layout has 33,707 functional placed cells, 5 % over the plan's
       32,000 (release 1.2: 32,917), most of the rise in repair buffers; 882 spare cells come on top.
     - low
     - None. No limit binds (the locked cell count is an upper bound of 64,000).
     - sign-off ``size``; run 023
   * - R7-6
     - The first spare plans left groups up to 58 um from their sites after legalisation, one in a
       macro halo, and the port buffers, added after the spare stage, 380 um from any group.
     - low
     - Groups are fixed on the rows at their sites, 30 um clear of the macros, the ports count as
       cells, and groups are added until every cell lies within 250 um of one. The spare check
       holds each cell to 40 um of its site and the reach to 250 um, and fails on a copy with a
       spare removed or its output joined to a net.
     - ``make check-spares``, ``make check-spares-faults``; run 022
   * - R7-7
     - The release 2.0 goals were written into the sign-off configuration after the first routed
       layouts of run 022, which the flow alone had timed, and before the first sign-off run.
     - low
     - The goals are those that the release asked for (+0.200 ns at sign-off, +0.100 ns with the
       hand-off views), and none was changed after a run.
     - ``signoff/meizhou_dsp_base.toml``; run 023
   * - R7-8
     - The scan shift simulation's build stopped on the spare cells' open outputs, which Verilator
       reports as missing pins.
     - low
     - That warning is turned off for the build; the chains are checked as before.
     - ``make scan-sim``; run 023
   * - R7-9
     - The Liberty delta failed between release 1.2's views and release 2.0's, because the view
       writer gave two-index tables other index points in the new layout.
     - low
     - Two-index tables are compared at the points that both share; under two is a fault (seen on
       a copy with every load point moved).
     - ``make liberty-delta``; run 023
   * - R7-10
     - Power on the workload rose from 15.5 to 16.6 mW against release 1.2 at the same revision,
       0.5 mW of it in the clock network, which now also clocks the 84 spare flops.
     - low
     - None; power is not limited, and the spare flops' clocking is kept so that a fix needs no new
       clock wire.
     - sign-off ``power``; run 023
   * - R8-1
     - A program that stores decisions without waiting INRDY overwrites steps that the traceback has
       not released, and in silicon nothing tells firmware so (R5-2): the RTL assertion and the
       model's error exist only in simulation.
     - medium
     - Release 2.1: STATUS bit 4 (OVERRUN), sticky, set by every store that leaves more than 192
       steps, cleared by the core reset and the start of a run, built from 12 spare cells.
     - bench run ``metric_bound +ring_overrun`` (bit 0 at 192 steps, 1 after the overrun, 0 after a
       new start); ``make eco-bench-release-2.0`` fails on the release 2.0 RTL; run 025
   * - R8-2
     - The sign-off's bench rules allow 12 runs and no reference into the design, so the overrun case
       can neither be a 13th run nor tell the ring assertion by a force on an RTL signal, and the
       netlists that the sign-off simulates have no such signal.
     - medium
     - The assertion's ``disable iff`` reads ``$test$plusargs("ring_overrun")``, and the case runs at
       the end of the ``metric_bound`` run, which carries the plusarg.
     - sign-off ``design`` (12 runs, nothing reached inside); run 025
   * - R8-3
     - With ``+ring_overrun`` the ring assertion is off for the whole ``metric_bound`` run, its
       frames at 192 steps included, so an unplanned overrun there would not fail it.
     - low
     - The testbench reads OVERRUN after every frame and requires 0, and the second assertion, that
       every such store sets the bit, stays on.
     - bench run ``metric_bound +ring_overrun``
   * - R8-4
     - The occupancy count has 8 bits. An overrun passes 193 first and sets the bit, but a start of a
       run that clears it while the count has wrapped past 255 leaves later overrunning stores of
       that episode unreported until VINIT empties the ring.
     - low
     - None; the interface specification states the 8-bit count, and such a program has already
       overrun by 64 steps.
     - not tested (the bench overruns by four steps)
   * - R8-5
     - The core reset clearing a set bit, a set and a clear in the same cycle, a DST in the cycle of
       VINIT and a store in the cycle in which a window finishes near 192 steps are specified but not
       reached by the bench.
     - low
     - Release 3.0: a proof on ``vit_tbu`` with every input free and from any state: the reset
       clears the bit, a set wins over a run start, a store with VINIT sets nothing, and the bit
       rises and falls only by those rules, with the occupancy counted as the specification does
       when a window finishes in the store's cycle. It fails at ``set_wins`` on a copy with set and
       clear swapped. That the proof's occupancy count is right is taken from the RTL, not proved.
     - ``make proof-overrun``
   * - R8-6
     - The OVERRUN flop stays out of the scan chains, so scan can neither load nor observe it, and the
       set logic behind it is tested in function only.
     - low
     - Release 3.0: the flop is an ordinary register of the sources and sits in a chain.
     - ``make scan-sim`` (5,958 flops in eight chains); run 028
   * - R8-7
     - The route stage rips up the old wiring of every touched net. Four start nets that gain a load
       (``_05741_``, ``net3137``, ``net9063``) or lose one (``spare_27_tielo_2_net``) had Metal4
       wiring, so Via3 and Metal4 change although no new route uses them.
     - low
     - None in this release; a route of only the new branch, keeping the old trunk, would hold Via3
       and Metal4 as well.
     - sign-off ``frozen`` (Via4 up held); run 025 record
   * - R8-8
     - The reset simulation held ``scan_out`` at 0, which only a synthesized netlist gives: in the
       routed netlist each scan output is the last register of its chain, and some have no reset.
     - low
     - With ``+scan_stitched`` the check leaves the scan outputs free and reads STATUS through the
       register port, every bit known and bit 4 at 0. ``make eco-reset-fault`` shows it failing on a
       copy whose OVERRUN flop has no reset.
     - ``make reset-sim`` on the routed release 2.1 netlist
   * - R8-9
     - The release 2.1 abstract lists the supply pins in another order, since the database was read
       back from the spliced DEF, so a plain ``diff`` against release 2.0's failed on equal pins.
     - low
     - ``make abstract-pins`` compares the abstracts pin by pin; ``make abstract-pins-fault`` shows
       it failing on a copy with one pin shape moved.
     - ``make abstract-pins`` on both releases
   * - R8-10
     - The interface specification first said that a CTRL write with ABORT leaves OVERRUN as it is,
       but a write of RUN and ABORT while halted starts a run and clears it; and it did not say how a
       window that finishes in the store's cycle counts.
     - low
     - The specification now says that the write that starts a run clears the bit whatever ABORT is,
       and that such a window counts as released, as the RTL does; the model follows.
     - interface specification, Ring overrun; model
   * - R9-1
     - The locked testbench is release 2.1's patched bench, which failed the lock against the 2.0
       sources; and a plain ``rsync`` of the locked files skipped case files of the same size and
       date, so a first lock comparison looked clean with old files in place.
     - medium
     - The OVERRUN patch is folded into the sources, and the copies were compared byte by byte.
       Releases 2.0 and 2.1 are rebuilt from b5c0d82 with their hashes held.
     - sign-off ``lock``; ``make signoff-releases``
   * - R9-2
     - Timing-driven placement names its design-repair buffers as setup repair does, so a count by
       name put 4,969 cells in setup repair where 1,925 were.
     - medium
     - The cause table takes the placed layout and classes the cells already there by their tree; it
       fails if that layout is not the routed one's placement.
     - ``make buffer-causes``, ``make buffer-causes-fault``; run 027
   * - R9-3
     - Kept from placement to be built later, the unbuffered core reset read -7.2 ns of recovery slack
       in timing-driven placement, which then weighted the wrong nets: placement WNS -0.76 ns
       against +0.23 ns.
     - high
     - The reset and tie nets are left to placement; its buffers on them are taken out, their loads
       moved back to the root and the trees rebuilt after. Where placement turned the reset's
       polarity, an inverter at the root feeds the tree.
     - run 028, layouts 1 to 3
   * - R9-4
     - Tie cells of eight SRAM pins, kept from repair, crowded the X gap by 3 tracks at global route.
     - medium
     - SRAM pins keep the tie cell of their own that repair gives them (about 600 cells of 7.3 um2 each).
     - run 028, layout 5
   * - R9-5
     - Setup repair aimed at 0.3 ns on the placement's estimate gave +0.53 ns at sign-off, and at
       0.1 ns it gave +0.194 ns on one layout.
     - medium
     - Repair aims at 0.1 ns after the tree and 0.25 ns on global routes, and the routed repair
       stage takes setup under +0.200 ns as a miss, at 0.45 ns on its own extraction.
     - sign-off ``slack`` and goals; run 028
   * - R9-6
     - Behind their closed spare clock gate the spare flops get no clock in timing, and the own
       clock check read their arrival as minus infinity.
     - low
     - The clock check leaves the spare flops out; sign-off ``constrained`` and ``clocks`` pass with
       them unclocked.
     - ``make check-clocks``; sign-off ``constrained``
   * - R9-7
     - Scan chains ordered by place alone stepped between gated branches every few flops, and the
       shift paths from late branches to early ones took about 130 of 399 hold cells.
     - low
     - Chains take each clock gate's flops in a run; hold cells fell to 165, and 302 in the release
       layout.
     - ``make scan-sim``; run 028, layouts 5 and 7
   * - R9-8
     - The stage gates' new enables have mutants that change no output, such as ``running`` tied
       high, which no test can kill; the mutants check samples them.
     - low
     - None; the closed stages hold zeros, which an assertion in each unit checks in every bench
       run. A sampled one of these would survive and be listed here.
     - sign-off ``mutants`` (2 of 2 items passed)
   * - R9-9
     - Cell area 645,505 um2 against the release goal of 632,500.
     - medium
     - Three attempts (designed trees and ties with spare changes; repair aimed at the sign-off and
       synthesis at high effort; placement's buffers rebuilt or placement untimed) reached 644,243 at
       best. Setup at +0.27 ns leaves no slack to size down.
     - ``signoff/pending``; run 028
   * - R9-10
     - ``clk`` skew 0.316 ns at the slow corner against 0.27 ns.
     - medium
     - Three attempts (the layout tool's evening of the standing tree, a delay buffer on the select
       gate, gated branches moved on the placement's estimate) reached 0.264 ns once, but the routed
       loop buffer branches come 0.06 ns later than the placement shows.
     - ``make check-clocks``, ``signoff/pending``; run 028
   * - R9-11
     - 7,237 buffers and inverters outside the clock tree and spares against at most 6,697.
     - medium
     - The reset, scan and tie trees and the lower repair margins took 1,692 out; the fanout and
       slew repair of timing-driven placement (2,886) remain, and rebuilding them after placement
       cost more setup repair.
     - ``make buffer-causes``, ``signoff/pending``; run 028
   * - R9-12
     - With the routed repair stage repairing only on misses, an SRAM output net read 64.33 fF
       against 64 fF in one layout, which that stage cannot mend on a macro's pin.
     - low
     - None in the flow; the release layout passes ``electrical``. A buffer beside the SRAM's read
       pins would give margin.
     - sign-off ``electrical``; run 028, layout 14
   * - R9-13
     - The port buffers of ``scan_en`` and ``test_mode`` stand 126 and 95 um from their pins, since
       they are put in after the new trees and go towards their tops; each pin sees 15 to 18 fF
       more than in release 2.1.
     - low
     - From release 4.0 each buffer is placed at its pin when it is put in, and the legaliser keeps
       it there (x = 10.08 um on the west edge).
     - sign-off ``electrical``; ``make liberty-delta``
   * - DR-12
     - ``u_pmf.entry_sel[12]`` to ``g_bank[5].g_entry[7].stored[1]`` arrives at 7.902 ns against
       7.434 ns at 6.667 ns (-0.468 ns): one 3-bit field a bank drives the bank's entries through a
       0.5 ns buf_1 rebuffer and an and4 decode, and per-bank copies of the field would change
       nothing.
     - high
     - Entry selects registered one-hot, a bit an entry, with a copy for the upper read bits; read
       and write selects one-hot too.
     - run 030 (cause table, 770 failing endpoints); the RTL's select assertions, seen failing on a
       cut bit (``make register-faults``); sign-off ``slack``
   * - DR-13
     - The worst ``acs_loop`` path (6.16 ns of data, launch 1.577 ns, capture 1.300 ns) has -0.235 ns
       at 6.667 ns, and balancing the metrics alone gains little.
     - medium
     - The loop's data path is budgeted at 5.75 ns from fewer selector levels (one-hot selects, VINIT
       folded into the write crossbar, candidates kept whole in the butterfly), and the metrics'
       skew is bounded at 0.10 ns.
     - ``make check-acs-loop``; ``make check-clocks`` (metric skew, seen failing on release 3.0's
       layout by ``make check-clocks-fault``)
   * - DR-14
     - ``m_axis_tready`` to ``u_sout.words_sent[15]`` runs 16 cells with the pop as the carry-in of the
       increment, about -0.2 ns at 6.667 ns with the 3.0 ns input budget kept.
     - high
     - The count advances behind a clock gate on the pop, and every input cone holds 2.5 ns of logic
       at most.
     - run 030 (-0.290 ns at placement); sign-off ``slack`` (port budgets in ``func``)
   * - DR-15
     - Every endpoint under +0.74 ns at 135 MHz fails at 150 MHz, and release 3.0's report lists only
       each group's worst path, so the multiply and the address units were missing from the plan's
       table.
     - medium
     - A full endpoint table of the first 6.667 ns placement, by class and start register, names
       the changes. The multiply (+0.32 ns) and ``field_d`` (+0.26 ns) stay inside the 5.8 ns
       budget there and pass at global route with the tree, so neither changes.
     - run 030 (``make timing-causes``, seen failing on a cut line); sign-off ``slack``
   * - DR-16
     - ``u_pmem`` read and address slacks at global route become +0.27 and -0.12 ns at 6.667 ns, and
       more clock lead for the read takes the address to -0.33 ns.
     - low
     - ``u_pmem`` keeps its lead. Every next-address candidate and its loop buffer lookup are formed
       from registers beside the fetched word, which takes 1.6 ns off the paths from ``u_pmem.hold1``
       to A_MEN and A_ADDR in synthesis, and the unit is proved equal to release 3.0's.
     - ``make sram-paths`` on the routed layout; ``make unit-equivalence``
   * - R10-1
     - The output budget read as 3.15 ns from the clock root leaves 0.8 ns of logic after the
       register's 1.58 ns of insertion, so a cone built to 2.3 ns would miss by 1.35 ns.
     - high
     - The specification states that the port delays count from the mean register arrival, as the
       sign-off sets them, so the 2.3 ns counts from the launching register's clock.
     - sign-off ``slack`` (port budgets in ``func`` at the slow corner)
   * - R10-2
     - With a clock lead L, a path into A_MEN has 5.72 - 0.95 L ns; at L = 0.5 a 5.5 ns fetch path
       passes the 5.8 ns register budget and misses by 0.15 ns.
     - medium
     - Budget rows for the SRAM enable pins; the fetch change takes 1.6 ns off those paths, so
       ``u_pmem`` keeps its lead.
     - ``make sram-paths``
   * - R10-3
     - A pair of registers in different units at the 0.27 ns skew target with 0.3 ns of common path
       needs 5.59 ns of data for the goal, so a 5.8 ns path misses by 0.11 ns.
     - medium
     - A 5.6 ns budget across units.
     - sign-off ``slack``
   * - R10-4
     - The scan flop's setup is 0.34 ns only at the table's smallest slews, and 0.36 to 0.39 ns at
       the layout's.
     - low
     - The derivation takes 0.38 ns.
     - sign-off ``slack``
   * - R10-5
     - The budgets did not say whether they were derated, and read without derate the 5.8 ns becomes
       6.09 ns at sign-off.
     - medium
     - The specification states that the budgets are derated arrivals.
     - sign-off ``slack``
   * - R10-6
     - The text called most of the 0.28 ns between launch and capture OCV, where 0.14 ns of it is skew
       among the metrics.
     - low
     - Text corrected; the metric skew bound of 0.10 ns takes part of it back.
     - ``make check-clocks``
   * - R10-7
     - The multiply and ``field_d`` slacks of run 030 are with ideal clocks, and a tree within the
       targets can cost them 0.2 to 0.4 ns.
     - medium
     - Their slack with the tree is read at global route (above +0.3 ns) and at sign-off.
     - run 030 (global route); sign-off ``slack``
   * - R10-8
     - The clock tree table still gave 1.85 ns of insertion delay, and the select rule's "skew target"
       could be read as 0.27 ns, which leaves a select-to-metric path built to 5.75 ns at +0.03 ns.
     - medium
     - The table gives 1.667 ns and the metric skew bound, and the select registers are clocked no
       later than the metrics' mean.
     - ``make check-clocks``
   * - R10-9
     - A clock gate's enable is captured about 0.3 ns before its registers, which the 5.8 ns budget
       did not count.
     - low
     - A 5.5 ns budget into clock gate enables.
     - sign-off ``slack``
   * - R10-10
     - The plan did not say whether the demodulator and the deframer share the 150 MHz clock; if not,
       the streams become a crossing.
     - low
     - The specification states that the chip runs them on the same ``clk``.
     - integration notes
   * - R10-11
     - Next-address terms registered a cycle ahead can go stale: a 19-word loop body whose word 16
       refills the loop start's entry, a host write that clears the loop buffer, a scan load, or a
       jump back 17 words would each run a wrong word.
     - high
     - No fetch term is registered. Every candidate and its lookup are formed in the cycle of use
       from registers, so the fetch is the same function as release 3.0's.
     - ``make unit-equivalence`` (``seq_fetch`` against release 3.0); bench run loops
   * - R10-12
     - VINIT as one more AND-OR term at a bank's write crossbar reaches one entry a bank and gives
       bank 0 a single value, so 56 metrics would keep old values.
     - medium
     - VINIT still opens every entry's write enable; the term gives the data, and location 0 takes
       the crossbar without it.
     - bench runs workload and metric_bound; the select assertions
   * - R10-13
     - With one-hot selects a select-to-metric path is as long as the loop, and one clock gate now
       holds about 200 select registers.
     - medium
     - The select gate is hung up the tree until its registers' mean is no later than the metrics'
       mean, and ``make check-clocks`` reports the latest select against the earliest metric.
     - ``make check-clocks``; sign-off ``slack``
   * - R10-14
     - Loop-stack terms registered a cycle ahead need the next values of the stack, the counts and
       the address (nested ends, one-word bodies, a jump to the end).
     - medium
     - None registered (R10-11).
     - ``make unit-equivalence``; bench run loops
   * - R10-15
     - One-hot selects after a scan load can hold several bits, and a closed gate would keep them.
     - low
     - The selects sit behind the counters' gate and reset to the start position with the core
       reset; the crossbars are plain AND-OR logic, so a multi-hot pattern only ORs values until
       then.
     - the select assertions in every bench run
   * - R10-16
     - The core reset's logic loads on the root were not counted, and more than seven would break
       the fanout limit.
     - low
     - The root is left to repair, which buffers it to the limit.
     - sign-off ``electrical`` (fanout)
   * - R10-17
     - A freeze folded into registered write enables would lose the writes of a slipped ACS word.
     - low
     - The freeze stays at the gate enables.
     - bench runs host_busy and stream_host (slips)
   * - R10-18
     - A ``words_sent`` gate on the pop alone loses any other writer of the count.
     - low
     - The count has no other writer than the pop and the reset.
     - ``make unit-equivalence`` (``sout_stream`` against release 3.0)
   * - R10-19
     - An output head register is easy to get wrong: an empty FIFO with a push must show the word in
       the next cycle, one entry with a push and a pop must take the pushed word, two entries with a
       push and a pop must take entry rp + 1, and a ninth slot would change the depth that the
       traceback's free-entry rule counts.
     - medium
     - The head is a copy of the entry at the read pointer, not a slot, loaded with the pushed word
       when that word becomes the head and with the next entry on a pop; an assertion holds it equal
       to the entry at the read pointer in every cycle. Only ``m_axis_tdata`` while
       ``m_axis_tvalid`` is low differs from release 3.0 (the first cycle of a core reset), which the
       interface leaves undefined.
     - bench runs workload, stream_host and metric_bound; ``make register-faults`` (fifo_head);
       ``make unit-equivalence`` (``sout_stream`` with the FIFO at its pins, ``mzd_fifo`` without
       the head)
   * - R10-20
     - The FIFO flags kept from registers must equal the level in every cycle, and a wrong full
       test reaches no bench run that keeps the FIFO below four words.
     - low
     - An assertion in both FIFOs holds ``full`` and ``empty`` to the level.
     - ``make register-faults`` (fifo_full, caught in metric_bound)
   * - DR-17
     - Release 4.0's tree method gave 0.273 to 0.765 ns of ``clk`` skew in twelve routed layouts, with the loop buffer's spread along the channel as the cause, and insertion of 1.868 to 1.931 ns in three of them against the 1.852 ns of a quarter period at 135 MHz.
     - high
     - Delay steps before every gate or free leaf buffer whose registers come more than 0.07 ns before the mean, the select registers aimed at the metrics' mean, hold into the delayed registers checked, insertion judged on the routed tree.
     - ``make check-clocks`` on each routed layout (runs 035, 036)
   * - DR-18
     - Above the band there is 923,600 um2. With about 65,000 um2 of cells in the band as in release 4.0, 585,000 um2 sit above it, 63.3 %, and 31,000 um2 more in the band would take the channel's mouth from 226 to about 333 of its 380 tracks.
     - medium
     - The channel, the mouth, the hub foot and the Y channel are partial placement blockages at release 4.0's fill; placement above the band is routability-driven at a target density of 0.68.
     - track budget (run 034); first global route (run 035)
   * - DR-19
     - At 49.56 um from y = 371.91 um the west pins ``scan_in[6]`` to ``test_mode`` lie at 966.63 to 1214.43 um, above the 948.78 um die.
     - low
     - The 18 west pins at a pitch of 33.18 um, the last at 935.97 um. ``[frozen]`` keeps ports and pin order, and the pin check holds every north pin's x to release 1.0's abstract.
     - ``make check-pins``, ``make check-pins-fault``, CI floorplan check
   * - DR-20
     - The full outline's rule (45 %, 1.25:1) gives 1,904,891 um2 of core, so a floorplan check that holds it fails on the derivative.
     - low
     - The floorplan check holds the derivative's die and core to the database unit, its aspect between 1.60 and 1.70 and a placed utilisation between 58 and 68 %; the routed utilisation check 60 to 70 %.
     - ``make check-floorplan`` (CI), ``make check-utilisation``
   * - R11-1
     - The derivative's outline, 1.648:1 at 60 %, departs from the requirements' 1.25:1 at 45 %.
     - medium
     - None in the design: the chip's floorplan sets the height, and the derivative has its own limits (die area, width, aspect), which its sign-off holds. Release 4.0 keeps the full outline.
     - sign-off goals on the die figures
   * - R11-2
     - At a target density of 0.68 the placer has about 32,400 um2 to inflate, against some 35,100 um2 that the hub and the metric file need to bring their Metal5 to 85 %, and inflation adds no track across a vertical cut that is 0.659 times as tall.
     - high
     - The height is the chip's and cannot grow. The first global route decides: overflow or horizontal use over the budget there changes the placement before any detailed routing.
     - first global route and ``make track-budget`` (run 035)
   * - R11-3
     - At their limits the band's regions hold about 56,000 um2 on their rows, so 64.5 % of the rows above the band are filled, not 63 to 64 %.
     - medium
     - Figures corrected in the specification.
     - fill at global route (run 035)
   * - R11-4
     - A pin check that compares the pins' centres with release 1.0 fails on every north pin, since the top edge moves down by 309.96 um.
     - medium
     - The check compares the x of each north pin's centre, to 5 nm.
     - ``make check-pins-fault`` (one pin moved by a track)
   * - R11-5
     - The band's limits leave no room for cells added after placement, such as delay cells and hold buffers at the wrapper registers.
     - medium
     - The limits bind the global placement only, and the fill is measured again at global route.
     - fill at global route (run 035)
   * - R11-6
     - At 10 % the Y channel holds 35 of ``u_ymem0``'s 96 read registers, so the rest stand up to 416 um from their pins (0.21 ns of wire).
     - low
     - Kept at release 4.0's fill, where every SRAM read met with the same limit of cells.
     - ``make sram-paths`` on the routed layout
   * - R11-7
     - The 0.38 mW between release 4.0's scaled power (14.82 mW) and the 15.20 mW goal is used up by about 64 to 68 delay gates before clock gates.
     - medium
     - The delay cells are counted after the tree and their power reported; the goal stays.
     - sign-off power (run 036)
   * - R11-8
     - The height is sized from the netlist of the RTL freeze, not from release 4.0's, which gives 61.0 % on this core.
     - low
     - The chip sets the height; the floorplan stage reports the utilisation of the netlist at hand (60.9 % at 7.407 ns).
     - floorplan stage log (run 035)
   * - R11-9
     - The west pins could lie half a Metal3 track off the kit's grid.
     - low
     - None needed: the flow's Metal3 tracks start 0.21 um above the core's lower edge, so every west pin lies on one; the specification says so.
     - sign-off routing and DRC
   * - R11-10
     - The 0.74 ns that 135 MHz adds is counted twice: a sg13g2_dlygate4sd3_1 before a leaf launches 0.69 ns later and adds 0.07 ns of clock to output, so a path at +0.38 ns ends at +0.32 ns, not +1.1 ns.
     - high
     - A delay step is taken only where every path that its registers launch keeps +0.200 ns at the placement's estimate.
     - sign-off setup; clock tree stage log (run 035)
   * - R11-11
     - Single delay cells step 0.29 ns from sg13g2_dlygate4sd2_1 to sd3_1, twice the window between the early and late bounds, which leaves 0.289 ns of skew on a branch at -0.60 ns.
     - high
     - Pairs of cells, so that no step is more than about 0.1 ns from the next.
     - ``make check-clocks`` (runs 035, 036)
   * - R11-12
     - Delaying one of two metric entry gates just past the early bound puts the metrics 0.111 ns apart, over their 0.10 ns bound.
     - medium
     - The metric entry gates and the select registers' gate take no delay step; they keep their own aims.
     - ``make check-clocks`` (metric skew)
   * - R11-13
     - The mean moves as registers are delayed, an SRAM clock pin on a delayed leaf loses its lead, and a rule against ``clk``'s mean would delay every ``hclk`` leaf.
     - medium
     - The mean is taken once before the steps; a leaf is delayed only where it drives register clock pins alone, so the SRAM taps keep their own buffers; ``hclk`` is left as it is; the SRAM lead is checked on the routed tree.
     - ``make check-clocks``
   * - R11-14
     - A delay gate driving a leaf of eight flops gives 0.23 to 0.25 ns of clock slew against 0.08 ns, and 0.07 ns more clock to output.
     - low
     - Delay cells go before a gate's or a leaf buffer's input only.
     - sign-off electrical and clocks
   * - R11-15
     - The clocks table named 7.407 ns for releases 1.0 to 3.0 only, and the 135 MHz budget took 0.34 ns of scan flop setup.
     - low
     - Table updated; the 150 MHz grade's 0.38 ns at the layout's slews applies.
     - specification, Clocking and budgets
   * - DR-21
     - With L 9 bits wide in release 5.0's layout, the canonical FIR's XL write of 0x140 (MODE 1, L
       = 64) reads as L = 320 and its delay line wraps at B + 320. TB_CFG with RB = 0x100 reads
       END_STATE = 1, and SIN_STAT would need 33 bits.
     - high
     - The deep build has its own register layout (MODE above L, END_STATE above RB, FEND_ADDR and
       its flag in SIN_FEND) in the interface specification, and the assembler and the case
       generator take the depth.
     - deep bench run workload (fir) (64-word delay line at 0x100); deep bench run workload (RB = 0x100, VFLUSH with
       END_STATE 0); deep bench run stream_host (a region over 256 words)
   * - DR-22
     - The 512 x 32 macro's clock to A_DOUT is 1.256 ns over the 256 x 32's. A lead raised to about
       0.8 ns leaves the worst read at -0.28 to -0.06 ns on release 5.0's figures, and more lead is
       out of reach at ``u_ymem0``.
     - high
     - Every path into and out of the X and Y macros was budgeted on release 4.0's routed layout at
       7.407 ns with the 512 x 32 Liberty. Leads of 0.50 to 0.63 ns aim the reads at +0.30 ns, and
       no holding register delay and no change of a logic cone are needed.
     - ``make sram-budget`` (run 038); ``make check-clocks`` and ``make check-clocks-plan-fault`` on
       each routed layout
   * - DR-23
     - With INRDY at 447, a 193rd step is stored legally, and an unchanged OVERRUN rule (above 192,
       8-bit count) sets the sticky bit on a correct frame. The windows stay due at S >= 64k + 128,
       so a 400-step frame is not decoded in one pass.
     - high
     - A 9-bit occupancy, INRDY below 447, OVERRUN above 448, the windows kept, and the deeper ring
       stated as reserve against back-pressure.
     - deep bench run metric_bound (long burst) (``FIGURE ring_peak`` exactly 448); deep bench run metric_bound (overrun) (OVERRUN
       at 449); ``make proof-overrun`` at the deep bound
   * - DR-24
     - With the page bit in a core register, a host reset alone leaves page 1 set under a restarted
       release 5.0 driver, a core reset alone between a page write and a data write sends word 256 +
       n to word n, and a move to the page register in the cycle of a host write wins.
     - medium
     - HPAGE is on the host side of ``u_hif``, reset by ``hrst_n`` only, carried with every request
       as a twelfth address bit and out of reach of moves (interface specification, Host page).
     - deep bench runs reset_host and reset_core (each reset alone between a page write and a data
       access, an access in the first cycle after each reset)
   * - DR-25
     - No spare group may stand inside the band, so the fetch unit and ``u_pmem``'s wrapper
       registers lie 364 um from the nearest site above the taller band, against the 250 um reach.
     - medium
     - A group may stand anywhere at least 30 um from every macro and the core edge, the band
       included.
     - ``make check-spares`` on the deep layout
   * - DR-26
     - The plan moved all 18 west pins by 31 to 145 um where only ``scan_in[0]``, ``scan_out[0]``
       and ``scan_in[1]`` lie beside the taller band.
     - low
     - Only those three move, in order, to y = 494.13, 502.95 and 511.77 um. The other 15 and every
       north pin keep release 1.0's positions.
     - ``make check-pins``, ``make check-pins-fault``, ``make check-floorplan``
   * - DR-27
     - The locked bench carries release 5.0's bank bit, ring values and ring peak of 192, so on the
       deep netlist it fails, or the deep build goes unsimulated.
     - low
     - The deep build has its own bench in new files (``tb/meizhou_dsp_deep_tb.sv``), written from
       the specification. The locked bench keeps running on the default build, which is proved equal
       to release 5.0.
     - sign-off on ``signoff/meizhou_dsp_deep.toml`` (bench, coverage, mutants); ``make
       unit-equivalence``
   * - R12-1
     - ``long_burst`` gave its cycle figures (first peak at cycle 6,711, CYCLES 25,124, DST_LAST
       11,455) as exact, but with the ring full INRDY waits on the cycle in which a window counts as
       done, which the specification leaves internal.
     - high
     - The specification names the exact figures of ``long_burst`` (ring peak, region peak, output
       words, OVERRUN) and gives the cycle figures as the model's, not compared. A model run with
       the window's completion moved by two cycles was not made.
     - deep bench run metric_bound (long burst)
   * - R12-2
     - How a bench measures the ring occupancy behind ``bench_ring_peak`` was not stated.
     - medium
     - The interface specification (Ring overrun) gives the occupancy at the registers, STEPS less
       64 for every two words that the output FIFO took in, read while no window is between its
       words, and the ring peak as the largest reading.
     - deep bench run metric_bound (long burst) (``FIGURE ring_peak``). Its failure on a program without INRDY waits
       is still to be shown
   * - R12-3
     - A release 5.0 driver is silently wrong on the deep build: XL MODE 2 reads as MODE 1, MODE 1
       as linear with L + 256, XM 0x1FF as +511, a bank 1 pointer 0x100 as word 256 of bank 0,
       END_STATE bit 0 as RB bit 8, and SIN_STAT 24:16 as WP.
     - medium
     - The interface specification tabulates what release 5.0 values become in the deep build, and a
       driver tells the builds apart by writing 1 to 0x7FF and reading it back.
     - deep bench runs host_busy, stream_host and reset_min (0x7FF probe); the same probe on the default build
   * - R12-4
     - The host reset rules spoke of a granted access without saying whether that is the core side's
       copy or the bank's grant up to 19 cycles later.
     - medium
     - An access is granted in the cycle in which the core makes it. A host reset seen before that
       cycle cancels it, and an access already made completes with the page that it carries.
     - deep bench run reset_host (``hrst_n`` between the take and the acknowledge of a page 1 write to
       a busy bank)
   * - R12-5
     - A core reset that drops a write to 0x7FF after its take leaves the page changed with no
       acknowledge, and a page write raised during a core reset had no stated outcome.
     - medium
     - Both outcomes are stated in the interface specification, Host page: the page keeps the new
       value, and a write raised during the reset sets it at its take after the reset.
     - deep bench run reset_core (``rst_n`` between the take and the acknowledge of a 0x7FF write, then
       reads)
   * - R12-6
     - An access to 0x7FF was acknowledged at once, with no bound.
     - medium
     - 0x7FF is done in the cycle after the take, as every reserved address, and ``host_ack`` rises
       at the latest at the third ``hclk`` edge after the fourth ``clk`` edge. The default build
       keeps that timing.
     - deep bench runs host_busy, stream_host and reset_min (acknowledge time of 0x7FF)
   * - R12-7
     - With a 10-bit base and L up to 512, a region can cross the bank boundary (modulo B = 0x080
       with a length field of 0, bit-reversed k = 9 with B[8:0] not 0, an input region leaving bank
       XP3[9]) with no stated result.
     - medium
     - The arithmetic holds modulo 1024 for any B and L, a region lies in one bank only when B[8:0]
       plus L is at most 512, and the input region must lie in one bank.
     - deep bench run addressing (modulo L = 512 at B = 0x200, bit-reversed k = 9 at B = 0)
   * - R12-8
     - The interface still gave the input region in bank XP3[8], the specification gave END_STATE as
       TB_CFG[13:8] without a deep note, and the deep host windows gave no Y pointers.
     - low
     - Deep notes at the input region and the flush, and Y pointers in the host window table.
     - deep bench run workload (VFLUSH with END_STATE at TB_CFG[14:9])
   * - R12-9
     - Neither document said that ``XY_WORDS`` takes only 256 or 512, that the default build has no
       HPAGE register and an 11-bit request copy, or that it stays equal to release 5.0 with every
       timing change made only at 512.
     - high
     - Stated: the build define ``MZD_XY_512`` sets ``XY_WORDS`` to 512 (256 without it), a value
       that differs from the define stops elaboration, and at 256 the RTL elaborates to release 5.0's units exactly, with every name
       unchanged. An elaboration with ``XY_WORDS`` = 512 without the define and with 256 with it
       stops at the wrappers (run 047). An elaboration at 384 was not run.
     - ``make unit-equivalence`` (default build against release 5.0); the locked bench on the
       default build; ``make depth-define``, ``make depth-define-fault``
   * - R12-10
     - The value of FEND_ADDR after its record is consumed, dropped or overwritten was not given.
     - low
     - FEND_ADDR keeps the latest tlast address until the next one or the core reset. Consuming or
       dropping the record clears only its flag.
     - deep bench run stream_host (SIN_FEND reads)
   * - R12-11
     - Deep figures stood in both documents (447, 449 to 511, the 9-bit count, the reset and domain
       of HPAGE).
     - low
     - Rules seen at the ports and registers stand in the interface specification only, which the
       specification and the reset sections refer to.
     - none needed
   * - R12-12
     - The deep bench was not described, and no case exercised bit-reversed k = 9, a length field of
       0, modifiers of -512 and +511, the linear wrap at 1024, OVERRUN at 449 and its wrap at 512,
       SIN_FEND, HPAGE against each reset or the 704-step stall.
     - medium
     - A verification paragraph in the specification lists the deep bench's cases and its FIGURE
       lines.
     - deep bench runs addressing, stream_host, metric_bound, host_busy, reset_min, reset_core and
       reset_host
   * - R12-13
     - The specification said that programs need no change, the plan that they are rebuilt.
     - low
     - An assembled program is the same for both builds, and the setup lists and the data that moves
       load into registers are generated again.
     - ``python3 tests/cases/gen.py --depth 512``
   * - R12-14
     - STEPS is 16 bits and 65,536 mod 448 = 128, so the ring address and the window rule after
       65,535 steps are undecided.
     - low
     - The specification states it: STEPS shows the count modulo 65,536, and the ring, windows and
       flush take their counts of their own. The block decodes a frame of 66,560 steps with every
       word right (run 047). The reference model counted its windows from a 16-bit count and lost 35
       words after the wrap; from release 6.1.1 it keeps the full count and shows its low 16 bits
       at STEPS, and the run passes with every one of the 2,080 words compared (run 050).
     - ``make bench-steps-wrap`` in ``make signoff`` (run 050; failing on release 6.1's model)
   * - R12-15
     - The 704 steps that the decoder stores with the output held were covered by no case.
     - low
     - The derivation stands in the specification: windows 0 to 3 fill the output FIFO, and 4 x 64 +
       448 = 704.
     - deep bench run output_held (``make bench-output-held``): STEPS stands at 704 with the output
       held, then every word once and in order (run 047)
   * - R12-16
     - The deep section gave no read delay, goal, lead or budget, and section Clock tree still held
       the SRAM clock pins to 0 to 0.5 ns ahead, so leads above 0.5 ns failed the specification's
       own check.
     - high
     - A timing subsection with the budget, each macro's lead (0.50 to 0.63 ns, ``u_pmem`` 0.25 ns)
       and the +0.30 ns aim. The leads are held within -0.05 to +0.25 ns of the plan, apart from the
       skew and insertion targets.
     - ``make sram-budget`` (run 038); ``make check-clocks`` and ``make check-clocks-plan-fault`` on
       the deep layout
   * - R12-17
     - The plan's read estimate of -0.12 to +0.07 ns left out the 5 % derate and the layout's slews,
       and the macro's minimum period and pulse width were not mentioned.
     - medium
     - The budget now rests on timing with OCV and the layout's slews (-0.124 to -0.036 ns before
       the leads). The kit's Liberty gives no minimum period and a pulse width of 0.4 ns, which the
       specification states. ``make sram-budget`` reports each macro's minimum cycle against
       7.407 ns and the routed pins' high pulse: 3.659 to 3.670 ns at the slow corner on release
       6.0, +3.259 ns over the pulse width (run 044).
     - ``make sram-budget`` (runs 038, 044); the sign-off's timing on the deep layout
   * - R12-18
     - Every path into a holding register clocked later loses hold by the delay, scan hops in shift
       mode included.
     - medium
     - No holding register is delayed, so no hold is lost to a delay. Hold is repaired at the fast
       corner in both modes and reported as in release 5.0.
     - ``make check-clocks``; ``make scan-sim``; sign-off hold on ``signoff/meizhou_dsp_deep.toml``
   * - R12-19
     - The deep layout lacked a macro table, the macro's size, the 152.56 um channel, the logic's
       height and area, the placed utilisation range, the band fill limits and the track budget, and
       gave the SRAM area as 412,058 um2 for 412,060 um2.
     - medium
     - All given in the specification's Layout subsection, with the area corrected.
     - ``make check-floorplan`` (run 039, failing with ``u_xmem1`` 1 um east); ``make track-budget``
       (run 039)
   * - R12-20
     - The positions of the three moved west pins were not given.
     - medium
     - y = 494.13, 502.95 and 511.77 um on Metal3 tracks, between the band's keep-out at 484.02 um
       and ``scan_out[1]`` at 520.59 um, the other 15 at release 1.0's positions.
     - ``make check-pins``, ``make check-pins-fault`` (run 039, failing with ``scan_in[1]`` below
       ``scan_out[0]``)
   * - R12-21
     - The spare rule kept groups out of the band, where the plan put them.
     - medium
     - A group may stand anywhere at least 30 um from every macro and the core edge, the band
       included, with the mix, share and reach kept.
     - ``make check-spares`` on the deep layout
   * - R12-22
     - The specification gave no power figure or goal, and the plan's +0.67 mW could not be
       reproduced.
     - medium
     - The 15.40 mW goal with a derivation from the slow corner's access energies and the decoder's
       five reads and three writes a step: 0.97 mW while decoding, against 0.60 mW that the goal
       leaves. Open: the goal holds only if the workload decodes for well under two thirds of its
       time.
     - sign-off power on ``signoff/meizhou_dsp_deep.toml``
   * - R12-23
     - It was not stated which sections, checks and goals apply at 512, the sign-off configuration
       and ``bench_ring_peak`` were not named, and the departures from the requirements' 256 x 32
       banks and 45 % utilisation were not recorded.
     - high
     - A table of the sections in release 6.0, a Sign-off subsection with the configuration, limits
       and goals, and both departures recorded as the derivative's own.
     - sign-off on ``signoff/meizhou_dsp_deep.toml``
   * - R12-24
     - The deep tree's method and targets were not stated. Release 4.0's method gave 0.273 to 0.765
       ns of skew on this die, and release 5.0's has been shown only on the shorter outline.
     - medium
     - Release 5.0's method and targets (skew 0.27 ns, insertion 1.852 ns, metric registers 0.10
       ns), judged on the routed tree.
     - ``make check-clocks`` at both corners on the deep layout
   * - R12-25
     - ``u_pmem`` was left out of the budget, though its nets grow by about 145 um.
     - low
     - ``u_pmem`` keeps its 0.25 ns lead. ``make sram-budget`` times it beside the X and Y banks:
       read +0.510 ns and address +0.952 ns on release 6.0, its registers 146 um further from the
       pins than in release 4.0 (run 044).
     - ``make sram-budget``; ``make sram-paths``
   * - R12-26
     - The aligned upper row opens a 152.56 um channel, and a stepped band with the X macros at
       198.8 um would avoid most of its cost.
     - low
     - None: the rows follow the plan's band.
     - ``make track-budget`` (run 039)
   * - R12-27
     - With the ring in use each Y bank keeps 64 free words, as before, so twice the coefficients
       are there only while no ring is in use.
     - low
     - Stated in the specification.
     - deep bench run workload (fir) (coefficients at Y 0x0C0 beside the ring)
   * - R13-1
     - Nine of the 45 spare groups stand closer to a macro or the core edge than the 30 um that
       section Layout gives (outline to ``u_xmem1`` 14.76 um, to ``u_pmem`` 21.08 um, to
       ``u_xmem0`` 25.64 um, to ``u_ymem0`` 24.12 um, to the top core edge 26.46 um), and no check
       holds the rule.
     - medium
     - The rule is applied to each group's site, whose 30 um hold half a group and the macros' 10 um
       halo, and the laid cells then shift by a few um. The specification states the rule as
       applied, and ``make check-spares`` holds every group's cells clear of the macros' halo and the
       core edge.
     - ``make check-spares``, ``make check-spares-faults``
   * - R13-2
     - Every functional cell lies within 193.3 um of a group's centre in a straight line, but
       265.4 um along x and y, and the share of 2.90 % leaves 33 cells under the 3 % ceiling.
     - low
     - The reach of 250 um is a straight-line distance, as the check measures it; the check
       reports its margin to the share's ceiling.
     - ``make check-spares``
   * - R13-3
     - ``u_ymem0``'s read registers spread up to 326 um from the pins; ``A_DOUT[29]`` climbs through
       the 10.08 um strip east of the Y banks, where 33 nets fill about 21 tracks on Metal2 and on
       Metal4, and its read closes at +0.355 ns against the plan's +0.30 ns.
     - medium
     - Not changed: the read keeps its planned lead and closes with the ``clk`` group (run 045
       found that these ends do not set off the global route's buffering pass). The east strip is
       a region of the track budget from release 6.1.1: on release 6.1's global route it holds 32
       nets, 23 of them outputs of ``u_ymem0``'s holding registers, and is full on both vertical
       layers beside ``u_ymem1``, Metal2 15 of 15 tracks (95th percentile 100 %) and Metal4 94 %,
       with Metal5 at 35 %. The router completes it, but an ECO has no north-south track there
       (run 050).
     - ``make sram-budget``, ``make sram-paths``, ``make buffer-table``, ``make track-budget``
   * - R13-4
     - ``u_pmem``'s read registers stand 1.0 to 1.4 mm along the net from the macro above the hub,
       and ``u_pmem`` had no budget on the taller band.
     - medium
     - ``make sram-budget`` times ``u_pmem`` beside the X and Y banks: read +0.510 ns, address
       +0.952 ns on release 6.0's layout, lead 0.205 ns against the plan's 0.25 ns.
     - ``make sram-budget``
   * - R13-5
     - ``u_ymem0``'s address, enable and write data run about 1 mm from the west end of the Y
       channel, against 545 to 609 um for ``u_ymem1``.
     - low
     - Timed on the routed layout: address +0.760 ns at the slow corner on release 6.0.
     - ``make sram-budget``
   * - R13-6
     - The compare drives ``u_pmf.dec_step`` about 590 um away in the hub foot through four buffers,
       up to 1,450 um along the net from the metrics, in the ``clk`` group.
     - low
     - Not changed: the path lies under the 600 um of the rule for registered ends. In release 6.1
       the paths into the register close with +1.191 ns of setup and +0.170 ns of hold (run 048).
     - ``make review-paths``
   * - R13-7
     - Metric banks 4 to 7 sit 260 to 390 um east of the butterflies, and the worst compare-select
       path runs about 1.2 mm (+0.356 ns, 0.156 ns above the goal).
     - low
     - Not changed in release 6.1: the metric file's setup buffers come from the global route's
       repair (run 043), not its spread, which matches release 5.0's.
     - ``make check-acs-loop``; ``make buffer-table``
   * - R13-8
     - The stream data pins reach their first registers after 816 to 1,027 um, and
       ``m_axis_tready`` reaches the ``words_sent`` clock gate after 1,000 um.
     - low
     - Not changed: the pins keep release 1.0's places. In release 6.1 the stream port paths close
       with +0.919 to +2.154 ns of setup and at least +0.061 ns of hold (run 048).
     - sign-off setup and hold; ``make review-paths``
   * - R13-9
     - The three moved west pins stand in order at an 8.82 um pitch, and ``scan_in[0]``'s hold into
       ``u_xmem0.hold1[0]`` rests on one delay gate.
     - low
     - The abstract names the three pins for the chip; the pin check holds all 18 west pins.
     - ``make check-pins``, ``make abstract-pins``
   * - R13-10
     - The band's routability rests on release 4.0's global route scaled to the taller band, and the
       hub foot carries almost all of the band's north-south wires.
     - low
     - The layouts of release 6.1 are judged at their own global route by overflow and by the
       track budget's regions, which from release 6.1.1 include the east strip of R13-3 and give
       each region's nets and the tracks used and free in its peak gcell. The strip and the hub
       foot are the fullest band regions on the vertical layers (95th percentile 100 % and 80 % on
       Metal2), and the global route has no overflow (run 050).
     - ``make track-budget`` in ``make signoff``, ``make track-budget-fault``
   * - R14-1
     - rst_n falls just before the ``hclk`` edge that takes a read's acknowledge; the host drops
       ``host_req`` for one edge while the host side is in ACKNOWLEDGE and raises the next request,
       which is never acknowledged.
     - high
     - Once ``host_req`` has been sampled low, ACKNOWLEDGE and DROP only wait for the acknowledge
       to fall.
     - deep bench run ``reset_core`` (case ``reset_acknowledge``)
   * - R14-2
     - ``hrst_n`` cuts a granted page-1 write while ``host_req`` stays high into the reset; the
       request fields reload with page 0 and the write lands on page 0.
     - high
     - The request fields load only while the host side is out of reset.
     - deep bench run ``reset_host`` (case ``host_reset_page``)
   * - R14-3
     - CTRL = 2 while a WAIT holds the core, or in a register access's slip, lets the two words
       behind the frozen ones run.
     - medium
     - The abort opens the fetch stage's gate, so F2 and F3 are annulled in a frozen cycle too.
     - deep bench run ``loops`` (case ``abort_frozen``)
   * - R14-4
     - A slip in the cycle after an LDX's E2 lets a JCC Z0 seven words later see the new A0.
     - high
     - The sequencer's flag copies hold under the freeze, as the datapaths' flags do.
     - deep bench run ``host_busy`` (case ``flag_slips``)
   * - R14-5
     - A move of XL3 or XB3 in the cycle of a post-modify of P3 leaves the region count at L3 - 1.
     - medium
     - The writer takes P3 in the settle cycle after the write.
     - deep bench run ``addressing`` (case ``region_reset``)
   * - R14-6
     - A move to GEN in ACS word k leaves cycle k with the old generator pair.
     - medium
     - The picks take the new pair from the write data at the write's edge.
     - deep bench run ``filters`` (case ``gen_move``)
   * - R14-7
     - STATUS[15:8] shows the word after a WAIT that waits, and after HALT the annulled word.
     - low
     - A register of the address of the latest word decoded in F3.
     - deep bench run ``loops`` (case ``status_address``)
   * - R14-8
     - The canonical decode program on frames one or two steps past a multiple of 64 under output
       back-pressure stores a 449th or 450th step and sets OVERRUN.
     - medium
     - The last step's first word waits TBIDLE.
     - deep bench run ``stream_host`` (case ``frame_end``)
   * - R14-9
     - Synthesis builds a reset bypass as a cover of three terms, one of which reads ``rst_n``
       beside its synchronizer with ``test_mode`` low, so the pin reaches the host side's clock
       gates without the synchronizer.
     - high
     - Each bypass is a kit multiplexer behind ``crg_test_mux``.
     - sign-off ``crossings``
   * - R15-1
     - A random start holds ``core_rst_n`` low from time zero with no falling edge; the registers
       behind a clock gate that only a write opens (VINIT, GEN) see no edge in the reset and read
       back their start values.
     - medium
     - The 63 gates whose registers have a reset, and whose enable does not open in reset, take
       ``scan_en || !core_rst_n`` on their test enable.
     - ``make reset-seeds``, seeds 1 to 100 of both benches
   * - R15-2
     - A random start holds ``host_rst_n`` low before ``hrst_n`` falls, so ``ack_q`` keeps a high
       start value and ``host_ack`` is high 0.2 ns after ``hrst_n`` falls.
     - medium
     - ``host_ack`` is gated by ``host_rst_n``.
     - ``make reset-seeds``; the testbench's check of ``host_ack`` as ``hrst_n`` falls
   * - R15-3
     - The unit assertions wait for a first falling edge of the reset, so on a start with no edge
       they never run.
     - low
     - They wait until the reset has been low at two ``clk`` edges in a row.
     - ``make reset-seeds`` with the gates of R15-1 left as they were: 8 runs fail on
       ``pmf_file``'s assertions (run 054)
   * - R15-4
     - The clock tree stage aims the metric group at the SDC's mean arrival, 0.09 ns before the
       registers' mean late arrival, so the metrics and their selects are the earliest registers and
       ``clk`` skew reaches 0.354 ns.
     - medium
     - The aim is the registers' mean late arrival.
     - ``make check-clocks`` (run 054, layouts 1 and 5)
