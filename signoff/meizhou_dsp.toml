include = ["signoff/meizhou_dsp.limits.toml", "signoff/meizhou_dsp.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/syn/meizhou_dsp.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# release 1.0 hand-off views, held to the ones built from the release 1.0 layout
[[rebuilt]]
committed = "views/release-1.0/meizhou_dsp.lef"
built = "build/views/meizhou_dsp.lef"

[[rebuilt]]
committed = "views/release-1.0/meizhou_dsp_*.lib"
built = "build/views/meizhou_dsp_*.lib"

[[rebuilt]]
committed = "views/release-1.0/meizhou_dsp_*.sdc"
built = "build/views/meizhou_dsp_*.sdc"

