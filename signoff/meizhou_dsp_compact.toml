include = ["signoff/meizhou_dsp_compact.limits.toml", "signoff/meizhou_dsp.common.toml", "signoff/meizhou_dsp.kit_corners.toml"]
design = "design.json"
patience = 3

# release 5.0: the block on the shorter outline at 135 MHz, built from its release commit 556a7c0
# in build/releases/src-5 by make signoff-releases; here the default build of rtl/ stands for its
# sources, which the unit equivalence proves equal
[files]
synth = "build/releases/src-5/build/syn/meizhou_dsp.v"
def = "build/releases/src-5/build/pnr/final.def"
gds = "build/releases/src-5/build/pnr/final.gds"

# The start is the release 1.0 layout, rebuilt from its release commit by the same make signoff. The
# ports and the pin order stay as the chip's top level has them. The pin shapes and the outline
# change with the height, and the project's pin check holds every north pin's x position.
[frozen]
start = "build/releases/src/build/pnr/final.def"
keep = ["ports", "pin_order"]
reason = "the shorter outline moves the west pins and the die's top edge"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[rebuilt]]
committed = "views/release-5.0/meizhou_dsp.lef"
built = "build/releases/src-5/build/views/meizhou_dsp.lef"

[[rebuilt]]
committed = "views/release-5.0/meizhou_dsp_*.lib"
built = "build/releases/src-5/build/views/meizhou_dsp_*.lib"

[[rebuilt]]
committed = "views/release-5.0/meizhou_dsp_*.sdc"
built = "build/releases/src-5/build/views/meizhou_dsp_*.sdc"

# closure goals
# Derived in the track budget record of the shorter outline (run 034) and written before its first
# routed layout. Power is release 4.0's 16.465 mW scaled to 135 MHz (14.82 mW) with 0.38 mW for the
# denser wiring, and cell area release 4.0's goal. Setup keeps +0.200 ns at sign-off and +0.100 ns
# with the hand-off views, held by make check-views. Hold is met at every corner.
[[goal]]
figure = "power_mw"
max = 15.20

[[goal]]
figure = "cell_area_um2"
max = 665000

[[goal]]
figure = "setup_slack_ns"
min = 0.200

[[goal]]
figure = "hold_slack_ns"
min = 0.0
