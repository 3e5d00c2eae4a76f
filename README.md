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
(`make picture-units`; 44% of the cells carry their unit's name, and the others are given to the
unit that their nets reach, so unit edges are approximate); the right one the routed layout (`make picture`). Both are of the layout of
run 013, built from commit 06bd8b6. The path-metric file and the butterflies fill the north-west and
north centre, the sequencer the west, the address units the centre, the datapaths the east, and the
SRAM band the south, with every functional pin on the north edge.

## Targets and results

Figures from the sign-off of run 013 on the layout built from commit 06bd8b6, at the slow (1.08 V,
125 C, maximum RC), typical and fast (1.32 V, -40 C, minimum RC) corners with 5% OCV, unless a row
names another source. Run 014 repeats that sign-off from a clean clone with `make signoff`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 135 MHz (7.407 ns), setup uncertainty 0.22 ns | setup slack +0.449 ns (func, slow) | sign-off, run 013 |
| Host clock | 50 MHz (20 ns), setup uncertainty 0.6 ns | setup slack +7.476 ns (func, slow) | sign-off, run 013 |
| Hold, 50 ps uncertainty | met at every corner | +0.081 ns (fast), +0.162 ns (typical), +0.300 ns (slow) | sign-off, run 013 |
| Shift mode, 25 MHz (40 ns here) | met | setup +26.53 ns, hold +0.081 ns | sign-off, run 013 |
| `acs_loop` group, one cycle | setup met at slow corner | +0.739 ns (sign-off), +0.640 ns (flow extraction) | sign-off and `make check-acs-loop`, run 013 |
| Port budgets | 3.0 ns in, 3.3 ns out (streams); 10 ns (host port) | met; port registers within 0.078 ns of the mean arrival | sign-off, run 013 |
| Decoder throughput | at most 8 cycles a step (16.9 Mbit/s) | 8.000 cycles a step | bench run workload, run 013 |
| Size | about 32,000 placed cells | 32,915 placed, 25,041 synthesized | sign-off, run 013 |
| Outline | die at most 1,968,000 um2, aspect 1.2 to 1.3, long side north | die 1563.36 x 1258.74 um (1,967,864 um2, 1.242), core 1543.20 x 1236.06 um | sign-off goals, run 013 |
| Utilisation | 45% at the start | 44.9% at the floorplan, 48.7% placed and routed | `make check-utilisation`, runs 012 and 013 |
| Routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | as specified; 0 router and 0 DRC markers, LVS clean | sign-off, run 013 |
| Routing margin in the SRAM band | (closure finding) | no overflow before annealing; mouth 226 of 380 tracks, X gap 71 of 166 | `make route-margin`, run 012 |
| Static IR drop | within 3% per rail | 0.044% (0.53 mV), fed at the TopMetal1 pins | sign-off, run 013 |
| Clock tree | no limit stated | `clk`: insertion 1.457 to 1.653 ns, skew 0.196 ns; `hclk`: 0.985 to 0.993 ns, 0.008 ns (slow) | `make check-clocks`, run 013 |
| North-edge pin order | the neighbours' order | passes | `make check-pins-final`, run 013 |
| Scan | full scan, eight chains | 5,957 flops in chains of 839 (six), 836 and 87 (`hclk`); shift passes on every chain | `make scan-sim`, run 013 |
| Reset | no control output unknown after reset | passes from an all-unknown start | `make reset-sim`, run 013 |
| Power | not limited | 15.2 mW on the workload at the typical corner | sign-off, run 013 |
| Function | bench, coverage, mutants | 12 of 12 runs; lines and branches 100%; mutants 29 of 30 and 20 of 20 | sign-off, run 013 |
| Hand-off views | LEF, Liberty at two corners, SDC per mode | constraints read alone; Liberty within 2% or 10 ps but one explained port | `make check-views`, run 013 |

The worst path of every path group, both modes and all corners, is kept with the run 013 record.
The worst setup path runs inside the path-metric file, from a read-select register to a stored
metric, 48 cells deep; its slack is set by logic depth and by the 5% derate on the clock tree at
both ends.

## Release 1.0

Release 1.0 is commit 8e71154. Its sign-off is run 014: `make signoff` on a fresh clone of that
commit gave SIGNOFF PASS (30 checks passed; lock, frozen, levels and faults not applicable), and
every own check passed (utilisation, clock trees, `acs_loop`, pin order, scan shift through all eight
chains, four-state reset, hand-off views, path groups). Run 015, the sign-off with the release bars
(`signoff run signoff/meizhou_dsp.toml --release`) on the same build, passed with nothing open. The
layout and every figure equal those of run 013 above. Commits after the release change only the
records and documents, and add a make target for the surviving mutant's proof. The RTL is frozen at ff5da36, with one change after the freeze, the bound on
register accesses (RTL freeze record).

The views for the chip are the committed `views/` (abstract, Liberty at the slow and fast corners,
one SDC per mode) and, built by `make views`, the GDS, the routed netlist and the SPEF at both
corners; the integration notes give what the chip needs beside them.

What stays open or unchecked in release 1.0, none of which fails a check:

- One mutant survives the bench: the redundant state compare in the host side's read-data load.
  A proof shows that it changes no port under the specified use (design review, R4-4).
- WAIT INRDY sees the stored-step count a few words late, so under output back-pressure one extra
  step can be stored into a full decision ring. No decoded bit changes (design review, R3-4).
- The static IR drop is measured from the block's own TopMetal1 pins. The chip's grid adds its own
  drop to it, within the 3% that the specification gives for both.
- Density was not checked: the block holds no metal fill, and fill is the chip's.
- The block was closed with the cell Liberty of the OpenROAD flow's IHP platform (revision 0.1.3).
  The kit's own revision 0.1.4 times it slower (worst setup +0.194 against +0.496 ns in run 011);
  the chip should time with the same revision.
- The slow Liberty view asks for up to 39 ps more hold at `s_axis_tvalid` than the block needs,
  because the model writer's timer and the sign-off timer differ on one cell (design review,
  R4-13). It errs on the safe side.
- From a four-state start, an assertion in the output stream unit fires before the reset chain has
  filled, so the simulator runs of the bench start from zeros (design review, R4-5).
- The SRAM macros are black boxes to the DRC and LVS runs (the kit's layouts), and the sign-off's
  lock check is not applicable in a clone; it passes in a checkout beside the specification's lock.
- The Liberty views hold the functional mode only; scan timing at the chip is read from the
  shift-mode SDC with the netlist and SPEF.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the CI test: sign-off of lock, design, bench, coverage and mutants; the reset order check; the flow through placement with its checks and the equivalence proof; the early sign-off on the placed layout |
| `make place report` | synthesis, floorplan, scan, pins, grid and placement, with the timing report and picture |
| `make finish gds views` | clock trees, routing, ECO, fill, GDS and the hand-off views |
| `make check-views` | reads each mode's hand-off constraints alone at both corners, and holds the Liberty views to the block's own port timing |
| `make release-views` | copies the checked abstract, Liberty views and constraints into `views/`, which the sign-off holds to the rebuilt ones |
| `make signoff` | everything from a clean checkout to GDS, then the sign-off command, the project's own checks and the sign-off's worst paths |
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
