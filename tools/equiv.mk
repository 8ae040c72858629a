# Equivalence of the placed netlist with the RTL (eqcheck)

EQCHECK ?= eqcheck
EQUIV_DIR := $(abspath build/equiv)
EQUIV_ODB := $(RESULTS)/3_3_place_gp.odb
EQUIV_MACROS := fakeram_256x128 fakeram_256x64 fakeregfile_64x64

# The proof of the block takes about a minute. The budget stops a search that has lost its way (hints
# from another synthesis run, say) before it takes a large share of the CI time.
EQUIV_BUDGET_S := 300

# Libraries in the order of synthesis, with the links resolved because eqcheck refuses them
EQUIV_LIBS := $(realpath \
	$(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(foreach macro,$(EQUIV_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib))
equiv_comma := ,
equiv_space := $(subst ,, )
EQUIV_LIBERTY := $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(patsubst %,'%',$(EQUIV_LIBS)))

.PHONY: equiv-ci equiv-ci-fault

# Netlist of the last flow-ci stage, and the copy that is compared
$(EQUIV_DIR)/inputs/netlist.v: $(EQUIV_ODB) tools/equiv_netlist.tcl
	mkdir -p $(@D)
	EQUIV_ODB=$< EQUIV_NETLIST=$(EQUIV_DIR)/$(DESIGN).v EQUIV_COMPARED=$@ \
	$(LAYPNR) -threads $(NUM_CORES) -exit tools/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/netlist.log; rm -f $@; exit 1; }

# Reference from the RTL
$(EQUIV_DIR)/inputs/reference.v: $(RTL_FILES) $(SYNTH_DIR)/lanes
	mkdir -p $(@D)
	$(GATESYN) ref --top $(DESIGN) -G LANES=$(LANES) --threads $(NUM_CORES) \
	  $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(EQUIV_MACROS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/reference.findings -o $@ $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/reference.log; rm -f $@; exit 1; }

# Job file and run, as $(call equiv_run,NAME,NETLIST,EXITS). eqcheck wants its own folder and the hints
# by their real paths, and build/ may be a link.
define equiv_run
	sed -e "s|@NETLIST@|$(2)|" -e "s|@NAME@|$(1)|" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
	  -e "s|@HINTS@|$$(realpath $(SYNTH_DIR)/stages)|" -e "s|@THREADS@|$(NUM_CORES)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
	  tools/equiv_job.yaml > $(EQUIV_DIR)/$(1).yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(EQCHECK) --config $(1).yaml > $(1).out 2>&1; \
	status=$$?; grep -E "diagnosis|Verdict" $(EQUIV_DIR)/$(1).out; echo "eqcheck exit $$status"; \
	case $$status in $(3)) ;; *) exit 1 ;; esac
endef

# Two clocks need control_rule: off, so glitches and crossings are left to the CDC check.
# scan_en and test_mode are held at 0, which is functional mode. Only exit 0 passes, and exit 2 (no
# answer) fails like a difference.
equiv-ci: $(EQUIV_DIR)/inputs/netlist.v $(EQUIV_DIR)/inputs/reference.v tools/equiv_job.yaml
	$(call equiv_run,proof,inputs/netlist.v,0)

# Self-test with A1 and B of the first AO21 swapped in a copy of the netlist. Under the same job such a
# fault ends as exit 2 (no relation between the registers found) rather than 1, so both count as caught.
# Exits 3 to 5 point at the setup and fail.
$(EQUIV_DIR)/fault/netlist.v: $(EQUIV_DIR)/inputs/netlist.v
	mkdir -p $(@D)
	perl -0pe 's/( AO21x1_ASAP7_75t_\w+ \S+ \(\.A1\()([^)]+)(\),\s*\.A2\([^)]+\),\s*\.B\()([^)]+)/$$1$$4$$3$$2/' $< > $@
	! cmp -s $< $@

equiv-ci-fault: $(EQUIV_DIR)/fault/netlist.v $(EQUIV_DIR)/inputs/reference.v tools/equiv_job.yaml
	$(call equiv_run,fault,fault/netlist.v,1|2)
