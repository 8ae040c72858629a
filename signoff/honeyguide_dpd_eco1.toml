# Sign-off configuration of release 2.2: release 2.1's layout with the metal-only change of two reset values
include = ["signoff/honeyguide_dpd_eco1.limits.toml", "signoff/honeyguide_dpd.feeds.toml", "signoff/honeyguide_dpd.common.toml"]
design = "build/honeyguide_dpd_eco1/src/design.json"
patience = 3

[files]
synth = "build/honeyguide_dpd_eco1/synth/honeyguide_dpd.v"
def = "build/honeyguide_dpd_eco1/final/honeyguide_dpd.def"
gds = "build/honeyguide_dpd_eco1/final/honeyguide_dpd.gds"

# The change may only rewire: every cell, filler and tap keeps its master and place, and every mask from
# V4 up keeps its shapes, since the change routes on M2 to M4 with M1 for pin access.
[frozen]
start = "build/honeyguide_dpd/final/honeyguide_dpd.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "metal-only change on release 2.1's spare cells"
