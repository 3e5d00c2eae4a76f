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

The picture shows the placed cells of release 2.1 coloured by unit, the 42 spare cell groups in
black, the two groups whose spares the release 2.1 ECO used ringed in red, and the five SRAMs
labelled (`make picture-units`, run 025). Every functional pin is on the north edge and the SRAM
band lies along the south edge.

## Release 2.1

Release 2.1 adds the decision ring's OVERRUN status bit, STATUS bit 4 (interface specification, Ring
overrun), as a metal-only ECO on the routed release 2.0 database: 12 placed spare cells
reconnected, 31 nets routed again on Metal2 and Metal3, no cell added, removed, resized or moved,
and every layer from Via4 up unchanged. Since then `rtl/`, `model/`, `tb/` and `tests/` hold the
change, and release 3.0, a new base layout, is under way; releases 2.0 and 2.1 are rebuilt from
their release commit by `make signoff-releases`. Release
2.0 is a base layout closed with the kit's own cell Liberty (revision 0.1.4), with spare cells; its
figures stand in the release notes. Figures below are from the sign-off of run 025 at the slow
(1.08 V, 125 C, maximum RC), typical and fast (1.32 V, -40 C, minimum RC) corners with 5% OCV,
unless a row names another source. Run 026 repeated them from a clean clone with `make signoff`
(SIGNOFF PASS for releases 2.0 and 2.1, 32 checks each, every own check passing), and `make
signoff-releases` signed off releases 1.0 to 1.2 again. Release 2.1 is commit b5c0d82.

| Target | Specification or goal | Release 2.1 (run 025) | Release 2.0 (run 023) | Source |
|---|---|---|---|---|
| Core clock | 135 MHz (7.407 ns), setup uncertainty 0.22 ns | +0.361 ns (func, slow) | +0.361 ns | sign-off |
| Release setup goal | at least +0.200 ns at sign-off, +0.100 ns with the hand-off views | +0.361 ns; views +0.361 ns | +0.361 ns; +0.361 ns | sign-off goals, `make check-views` |
| Hold, 50 ps uncertainty | met at every corner | +0.054 ns (fast) | +0.054 ns | sign-off |
| `acs_loop` group, one cycle | setup met at the slow corner, own group | +0.520 ns | +0.520 ns | `make check-acs-loop` |
| Metal-only ECO | no cell added, removed, resized or moved; at most 31 nets rerouted; Via4 and above held | 0, 0, 0, 0; 31 nets; Via4 to TopMetal2 unchanged | | sign-off `frozen` and goals, run 025 |
| Decision ring | a store over an unreleased step is reported | OVERRUN set at 193 steps, cleared by the next start; 0 at the 192-step peak | not reported | bench run `metric_bound +ring_overrun`, run 025 |
| Size | about 32,000 placed cells | 33,707 functional and 882 spare cells, 12 of them used | the same, none used | `make check-spares`, `make check-utilisation` |
| Spare cells | 1 to 3% of the placed cells, within reach of all logic | 618 unused in 42 groups; every cell within 242 um of a group | 630 | `make check-spares` |
| Outline | die at most 1,968,000 um2, aspect 1.2 to 1.3 | 1563.36 x 1258.74 um (1.242), as release 2.0 | the same | sign-off `frozen` |
| Routing, DRC, LVS | signals Metal1 to Metal5 | 0 router and 0 DRC markers, LVS clean | the same | sign-off |
| Clock tree | skew at most 0.30 ns (slow) | 0.300 ns slow, 0.118 ns fast; tree unchanged | the same | `make check-clocks`, sign-off `frozen` |
| Scan and reset | full scan; no control output unknown after reset | eight chains as release 2.0, the OVERRUN flop outside them; STATUS known after reset | eight chains | `make scan-sim`, `make reset-sim` on the routed netlist |
| Function | bench, coverage, mutants, equivalence | 12 of 12 runs, also from a four-state start; routed netlist proved equal to the patched RTL and seen to differ from the release 2.0 RTL at `host_rdata[4]` | 12 of 12; proved equal | sign-off, run 025 |

The sign-off's worst path of every group, both modes and all corners, is in
`runs/025-worst-paths.txt`, beside release 2.0's in `runs/023-worst-paths.txt`.

## Open

- The `clk` skew at the slow corner is 0.300 ns, on its target. The select registers, clocked early
  on purpose, are the earliest and the SRAM wrappers' hold registers the latest (R7-3).
- The functional cell count is 33,707, about 5% over the plan's 32,000, with the kit's slower
  Liberty (R7-5).
- One mutant survives the bench; a proof shows it changes no port under the specified use (R4-4).
- The ring holds at most 192 steps only for a program that waits INRDY at least once in every
  8 words (R5-2, R5-4); from release 2.1 a store beyond that sets OVERRUN, but the store is still
  made. The 8-bit count and the cases that the bench does not reach are in R8-4 and R8-5.
- The release 2.1 ECO changed Via3 and Metal4 by removing the old wiring of four rerouted nets,
  though no new route uses them (R8-7). The OVERRUN flop is outside the scan chains (R8-6).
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
| `make proof-take-ack`, `make route-margin`, `make sram-paths` | the surviving mutant's proof, and the SRAM band's track use and SRAM paths at global route |

`make signoff` leaves out `make proof-take-ack`, `make route-margin`, `make sram-paths` and the
earlier releases. `.ci/run` installs what CI needs and calls `make ci`.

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
