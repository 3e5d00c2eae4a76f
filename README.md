# Meizhou-DSP

Meizhou-DSP is the signal processor of a LEO satellite IoT terminal chip: a flat hard macro on
IHP SG13G2 that runs the channel decoder and the fixed-point filters behind the demodulator. Two
16-bit MAC/ALU datapaths with 40-bit accumulators reconfigure into four add-compare-select
butterflies for a 64-state (K = 7, rate 1/2) Viterbi decoder around a 64-entry path-metric file in
flops. Two address units feed the X and Y memories, and a sequencer runs 64-bit horizontal control
words with nested zero-overhead loops. Soft symbols come in and decoded words go out on 32-bit
AXI4-Stream ports, and a host loads memories and programs through a register port on its own
50 MHz clock. The core runs at 135 MHz with five SRAMs and about 32,000 placed cells.

| Units, placed | Routed |
|---|---|
| ![units](runs/units.png) | ![layout](runs/layout.png) |

The left picture shows the placed cells of each unit in colour and the five SRAMs labelled
(`make picture-units UNITS_DEF=build/eco/pnr/final.def`; 44% of the cells carry their unit's name,
and the others are given to the unit that their nets reach, so unit edges are approximate), of the
release 1.1 layout of run 016. The right one is the routed release 1.2 layout of run 020 (`make
timing-eco`, which draws it), which differs from release 1.1's by 152 sized cells, 38 of them moved
by up to 20 um. The path-metric file and the butterflies fill the north-west and north centre, the
sequencer the west, the address units the centre, the datapaths the east, and the SRAM band the
south, with every functional pin on the north edge.

## Targets and results

Figures of release 1.2, from the sign-off of run 020 on the timing ECO layout
(`signoff/meizhou_dsp_timing.toml`, working checkout of commit ebeaaa4), with the kit's own cell
Liberty, revision 0.1.4, at the slow (1.08 V, 125 C, maximum RC), typical and fast (1.32 V, -40 C,
minimum RC) corners with 5% OCV, unless a row names another source. Run 021 repeats the sign-offs of
all three releases from a clean clone with `make signoff`. Releases 1.0 and 1.1 were signed off
with the flow platform's revision 0.1.3; a row gives their figures where they differ.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 135 MHz (7.407 ns), setup uncertainty 0.22 ns | setup slack +0.245 ns (func, slow); release 1.1: +0.449 ns at 0.1.3, +0.150 ns at 0.1.4 | sign-off, runs 020, 016 and 019 |
| Release 1.2 setup goal | at least +0.100 ns at 0.1.4; the ECO's own goal +0.200 ns | +0.245 ns; the hand-off views read +0.159 ns | sign-off goals and `make check-views`, run 020 |
| Host clock | 50 MHz (20 ns), setup uncertainty 0.6 ns | setup slack +7.41 ns (func, slow) | sign-off, run 020 (`make signoff-paths`) |
| Hold, 50 ps uncertainty | met at every corner | +0.062 ns (fast), +0.139 ns (typical), +0.269 ns (slow); release 1.1 at 0.1.3: +0.081, +0.162, +0.300 ns | sign-off, runs 020 and 016 |
| Shift mode, 25 MHz (40 ns here) | met | setup +26.48 ns, hold +0.062 ns | sign-off, run 020 |
| `acs_loop` group, one cycle | setup met at slow corner | +0.507 ns (sign-off), +0.430 ns (flow extraction); release 1.1: +0.739 ns at 0.1.3, +0.473 ns at 0.1.4 | sign-off and `make timing-checks`, runs 020 and 019 |
| Port budgets | 3.0 ns in, 3.3 ns out (streams); 10 ns (host port) | met; port registers within 0.078 ns of the mean arrival | sign-off, run 020 |
| Decoder throughput | at most 8 cycles a step (16.9 Mbit/s) | 8.000 cycles a step | bench run workload, run 020 |
| Decision ring (since release 1.1) | no step stored over an unreleased one | peak occupancy 192 of 192 (release 1.0: 193) | bench run metric_bound, runs 016 and 020 |
| ECO size (release 1.2) | goals stated before the first run | 152 cells sized (bound 160, stated as 150; design review, R6-5), 38 moved, none added or removed, 487 nets rerouted | sign-off `frozen` and goals, run 020 |
| ECO size (release 1.1) | the cells that the change needs | 3 cells added, 1 removed, none moved or resized, 16 nets rerouted | sign-off `frozen`, run 016 |
| Size | about 32,000 placed cells | 32,917 placed (release 1.0: 32,915), 25,025 synthesized from the patched RTL | sign-off, run 020 |
| Outline | die at most 1,968,000 um2, aspect 1.2 to 1.3, long side north | die 1563.36 x 1258.74 um (1,967,864 um2, 1.242), core 1543.20 x 1236.06 um | sign-off goals, run 020 |
| Utilisation | 45% at the start | 44.9% at the floorplan (run 012), 48.7% placed and routed (run 020) | `make check-utilisation` |
| Routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | as specified; 0 router and 0 DRC markers, LVS clean | sign-off, run 020 |
| Routing margin in the SRAM band | (closure finding) | no overflow before annealing; mouth 226 of 380 tracks, X gap 71 of 166 | `make route-margin`, run 012 |
| Static IR drop | within 3% per rail | 0.045% (0.535 mV), fed at the TopMetal1 pins | sign-off, run 020 |
| Clock tree | no limit stated | `clk`: insertion 1.472 to 1.674 ns, skew 0.202 ns; `hclk`: 0.994 to 1.007 ns, 0.012 ns (slow, 0.1.4) | `make timing-checks`, run 020 |
| North-edge pin order | the neighbours' order | passes | `make timing-checks`, run 020 |
| Scan | full scan, eight chains | 5,957 flops in chains of 839 (six), 836 and 87 (`hclk`); shift passes on every chain | `make timing-checks`, run 020 |
| Reset | no control output unknown after reset | passes from an all-unknown start | `make timing-checks`, run 020 |
| Power | not limited | 15.5 mW on the workload at the typical corner (release 1.1 at 0.1.3: 15.2 mW) | sign-off, runs 020 and 016 |
| Function | bench, coverage, mutants | 12 of 12 runs, also from a four-state start; lines and branches 100%; mutants 29 of 30 and 20 of 20 | sign-off, run 020, and `make eco-bench-x` |
| Equivalence | routed netlist equal to the RTL | proved for the release 1.2 and release 1.1 layouts against the patched RTL | `make timing-equivalence`, `make eco-equivalence`, runs 020 and 021 |
| Hand-off views | LEF, Liberty at two corners, SDC per mode | written with 0.1.4; constraints read alone at both revisions; Liberty within 2% or 10 ps but two explained figures; abstract and constraints equal release 1.1's | `make timing-checks`, `make timing-liberty-delta`, run 020 |

The worst path of every path group, both modes and all corners, is kept with the run 019 record
(release 1.1 at 0.1.4) and the run 020 record (release 1.2 at 0.1.4). The worst setup path runs
inside the path-metric file, from an entry-select register to a stored metric, 39 cells deep.

## Release 1.2

Release 1.2 is release 1.1 with a timing ECO, made on the routed release 1.1 database and signed off
with the kit's own cell Liberty, revision 0.1.4, at every corner. Measured first (run 019), the
release 1.1 layout gave a worst setup slack of +0.150 ns at 0.1.4 with the sign-off's extraction and
+0.045 ns with the flow's extraction that the hand-off SPEF carries. The ECO (run 020) sized 152
cells on the paths from the path-metric file's entry-select registers, moved 38 of them to fit and
rerouted only the nets on sized cells; every other cell, the clock tree, the pins and the outline
are release 1.1's. The sign-off's setup slack rose to +0.245 ns and the hand-off views' to +0.159
ns, and hold stayed at +0.062 ns at the fast corner. The ECO is a stage of the flow
(`flow/eco_timing.tcl`, `make timing-eco`), so `make` rebuilds it; no source or constraint changed.

Release 1.2 is commit d6e0b41. Run 021 built it from a clean clone with `make signoff`: releases
1.0 and 1.1 gave SIGNOFF PASS with their layouts unchanged, release 1.2's layout came out the same
as run 020's (final.def prefix 6bad584d), and every own check, proof, bench run and Liberty delta
passed on each layout. Its release 1.2 sign-off failed only the `record` item, because the clone
was first made at ebeaaa4, before run 020's figures were committed; brought to d6e0b41, the clone
gave SIGNOFF PASS for release 1.2 (32 checks passed, lock and `frozen` among them). The sign-off with the release bars
(`--release`) on run 020's checkout passed with nothing open. Commits after d6e0b41 change only
records and documents.

Which cell Liberty each stage of each release times with:

| Release | Synthesis and layout | Sign-off | Hand-off views | `make check-views` |
|---|---|---|---|---|
| 1.0 | platform copy, 0.1.3 | 0.1.3 (`signoff/meizhou_dsp.toml`) | 0.1.3 | 0.1.4, and 0.1.3 beside it |
| 1.1 (ring ECO) | release 1.0's, ECO stages at 0.1.3 | 0.1.3 (`signoff/meizhou_dsp_ring.toml`) | 0.1.3 | 0.1.4, and 0.1.3 beside it |
| 1.2 (timing ECO) | release 1.1's; timing ECO, finish, views and own checks at 0.1.4 | 0.1.4 (`signoff/meizhou_dsp_timing.toml`) | 0.1.4 | 0.1.4, and 0.1.3 beside it |

Releases 1.0 and 1.1 keep 0.1.3 so that they rebuild exactly (final.def prefixes 19a7aee3 and
f3af3200). `signoff/meizhou_dsp_kit.toml` (`make measure-kit`) times the release 1.1 layout at 0.1.4,
and `signoff/meizhou_dsp_timing_platform.toml` (`make measure-platform`) the release 1.2 layout at
0.1.3 (+0.523 ns setup, +0.081 ns hold, run 020).

`make signoff` rebuilds release 1.0 and signs it off, lays out the ring ECO and signs off release
1.1, then measures the release 1.1 layout at 0.1.4, lays out the timing ECO and signs off release
1.2. It runs the project's own checks on each layout, and also the ring ECO's and the timing ECO's
equivalence proofs, the ring ECO's four-state bench and its case on the release 1.0 RTL (which must
fail), both ECOs' Liberty deltas, and the check that the committed `[frozen]` list of release 1.2
equals the stage's. It does not run `make measure-platform`, the proof of the surviving mutant
(`make proof-take-ack`) or the route-margin and SRAM-path reports. CI runs the release 1.2
configuration's lock, design and bench groups; the release 1.1 configuration has the same RTL and
bench, so CI runs its lock group alone.

What stays open or unchecked in release 1.2, none of which fails a check:

- The hand-off SPEF (the flow's extraction) reads about 0.1 ns less setup slack than the sign-off's
  own extraction on these layouts; the difference was measured, not explained (design review,
  R6-2). The goal of +0.200 ns at sign-off leaves the chip +0.159 ns with the hand-off views at
  0.1.4.
- A chip that times the block should use the revision that the views were written with: 0.1.4 for
  release 1.2. Release 1.1's views at 0.1.4 leave 45 ps of setup margin.
- Useful skew on the entry-select registers, which launch 0.24 ns later than the registers they
  feed, was reasoned about and not laid out (R6-3).
- The ECO's bound on resized cells was raised from 150 to 160 after its first run (R6-5).
- Everything that release 1.1 left open below stays open: the surviving mutant (R4-4), the ring
  bound's program rule (R5-2, R5-4), the IR drop measured from the block's own pins, density, the
  `s_axis_tvalid` hold pessimism (R4-13), the SRAMs as black boxes to DRC and LVS, and the Liberty
  views holding the functional mode only.

## Release 1.1

Release 1.1 is commit 638215b. It is release 1.0 with one functional change, made as an ECO on the
routed release 1.0 database: INRDY now stops the decoder before the decision ring is full, and a
WAIT INRDY sees a decision store ten words late, as the reference model always had it
(specification, Decision ring and traceback; design review, R3-4 and R5-1). The same patch turns
the output FIFO's assertion off while the core reset is unknown, so the bench also runs from a
four-state start (R4-5). The layout differs from release 1.0's by three gates added and one removed,
with no cell moved and 16 nets routed again (run 016). The change is the patch in `eco/`, and the
release 1.0 sources and scripts still rebuild the release 1.0 database exactly.

`make signoff` rebuilds release 1.0 and signs it off with `signoff/meizhou_dsp.toml`, then lays out
the ECO on its database and signs that off with `signoff/meizhou_dsp_ring.toml`, whose `[frozen]`
table holds ports, pins, pin order, outline, clock tree and placement to release 1.0's, and runs
the project's own checks on both layouts. Run 017, that command on a fresh clone of the release
commit, gave SIGNOFF PASS for both configurations (lock and `frozen` included), and every own
check passed on both layouts. Run 018, both sign-offs with the release bars on the same build,
passed with nothing open. The ECO's routed netlist was also proved equal to the patched RTL (`make
eco-equivalence`, added after the release commit, run on the same layout).

The views of release 1.1 are the committed `views/release-1.1/` (abstract, Liberty at the slow and
fast corners, one SDC per mode; in `views/` until release 1.2) and, built by `make eco-views` under
`build/eco/views`, the GDS, the routed netlist and the SPEF at both corners. Nothing changed at the pins: the abstract is the same file, and no
Liberty figure moved by more than 3.7 ps (integration notes, Release 1.1). Release 1.0's views stay
in `views/release-1.0/`.

What stays open or unchecked in release 1.1, none of which fails a check:

- One mutant survives the bench: the redundant state compare in the host side's read-data load.
  A proof shows that it changes no port under the specified use (design review, R4-4).
- The ring holds at most 192 steps only for a program that waits INRDY at least once in every 8
  words (R5-2). The bench reads the occupancy through the register port, exactly only where the
  decoder stops, and an assertion in the RTL checks every store (R5-4).
- The block was closed with the cell Liberty of the OpenROAD flow's IHP platform (revision 0.1.3).
  Measured with the kit's own revision 0.1.4 (run 019), the sign-off gives +0.150 ns of setup slack
  at the slow corner and +0.062 ns of hold at the fast one, and the hand-off views (the flow's SPEF)
  +0.045 ns and +0.065 ns. Release 1.2 closes this at 0.1.4.
- The router moved two neighbouring wires for pin access beside a new gate, one of them a clock
  leaf, by 5 um. The tree's cells, places, sinks and skew are unchanged.
- The static IR drop is measured from the block's own TopMetal1 pins. The chip's grid adds its own
  drop to it, within the 3% that the specification gives for both.
- Density was not checked: the block holds no metal fill, and fill is the chip's.
- The slow Liberty view asks for up to 39 ps more hold at `s_axis_tvalid` than the block needs,
  because the model writer's timer and the sign-off timer differ on one cell (design review,
  R4-13). It errs on the safe side.
- The SRAM macros are black boxes to the DRC and LVS runs (the kit's layouts).
- The Liberty views hold the functional mode only; scan timing at the chip is read from the
  shift-mode SDC with the netlist and SPEF.

## Release 1.0

Release 1.0 is commit 8e71154. Its sign-off is run 014: `make signoff` on a fresh clone of that
commit gave SIGNOFF PASS (30 checks passed; lock, frozen, levels and faults not applicable), and
every own check passed (utilisation, clock trees, `acs_loop`, pin order, scan shift through all eight
chains, four-state reset, hand-off views, path groups). Run 015, the sign-off with the release bars
(`signoff run signoff/meizhou_dsp.toml --release`) on the same build, passed with nothing open. The
layout and every figure equal those of run 013 above. Commits after the release change only the
records and documents, and add a make target for the surviving mutant's proof. The RTL is frozen at ff5da36, with one change after the freeze, the bound on
register accesses (RTL freeze record).

Its views are kept in `views/release-1.0/`, and `make views` builds the GDS, the routed netlist
and the SPEF under `build/views`.

What stayed open or unchecked in release 1.0, none of which failed a check:

- One mutant survives the bench: the redundant state compare in the host side's read-data load.
  A proof shows that it changes no port under the specified use (design review, R4-4).
- WAIT INRDY sees the stored-step count late, so under output back-pressure one extra step can be
  stored into a full decision ring. No decoded bit changes (design review, R3-4; closed in
  release 1.1).
- The static IR drop is measured from the block's own TopMetal1 pins. The chip's grid adds its own
  drop to it, within the 3% that the specification gives for both.
- Density was not checked: the block holds no metal fill, and fill is the chip's.
- The block was closed with the cell Liberty of the OpenROAD flow's IHP platform (revision 0.1.3).
  The kit's own revision 0.1.4 times the released layout slower: worst setup +0.045 ns at the slow
  corner and hold +0.065 ns at the fast one (`make check-views`, run 016 record). The figures given
  here at the release, +0.194 against +0.496 ns, were those of run 011's layout.
- The slow Liberty view asks for up to 39 ps more hold at `s_axis_tvalid` than the block needs,
  because the model writer's timer and the sign-off timer differ on one cell (design review,
  R4-13). It errs on the safe side.
- From a four-state start, an assertion in the output stream unit fires before the reset chain has
  filled, so the simulator runs of the bench start from zeros (design review, R4-5; closed in
  release 1.1).
- The SRAM macros are black boxes to the DRC and LVS runs (the kit's layouts), and the sign-off's
  lock check is not applicable in a clone; it passes in a checkout beside the specification's lock.
- The Liberty views hold the functional mode only; scan timing at the chip is read from the
  shift-mode SDC with the netlist and SPEF.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the CI test: sign-off of lock, design, bench, coverage and mutants; of lock, design and bench for release 1.2 (the ECOs' patched sources), and of lock for release 1.1; the reset order check; the flow through placement with its checks and the equivalence proof; the early sign-off on the placed layout |
| `make place report` | synthesis, floorplan, scan, pins, grid and placement, with the timing report and picture |
| `make finish gds views` | clock trees, routing, ECO, fill, GDS and the hand-off views |
| `make check-views` | reads each mode's hand-off constraints alone at both corners, with the kit's cell Liberty 0.1.4 and, for the figure beside it, the platform's 0.1.3, and holds the Liberty views to the block's own port timing |
| `make release-views` | copies the checked release 1.0 abstract, Liberty views and constraints into `views/release-1.0/`, which the sign-off holds to the rebuilt ones |
| `make signoff` | everything from a clean checkout to GDS, then the sign-off command, the project's own checks and the sign-off's worst paths, for release 1.0, the release 1.1 ECO and the release 1.2 timing ECO, with the ECOs' proofs, bench runs and Liberty deltas |
| `make eco` | the release 1.1 ECO: patched copy of the sources, its synthesis, the patch list, the edit of the release 1.0 database, finish and GDS, under `build/eco` |
| `make eco-views`, `make eco-checks`, `make eco-release-views` | the ECO layout's hand-off views, the project's own checks on it, and the copy of its checked views into `views/release-1.1/` |
| `make measure-kit` | the sign-off's timing group on the release 1.1 layout with the kit's cell Liberty, revision 0.1.4 |
| `make timing-eco` | the release 1.2 timing ECO on the release 1.1 database at 0.1.4, with finish and GDS, under `build/timing` |
| `make timing-views`, `make timing-checks`, `make timing-release-views` | the release 1.2 views, the project's own checks on its layout at 0.1.4, and the copy of its checked views into `views/` |
| `make timing-except`, `make timing-equivalence`, `make timing-liberty-delta` | the committed `[frozen]` list held to the stage's, the proof that the routed netlist equals the patched RTL, and the Liberty views' change from release 1.1 |
| `make measure-platform` | the sign-off's timing group on the release 1.2 layout with the platform's revision 0.1.3 |
| `make eco-equivalence` | the proof that the ECO's routed netlist equals the patched RTL |
| `make eco-liberty-delta` | the Liberty views' change from release 1.0, port by port; fails where a pin or arc came or went |
| `make eco-bench-release-1.0`, `make eco-bench-x` | the ring case on the release 1.0 RTL, which must fail, and every run of the release 1.1 bench from a four-state start |
| `make checks` | the project's own checks on the routed layout: utilisation, clock trees, `acs_loop`, pin order, scan shift, four-state reset, hand-off views and the path group report |
| `make scan-sim`, `make reset-sim` | the scan shift through every chain and the four-state reset simulation |
| `make reset-order` | the testbench's reset run with the SRAM enable order asserted inside the reset unit |
| `make proof-take-ack` | the proof that the surviving mutant changes no port under the specified use |
| `make check-floorplan` | the frozen outline, macro places and scan chains of the placed layout |
| `make report-paths` | the worst setup and hold path of every path group, in both modes at both corners, from the routed layout |
| `make signoff-paths` | the same from the sign-off run's own timing reports |
| `make route-margin`, `make sram-paths` | track use across the SRAM band's gap, mouth and hub with a map, and the SRAM paths at global route |
| `make picture`, `make picture-units` | the routed layout, and the placed cells coloured by unit |
| `python3 tests/cases/gen.py` | regenerates the model's cases; `tests/cases/gen_bench.py` those of the testbench |

`.ci/run` installs what CI needs and calls `make ci`.

The project needs the installed `signoff` command, which is the project's sign-off (only its
SIGNOFF PASS signs the design off), the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD, Yosys,
Verilator, KLayout and Python 3. The synthesis, layout, simulation and equivalence tools and the
steps they run are listed in the [tool notes](tools/README.rst).

## Documents

- [Meizhou-DSP specification](doc/spec.rst): the pipeline, control word, decoder, floorplan and
  clocking.
- [Meizhou-DSP interface specification](doc/interface.rst): ports, registers, the host and stream
  protocols, arbitration and resets.
- [Meizhou-DSP design review](doc/design_review.rst): faults found in the design and what covers them.
- [Meizhou-DSP integration notes](doc/integration.rst): what the chip needs to place, power, clock
  and time the block.
- [Runs](runs/): the table of runs and a record of each run that decided something.
- [Tools](tools/README.rst): the synthesis, layout, simulation and equivalence tools, their
  versions and the steps they run.
