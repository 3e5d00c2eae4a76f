include = ["signoff/meizhou_dsp.limits.toml", "signoff/meizhou_dsp.common.toml", "signoff/meizhou_dsp.kit_corners.toml"]
design = "design.json"
patience = 3

# release 2.0: a base layout from synthesis on, at the kit's cell Liberty 0.1.4, with spare cells
[files]
synth = "build/syn/meizhou_dsp.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# The chip's top level stays as it is: the start is the release 1.0 layout, rebuilt from its release
# commit by the same make signoff, whose ports, pins and outline releases 1.1 and 1.2 kept.
[frozen]
start = "build/releases/src/build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[rebuilt]]
committed = "views/release-2.0/meizhou_dsp.lef"
built = "build/views/meizhou_dsp.lef"

[[rebuilt]]
committed = "views/release-2.0/meizhou_dsp_*.lib"
built = "build/views/meizhou_dsp_*.lib"

[[rebuilt]]
committed = "views/release-2.0/meizhou_dsp_*.sdc"
built = "build/views/meizhou_dsp_*.sdc"

# closure goals
# Written after the first routed flow layouts of run 022 and before the first sign-off run (design
# review, R7-7); the values are the ones that the release asked for, and none was moved. The chip times the block with the hand-off SPEF, which read
# about 0.1 ns less setup slack than the sign-off's own extraction on release 1.1 and 1.2 (design
# review, R6-2), so a sign-off slack of +0.200 ns leaves about +0.1 ns with the hand-off views;
# make check-views holds those to +0.100 ns at the slow corner. Hold is met at every corner by the
# timing check's own bars, and acs_loop by make check-acs-loop.
[[goal]]
figure = "setup_slack_ns"
min = 0.200
