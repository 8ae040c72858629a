# Record of the operand copies and layout buffers on the basis, frame and segment nets (make clones)
# The placed databases are read by laypnr, the table is written into runs/fanout-clones.rst.

FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= /usr/local/bin/laypnr
PYTHON ?= python3

CLONE_DIR ?= build/clones
CLONE_RECORD ?= runs/fanout-clones.rst
CLONE_THREADS ?= 4
FANOUT_LIMIT ?= 24

# The run after the copies, read at global and at detailed placement
CLONE_RUN ?= build/honeyguide_dpd/results
CLONE_RUN_LABEL ?= the layout in $(CLONE_RUN)
CLONE_GLOBAL_DB ?= $(CLONE_RUN)/3_3_place_gp.odb
CLONE_DETAILED_DB ?= $(CLONE_RUN)/3_5_place_dp.odb
CLONE_SDC ?= $(CLONE_RUN)/3_place.sdc
CLONE_NETLIST ?= $(firstword $(wildcard $(CLONE_RUN)/6_final.v) $(CLONE_DIR)/placed.v)

# Placement 01, the last one placed without the copies, rebuilt from its commit below
CLONE_BASE_COMMIT ?= 6db42dd^
CLONE_BASE_DIR ?= $(CLONE_DIR)/base
CLONE_BASE_RESULTS := $(CLONE_BASE_DIR)/src/build/honeyguide_dpd/results
CLONE_BASE ?= $(CLONE_BASE_RESULTS)
CLONE_BASE_LABEL ?= placement 01 at 6db42dd^
CLONE_BASE_DB ?= $(CLONE_BASE)/3_5_place_dp.odb
CLONE_BASE_SDC ?= $(CLONE_BASE)/3_place.sdc

# Slow corner, all three thresholds, and the memories
CLONE_LIBERTY ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
CLONE_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(CLONE_LIBERTY)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(CLONE_LIBERTY)/$(macro).lib)
CLONE_RC ?= $(FLOW_HOME)/platforms/asap7/setRC.tcl

# Database, SDC, dump name
define clone_dump
	CLONE_LIBS='$(CLONE_LIBS)' CLONE_RC=$(CLONE_RC) CLONE_DB=$(1) CLONE_SDC=$(2) CLONE_OUT=$(CLONE_DIR)/$(3).tsv \
	  $(LAYPNR) -threads $(CLONE_THREADS) -exit scripts/clone_timing.tcl > $(CLONE_DIR)/$(3).log 2>&1 \
	  || { tail -5 $(CLONE_DIR)/$(3).log; exit 1; }
endef

# Placement 01 from its commit
# The commit's own Makefile runs synthesis and the flow through detailed placement in the commit's own
# build folder, on the four threads that it sets itself. It runs as a make of its own, with MAKEFLAGS
# emptied, so that no variable, job slot or -n given to this make reaches it. A failed build leaves no
# result behind that a later make could take for a finished one.
$(CLONE_BASE_RESULTS)/3_5_place_dp.odb $(CLONE_BASE_RESULTS)/3_place.sdc &:
	rm -rf $(CLONE_BASE_DIR)/src
	mkdir -p $(CLONE_BASE_DIR)/src
	git archive --output $(CLONE_BASE_DIR)/source.tar $(CLONE_BASE_COMMIT)
	tar -xf $(CLONE_BASE_DIR)/source.tar -C $(CLONE_BASE_DIR)/src
	rm $(CLONE_BASE_DIR)/source.tar
	MAKEFLAGS= make -C $(CLONE_BASE_DIR)/src place > $(CLONE_BASE_DIR)/place.log 2>&1 \
	  || { tail -20 $(CLONE_BASE_DIR)/place.log; rm -f $(CLONE_BASE_RESULTS)/3_5_place_dp.odb $(CLONE_BASE_RESULTS)/3_place.sdc; \
	       echo "placement 01 was not rebuilt from $(CLONE_BASE_COMMIT), see $(CLONE_BASE_DIR)/place.log"; exit 1; }
	test -f $(CLONE_BASE_RESULTS)/3_5_place_dp.odb
	test -f $(CLONE_BASE_RESULTS)/3_place.sdc

.PHONY: clones

# The dumps run one after the other, so that no more than CLONE_THREADS threads run at once.
clones: $(CLONE_BASE_DB) $(CLONE_BASE_SDC)
	mkdir -p $(CLONE_DIR)
	$(call clone_dump,$(CLONE_BASE_DB),$(CLONE_BASE_SDC),base)
	$(call clone_dump,$(CLONE_GLOBAL_DB),$(CLONE_SDC),global)
	$(call clone_dump,$(CLONE_DETAILED_DB),$(CLONE_SDC),detailed)
	if [ "$(CLONE_NETLIST)" = "$(CLONE_DIR)/placed.v" ]; then \
	  CHECK_ODB=$(CLONE_DETAILED_DB) CHECK_NETLIST=$(CLONE_DIR)/placed.v \
	    $(LAYPNR) -threads $(CLONE_THREADS) -exit scripts/write_netlist.tcl > $(CLONE_DIR)/placed.log 2>&1 \
	    || { tail -5 $(CLONE_DIR)/placed.log; exit 1; }; \
	fi
	echo "fanout of $(CLONE_NETLIST)" > $(CLONE_DIR)/fanout.log
	$(PYTHON) scripts/check_fanout.py --netlist $(CLONE_NETLIST) --liberty-dir $(CLONE_LIBERTY) --limit $(FANOUT_LIMIT) \
	  >> $(CLONE_DIR)/fanout.log || true
	$(PYTHON) scripts/clone_record.py --base $(CLONE_DIR)/base.tsv --base-label '$(CLONE_BASE_LABEL)' \
	  --global-place $(CLONE_DIR)/global.tsv --detailed $(CLONE_DIR)/detailed.tsv --run-label '$(CLONE_RUN_LABEL)' \
	  --fanout-log $(CLONE_DIR)/fanout.log --limit $(FANOUT_LIMIT) --record $(CLONE_RECORD)
