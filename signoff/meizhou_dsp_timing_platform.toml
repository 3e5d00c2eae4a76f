include = ["signoff/meizhou_dsp.limits.toml", "signoff/meizhou_dsp.common.toml"]
design = "build/eco/design.json"
patience = 3

# measurement: the release 1.2 layout (the timing ECO, make timing-eco) timed with the flow platform's
# cell Liberty, revision 0.1.3, for comparison with its sign-off at the kit's revision; run with
# --only timing (make measure-platform)
[files]
synth = "build/eco/syn/meizhou_dsp.v"
def = "build/timing/pnr/final.def"
gds = "build/timing/pnr/final.gds"
