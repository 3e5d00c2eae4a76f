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

The picture shows the placed cells of release 2.0 coloured by unit, the 42 spare cell groups in
black and the five SRAMs labelled (`make picture-units`, run 023). Every functional pin is on the
north edge and the SRAM band lies along the south edge.

## Release 2.0

Release 2.0 is a new base layout of the release 1.1 RTL, closed from synthesis on with the kit's own
cell Liberty, revision 0.1.4, at every stage, in the same slot of the chip as releases 1.0 to 1.2:
ports, pins, pin order, outline and power pins are theirs (sign-off `frozen`). It carries spare
cells for metal-only fixes, its clock tree hangs the path-metric file's select registers a level
higher (design review, R6-3), and its hand-off SPEF now comes from the same extractor as the
sign-off's (R6-2). Figures are from the sign-off of run 023 at the slow (1.08 V, 125 C, maximum RC),
typical and fast (1.32 V, -40 C, minimum RC) corners with 5% OCV, unless a row names another
source. Run 024 repeated them from a clean clone with `make signoff` (SIGNOFF PASS, 32 checks, every
own check passing), and `make signoff-releases` signed off releases 1.0 to 1.2 again with their
layouts unchanged. Release 2.0 is commit 2e31ce4; later commits change only documents and records.
The release history is in the release notes.

| Target | Specification or goal | Measured | Source |
|---|---|---|---|
| Core clock | 135 MHz (7.407 ns), setup uncertainty 0.22 ns | setup slack +0.361 ns (func, slow) | sign-off, run 023 |
| Release setup goal | at least +0.200 ns at sign-off, +0.100 ns with the hand-off views | +0.361 ns; hand-off views +0.361 ns | sign-off goals, `make check-views`, run 023 |
| Host clock | 50 MHz (20 ns), setup uncertainty 0.6 ns | setup slack +7.24 ns (func, slow) | sign-off, run 023 |
| Hold, 50 ps uncertainty | met at every corner | +0.054 ns (fast), +0.129 ns (typical), +0.237 ns (slow) | sign-off, run 023 |
| Shift mode, 25 MHz (40 ns here) | met | setup +26.88 ns, hold +0.054 ns | sign-off, run 023 |
| `acs_loop` group, one cycle | setup met at the slow corner, own group | +0.520 ns | sign-off paths and `make check-acs-loop`, run 023 |
| Port budgets | 3.0 ns in, 3.3 ns out (streams); 10 ns (host port) | met; port registers within 0.117 ns of their mean arrival | sign-off, run 023 |
| Decoder throughput | at most 8 cycles a step (16.9 Mbit/s) | 8.000 cycles a step | bench run workload, run 023 |
| Decision ring | no step stored over an unreleased one | peak occupancy 192 of 192 | bench run metric_bound, run 023 |
| Size | about 32,000 placed cells | 33,707 functional cells placed and 882 spare cells (34,589 in all); 25,345 synthesized | sign-off and `make check-utilisation`, run 023 |
| Spare cells | 1 to 3% of the placed cells, within reach of all logic | 42 groups: 630 spare gates (1.9%) and 252 tie cells; every cell within 242 um of a group (bound 250 um) | `make check-spares`, run 023 |
| Outline | die at most 1,968,000 um2, aspect 1.2 to 1.3 | die 1563.36 x 1258.74 um (1,967,864 um2, 1.242), as releases 1.0 to 1.2 | sign-off goals and `frozen`, run 023 |
| Utilisation | 45% at the floorplan | 49.8% placed and routed, 49.1% without the spares | `make check-utilisation`, run 023 |
| Routing | signals Metal1 to Metal5, TopMetal2 free | 0 router and 0 DRC markers, LVS clean | sign-off, run 023 |
| Static IR drop | within 3% per rail | 0.062% (0.75 mV), fed at the TopMetal1 pins | sign-off, run 023 |
| Clock tree | insertion at most a quarter period, skew at most 0.30 ns (slow) | `clk` 1.437 to 1.737 ns, skew 0.300 ns slow, 0.118 ns fast; `hclk` skew 0.041 ns | `make check-clocks`, run 023 |
| Scan and reset | full scan; no control output unknown after reset | 5,957 flops in eight chains, shift passes on each; reset passes from an all-unknown start | `make scan-sim`, `make reset-sim`, run 023 |
| Power | not limited | 16.6 mW on the workload (typical), 5.1 mW of it the clock network | sign-off, run 023 |
| Function | bench, coverage, mutants, equivalence | 12 of 12 runs, also from a four-state start; lines and branches 100%; mutants 29 of 30 and 20 of 20; routed netlist proved equal to the RTL | sign-off, `make bench-x`, `make routed-equivalence`, run 023 |

The sign-off's worst path of every group, both modes and all corners, is in
`runs/023-worst-paths.txt`. Against release 1.2 at the same revision the worst setup slack rose from
+0.245 to +0.361 ns, hold at the fast corner fell from +0.062 to +0.054 ns, and power rose from 15.5
to 16.6 mW (run 023 record).

## Open

- The `clk` skew at the slow corner is 0.300 ns, on its target. The select registers, clocked early
  on purpose, are the earliest and the SRAM wrappers' hold registers the latest (R7-3).
- The functional cell count is 33,707, about 5% over the plan's 32,000, with the kit's slower
  Liberty (R7-5).
- One mutant survives the bench; a proof shows it changes no port under the specified use (R4-4).
- The ring holds at most 192 steps only for a program that waits INRDY at least once in every
  8 words (R5-2, R5-4).
- The IR drop is measured from the block's own pins, density is the chip's, the SRAMs are black
  boxes to DRC and LVS, the Liberty views hold the functional mode only, and the slow view asks
  for more hold at `s_axis_tvalid` than the block needs (R4-13).

## Commands

| Command | What it does |
|---|---|
| `make ci` | the CI test: sign-off of lock, design, bench, coverage and mutants; the reset order; the flow through placement with its checks and the equivalence proof; the early sign-off on the placed layout |
| `make signoff` | release 2.0 from a clean checkout to GDS and views, the release 1.0 layout as the `frozen` start, the sign-off, the project's own checks with the spare check and its fault copies, the four-state bench, the reset order, the routed netlist's equivalence, and the abstract and Liberty against release 1.2's |
| `make signoff-releases` | releases 1.0, 1.1 and 1.2 rebuilt and signed off from their release commit d6e0b41 with that commit's own `make signoff`, their final.def hashes (19a7aee3, f3af3200, 6bad584d) and views held |
| `make place report`, `make finish gds views` | the flow through placement with its report, then tree, routing, fill, GDS and views |
| `make checks` | utilisation, clock trees, `acs_loop`, pin order, spare cells and their fault copies, scan shift, four-state reset, hand-off views and the path group report |
| `make release-views` | copies the checked abstract, Liberty views and constraints into `views/` |
| `make spare-table` | the spare groups' table of the integration notes, from the layout stage's plan |
| `make proof-take-ack`, `make route-margin`, `make sram-paths` | the surviving mutant's proof, and the SRAM band's track use and SRAM paths at global route |

`make signoff` leaves out `make proof-take-ack`, `make route-margin`, `make sram-paths` and the
earlier releases; `make signoff-releases` leaves out release 2.0. `.ci/run` installs what CI needs
and calls `make ci`.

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
