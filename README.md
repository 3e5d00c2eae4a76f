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

The picture shows the placed cells of release 3.0 coloured by unit, the 46 spare cell groups in
black and the five SRAMs labelled (`make picture-units`, run 028). Every functional pin is on the
north edge and the SRAM band lies along the south edge.

## Release 3.0

Release 3.0 is a new base layout that recovers power and area at the same clock, outline and pins,
with release 2.1's OVERRUN status bit now in `rtl/`, `model/`, `tb/` and `tests/`. A cause table of
release 2.1 (run 027) set the fixes: designed reset, scan enable and tie distributions in place of
repair trees, setup repair aimed at the sign-off's own reading, synthesis at high effort, stage
gates that close when the sequencer stops, spare flops behind a closed spare clock gate, and scan
chains kept to one clock gate's flops. Figures are from the sign-off of run 028 at the slow
(1.08 V, 125 C, maximum RC), typical and fast (1.32 V, -40 C, minimum RC) corners with 5% OCV,
unless a row names another source. The sign-off ends SIGNOFF OPEN: every check passes but the
cell area goal, and of the own checks the skew and the buffer count fail. The three stand in
`signoff/pending`, so release 3.0 is not signed off against its own area, skew and buffer goals. Run 029 repeated it from a clean clone with `make signoff` (same
layout, final.def ad22dc9d), and releases 1.0 to 2.1 were rebuilt and signed off again from their
release commits with their hashes and views held (`make signoff-releases`).

| Target | Specification or goal | Release 3.0 (run 028) | Release 2.1 (run 025) | Source |
|---|---|---|---|---|
| Core clock | 135 MHz (7.407 ns), setup uncertainty 0.22 ns | +0.271 ns (func, slow) | +0.361 ns | sign-off |
| Release setup goal | at least +0.200 ns at sign-off, +0.100 ns with the hand-off views | +0.271 ns; views +0.271 ns | +0.361 ns | sign-off goals, `make check-views` |
| Hold, 50 ps uncertainty | met at every corner | +0.094 ns (fast) | +0.054 ns | sign-off |
| `acs_loop` group, one cycle | setup met at the slow corner, own group | +0.505 ns | +0.520 ns | `make check-acs-loop` |
| Power | at most 15.70 mW on the workload | 14.489 mW, met | 16.555 mW | sign-off goals |
| Cell area | at most 632,500 um2 | 645,505 um2, **not met** | 658,856 um2 | sign-off goals, `signoff/pending` |
| Buffers and inverters | at most 6,697 outside the clock tree and spares | 7,237, **not met** | 8,929 | `make buffer-causes`, `signoff/pending` |
| Clock tree | `clk` skew at most 0.27 ns (slow) | 0.316 ns, **not met** | 0.300 ns | `make check-clocks`, `signoff/pending` |
| Size | about 32,000 placed cells | 31,856 functional and 966 spare cells | 33,707 and 882 | `make check-utilisation` |
| Spare cells | 1 to 3% of the placed cells, within 250 um of all logic | 2.9% in 46 groups, 241 um | 2.6%, 242 um | `make check-spares` |
| Utilisation | reported | 49.1%, 48.4% without spares | 49.8%, 49.1% | `make check-utilisation` |
| Outline | die at most 1,968,000 um2, aspect 1.2 to 1.3 | 1563.36 x 1258.74 um (1.242), as release 1.0 | the same | sign-off `frozen` |
| Routing, DRC, LVS | signals Metal1 to Metal5 | 0 router and 0 DRC markers, LVS clean | the same | sign-off |
| Scan and reset | full scan; no control output unknown after reset | eight chains, 5,958 flops with OVERRUN; known after reset | OVERRUN outside the chains | `make scan-sim`, `make reset-sim` |
| Function | bench, coverage, mutants, equivalence | 12 of 12 runs, also from a four-state start; routed netlist proved equal to `rtl/`; OVERRUN rules proved on `vit_tbu` | 12 of 12 | sign-off, `make bench-x`, `make routed-equivalence`, `make proof-overrun` |

The sign-off's worst path of every group, both modes and all corners, is in
`runs/028-worst-paths.txt`, beside release 2.1's in `runs/025-worst-paths.txt`.

## Open

- Cell area, `clk` skew and the buffer count missed their release goals after three attempts each
  (run 028 record, `signoff/pending`). Setup at +0.27 ns leaves no slack to size down, and the
  loop buffer's gated branches set the skew once routed.
- One mutant survives the bench; a proof shows it changes no port under the specified use (R4-4).
  The stage gates' enables add mutants that no test can see (R9-8).
- The ring holds at most 192 steps only for a program that waits INRDY at least once in every
  8 words (R5-2, R5-4); a store beyond that sets OVERRUN, but the store is still made (R8-4).
- The IR drop is measured from the block's own pins, density is the chip's, the SRAMs are black
  boxes to DRC and LVS, the Liberty views hold the functional mode only, and the slow view asks
  for more hold at `s_axis_tvalid` than the block needs (R4-13).

## Commands

| Command | What it does |
|---|---|
| `make ci` | the CI test: sign-off of lock, design, bench, coverage and mutants on the sources; the reset order; the flow through placement with its checks and the equivalence proof; the early sign-off on the placed layout |
| `make signoff` | the current release from a clean checkout to GDS and views, the release 1.0 layout as its `frozen` start, its sign-off and its own checks (spare cells, scan shift, four-state reset, clocks, `acs_loop`, pin order, views, abstract and Liberty against release 2.1's, the routed netlist's equivalence, the bench from a four-state start) |
| `make signoff-releases` | releases 1.0 to 1.2 rebuilt and signed off from their release commit d6e0b41, and releases 2.0 and 2.1 from b5c0d82, each with that commit's own `make signoff`, their final.def hashes (19a7aee3, f3af3200, 6bad584d, b466db60, 0008efe8) and views held |
| `make place report`, `make finish gds views` | the flow through placement with its report, then tree, routing, fill, GDS and views |
| `make checks` | utilisation, clock trees, `acs_loop`, pin order, spare cells and their fault copies, scan shift, four-state reset, hand-off views and the path group report |
| `make release-views` | copies the checked abstract, Liberty views and constraints into `views/` |
| `make spare-table` | the spare groups' table of the integration notes, from the layout stage's plan |
| `make buffer-causes`, `make buffer-causes-fault` | the cause table of the signed-off layout (buffers and inverters by the net they serve, power by group), and its failure on a broken netlist |
| `make proof-overrun` | the OVERRUN rules proved on the traceback unit, and the proof failing on a copy with set and clear swapped |
| `make proof-take-ack`, `make route-margin`, `make sram-paths` | the surviving mutant's proof, and the SRAM band's track use and SRAM paths at global route |

`make signoff` leaves out `make proof-take-ack`, `make route-margin`, `make sram-paths` and the
earlier releases. It includes the cause table (`make buffer-causes`) and the OVERRUN proof (`make
proof-overrun`). `.ci/run` installs what CI needs and calls `make ci`.

The project needs the installed `signoff` command, which is the project's sign-off (only its
SIGNOFF PASS signs the design off), the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD, Yosys,
Verilator, KLayout, git and Python 3. The synthesis, layout, simulation and equivalence tools and
the steps they run are in the [tool notes](tools/README.rst).

## Documents

- [Meizhou-DSP specification](doc/spec.rst): pipeline, control word, decoder, floorplan with the
  spare cells, and clocking with the clock tree's targets.
- [Meizhou-DSP interface specification](doc/interface.rst): ports, registers, protocols and resets.
- [Meizhou-DSP integration notes](doc/integration.rst): views, timing, spare cells, pins, power,
  clocks and test, for the chip.
- [Meizhou-DSP release notes](doc/release_notes.rst): each release with its commit, runs and what
  stayed open.
- [Meizhou-DSP design review](doc/design_review.rst): faults found and what covers them.
- [Runs](runs/): the table of runs and a record of each run that decided something.
