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
and the others are given to the unit that their nets reach, so unit edges are approximate), and the
right one the routed layout (`make eco`, which draws it). Both are of the release 1.1 layout of run
016, which differs from release 1.0's by three gates. The path-metric file and the butterflies fill
the north-west and north centre, the sequencer the west, the address units the centre, the
datapaths the east, and the SRAM band the south, with every functional pin on the north edge.

## Targets and results

Figures of release 1.1, from the sign-off of run 016 on the ECO layout
(`signoff/meizhou_dsp_ring.toml`, built from commit ce3ef2a), at the slow (1.08 V, 125 C, maximum
RC), typical and fast (1.32 V, -40 C, minimum RC) corners with 5% OCV, unless a row names another
source. Run 017 repeats both sign-offs, release 1.0's and the ECO's, from a clean clone with `make
signoff`. Release 1.0 (runs 013 and 014) gave the same figures except where a row gives both.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 135 MHz (7.407 ns), setup uncertainty 0.22 ns | setup slack +0.449 ns (func, slow) | sign-off, run 016 |
| Host clock | 50 MHz (20 ns), setup uncertainty 0.6 ns | setup slack +7.476 ns (func, slow) | sign-off, run 016 (`make signoff-paths`) |
| Hold, 50 ps uncertainty | met at every corner | +0.081 ns (fast), +0.162 ns (typical), +0.300 ns (slow) | sign-off, run 016 |
| Shift mode, 25 MHz (40 ns here) | met | setup +26.53 ns, hold +0.081 ns | sign-off, run 016 |
| `acs_loop` group, one cycle | setup met at slow corner | +0.739 ns (sign-off), +0.640 ns (flow extraction) | sign-off and `make eco-checks`, run 016 |
| Port budgets | 3.0 ns in, 3.3 ns out (streams); 10 ns (host port) | met; port registers within 0.078 ns of the mean arrival | sign-off, run 016 |
| Decoder throughput | at most 8 cycles a step (16.9 Mbit/s) | 8.000 cycles a step | bench run workload, run 016 |
| Decision ring (release 1.1) | no step stored over an unreleased one | peak occupancy 192 of 192 (release 1.0: 193) | bench run metric_bound, runs 016 and 017 |
| ECO size (release 1.1) | the cells that the change needs | 3 cells added, 1 removed, none moved or resized, 16 nets rerouted | sign-off `frozen`, run 016 |
| Size | about 32,000 placed cells | 32,917 placed (release 1.0: 32,915), 25,025 synthesized from the patched RTL | sign-off, run 016 |
| Outline | die at most 1,968,000 um2, aspect 1.2 to 1.3, long side north | die 1563.36 x 1258.74 um (1,967,864 um2, 1.242), core 1543.20 x 1236.06 um | sign-off goals, run 016 |
| Utilisation | 45% at the start | 44.9% at the floorplan (run 012), 48.7% placed and routed (run 016) | `make check-utilisation` |
| Routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | as specified; 0 router and 0 DRC markers, LVS clean | sign-off, run 016 |
| Routing margin in the SRAM band | (closure finding) | no overflow before annealing; mouth 226 of 380 tracks, X gap 71 of 166 | `make route-margin`, run 012 |
| Static IR drop | within 3% per rail | 0.044% (0.53 mV), fed at the TopMetal1 pins | sign-off, run 016 |
| Clock tree | no limit stated | `clk`: insertion 1.457 to 1.653 ns, skew 0.196 ns; `hclk`: 0.985 to 0.993 ns, 0.008 ns (slow) | `make eco-checks`, run 016 |
| North-edge pin order | the neighbours' order | passes | `make eco-checks`, run 016 |
| Scan | full scan, eight chains | 5,957 flops in chains of 839 (six), 836 and 87 (`hclk`); shift passes on every chain | `make eco-checks`, run 016 |
| Reset | no control output unknown after reset | passes from an all-unknown start | `make eco-checks`, run 016 |
| Power | not limited | 15.2 mW on the workload at the typical corner | sign-off, run 016 |
| Function | bench, coverage, mutants | 12 of 12 runs, also from a four-state start; lines and branches 100%; mutants 29 of 30 and 20 of 20 | sign-off and `make eco-bench-x`, run 016 |
| Hand-off views | LEF, Liberty at two corners, SDC per mode | constraints read alone; Liberty within 2% or 10 ps but one explained port; 3.7 ps at most from release 1.0's | `make eco-checks`, `make eco-liberty-delta`, run 016 |

The worst path of every path group, both modes and all corners, is kept with the run 013 record,
and the ECO did not change it.
The worst setup path runs inside the path-metric file, from a read-select register to a stored
metric, 48 cells deep; its slack is set by logic depth and by the 5% derate on the clock tree at
both ends.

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

The views for the chip are the committed `views/` (abstract, Liberty at the slow and fast corners,
one SDC per mode) and, built by `make eco-views` under `build/eco/views`, the GDS, the routed netlist
and the SPEF at both corners. Nothing changed at the pins: the abstract is the same file, and no
Liberty figure moved by more than 3.7 ps (integration notes, Release 1.1). Release 1.0's views stay
in `views/release-1.0/`.

What stays open or unchecked in release 1.1, none of which fails a check:

- One mutant survives the bench: the redundant state compare in the host side's read-data load.
  A proof shows that it changes no port under the specified use (design review, R4-4).
- The ring holds at most 192 steps only for a program that waits INRDY at least once in every 8
  words (R5-2). The bench reads the occupancy through the register port, exactly only where the
  decoder stops, and an assertion in the RTL checks every store (R5-4).
- The block was closed with the cell Liberty of the OpenROAD flow's IHP platform (revision 0.1.3),
  and the kit's own revision 0.1.4 is slower. With it, `make check-views` (each mode's constraints,
  the kit's 0.1.4 libraries and the flow's SPEF) gives a worst setup slack of +0.045 ns at the slow
  corner and a hold slack of +0.065 ns at the fast one, on the layouts of both releases (run 016
  record). A chip that times the block with revision 0.1.4 has about 45 ps of setup margin at the
  slow corner, against 449 ps with revision 0.1.3. The chip should time with the same revision as
  the block.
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
| `make ci` | the CI test: sign-off of lock, design, bench, coverage and mutants, and of lock, design and bench for the ECO's patched sources; the reset order check; the flow through placement with its checks and the equivalence proof; the early sign-off on the placed layout |
| `make place report` | synthesis, floorplan, scan, pins, grid and placement, with the timing report and picture |
| `make finish gds views` | clock trees, routing, ECO, fill, GDS and the hand-off views |
| `make check-views` | reads each mode's hand-off constraints alone at both corners, and holds the Liberty views to the block's own port timing |
| `make release-views` | copies the checked release 1.0 abstract, Liberty views and constraints into `views/release-1.0/`, which the sign-off holds to the rebuilt ones |
| `make signoff` | everything from a clean checkout to GDS, then the sign-off command, the project's own checks and the sign-off's worst paths, for release 1.0 and then for the release 1.1 ECO |
| `make eco` | the release 1.1 ECO: patched copy of the sources, its synthesis, the patch list, the edit of the release 1.0 database, finish and GDS, under `build/eco` |
| `make eco-views`, `make eco-checks`, `make eco-release-views` | the ECO layout's hand-off views, the project's own checks on it, and the copy of its checked views into `views/` |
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
