# Honeyguide-DPD

.DEFAULT_GOAL := all
.PHONY: all
all: place

# Synthesis, floorplan and placement (targets synth, floorplan, place, flow-ci)
include tools/flow.mk

# Sign-off and continuous integration
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/honeyguide_dpd.toml
SIGNOFF_CHECKS_CI := lock,design,bench

.PHONY: model-test signoff-ci signoff-early ci

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

signoff-ci:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CHECKS_CI) --out build/signoff/ci -j 4

signoff-early: flow-ci
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(CI_DIR)/global_place.def --out build/signoff/early -j 4

ci: model-test signoff-ci flow-ci signoff-early
