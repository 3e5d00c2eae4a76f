include = ["signoff/meizhou_dsp.limits.toml", "signoff/meizhou_dsp.common.toml", "signoff/meizhou_dsp.kit_corners.toml"]
design = "build/eco/design.json"
patience = 3

# release 2.1: the ring overrun bit, a metal-only ECO with spare cells on the release 2.0 layout
# (make eco)
[files]
synth = "build/eco/syn/meizhou_dsp.v"
def = "build/eco/pnr/final.def"
gds = "build/eco/pnr/final.gds"

# The base layers, the clock tree and the chip's view of the block stay as release 2.0 built them.
# The changed nets may use Metal2 to Metal4, so every layer from Via4 up is held.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[rebuilt]]
committed = "views/meizhou_dsp.lef"
built = "build/eco/views/meizhou_dsp.lef"

[[rebuilt]]
committed = "views/meizhou_dsp_*.lib"
built = "build/eco/views/meizhou_dsp_*.lib"

[[rebuilt]]
committed = "views/meizhou_dsp_*.sdc"
built = "build/eco/views/meizhou_dsp_*.sdc"

# the ECO's own targets
# Written after the patch list and the spare map, and before the first routed ECO run. The ECO
# reconnects placed spares only, so no cell may come, go, change size or move. The map touches 31
# nets: the 12 outputs of the 11 spare gates and the spare flop, the 12 nets of the start that the
# spares read or that lose the moved input (the endpoint's old net and the reset branch among them),
# and the 7 tie nets of the two groups that lose loads. Every other wire is held, so 31 is the bound.
# Setup keeps the release's +0.200 ns at sign-off, hold is met at every corner, and acs_loop is
# held by make check-acs-loop.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 31

[[goal]]
figure = "setup_slack_ns"
min = 0.200

[[goal]]
figure = "hold_slack_ns"
min = 0.0
