run,stage reached,setup wns (ns),setup tns (ns),hold wns (ns),global-route overflow (tracks),drc markers,cell area (um2),timing basis
003,placement,0.058,0,,794,,608802,slow corner; ideal clocks; placement estimate at adjustments 0.65 0.5 0.15
004,global route,0.42,0,0.05,1072,,620741,slow and fast corners after the tree; placement estimate; overflow at adjustments 0.65 0.5 0.15
005,sign-off,0.390,0,0.005,0,6,634850,sign-off run 1: extracted; all modes and corners
006,sign-off,0.568,0,0.067,0,0,636011,sign-off run 2: extracted; all modes and corners
007,sign-off,0.527,0,0.088,0,0,635192,sign-off runs 3 and 4: extracted; all modes and corners; SIGNOFF PASS
008,sign-off,0.527,0,0.088,0,0,635192,clean checkout: make signoff; SIGNOFF PASS; own checks pass
009a,global route,0.55,0,0.05,3,,,upper SRAM row south (R0) with the register access bound; global-route estimate after repair; overflow before annealing at adjustments 0.1 0.2 0.05
009b,global route,0.50,0,0.03,0,,,upper SRAM row north (MX); kept; global-route estimate after repair; overflow before annealing at adjustments 0.1 0.2 0.05
010,sign-off slack and electrical,0.363,0,0.089,0,,636547,upper row north; layout of commit 3375c85; only the slack and electrical groups were run
012a,global route,,,,3,,,freeze outline; host copies in the channel; overflow before annealing at adjustments 0.1 0.2 0.05; still 3 after three annealing rounds; stopped
012b,detailed route,0.187,0,0.058,1,,,freeze outline; placer's routability mode; flow extraction (make report-paths); func mode; rejected
012c,detailed route,0.350,0,0.082,0,,,freeze outline; host copies at the foot of the hub; flow extraction (make report-paths); func mode; kept
013,sign-off,0.449,0,0.081,0,0,638032,extracted; all modes and corners; commit 06bd8b6; failed only rebuilt (views of run 011) and record (figures of run 007)
014,sign-off,0.449,0,0.081,0,0,638032,clean clone of commit 8e71154; make signoff; SIGNOFF PASS; own checks pass
015,sign-off,0.449,0,0.081,0,0,638032,same build as run 014; --release; SIGNOFF PASS
016a,ECO edit,0.350,0,0.080,,0,,first patch of the ring ECO (five gates; ring_room from the next occupancy); flow extraction; layout groups of the sign-off passed; drc stopped once superseded; bench failed on the stopped occupancy (191 against 192)
016,sign-off,0.449,0,0.081,,0,638056,ring ECO configuration (three gates added and one removed); working checkout of commit ce3ef2a; SIGNOFF PASS with frozen and goals; recorded
017,sign-off,0.449,0,0.081,0,0,638056,clean clone of commit 638215b; make signoff; release 1.0 and the ring ECO both SIGNOFF PASS; own checks pass on both layouts
018,sign-off,0.449,0,0.081,0,0,638056,same build as run 017; --release on both configurations; SIGNOFF PASS
019,sign-off timing,0.150,0,0.062,,,638056,release 1.1 layout (f3af3200) timed by the sign-off with the kit's cell Liberty 0.1.4 at three corners; --only timing; hand-off views +0.045 ns
020,sign-off,0.245,0,0.062,,0,638525,release 1.2 timing ECO (152 cells sized; 38 moved; 487 nets rerouted) at 0.1.4; working checkout of commit ebeaaa4; SIGNOFF PASS with frozen and goals; recorded; at 0.1.3 the same layout gives +0.523 and +0.081 (--only timing)
021,sign-off,0.245,0,0.062,0,0,638525,clean clone of commit ebeaaa4; make signoff; releases 1.0 and 1.1 SIGNOFF PASS; release 1.2 failed only record (figures committed later); own checks pass on all three layouts; brought to d6e0b41 the release 1.2 sign-off gave SIGNOFF PASS; --release on run 020's checkout passed
022a,detailed route,0.140,0,0.08,0,0,,release 2.0 flow at the kit's cell Liberty 0.1.4 from synthesis; no spares; layout tool's extraction; func mode
022b,detailed route,0.226,0,0.06,0,0,,select registers' clock gate one level higher; layout tool's extraction; kept
022c,detailed route,0.08 to 0.33,0,0.01 to 0.06,0,0,,four spare plans; layout tool's extraction; last plan kept (42 groups)
022d,detailed route,0.29,0,0.03,0,0,,late gated branches one level higher (61 gates); skew 0.448 ns failed the clock check; rejected
022e,detailed route,0.361,0,0.054,0,0,658856,hand-off SPEF from OpenROAD's extractor; release 2.0 layout (final.def b466db60)
023,sign-off,0.361,0,0.054,0,0,658856,release 2.0 configuration at 0.1.4; working checkout; first run failed only rebuilt and record; after the views were committed SIGNOFF PASS with --record; own checks pass
024,sign-off,0.361,0,0.054,0,0,658856,clean clones: make signoff at 2e31ce4 SIGNOFF PASS for release 2.0 with own checks (35 min); make signoff-releases at 0c8c6cc SIGNOFF PASS for releases 1.0 to 1.2 with hashes and views unchanged (94 min); CI 3m31s
025a,ECO route,0.361,0,0.054,0,0,658856,release 2.1 metal-only ECO: 12 spares reconnected; 31 nets routed on Metal2 and Metal3 with every other wire held; first full sign-off failed frozen on Metal1 (added after the route; taken out again)
025,sign-off,0.361,0,0.054,0,0,658856,release 2.1 configuration; working checkout; SIGNOFF PASS with --record; goals 0 cells added removed resized moved and 31 nets rerouted; own checks pass
026,sign-off,0.361,0,0.054,0,0,658856,clean clones at b5c0d82: make signoff SIGNOFF PASS for releases 2.0 (b466db60) and 2.1 (0008efe8) with every own check (73 min); make signoff-releases SIGNOFF PASS for 1.0 to 1.2 with hashes and views unchanged (102 min); CI 360 s
027,cause table,0.361,0,0.054,0,0,658856,release 2.1 rebuilt from b5c0d82: 8929 buffers and inverters outside the tree and spares by cause; power by group 16.555 mW; goals of release 3.0 committed before its first layout
028a,route,,,,0,,671408,release 3.0 layout 1: reset scan and tie trees left to repair; spare clock gates; power 15.943 mW
028b,route,0.533,0,,0,,663628,layout 4: trees rebuilt after placement; synthesis at high effort; repair after the tree at 0.3 ns; power 15.909 mW
028c,route,0.251,0,0.061,0,,646957,layout 5: stage gates in the RTL; repair after the tree at 0.1 ns; power 14.549 mW
028d,route,0.194,0,0.083,0,,654670,layout 6: synthesis at medium effort; setup under the goal
028e,route,,,,0,,676120,layout 8: placement without timing
028,sign-off,0.271,0,0.094,0,0,645505,release 3.0 (layout 16) with --record: SIGNOFF OPEN; cell area goal missed (pending); own checks pass but clk skew 0.316 ns and buffer count 7237 (pending); power 14.489 mW
029,sign-off,0.271,0,0.094,0,0,645505,clean clone of 8e6b349: make signoff SIGNOFF OPEN (area pending) with final.def ad22dc9d reproduced and own checks passing but check-clocks (pending) (34 min); releases 1.0 to 2.1 signed off again from d6e0b41 and b5c0d82 with hashes and views held; CI at 8580813 6m19s
030,global route,0.240,0,0.05,0,,666032,release 3.0 sources at 6.667 ns: cause table at placement (805 failing of 2909 under +0.74 ns; WNS -0.562 TNS -111.8); area is movable instances at global route
030b,global route,0.220,0,0.05,0,,674311,the same with the reset tree on reset pins only and the test-control port buffers at their pins (placement WNS -0.289 TNS -97.75)
031,route,0.374,0,0.063,0,,643958,layouts 1 to 21 of release 4.0 at 6.667 ns (run 031 record); the release is layout 16; setup and hold from the layout's own extraction; area is movable instances at global route; metric skew 0.079 ns
032,sign-off,0.380,0,0.072,0,0,660570,release 4.0 (layout 16 of run 031, final.def 89503301) with --record: SIGNOFF PASS, 31 passed; power 16.465 mW; own checks pass but clk skew 0.273 ns and insertion 1.714 ns, spares 3.003% and the buffer count (pending); layouts 15 and 17 signed off before it (17 missed the area goal)
033,sign-off,0.380,0,0.072,0,0,660570,clean clone of c7b3e41: make signoff SIGNOFF PASS with final.def 89503301 and the record held (42 min); own checks as run 032 but check-clocks-fault (missing release 3.0 layout; fixed in 9a0a333); releases 1.0 to 3.0 signed off again with hashes and views held; CI 5m42s
034,global route,0.30,0,0.07,0,,,track budget of release 4.0's global route (final.def 89503301) by region and layer and scaled to the shorter logic region; no new layout; figures are release 4.0's at 6.667 ns
035a,placement,,,,,,,release 5.0 layout 1 on the shorter outline: the legaliser stopped (DPL-0036) on the host write guide inside partial blockages
035b,route,0.209,0,0.059,0,0,647212,release 5.0 layout 2: band limits over the 0.68 target and taken out after global placement; setup repair 0.25 ns at global route; sign-off slack +0.210/+0.061; area is the flow's design area less macros
035c,sign-off,0.374,0,0.058,0,0,648399,release 5.0 layout 3: setup repair 0.45 ns at global route; SIGNOFF PASS (power 14.812 mW) but 6,763 buffers and inverters against 6,697 (make buffer-causes)
036,sign-off,0.263,0,0.058,0,0,647070,release 5.0 (layout 4, setup repair 0.35 ns, final.def 7900bbb5) with --record: SIGNOFF PASS, 31 passed; power 14.796 mW; clk skew 0.176 ns, insertion 1.521 ns, metrics 0.050 ns
037,sign-off,0.263,0,0.058,0,0,647070,clean clone of 556a7c0: make signoff SIGNOFF PASS with final.def 7900bbb5 and the record held (34 min) and every own check passing; release 4.0 rebuilt from c7b3e41 with final.def 89503301 and SIGNOFF PASS; all seven released hashes and views held; CI 3m42s
038,budget,,,,,,,SRAM path budget of release 6.0 on release 4.0's routed layout at 7.407 ns with the 512 x 32 Liberty: reads -0.124 to -0.036 ns before the planned leads; no RTL change
039,placement,,,,0,,,track budget of release 6.0's band from release 4.0's global route; trial of release 5.0's netlist on the derivative's floorplan through placement and global route
041a,route,0.26,0,0.02,0,0,,release 6.0 layout 0: release 5.0's netlist with 512 x 32 macros on the derivative's floorplan; clk skew 0.150 ns and metrics 0.060 ns after the metric branch change; flow's own estimate
041b,route,0.34,0,0.03,0,0,,release 6.0 layout 1 of the deep RTL: clk skew 0.326 ns (select registers 0.12 ns early); flow's own estimate
041c,route,0.22,0,0.04,0,0,,release 6.0 layout 2: select registers at the metrics' mean; skew 0.204 ns; flow's own estimate
041d,route,0.27,0,0.01,0,0,,release 6.0 layout 7: select registers landed by sg13g2_buf_8; skew 0.224 ns; sign-off slack +0.269/+0.052 ns
042,sign-off,0.269,0,0.052,0,0,660251,release 6.0 (layout 7, final.def ffe095a9) with --record and from a clean clone: SIGNOFF PASS; power 13.143 mW; buffers and inverters 6,800 against 6,697 (own check fails); release 5.0 rebuilt from 556a7c0 with SIGNOFF PASS and 7900bbb5
045a,route,0.290,0,0.052,0,,,release 6.1 layout 1: global route setup repair a few cells at a time; 6684 buffers and inverters; sign-off slack and electrical groups only
045b,route,0.295,0,0.059,0,,,release 6.1 layout 2: layout 1 and the clock tree cells without load removed; 6676 buffers and inverters; final.def e07a70dd; sign-off slack and electrical groups only
045c,route,0.270,0,0.032,0,,,release 6.1 layout 3 (control): clock tree cells without load removed alone; 6818 buffers and inverters; flow's own estimate after the ECO stage
048,sign-off,0.295,0,0.059,0,0,660084,release 6.1 (layout 2 of run 045, final.def e07a70dd) with --record: SIGNOFF PASS; power 13.092 mW; buffers and inverters 6,676 against 6,697; every own check passes
049,sign-off,0.295,0,0.059,0,0,660084,clean clone of 38acc19: make signoff exit 0 with the same final.def e07a70dd; CI passed; releases 1.0 to 6.0 rebuilt and signed off again with all nine hashes and views held
050,sign-off,0.295,0,0.059,0,0,660084,release 6.1.1 (release 6.1's layout, final.def e07a70dd) with --record: SIGNOFF PASS; every own check passes with bench-steps-wrap and track-budget added; east strip of the Y banks full on Metal2 and Metal4 at global route; clean clone of ce6b733 exit 0 with the same final.def; release 6.1 rebuilt from 05df1af with SIGNOFF PASS; all ten released hashes and views held
051,bench,,,,,,,release 6.2 function: seven RTL faults and the decode program's frame end; eight deep bench cases failing on release 6.1.1 and passing on the mends; no layout
052a,route,0.353,0,0.062,0,,664030,release 6.2 layout 1 (final.def 60851785): partial sign-off; 6803 buffers and inverters; the whole sign-off then failed crossings (rst_n read beside its synchronizer)
052b,route,0.376,0,0.061,0,,,layout 2: tree stage setup repair to 0.0 ns; 6802 buffers and inverters; flow's own estimate after the ECO stage
052c,route,0.284,0,0.003,0,,,layout 3: metric file registers guided to release 6.1's place; 7768 buffers and inverters; flow's own estimate
052d,route,0.361,0,0.056,0,,,layout 4: gates of input port registers held within 0.02 ns of the mean; 6853 buffers and inverters; flow's own estimate
052e,route,0.30,0,0.04,0,,,layout 5: reset bypass nets kept whole in synthesis; crossings still fail; 6537 buffers; clk skew 0.394 ns; flow's report
052f,route,0.38,0,0.06,0,,,layout 6: bypasses as kit multiplexers; crossings pass; 6591 buffers; u_xmem1 lead 0.566 ns against 0.62; flow's report
052g,route,0.27,0,0.08,0,,,layout 7 (final.def 789c19d8): no SRAM lead buffer past the plan; 6495 buffers; every own clock check passes; flow's report
053,sign-off,0.269,0,0.090,0,0,658522,release 6.2 (layout 7 of run 052, final.def 789c19d8) with --record: SIGNOFF PASS; power 12.731 mW; buffers and inverters 6,495 against 6,697; make reset-seeds fails on 13 of 78 seeds with the known cause of run 047; every other own check passes
053b,sign-off,0.269,0,0.090,0,0,658522,clean clone of 06ba5b6: the same final.def 789c19d8 and SIGNOFF PASS with the record held; make reset-seeds fails on the same 13 seeds; CI passed
054a,route,0.311,0,0.023,,,,layout 1 of the gate change (one synthesis build): 7075 buffers; clk skew 0.354 ns; flow's report
054b,route,0.298,0,0.042,,,,layout 2: best of four synthesis builds; 6762 buffers; clk skew 0.355 ns; flow's report
054c,route,0.419,0,0.073,0,,,layout 3: best of eight synthesis builds; 7009 buffers; clk skew 0.206 ns; metric skew 0.112 ns; flow's report
054d,cts,,,,,,,layout 4: layout 1 with late gates hung up to three levels up; 6 of 32 hung as in layout 1; stopped
054e,route,0.314,0,0.034,,,,layout 5: layout 1 with the metric group aimed at the registers' mean late arrival; 7082 buffers; clk skew 0.232 ns; flow's report
054f,route,0.375,0,0.042,0,,,layout 6 (final.def c8219ccb): layout 2 with that aim; 6800 buffers; clk skew 0.264 ns; flow's report
054,sign-off,0.375,0,0.041,0,0,660975,release 6.3 (layout 6 of run 054; final.def c8219ccb) with --record: SIGNOFF PASS; power 13.271 mW; buffers and inverters 6800 against 6697 (pending); every other own check passes; reset-seeds 200 of 200
054g,sign-off,0.375,0,0.041,0,0,660975,clean clone of b5501f9: the same final.def c8219ccb and SIGNOFF PASS with the record held; only the buffer count fails; CI passed
