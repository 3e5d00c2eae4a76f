include = ["signoff/meizhou_dsp_deep.limits.toml", "signoff/meizhou_dsp.common.toml", "signoff/meizhou_dsp.kit_corners.toml"]
design = "design_deep.json"
patience = 3

# release 6.0: 512-word X and Y banks on the full outline at 135 MHz, a new layout from synthesis on
[files]
synth = "build/syn/meizhou_dsp.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the default build's X and Y banks, which the RTL names beside the deep ones and the frozen check
# reads in its start layout, release 1.0's
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The start is the release 1.0 layout, rebuilt from its release commit by the same make signoff. The
# ports and the pin order stay as the chip's top level has them. Three west pins move up beside the
# taller band, and the project's pin check holds every other pin at release 1.0's position.
[frozen]
start = "build/releases/src/build/pnr/final.def"
keep = ["ports", "pin_order"]
reason = "the taller SRAM band moves scan_in[0], scan_out[0] and scan_in[1] up the west edge"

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
# Derived in the goals record of the deeper memories (run 040) and written before the first routed
# layout. Power is release 5.0's 14.80 mW with the X and Y macros' added access energy at the
# workload's counts and the longer band wires. Setup keeps +0.200 ns at sign-off and +0.100 ns with
# the hand-off views, held by make check-views. Hold is met at every corner.
[[goal]]
figure = "power_mw"
max = 15.40

[[goal]]
figure = "cell_area_um2"
max = 665000

[[goal]]
figure = "setup_slack_ns"
min = 0.200

[[goal]]
figure = "hold_slack_ns"
min = 0.0
