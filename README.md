# Meizhou-DSP

Meizhou-DSP is the signal processor of a LEO satellite IoT terminal chip: a flat hard macro on
IHP SG13G2 that runs the channel decoder and the fixed-point filters behind the demodulator. Two
16-bit MAC/ALU datapaths with 40-bit accumulators reconfigure into four add-compare-select
butterflies for a 64-state (K = 7, rate 1/2) Viterbi decoder around a 64-entry path-metric file in
flops. Two address units feed the X and Y memories, and a sequencer runs 64-bit horizontal control
words with nested zero-overhead loops. Soft symbols come in and decoded words go out on 32-bit
AXI4-Stream ports, and a host loads memories and programs through a register port on its own
50 MHz clock. The block comes as two products with the same function, ports and north pins, each
with five SRAMs and about 32,000 placed cells: release 5.0 runs the core at 135 MHz on a shorter
outline, and release 4.0 is the 150 MHz grade on the full outline.

![layout](runs/layout.png)

The picture shows the placed cells of release 5.0 coloured by unit, the spare cell groups in black
and the five SRAMs labelled (`make picture-units`, run 036). Every functional pin is on the north
edge and the SRAM band lies along the south edge.

## Releases

| Release | Product | Commit | Sign-off |
|---|---|---|---|
| 5.0 | 135 MHz, 1563.36 x 948.78 um | this tree (`signoff/meizhou_dsp_compact.toml`) | SIGNOFF PASS (runs 036, 037); every own check passes |
| 4.0 | 150 MHz, 1563.36 x 1258.74 um | c7b3e41 (`signoff/meizhou_dsp_150.toml`) | SIGNOFF PASS (runs 032, 033); four own targets pending |
| 3.0 | 135 MHz, full outline | 8e6b349 | SIGNOFF OPEN, cell area pending (runs 028, 029) |
| 2.0, 2.1 | 135 MHz, full outline | b5c0d82 | SIGNOFF PASS |
| 1.0 to 1.2 | 135 MHz, full outline | d6e0b41 | SIGNOFF PASS |

`make signoff` builds release 5.0 from a clean checkout and signs it off. `make signoff-releases`
rebuilds releases 1.0 to 4.0 from their commits and signs each off again with its hashes and views
held; release 4.0 keeps its final.def 89503301 and `views/release-4.0/`.

## Release 5.0

Release 5.0 is release 4.0's `rtl/`, unchanged, at the specification's 135 MHz (7.407 ns) on a die
of the same width and three quarters of the height, for the chip's next floorplan. The north pins
keep their x positions and order, the 18 scan and test pins close up on the west edge, and the
SRAM band, its channel, the gap and the hub keep their places. The band's fill is held by limits
during global placement, placement is routability-driven at a target density of 0.68 after a track
budget from release 4.0's global route (run 034), and early clock branches get delay cells
(specification, Shorter outline at 135 MHz). Figures are from the sign-off of run 036 at the slow
(1.08 V, 125 C, maximum RC), typical and fast (1.32 V, -40 C, minimum RC) corners with 5% OCV,
unless a row names another source.

| Target | Specification or goal | Release 5.0 (run 036) | Release 4.0 (run 032) | Source |
|---|---|---|---|---|
| Core clock | 135 MHz (7.407 ns), setup uncertainty 0.22 ns | +0.263 ns (func, slow) | 150 MHz, +0.380 ns | sign-off |
| Release setup goal | at least +0.200 ns at sign-off, +0.100 ns with the hand-off views | +0.263 ns; views +0.263 ns | goal +0.100 ns | sign-off goals, `make check-views` |
| Hold, 50 ps uncertainty | met at every corner | +0.058 ns (fast) | +0.072 ns | sign-off |
| `acs_loop` group, one cycle | setup met at the slow corner, own group | +0.414 ns | +0.415 ns at 150 MHz | `make check-acs-loop` |
| Power | at most 15.20 mW on the workload | 14.796 mW, met | 16.465 mW at 150 MHz | sign-off goals |
| Cell area | at most 665,000 um2 | 647,070 um2, met | 660,570 um2 | sign-off goals |
| Outline | die at most 1,484,000 um2, width 1563.36 um, aspect 1.60 to 1.70 | 1563.36 x 948.78 um, 1,483,285 um2, 1.648 | 1563.36 x 1258.74 um | sign-off goals |
| North pins | order and x positions of release 1.0 | 152 pins in order, each at release 1.0's x | the same | sign-off `frozen`, `make check-pins-final` |
| Clock tree | `clk` skew at most 0.27 ns, insertion at most a quarter period, 1.852 ns (slow) | 0.176 ns, 1.521 ns | 0.273 ns, 1.714 ns at 150 MHz | `make check-clocks` |
| Metric registers | skew at most 0.10 ns (slow) | 0.050 ns | 0.079 ns | `make check-clocks` |
| Buffers and inverters | at most 6,697 outside the clock tree and spares | 6,587 | 7,083 | `make buffer-causes` |
| Size | about 32,000 placed cells | 30,990 functional and 819 spare cells | 31,881 and 987 spare cells | `make check-utilisation` |
| Spare cells | 1 to 3% of the placed cells, within 250 um of all logic | 2.57% in 39 groups, 241 um | 3.003%, 241 um | `make check-spares` |
| Utilisation | 60% at the start, reported after routing | 65.6%, 64.8% without spares | 49.9% on the full outline | `make check-utilisation` |
| Routing, DRC, LVS | signals Metal1 to Metal5 | 0 router and 0 DRC markers, LVS clean | the same | sign-off |
| Scan and reset | full scan; no control output unknown after reset | eight chains pass; known after reset | the same | `make scan-sim`, `make reset-sim` |
| Function | bench, coverage, mutants, equivalence | 12 of 12 runs, also from a four-state start; routed netlist proved equal to `rtl/` | the same | sign-off, `make bench-x`, `make routed-equivalence` |

The sign-off's worst path of every group, both modes and all corners, is in
`runs/036-worst-paths.txt`, beside release 4.0's in `runs/032-worst-paths.txt`.

## Release 4.0

Release 4.0 closes the same block at 150 MHz (6.667 ns) on the full outline, so the decoder
reaches 18.75 Mbit/s at 8 cycles a step. Its sign-off (run 032) ends SIGNOFF PASS with every goal
met: setup +0.380 ns, hold +0.072 ns, power 16.465 mW, cell area 660,570 um2, `acs_loop`
+0.415 ns. Of its own checks, the `clk` skew (0.273 ns), the insertion delay (1.714 ns against
1.667 ns), the spare share (3.003%) and the buffer count (7,083) miss their targets and stand in
the pending list of its commit. Its README, records and configuration are those of commit c7b3e41.

## Open

- Releases 1.0 to 3.0 were not signed off again with release 5.0; their layouts' hashes and views
  were compared (run 037), and their last sign-offs are those of run 033.
- The hand-off views ask for 30 to 37 ps more hold at `m_axis_tready` and up to 39 ps more at
  `s_axis_tvalid` than the block needs, on the pessimistic side. The model writer's timing of one
  gate explains the second (R4-13); the source of the first was not found (run 036).
- One mutant survives the bench; a proof shows it changes no port under the specified use (R4-4).
- The ring holds at most 192 steps only for a program that waits INRDY at least once in every
  8 words (R5-2, R5-4); a store beyond that sets OVERRUN, but the store is still made (R8-4).
- `m_axis_tdata` differs from release 3.0 while `m_axis_tvalid` is low, in the first cycle of a
  core reset (R10-19).
- The IR drop is measured from the block's own pins, density is the chip's, the SRAMs are black
  boxes to DRC and LVS, and the Liberty views hold the functional mode only.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the CI test: sign-off of lock, design, bench, coverage and mutants on the sources; the reset order; the flow through placement with its checks and the equivalence proof; the early sign-off on the placed layout |
| `make signoff` | the current release from a clean checkout to GDS and views, the release 1.0 layout as its `frozen` start, its sign-off and its own checks (spare cells, scan shift, four-state reset, clocks, `acs_loop`, pin order and the north pins' x positions with its failing copy, views, abstract and Liberty against release 4.0's, the routed netlist's equivalence, the bench from a four-state start, the stage gates, the register faults, the unit proofs against release 3.0, the SRAM paths and the cause tables) |
| `make signoff-releases` | releases 1.0 to 1.2 rebuilt and signed off from their release commit d6e0b41, releases 2.0 and 2.1 from b5c0d82, release 3.0 from 8e6b349 and release 4.0 from c7b3e41, each with that commit's own `make signoff`, their final.def hashes (19a7aee3, f3af3200, 6bad584d, b466db60, 0008efe8, ad22dc9d, 89503301) and views held |
| `make track-budget` | global-route use by region and layer of a layout stage (`TRACK_STAGE`, `TRACK_SCALE`), with its picture |
| `make timing-causes` | setup endpoints of a layout stage by class and start register (`CAUSE_STAGE`, `CAUSE_SLACK`) |
| `make unit-equivalence`, `make register-faults`, `make stage-gates` | the changed units proved equal to release 3.0's, the re-encoded registers' assertions seen failing on cut bits, and the stage gates held closed while the sequencer is stopped, each with its failing copy |
| `make place report`, `make finish gds views` | the flow through placement with its report, then tree, routing, fill, GDS and views |
| `make checks` | utilisation, clock trees, `acs_loop`, pin order, spare cells and their fault copies, scan shift, four-state reset, hand-off views and the path group report |
| `make release-views` | copies the checked abstract, Liberty views and constraints into `views/` |
| `make spare-table` | the spare groups' table of the integration notes, from the layout stage's plan |
| `make buffer-causes`, `make buffer-causes-fault` | the cause table of the signed-off layout (buffers and inverters by the net they serve, power by group), and its failure on a broken netlist |
| `make proof-overrun` | the OVERRUN rules proved on the traceback unit, and the proof failing on a copy with set and clear swapped |
| `make proof-take-ack`, `make route-margin`, `make sram-paths` | the surviving mutant's proof, the SRAM band's track use, and each SRAM's read and address slack on the routed layout |

`make signoff` leaves out `make proof-take-ack`, `make route-margin` and the earlier releases. It
includes the cause tables (`make buffer-causes`, `make timing-causes`), `make sram-paths` and the
OVERRUN proof (`make proof-overrun`). `.ci/run` installs what CI needs and calls `make ci`.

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
