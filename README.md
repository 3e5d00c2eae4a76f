# Meizhou-DSP

Meizhou-DSP is the signal processor of a LEO satellite IoT terminal chip: a flat hard macro on
IHP SG13G2 that runs the channel decoder and the fixed-point filters behind the demodulator. Two
16-bit MAC/ALU datapaths with 40-bit accumulators reconfigure into four add-compare-select
butterflies for a 64-state (K = 7, rate 1/2) Viterbi decoder around a 64-entry path-metric file in
flops. Two address units feed the X and Y memories, and a sequencer runs 64-bit horizontal control
words with nested zero-overhead loops. Soft symbols come in and decoded words go out on 32-bit
AXI4-Stream ports, and a host loads memories and programs through a register port on its own
50 MHz clock. The core runs at 135 MHz with five SRAMs and about 32,000 placed cells.

![layout](runs/layout.png)

## Targets and results

Figures from the sign-off run of run 007 on the layout built from commit ff5da36 (RTL freeze), at
the slow (1.08 V, 125 C, maximum RC) and fast (1.32 V, -40 C, minimum RC) corners with 5% OCV,
unless a row names another source.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 135 MHz (7.407 ns), setup uncertainty 0.22 ns | setup slack +0.527 ns (func, slow) | sign-off, run 007 |
| Host clock | 50 MHz (20 ns), setup uncertainty 0.6 ns | met (worst slack of all clocks +0.527 ns) | sign-off, run 007 |
| Hold, 50 ps uncertainty | met at both corners | +0.088 ns (fast), +0.319 ns (slow) | sign-off, run 007 |
| Shift mode, 25 MHz (40 ns here) | met | setup +27.1 ns, hold +0.088 ns | sign-off, run 007 |
| `acs_loop` group, one cycle | setup met at slow corner | +0.760 ns | `make check-acs-loop`, run 007 |
| Port budgets | 3.0 ns in, 3.3 ns out (streams); 10 ns (host port) | met; port registers within 0.092 ns of the mean arrival | sign-off, run 007 |
| Decoder throughput | at most 8 cycles a step (16.9 Mbit/s) | 8.000 cycles a step over 1,200 steps | bench run workload |
| Size | about 32,000 placed cells | 33,088 placed, 25,126 synthesized | sign-off, run 007 |
| Outline | about 1.25:1, long side north | core 1543.2 x 1236.06 um (1.25:1), die 1563.36 x 1258.74 um | sign-off, run 007 |
| Utilisation | 45% at the start | 45% at the floorplan, 48.6% placed and routed | `make check-utilisation` |
| Routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | as specified; 0 router and 0 DRC markers, LVS clean | sign-off, run 007 |
| Static IR drop | within 3% per rail | 0.057% (0.69 mV), fed at the TopMetal1 pins | sign-off, run 007 |
| Clock tree | no limit stated | `clk`: insertion 1.36 to 1.63 ns, skew 0.27 ns; `hclk`: 0.87 to 0.89 ns, 0.013 ns (slow) | `make check-clocks` |
| North-edge pin order | the neighbours' order | passes | `make check-pins-final` |
| Scan | full scan, eight chains | 5,954 flops in chains of 839 (six), 833 and 87 (`hclk`); shift passes on every chain | `make scan-sim` |
| Reset | no control output unknown after reset | passes from an all-unknown start | `make reset-sim` |
| Power | not limited | 14.9 mW on the workload at the typical corner | sign-off, run 007 |
| Function | bench, coverage, mutants | 12 of 12 runs; lines 99.8%, branches 99.8%; mutants 28 of 30 and 20 of 20 | sign-off, run 007 |

## Status

The design is signed off: the full sign-off run on the routed layout of the frozen RTL gives
SIGNOFF PASS (runs 007 and 008, the second from a clean checkout with `make signoff`), and the
project's own checks (utilisation, clock trees, `acs_loop`, pin order, scan shift and four-state
reset) pass. The RTL is frozen at ff5da36 (runs/rtl-freeze.rst).

Open points and weaknesses, none of which fails a check:

- Two mutants survive the bench (runs/002-bench-closure.rst): a redundant state compare in the
  host side's read-data load, and the test-mode select of the SRAM enable.
- WAIT INRDY sees the stored-step count a few words late, so under output back-pressure one extra
  step can be stored into a full decision ring. No decoded bit changes (doc/design_review.rst, R3-4).
- The static IR drop is measured from the block's own TopMetal1 pins. The chip's grid adds its own
  drop to it, within the 3% that the specification gives for both.
- Both clocks are one flat level, so flat timing across a hierarchy has nothing to add.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the CI test: sign-off of lock, design, bench and mutants; the flow through placement with its checks and the equivalence proof; the early sign-off on the placed layout |
| `make place report` | synthesis, floorplan, scan, pins, grid and placement, with the timing report and picture |
| `make finish gds views` | clock trees, routing, ECO, fill, GDS and the hand-off views |
| `make check-views` | reads each mode's hand-off constraints alone at both corners, and holds the Liberty views to the block's own port timing |
| `make release-views` | copies the checked abstract, Liberty views and constraints into `views/`, which the sign-off holds to the rebuilt ones |
| `make signoff` | everything from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `make scan-sim`, `make reset-sim` | the scan shift through every chain and the four-state reset simulation |
| `make report-paths` | the worst setup and hold path of every path group, in both modes at both corners, from the routed layout |
| `python3 tests/cases/gen.py` | regenerates the model's cases; `tests/cases/gen_bench.py` those of the testbench |

`.ci/run` installs what CI needs and calls `make ci`.

The project needs the installed `signoff` command, which is the project's sign-off (only its
SIGNOFF PASS signs the design off), the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD, Yosys,
Verilator, KLayout and Python 3. The synthesis, layout, simulation and equivalence tools and the
steps they run are listed in [tools/README.rst](tools/README.rst).

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the pipeline, control word, decoder,
  floorplan and clocking.
- [doc/interface.rst](doc/interface.rst): ports, registers, the host and stream protocols,
  arbitration and resets.
- [doc/design_review.rst](doc/design_review.rst): faults found in the design and what covers them.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [runs/](runs/): the table of runs and a record of each run that decided something.
