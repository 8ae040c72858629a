# Honeyguide-DPD

.DEFAULT_GOAL := all
.PHONY: all
all: final views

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

.PHONY: model-test signoff-ci signoff-early mutant-proofs ci

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# Proofs that the surviving mutants change no output (tb/README.rst)
mutant-proofs:
	$(PYTHON) tb/prove_survivors.py

signoff-ci:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CHECKS_CI) --out build/signoff/ci -j 4

signoff-early: flow-ci
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(CI_DIR)/global_place.def --out build/signoff/early -j 4

# Full sign-off of the routed layout. Its peak was about 21 GB of memory in use on the whole machine
# (runs/signoff-5.rst), so nothing else heavy may run beside it.
.PHONY: signoff signoff-timing
# The project's own netlist checks run first, since they take about a minute.
# SIGNOFF_FLAGS takes --record or --release.
SIGNOFF_FLAGS ?=
signoff: final
	$(MAKE) checks
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_FLAGS)

# Timing, electrical and constraint checks alone, between layouts
SIGNOFF_CHECKS_TIMING := slack,electrical,clocks,sdc,constrained,exceptions
signoff-timing: final
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CHECKS_TIMING) --out build/signoff/timing -j 4

ci: model-test mutant-proofs signoff-ci flow-ci equiv-ci signoff-early
