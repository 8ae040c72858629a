# Unit and smoke runs of the real-time path, at both lane counts (scripts in tools/unit)
SCENARIOS := basic adapt reset
LANE_COUNTS := 2 1
SAMPLES ?= 1700

.PHONY: all terms smoke

all: terms smoke

terms:
	../../../tools/unit/datapath_terms.sh

smoke:
	for lanes in $(LANE_COUNTS); do for scenario in $(SCENARIOS); do \
	  LANES=$$lanes SCENARIO=$$scenario SAMPLES=$(SAMPLES) ../../../tools/unit/datapath_smoke.sh || exit 1; \
	done; done
