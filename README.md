# Meizhou-DSP

Meizhou-DSP is the signal processor of a LEO satellite IoT terminal chip: a flat hard macro on
IHP SG13G2 that runs the channel decoder and the fixed-point filters behind the demodulator. Two
16-bit MAC/ALU datapaths with 40-bit accumulators reconfigure into four add-compare-select
butterflies for a 64-state (K = 7, rate 1/2) Viterbi decoder around a 64-entry path-metric file in
flops. Two address units feed the X and Y memories, and a sequencer runs 64-bit horizontal control
words with nested zero-overhead loops. Soft symbols come in and decoded words go out on 32-bit
AXI4-Stream ports, and a host loads memories and programs through a register port on its own
50 MHz clock. The block comes as three products with the same ports and north pins, each with five
SRAMs and about 32,000 placed cells: release 6.0 has X and Y memories of 512 words and runs the
core at 135 MHz on the full outline, release 5.0 has memories of 256 words and runs at 135 MHz on a
shorter outline, and release 4.0 is the 150 MHz grade on the full outline.

![layout](runs/layout.png)

The picture shows the placed cells of release 6.0 coloured by unit, the spare cell groups in black
and the five SRAMs labelled (`make picture-units`, run 042). Every functional pin is on the north
edge, and the SRAMs stand in two rows along the south edge.

## Releases

| Release | Product | Commit | Sign-off |
|---|---|---|---|
| 6.0 | 135 MHz, 512-word X and Y memories, 1563.36 x 1258.74 um | this tree (`signoff/meizhou_dsp_deep.toml`) | SIGNOFF PASS (run 042); the buffer count fails its own check |
| 5.0 | 135 MHz, 1563.36 x 948.78 um | 556a7c0 (`signoff/meizhou_dsp_compact.toml`) | SIGNOFF PASS (runs 036, 037, 042); every own check passes |
| 4.0 | 150 MHz, 1563.36 x 1258.74 um | c7b3e41 (`signoff/meizhou_dsp_150.toml`) | SIGNOFF PASS (runs 032, 033); four own targets pending |
| 3.0 | 135 MHz, full outline | 8e6b349 | SIGNOFF OPEN, cell area pending (runs 028, 029) |
| 2.0, 2.1 | 135 MHz, full outline | b5c0d82 | SIGNOFF PASS |
| 1.0 to 1.2 | 135 MHz, full outline | d6e0b41 | SIGNOFF PASS |

`make signoff` builds release 6.0 from a clean checkout and signs it off. `make signoff-releases`
rebuilds releases 1.0 to 5.0 from their commits and signs each off again with its hashes and views
held; release 5.0 keeps its final.def 7900bbb5 and `views/release-5.0/`.

## Release 6.0

Release 6.0 is the block with X and Y memories of 512 words (four
RM_IHPSG13_1P_512x32_c2_bm_bist, 416.64 x 191.34 um) for the terminal's long-burst variant, on
release 1.0's die at the specification's 135 MHz (7.407 ns); `u_pmem` stays
RM_IHPSG13_1P_256x64_c2_bm_bist. It is the deep build of `rtl/` (`XY_WORDS` = 512 with the
synthesis define `MZD_XY_512`, `design_deep.json`), with the deep register layout and the host page
bit HPAGE at 0x7FF (interface specification, Host page and Deep build registers). The default build
of the same `rtl/` is proved equal to release 5.0's sources (`make unit-equivalence-depth`). The
macros stand in two rows along the south edge, three west pins move up beside them, and the X and Y
macros' clocks lead the registers by a planned 0.50 to 0.63 ns for their slower read (specification,
Deeper data memories at 135 MHz). Figures are from the sign-off of run 042 and its own checks, at
the slow (1.08 V, 125 C, maximum RC), typical and fast (1.32 V, -40 C, minimum RC) corners with 5%
OCV, unless a row names another source.

| Target | Specification or goal | Release 6.0 (run 042) | Release 5.0 (run 036) | Source |
|---|---|---|---|---|
| Core clock | 135 MHz (7.407 ns), setup uncertainty 0.22 ns | +0.269 ns (func, slow) | +0.263 ns | sign-off |
| Release setup goal | at least +0.200 ns at sign-off, +0.100 ns with the hand-off views | +0.269 ns; views +0.269 ns | +0.263 ns; views +0.263 ns | sign-off goals, `make check-views` |
| Hold, 50 ps uncertainty | met at every corner | +0.052 ns (fast) | +0.058 ns | sign-off |
| `acs_loop` group, one cycle | setup met at the slow corner, own group | +0.356 ns | +0.414 ns | `make check-acs-loop` |
| Power | at most 15.40 mW on the workload (release 5.0: 15.20 mW) | 13.143 mW, met | 14.796 mW | sign-off goals |
| Cell area | at most 665,000 um2 | 660,251 um2, met | 647,070 um2 | sign-off goals |
| Outline | release 1.0's die, 1563.36 x 1258.74 um | 1563.36 x 1258.74 um, 1,967,864 um2, 1.242 | 1563.36 x 948.78 um | sign-off goals |
| North pins | order and x positions of release 1.0 | 152 pins in order, each at release 1.0's x | the same | sign-off `frozen`, `make check-pins-final` |
| West pins | release 1.0's, but `scan_in[0]`, `scan_out[0]` and `scan_in[1]` above the band | 15 at release 1.0's y, the three at 494.13, 502.95 and 511.77 um | 18 at a pitch of 33.18 um | `make check-pins-final`, `make abstract-pins` |
| Deep bench | at most 8 cycles a step, ring peak exactly 448 steps | 8, 448 | 8, 192 (locked bench) | sign-off goals |
| Clock tree | `clk` skew at most 0.27 ns, insertion at most a quarter period, 1.852 ns (slow) | 0.224 ns, 1.562 ns | 0.176 ns, 1.521 ns | `make check-clocks` |
| Metric registers | skew at most 0.10 ns (slow) | 0.084 ns | 0.050 ns | `make check-clocks` |
| SRAM clock leads | X and Y 0.63, 0.62, 0.56, 0.50 ns, `u_pmem` 0.25 ns, each -0.05 to +0.25 ns (slow) | 0.694, 0.654, 0.587, 0.480 ns, `u_pmem` 0.292 ns | 0.317 to 0.387 ns against 0 to 0.5 ns (rebuilt in run 042) | `make check-clocks` |
| SRAM reads | setup met at the slow corner, aimed at +0.30 ns | +0.36 to +0.68 ns | +0.63 to +1.25 ns (rebuilt in run 042) | `make sram-paths` |
| Buffers and inverters | at most 6,697 outside the clock tree and spares | 6,800, not met | 6,587 | `make buffer-causes` |
| Size | about 32,000 placed cells | 31,637 functional and 945 spare cells | 30,990 and 819 spare cells | `make check-utilisation` |
| Spare cells | 1 to 3% of the placed cells, within 250 um of all logic | 2.90% in 45 groups, 195 um | 2.57% in 39 groups, 241 um | `make check-spares` |
| Utilisation | 52.0% at the start, 52 to 62% after routing | 52.4% at the first synthesis (run 041), 56.2% after routing, 55.5% without spares | 65.6%, 64.8% without spares | `make check-utilisation` |
| Routing, DRC, LVS | signals Metal1 to Metal5 | 0 router and 0 DRC markers, LVS clean | the same | sign-off |
| Scan and reset | full scan; no control output unknown after reset | eight chains pass; known after reset | the same | `make scan-sim`, `make reset-sim` |
| Function | bench, coverage, mutants, equivalence | deep bench 12 of 12 runs, also from a four-state start; routed netlist proved equal to the deep build of `rtl/`; default build proved equal to 556a7c0 and the locked bench 12 of 12 | 12 of 12 runs; routed netlist proved equal to `rtl/` | sign-off, `make bench-x`, `make routed-equivalence`, `make unit-equivalence-depth` |

The sign-off's worst path of every group, both modes and all corners, is in
`runs/042-worst-paths.txt`, beside release 5.0's in `runs/036-worst-paths.txt` and release 4.0's in
`runs/032-worst-paths.txt`.

## Release 5.0

Release 5.0 is release 4.0's `rtl/` at 135 MHz on a die of the same width and three quarters of
the height, for the chip's next floorplan, with the north pins in place and the 18 west pins closed
up. Its sign-off (run 036) ends SIGNOFF PASS with every goal met and every own check passing: setup
+0.263 ns, hold +0.058 ns, power 14.796 mW, cell area 647,070 um2, `acs_loop` +0.414 ns, `clk`
skew 0.176 ns and 6,587 buffers and inverters. Run 042 rebuilt it from commit 556a7c0 with the same
final.def 7900bbb5 and SIGNOFF PASS. Its README, records and configuration are those of that commit.

## Release 4.0

Release 4.0 closes the same block at 150 MHz (6.667 ns) on the full outline, so the decoder
reaches 18.75 Mbit/s at 8 cycles a step. Its sign-off (run 032) ends SIGNOFF PASS with every goal
met: setup +0.380 ns, hold +0.072 ns, power 16.465 mW, cell area 660,570 um2, `acs_loop`
+0.415 ns. Of its own checks, the `clk` skew (0.273 ns), the insertion delay (1.714 ns against
1.667 ns), the spare share (3.003%) and the buffer count (7,083) miss their targets and stand in
the pending list of its commit. Its README, records and configuration are those of commit c7b3e41.

## Open

- Release 6.0's buffers and inverters, 6,800, are over the bound of 6,697 (`make buffer-causes`,
  run 042), so `make signoff` ends with an error after SIGNOFF PASS. Setup repair put in 846 and
  synthesis 1,705, against release 5.0's 612 and 1,568. One attempt was made (setup repair at global
  route to 0.30 ns in place of 0.35 ns left the count unchanged within four cells and cost 0.04 ns
  of setup), not the three that a pending row needs. The same table counts 7 cells of the clock tree
  that reach no clock pin.
- The deep bench has no run that holds `m_axis_tready` low from the start; the 704 steps stored
  before INRDY stops the decoder stand on the reference model alone (R12-15).
- Power is measured on each bench's own workload, so release 6.0's 13.143 mW and release 5.0's
  14.796 mW do not compare directly.
- Releases 1.0 to 4.0 were not signed off again in this release; their layouts' hashes and views
  were compared (run 042). Their last sign-offs are those of run 033 and, for release 4.0, run 037.
- The hand-off views ask for more hold than the block needs at `m_axis_tready`, on the pessimistic
  side: 30 to 37 ps in release 5.0 (run 036) and up to 43.9 ps at the slow corner in release 6.0
  (run 042). Release 5.0's views also ask for up to 39 ps more at `s_axis_tvalid`, which the model
  writer's timing of one gate explains (R4-13); the source of the first was not found.
- One mutant survives the bench; a proof shows it changes no port under the specified use (R4-4).
- The ring holds at most 192 steps (448 in release 6.0) only for a program that waits INRDY at
  least once in every 8 words (R5-2, R5-4); a store beyond that sets OVERRUN, but the store is still
  made (R8-4).
- STEPS is 16 bits wide, so the ring address and the window rule after 65,535 steps of one frame
  are undecided in both releases (R12-14).
- The `reset_random` run of both benches aborts on an assertion of `pmf_file` with Verilator seeds
  other than the sign-off's. The core reset chain starts from random values, and the assertion's
  disable covers only a reset that is known to be low.
- `m_axis_tdata` differs from release 3.0 while `m_axis_tvalid` is low, in the first cycle of a
  core reset (R10-19).
- The IR drop is measured from the block's own pins, density is the chip's, the SRAMs are black
  boxes to DRC and LVS, and the Liberty views hold the functional mode only.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the CI test: sign-off of lock, design and the locked bench on the default build, and of lock, design, bench, coverage and mutants on the deep build; the reset order; the flow through placement with its checks and the equivalence proof; the early sign-off on the placed layout |
| `make signoff` | release 6.0 (the deep build, `signoff/meizhou_dsp_deep.toml`) from a clean checkout to GDS and views, the release 1.0 layout as its `frozen` start, its sign-off and its own checks (spare cells, scan shift, four-state reset, clocks and the SRAM clock leads, `acs_loop`, pin order and the pins' positions with their failing copies, the floorplan's failing copy, views, abstract and Liberty against release 4.0's, the routed netlist's equivalence, both benches from a four-state start, the stage gates, the register faults, the unit proofs against releases 3.0 and 5.0, the SRAM paths and budget and the cause tables) |
| `make signoff-releases` | releases 1.0 to 1.2 rebuilt and signed off from their release commit d6e0b41, releases 2.0 and 2.1 from b5c0d82, release 3.0 from 8e6b349, release 4.0 from c7b3e41 and release 5.0 from 556a7c0, each with that commit's own `make signoff`, their final.def hashes (19a7aee3, f3af3200, 6bad584d, b466db60, 0008efe8, ad22dc9d, 89503301, 7900bbb5) and views held |
| `make track-budget` | global-route use by region and layer of a layout stage (`TRACK_STAGE`, `TRACK_SCALE`), with its picture |
| `make timing-causes` | setup endpoints of a layout stage by class and start register (`CAUSE_STAGE`, `CAUSE_SLACK`) |
| `make unit-equivalence`, `make register-faults`, `make stage-gates` | the changed units proved equal to release 3.0's, the re-encoded registers' assertions seen failing on cut bits, and the stage gates held closed while the sequencer is stopped, each with its failing copy |
| `make unit-equivalence-depth` | the default build of every unit changed for the deep build, and the top level, proved equal to release 5.0's (556a7c0), and the proof failing on a copy whose ring stops one step late |
| `make sram-budget` | read, address, data and enable paths of the X and Y SRAMs, `u_pmem` and their holding registers at both corners, the clock leads and the plan that takes the reads to +0.30 ns, each macro's geometry against the band's layout and its clock pin's minimum cycle against 7.407 ns (`SRAM_BUDGET_LAYOUT`, `SRAM_BUDGET_MEMORY`, `SRAM_BUDGET_BAND`), written to `build/sram_budget/budget.txt`; `make sram-budget-fault` fails on a Liberty without the pulse width or with it over the high phase, on a plan without `u_pmem` and on a bank not in the layout |
| `make check-clocks-plan-fault` | the clock check failing on a copy of the layout whose `u_ymem0` clock pin hangs on a holding register's net |
| `make check-floorplan-fault` | the floorplan check failing on a copy of the placed layout with `u_xmem1` moved 1 um east |
| `make place report`, `make finish gds views` | the flow through placement with its report, then tree, routing, fill, GDS and views |
| `make checks` | utilisation, clock trees, `acs_loop`, pin order, spare cells and their fault copies, scan shift, four-state reset, hand-off views and the path group report |
| `make release-views` | copies the checked abstract, Liberty views and constraints into `views/` |
| `make spare-table` | the spare groups' table of the integration notes, from the layout stage's plan |
| `make buffer-causes`, `make buffer-causes-fault` | the cause table of the signed-off layout (buffers and inverters by the net they serve, power by group), and its failure on a broken netlist |
| `make proof-overrun` | the OVERRUN rules proved on the traceback unit, and the proof failing on a copy with set and clear swapped |
| `make proof-take-ack`, `make route-margin`, `make sram-paths` | the surviving mutant's proof, the SRAM band's track use, and each SRAM's read and address slack on the routed layout |

`make signoff` leaves out `make proof-take-ack`, `make route-margin` and the earlier releases. It
includes the cause tables (`make buffer-causes`, `make timing-causes`), `make sram-paths`, `make
sram-budget` on the routed layout, `make unit-equivalence-depth` and the OVERRUN proof at both ring
bounds (`make proof-overrun`). `.ci/run` installs what CI needs and calls `make ci`.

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
