# Setup repair of the placed design before legalization. Timing-driven placement sizes and buffers as it
# spreads, but leaves a few weak drivers on long late wires at the ends of the deepest paths (the
# envelope products end on an AO32x1 with a 120 ps edge), which is what the placed timing then reads.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
