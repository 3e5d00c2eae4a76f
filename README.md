# Meizhou-DSP

Meizhou-DSP is the signal processor of a LEO satellite IoT terminal chip: a flat hard macro on
IHP SG13G2 that runs the channel decoder and the fixed-point filters behind the demodulator. Two
16-bit MAC/ALU datapaths with 40-bit accumulators reconfigure into four add-compare-select
butterflies for a 64-state (K = 7, rate 1/2) Viterbi decoder around a 64-entry path-metric file in
flops. Two address units feed the X and Y memories, and a sequencer runs 64-bit horizontal control
words with nested zero-overhead loops. Soft symbols come in and decoded words go out on 32-bit
AXI4-Stream ports, and a host loads memories and programs through a register port on its own
50 MHz clock. The block comes as three products with the same ports and north pins, each with five
SRAMs and about 32,000 placed cells: release 6.3 (in place of releases 6.0 to 6.2) has X and Y
memories of 512 words and runs the core at 135 MHz on the full outline, release 5.0 has memories of
256 words and runs at 135 MHz on a shorter outline, and release 4.0 is the 150 MHz grade on the full
outline.

![layout](runs/layout.png)

The picture shows the placed cells of release 6.3 coloured by unit, the spare cell groups in black
and the five SRAMs labelled (`make picture-units`, run 054, layout 6). Every functional pin is on
the north edge, and the SRAMs stand in two rows along the south edge.


## Releases

| Release | Product | Commit | Sign-off |
|---|---|---|---|
| 6.3 | 135 MHz, 512-word X and Y memories, 1563.36 x 1258.74 um | this tree (`signoff/meizhou_dsp_deep.toml`) | SIGNOFF PASS (run 054); every own check passes but the buffer count (6,800 against 6,697, pending) |
| 6.2 | the same product | c7a99e1 | SIGNOFF PASS (run 053); every own check passed but `make reset-seeds` (13 of 78 seeds) |
| 6.1.1 | the same product, release 6.1's layout | a539321 | SIGNOFF PASS (run 050); every own check passes |
| 6.1 | the same product | 05df1af (`signoff/meizhou_dsp_deep.toml`) | SIGNOFF PASS (runs 048, 049); every own check of its `make signoff` passes; its `make bench-steps-wrap` fails on the model (run 047) |
| 6.0 | the same product | f1e2cdb (`signoff/meizhou_dsp_deep.toml`) | SIGNOFF PASS (runs 042, 049); the buffer count fails its own check |
| 5.0 | 135 MHz, 1563.36 x 948.78 um | 556a7c0 (`signoff/meizhou_dsp_compact.toml`) | SIGNOFF PASS (runs 036, 037, 042, 049); every own check passes |
| 4.0 | 150 MHz, 1563.36 x 1258.74 um | c7b3e41 (`signoff/meizhou_dsp_150.toml`) | SIGNOFF PASS (runs 032, 033, 049); four own targets pending |
| 3.0 | 135 MHz, full outline | 8e6b349 | SIGNOFF OPEN, cell area pending (runs 028, 029) |
| 2.0, 2.1 | 135 MHz, full outline | b5c0d82 | SIGNOFF PASS |
| 1.0 to 1.2 | 135 MHz, full outline | d6e0b41 | SIGNOFF PASS |

`make signoff` builds release 6.3 from a clean checkout and signs it off. `make signoff-releases`
rebuilds releases 1.0 to 6.1 from their commits and signs each off again with its hashes and views
held; release 6.1 keeps its final.def e07a70dd and `views/release-6.1/`, which are also release
6.1.1's, and release 6.0 its ffe095a9 and `views/release-6.0/`.

## Release 6.3

Release 6.3 is release 6.2 with every clock gate of registers with a reset held open while the core
is in reset, through its test enable, and `host_ack` gated by the host reset, so that a random start
with a reset already low, which the simulation applies only on an edge, resets every register
(design review R15-1 to R15-3). `reset_random` passes on every seed of 1 to 100 on both benches. The
function at the ports is release 6.2's. The clock tree stage aims the metric group at the registers'
mean late arrival (R15-4), and synthesis keeps the best of four builds. `make signoff` names every
own check that failed on its last line, and the fault targets mark the failure lines that they
expect. The layout is a new run of the flow from synthesis (final.def c8219ccb, run 054); the
product, floorplan, pins and register map are release 6.2's. Figures are from the sign-off of
release 6.3 in run 054 and its own checks, at the slow (1.08 V, 125 C, maximum RC), typical and
fast (1.32 V, -40 C, minimum RC) corners with 5% OCV, unless a row names another source.

| Target | Specification or goal | Release 6.3 (run 054) | Release 6.2 (run 053) | Source |
|---|---|---|---|---|
| Core clock | 135 MHz (7.407 ns), setup uncertainty 0.22 ns | +0.375 ns (func, slow) | +0.269 ns | sign-off |
| Release setup goal | at least +0.200 ns at sign-off, +0.100 ns with the hand-off views | +0.375 ns; views +0.375 ns | +0.269 ns; views +0.269 ns | sign-off goals, `make check-views` |
| Hold, 50 ps uncertainty | met at every corner | +0.041 ns (fast) | +0.090 ns | sign-off |
| `acs_loop` group, one cycle | setup met at the slow corner, own group | +0.375 ns | +0.464 ns | `make check-acs-loop` |
| Power | at most 15.40 mW on the workload | 13.271 mW, met | 12.731 mW | sign-off goals |
| Cell area | at most 665,000 um2 | 660,975 um2, met | 658,522 um2 | sign-off goals |
| Outline | release 1.0's die, 1563.36 x 1258.74 um | 1563.36 x 1258.74 um, 1,967,864 um2, 1.242 | the same | sign-off goals |
| North and west pins | release 1.0's, but `scan_in[0]`, `scan_out[0]` and `scan_in[1]` above the band | release 6.2's abstract in every pin, outline and blockage | the same | sign-off `frozen`, `make check-pins-final`, `make abstract-pins` |
| Deep bench | at most 8 cycles a step, ring peak exactly 448 steps | 8, 448 | 8, 448 | sign-off goals |
| Clock tree | `clk` skew at most 0.27 ns, insertion at most a quarter period, 1.852 ns (slow); no tree cell without a clock pin | 0.264 ns, 1.700 ns; none | 0.256 ns, 1.586 ns; none | `make check-clocks` |
| Metric registers | skew at most 0.10 ns (slow) | 0.081 ns | 0.085 ns | `make check-clocks` |
| SRAM clock leads | X and Y 0.63, 0.62, 0.56, 0.50 ns, `u_pmem` 0.25 ns, each -0.05 to +0.25 ns (slow) | 0.666, 0.645, 0.635, 0.621 ns, `u_pmem` 0.260 ns | 0.682, 0.680, 0.625, 0.653 ns, `u_pmem` 0.317 ns | `make check-clocks` |
| SRAM reads | setup met at the slow corner, aimed at +0.30 ns | +0.45 to +0.72 ns | +0.46 to +0.72 ns | `make sram-paths` |
| Buffers and inverters | at most 6,697 outside the clock tree and spares | 6,800, missed (pending) | 6,495 | `make buffer-causes` |
| Size | about 32,000 placed cells | 31,698 functional and 924 spare cells | 31,475 and 903 | `make check-utilisation` |
| Spare cells | 1 to 3% of the placed cells, within 250 um of all logic, clear of the macros' halos | 2.83% in 44 groups, 194 um | 2.79% in 43 groups, 219 um | `make check-spares` |
| Utilisation | 52 to 62% after routing | 56.3%, 55.6% without spares | 56.1% | `make check-utilisation` |
| Routing, DRC, LVS | signals Metal1 to Metal5 | 0 router and 0 DRC markers, LVS clean | 0 router and 0 DRC markers, LVS clean | sign-off |
| Scan and reset | full scan; no control output unknown after reset | eight chains pass; known after reset | eight chains pass; known after reset | `make scan-sim`, `make reset-sim` |
| Track budget | above the band under 85 % at the 95th percentile of gcell use; the band's passages route | above the band at most 78.6 %; the east strip 99 % on Metal2 and 94 % on Metal4, the hub's foot 85 % and 89 % | above the band at most 72.7 % | `make track-budget` |
| Function | bench, coverage, mutants, equivalence | deep bench 12 of 12 runs, also from a four-state start, `output_held` and `steps_wrap`; `reset_random` on every seed of 1 to 100; mutants 96.7 %, every control mutant; routed netlist proved equal to the deep build of `rtl/`; default build proved equal to 556a7c0 carrying the changes, and the locked bench 12 of 12 | deep bench 12 of 12; `reset_random` on 65 of 78 seeds | sign-off, `make bench-x`, `make reset-seeds`, `make bench-output-held`, `make bench-steps-wrap`, `make routed-equivalence`, `make unit-equivalence-depth` |

The sign-off's worst path of every group, both modes and all corners, is in
`runs/054-worst-paths.txt`, beside release 6.2's in `runs/053-worst-paths.txt`, release 6.1's in
`runs/048-worst-paths.txt` and release 5.0's in `runs/036-worst-paths.txt`.

## Release 6.2

Release 6.2 (commit c7a99e1) is release 6.1.1 with eight faults at its ports mended and a new layout
from synthesis (final.def 789c19d8, runs 051 to 053). Its sign-off (run 053) ends SIGNOFF PASS:
setup +0.269 ns, hold +0.090 ns, 12.731 mW, 658,522 um2, 6,495 buffers and inverters. Its own
checks passed but `make reset-seeds`, which failed on 13 of the 78 seeds of its list, the cause
that release 6.3 mends. Its views are in `views/release-6.2/`.

## Release 6.1 and 6.1.1

Release 6.1 (commit 05df1af) is release 6.0 closed with every own check passing, and release 6.1.1
(commit a539321) has release 6.1's layout (final.def e07a70dd) and views with the route stage's tool
option behind a hook, the reference model's full count of stored steps and the east strip's track
budget. Their sign-offs (runs 048 and 050) end SIGNOFF PASS with every own check passing: setup
+0.295 ns, hold +0.059 ns, 13.092 mW, 660,084 um2, 6,676 buffers and inverters. Their views are in
`views/release-6.1/`.

## Release 6.0

Release 6.0 is the same product, commit f1e2cdb. Its sign-off (run 042) ends SIGNOFF PASS with
every goal met: setup +0.269 ns, hold +0.052 ns, power 13.143 mW, cell area 660,251 um2. Its own
buffer count, 6,800 buffers and inverters against the bound of 6,697, fails, and 7 cells of its
clock tree reach no clock pin. Run 049 rebuilt it from f1e2cdb with the same final.def ffe095a9,
SIGNOFF PASS and that one own check failing. Its views are in `views/release-6.0/`.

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

- The buffer count, 6,800 buffers and inverters outside the clock tree and spares, is over the
  project's bound of 6,697, so `make buffer-causes` fails and `make signoff` ends with `make signoff
  FAIL: buffer-causes`. It stands in `signoff/pending`. The count is a draw of synthesis and layout:
  release 6.3's layouts gave 6,762 to 7,082, release 6.2's 6,495 to 7,768 (runs 052 and 054), and
  three attempts on it missed (run 054).
- The output stream's unit proof against release 3.0 takes the clock edge at which the core reset
  ends as settled, since release 6.3's open gate lets the word count take that edge where release
  3.0's enable did not; that edge rests on the sign-off's removal checks, not on the proof (run 054).
- The eight cases of release 6.2's mends run on the deep build only: the locked bench of the default
  build has no case for them. The default build's mends are covered by the unit proofs against
  release 5.0 carrying the same change, not by a simulation. The locked bench's three files that
  load the decode program keep its previous word 11.
- The views ask 16.6 ps more hold at `m_axis_tready` than the block needs, on the pessimistic side,
  through the `sg13g2_a22oi_1` arc that the model writer times faster than its own timer (run 046).
  Other cells with conditional arcs were not searched.
- The frame past 65,535 steps runs on the deep build only (`make bench-steps-wrap`, run 050); the
  default build's ring of 192 steps was not run past the wrap.
- The floorplan review's risks R13-3 to R13-8 were not acted on in the layout. Release 6.3's placer
  put the metric file in the north-east, as release 6.1's did, where release 6.2's put it in the
  north-west (runs 052 and 054).
  The strip east of the Y banks stays full on Metal2 and Metal4 beside `u_ymem1` (95th percentile
  100 % and 94 %), so an ECO on the nets there has no north-south track. The paths that the review
  named close with +1.23 to +1.76 ns of setup and +0.11 to +0.31 ns of hold (`make review-paths`).
- Every earlier release was built and signed off again from its commit in runs 049 and 050, with
  its hashes and views held, but `make signoff-releases` has not run in one piece, and not on this
  machine. Releases 3.0, 4.0 and 6.0 keep the own-check misses of their commits. Release 6.1.1 has
  release 6.1's layout and is not built apart, and release 6.2 (c7a99e1) is not among the rebuilt
  releases.
- One mutant survives the bench; a proof shows it changes no port under the specified use (R4-4).
  The sign-off of run 053 drew a second, in the program memory's slip request, which the case
  `pmem_slip` kills; in run 054 only the first survived.
- The ring holds at most 192 steps (448 in the deep build) only for a program that waits INRDY at
  least once in every 8 words (R5-2, R5-4); a store beyond that sets OVERRUN, but the store is still
  made (R8-4).
- `m_axis_tdata` differs from release 3.0 while `m_axis_tvalid` is low, in the first cycle of a
  core reset (R10-19).
- Power is measured on each bench's own workload, so the deep build's 13.271 mW and release 5.0's
  14.796 mW do not compare directly.
- The IR drop is measured from the block's own pins, density is the chip's, the SRAMs are black
  boxes to DRC and LVS, and the Liberty views hold the functional mode only.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the CI test: sign-off of lock, design and the locked bench on the default build, and of lock, design, bench, coverage and mutants on the deep build; the reset order; the flow through placement with its checks and the equivalence proof; the early sign-off on the placed layout |
| `make signoff` | release 6.3 (the deep build, `signoff/meizhou_dsp_deep.toml`) from a clean checkout to GDS and views, the release 1.0 layout as its `frozen` start, its sign-off and its own checks (spare cells, scan shift, four-state reset, clocks and the SRAM clock leads, `acs_loop`, pin order and the pins' positions with their failing copies, the floorplan's failing copy, views, abstract and Liberty against release 6.1's, the routed netlist's equivalence, both benches from a four-state start, the stage gates, the register faults, the unit proofs against releases 3.0 and 5.0 carrying the mends, the SRAM paths and budget, the cause tables, the seed runs, the added deep bench runs, the depth check, the review's paths and the track budget with its failing copy), each in a make of its own, naming the failed ones on the last line; fault targets mark the failure lines that they expect with `expected on the fault:` |
| `make signoff-releases` | releases 1.0 to 1.2 rebuilt and signed off from their release commit d6e0b41, releases 2.0 and 2.1 from b5c0d82, release 3.0 from 8e6b349, release 4.0 from c7b3e41, release 5.0 from 556a7c0, release 6.0 from f1e2cdb and release 6.1 from 05df1af, each with that commit's own `make signoff`, their final.def hashes (19a7aee3, f3af3200, 6bad584d, b466db60, 0008efe8, ad22dc9d, 89503301, 7900bbb5, ffe095a9, e07a70dd) and views held |
| `make track-budget`, `make track-budget-fault` | global-route use by region and layer of a layout stage (`TRACK_STAGE`, `TRACK_SCALE`), with each region's nets, the tracks used and free in its peak gcell and a picture, and the table failing on a cut guide line and on a region off the die |
| `make timing-causes` | setup endpoints of a layout stage by class and start register (`CAUSE_STAGE`, `CAUSE_SLACK`) |
| `make unit-equivalence`, `make register-faults`, `make stage-gates` | the changed units proved equal to release 3.0's (the sequencer with release 6.2's mends and both datapaths with release 6.3's gate change applied), the re-encoded registers' assertions seen failing on cut bits, and the stage gates held closed while the sequencer is stopped, each with its failing copy |
| `make unit-equivalence-depth` | the default build of every unit changed for the deep build, and the top level, proved equal to release 5.0's (556a7c0) with the changes of releases 6.2 and 6.3 applied to it (`tests/equivalence`), and the proof failing on a copy whose ring stops one step late |
| `make sram-budget` | read, address, data and enable paths of the X and Y SRAMs, `u_pmem` and their holding registers at both corners, the clock leads and the plan that takes the reads to +0.30 ns, each macro's geometry against the band's layout and its clock pin's minimum cycle against 7.407 ns (`SRAM_BUDGET_LAYOUT`, `SRAM_BUDGET_MEMORY`, `SRAM_BUDGET_BAND`), written to `build/sram_budget/budget.txt`; `make sram-budget-fault` fails on a Liberty without the pulse width or with it over the high phase, on a plan without `u_pmem` and on a bank not in the layout |
| `make buffer-table`, `make buffer-table-fault` | buffers and inverters of two routed layouts (`BUFFER_LAYOUTS`, the current one and release 6.0's by default) by class, what each serves, its worst path and the stage that put it in, and the comparison failing where a buffer has no traced path |
| `make reset-seeds` | `reset_random` of both benches for each seed of `SEEDS` (1 to 100 by default) |
| `make bench-output-held`, `make bench-steps-wrap` | the deep bench's runs with the output held from the start, and past 65,535 steps of one frame |
| `make depth-define`, `make depth-define-fault` | elaborations with `XY_WORDS` apart from the define, which must stop, and the check failing on wrappers that do not stop |
| `make check-clocks-dead-fault` | the clock check failing on release 6.0's layout, rebuilt from f1e2cdb, naming its seven tree cells without a clock pin |
| `make review-paths` | setup and hold of the paths that the floorplan review named (decision step register, stream ports) |
| `make check-clocks-plan-fault` | the clock check failing on a copy of the layout whose `u_ymem0` clock pin hangs on a holding register's net |
| `make check-floorplan-fault` | the floorplan check failing on a copy of the placed layout with `u_xmem1` moved 1 um east |
| `make place report`, `make finish gds views` | the flow through placement with its report, then tree, routing, fill, GDS and views |
| `make checks` | utilisation, clock trees, `acs_loop`, pin order, spare cells and their fault copies, scan shift, four-state reset, hand-off views and the path group report |
| `make release-views` | copies the checked abstract, Liberty views and constraints into `views/` |
| `make spare-table` | the spare groups' table of the integration notes, from the layout stage's plan |
| `make buffer-causes`, `make buffer-causes-fault` | the cause table of the signed-off layout (buffers and inverters by the net they serve, power by group), and its failure on a broken netlist |
| `make proof-overrun` | the OVERRUN rules proved on the traceback unit, and the proof failing on a copy with set and clear swapped |
| `make proof-take-ack`, `make route-margin`, `make sram-paths` | the surviving mutant's proof, the SRAM band's track use, and each SRAM's read and address slack on the routed layout |

`make signoff` leaves out `make proof-take-ack`, `make route-margin`, `make buffer-table` and the
earlier releases. It includes the cause tables (`make buffer-causes`, `make timing-causes`), `make
sram-paths`, `make sram-budget` on the routed layout, `make unit-equivalence-depth`, `make
bench-steps-wrap` and the OVERRUN proof at both ring bounds (`make proof-overrun`). `.ci/run`
installs what CI needs and calls `make ci`.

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
