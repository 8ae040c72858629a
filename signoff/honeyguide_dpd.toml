# Sign-off configuration of the flat block
include = ["signoff/honeyguide_dpd.limits.toml", "signoff/honeyguide_dpd.feeds.toml", "signoff/honeyguide_dpd.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/honeyguide_dpd/synth/honeyguide_dpd.v"
def = "build/honeyguide_dpd/final/honeyguide_dpd.def"
gds = "build/honeyguide_dpd/final/honeyguide_dpd.gds"
