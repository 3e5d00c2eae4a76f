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

@RESULTS@

## Status

@STATUS@

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the CI test: sign-off of lock, design, bench and mutants; the flow through placement with its checks and the equivalence proof; the early sign-off on the placed layout |
| `make place report` | synthesis, floorplan, scan, pins, grid and placement, with the timing report and picture |
| `make finish gds views` | clock trees, routing, ECO, fill, GDS and the hand-off views |
| `make signoff` | everything from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `make scan-sim`, `make reset-sim` | the scan shift through every chain and the four-state reset simulation |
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
