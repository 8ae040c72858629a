# Honeyguide-DPD

.DEFAULT_GOAL := all
.PHONY: all
all: final views eco

# Synthesis and layout (targets synth, floorplan, place, cts, grt, route, final, views, flow-ci)
include tools/flow.mk
include tools/equiv.mk
include tools/checks.mk

# Record of the operand copies and fanout buffers (target clones)
include tools/clones.mk

# Release 2.2: the patched design and its metal-only change on release 2.1's layout (target eco)
include tools/eco.mk

# Sign-off and continuous integration
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/honeyguide_dpd.toml
SIGNOFF_CHECKS_CI := lock,design,bench,mutants,coverage

.PHONY: model-test signoff-ci signoff-early mutant-proofs ci eco-ci

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# Proofs that the surviving mutants change no output (tb/README.rst)
mutant-proofs:
	$(PYTHON) tb/prove_survivors.py

signoff-ci:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CHECKS_CI) --out build/signoff/ci -j 4

# The patched copy of release 2.2: its model tests, its generated cases, and its bench
eco-ci: eco-source eco-model-test eco-cases
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/eco-ci -j 4

signoff-early: flow-ci
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(CI_DIR)/global_place.def --out build/signoff/early -j 4

# Full sign-off of both layouts: release 2.1's and release 2.2's, which is 2.1's with the metal-only
# change. Each run peaked at about 17 GB of memory in use, so the two run side by side, except when they
# record their figures, which both write into runs/signoff.csv.
.PHONY: signoff signoff-timing
# The project's own netlist checks run first on both final netlists, since they take about a minute each.
# SIGNOFF_FLAGS takes --record or --release.
SIGNOFF_FLAGS ?=
ECO_SIGNOFF_CONFIG := signoff/honeyguide_dpd_eco1.toml
signoff: final eco
	$(MAKE) checks
	$(MAKE) checks-eco
	$(MAKE) eco-bench-bad
	@if echo "$(SIGNOFF_FLAGS)" | grep -q -- --record; then \
	  $(SIGNOFF) run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_FLAGS); base=$$?; \
	  $(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j 4 $(SIGNOFF_FLAGS); eco=$$?; \
	else \
	  $(SIGNOFF) run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_FLAGS) > build/signoff-base.log 2>&1 & base_pid=$$!; \
	  $(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j 4 $(SIGNOFF_FLAGS) > build/signoff-eco1.log 2>&1 & eco_pid=$$!; \
	  wait $$base_pid; base=$$?; wait $$eco_pid; eco=$$?; \
	  cat build/signoff-base.log build/signoff-eco1.log; \
	fi; \
	echo "sign-off exit codes: release 2.1 $$base, release 2.2 $$eco"; test $$base -eq 0 -a $$eco -eq 0

# The own netlist and view checks on release 2.2's layout, which has no floorplan or placement of its own
ECO_CHECK_VARS := CHECK_DESIGN_DIR=build/honeyguide_dpd_eco1 CHECK_DIR=build/checks-eco1 \
	FLOORPLAN_ODB=build/honeyguide_dpd/results/2_floorplan.odb PLACED_ODB=build/honeyguide_dpd/results/3_5_place_dp.odb \
	PLACED_DEF_FILE=build/honeyguide_dpd/placed.def
.PHONY: checks-eco check-views-eco
checks-eco: eco-layout
	$(MAKE) checks $(ECO_CHECK_VARS)

check-views-eco: eco
	$(MAKE) check-views $(ECO_CHECK_VARS)

# Timing, electrical and constraint checks alone, between layouts
SIGNOFF_CHECKS_TIMING := slack,electrical,clocks,sdc,constrained,exceptions
signoff-timing: final
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CHECKS_TIMING) --out build/signoff/timing -j 4

ci: model-test mutant-proofs signoff-ci flow-ci equiv-ci signoff-early eco-ci
