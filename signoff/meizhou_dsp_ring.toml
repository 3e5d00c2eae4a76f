include = ["signoff/meizhou_dsp.limits.toml", "signoff/meizhou_dsp.common.toml"]
design = "build/eco/design.json"
patience = 3

# release 1.1: the decision ring ECO on the release 1.0 layout (make eco)
[files]
synth = "build/eco/syn/meizhou_dsp.v"
def = "build/eco/pnr/final.def"
gds = "build/eco/pnr/final.gds"

[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_38009_"]
reason = "_38009_ drove only the old ring threshold and reads nothing after the ECO"

# release 1.1 hand-off views, held to the ones built from the ECO layout
[[rebuilt]]
committed = "views/release-1.1/meizhou_dsp.lef"
built = "build/eco/views/meizhou_dsp.lef"

[[rebuilt]]
committed = "views/release-1.1/meizhou_dsp_*.lib"
built = "build/eco/views/meizhou_dsp_*.lib"

[[rebuilt]]
committed = "views/release-1.1/meizhou_dsp_*.sdc"
built = "build/eco/views/meizhou_dsp_*.sdc"

# the ECO's own targets
# The patch list brings three gates, and the old threshold's last gate is left without loads. The
# patch needs 14 nets routed again: the three new ones, the eight that the new gates read, the old
# threshold's net and the two inputs of the removed gate. The router may also move a neighbour's wire
# for pin access. Fill cells are not counted.
[[goal]]
figure = "bench_ring_peak"
max = 192

[[goal]]
figure = "cells_added"
max = 3

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20
