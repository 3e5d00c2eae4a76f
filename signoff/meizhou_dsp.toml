include = ["signoff/meizhou_dsp.limits.toml", "signoff/meizhou_dsp.common.toml", "signoff/meizhou_dsp.kit_corners.toml"]
design = "design.json"
patience = 3

# release 3.0: a new base layout from synthesis on, with the OVERRUN bit in the sources
[files]
synth = "build/syn/meizhou_dsp.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# The chip's top level stays as it is: the start is the release 1.0 layout, rebuilt from its release
# commit by the same make signoff, whose ports, pins and outline every later release kept.
[frozen]
start = "build/releases/src/build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[rebuilt]]
committed = "views/meizhou_dsp.lef"
built = "build/views/meizhou_dsp.lef"

[[rebuilt]]
committed = "views/meizhou_dsp_*.lib"
built = "build/views/meizhou_dsp_*.lib"

[[rebuilt]]
committed = "views/meizhou_dsp_*.sdc"
built = "build/views/meizhou_dsp_*.sdc"

# closure goals
# Derived from the cause table of release 2.1 (run 027) and written before the first routed layout
# of this release. Power and cell area are 5% and 4% under release 2.1's sign-off figures on the
# same workload and corner (16.555 mW, 658,856 um2). Setup keeps +0.200 ns at sign-off, which leaves
# about +0.1 ns with the hand-off SPEF (design review, R6-2), held by make check-views. Hold is met
# at every corner.
[[goal]]
figure = "power_mw"
max = 15.70

[[goal]]
figure = "cell_area_um2"
max = 632500

[[goal]]
figure = "setup_slack_ns"
min = 0.200

[[goal]]
figure = "hold_slack_ns"
min = 0.0
