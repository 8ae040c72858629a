# Honeyguide-DPD

.DEFAULT_GOAL := all
.PHONY: all
all: place

# Synthesis, floorplan and placement (targets synth, floorplan, place, flow-ci)
include tools/flow.mk
