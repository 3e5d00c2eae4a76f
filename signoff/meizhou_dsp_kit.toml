include = ["signoff/meizhou_dsp.limits.toml", "signoff/meizhou_dsp.common.toml", "signoff/meizhou_dsp.kit_corners.toml"]
design = "build/eco/design.json"
patience = 3

# measurement: the release 1.1 layout (the decision ring ECO, make eco) timed with the kit's
# standard-cell Liberty, revision 0.1.4; run with --only timing (make measure-kit)
[files]
synth = "build/eco/syn/meizhou_dsp.v"
def = "build/eco/pnr/final.def"
gds = "build/eco/pnr/final.gds"
