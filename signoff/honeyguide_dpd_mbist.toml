# Power and static drop of the block while the memory self-test runs, with the activity of the bench's
# full-pass run between the start and the end of the test. Everything else is the block's own
# configuration; only power and ir are run from this file.
include = ["signoff/honeyguide_dpd.limits.toml", "signoff/honeyguide_dpd.feeds.toml", "signoff/honeyguide_dpd.common.toml"]
name = "honeyguide_dpd-mbist"
design = "design.json"
patience = 3

[files]
synth = "build/honeyguide_dpd/synth/honeyguide_dpd.v"
def = "build/honeyguide_dpd/final/honeyguide_dpd.def"
gds = "build/honeyguide_dpd/final/honeyguide_dpd.gds"

[power]
workload = "test=mbist_pass"
from_ns = "mbist_start_ns"
to_ns = "mbist_done_ns"
