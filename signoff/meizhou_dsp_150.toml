include = ["signoff/meizhou_dsp_150.limits.toml", "signoff/meizhou_dsp.common.toml", "signoff/meizhou_dsp.kit_corners.toml"]
design = "design.json"
patience = 3

# release 4.0: the 150 MHz grade, a new layout from synthesis on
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
# Derived in the cause table record of release 3.0's sources at 6.667 ns (run 030) and written
# before the first routed layout of this release. Power is release 3.0's 14.489 mW scaled to
# 150 MHz (16.10 mW) plus 5%, and cell area release 3.0's 645,505 um2 plus 3%. Setup keeps
# +0.100 ns at sign-off and +0.050 ns with the hand-off views, held by make check-views. Hold is
# met at every corner.
[[goal]]
figure = "power_mw"
max = 16.90

[[goal]]
figure = "cell_area_um2"
max = 665000

[[goal]]
figure = "setup_slack_ns"
min = 0.100

[[goal]]
figure = "hold_slack_ns"
min = 0.0
