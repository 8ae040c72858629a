# Unit testbenches of the configuration crossing and the memory wrappers (Verilator)

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD := $(ROOT)/build/infra
CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SEEDS ?= 1 2 3 4 5 6 7 8 9 10
ACCESSES ?= 20000
PLUSARGS ?=
VERILATOR_FLAGS := --binary --timing -j 2 --timescale 1ps/1ps --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN

CROSSING_RTL := $(ROOT)/rtl/dpd_pkg.sv $(ROOT)/rtl/reset_sync.sv $(ROOT)/rtl/clock_gate.sv \
                $(ROOT)/rtl/reg_interface.sv $(ROOT)/rtl/core_bridge.sv
MEMORY_RTL := $(ROOT)/rtl/dpd_pkg.sv $(ROOT)/rtl/mbist_collar.sv \
              $(ROOT)/rtl/sram_256x128.sv $(ROOT)/rtl/sram_256x64.sv $(ROOT)/rtl/coef_ram_64x64.sv \
              $(ROOT)/rtl/clock_gate.sv $(ROOT)/sim/fakeram_256x128.v $(ROOT)/sim/fakeram_256x64.v \
              $(ROOT)/sim/fakeregfile_64x64.v

.PHONY: all memories crossing crossing-meta

all: memories crossing crossing-meta

memories:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module tb_memories --Mdir $(BUILD)/memories -o sim \
	  $(ROOT)/tests/unit/sram/tb_memories.sv $(MEMORY_RTL) -v $(CELLS) > $(BUILD)/memories.build.log
	$(BUILD)/memories/sim +verilator+seed+1 | tee $(BUILD)/memories.log

# Synchronizers as in the RTL
crossing:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module tb_crossing --Mdir $(BUILD)/crossing -o sim \
	  $(CROSSING_RTL) $(ROOT)/rtl/sync_2ff.sv $(ROOT)/tests/unit/cdc/tb_crossing.sv -v $(CELLS) \
	  > $(BUILD)/crossing.build.log
	for seed in $(SEEDS); do \
	  $(BUILD)/crossing/sim +verilator+seed+$$seed +accesses=$(ACCESSES) $(PLUSARGS) > $(BUILD)/crossing.$$seed.log || exit 1; \
	  grep '^cdc:' $(BUILD)/crossing.$$seed.log; \
	  grep -q 'cdc: 1 passed, 0 failed' $(BUILD)/crossing.$$seed.log || exit 1; \
	done

# Synchronizers that resolve a late input change at random
crossing-meta:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module tb_crossing --Mdir $(BUILD)/crossing_meta -o sim \
	  $(CROSSING_RTL) $(ROOT)/tests/unit/cdc/sync_2ff_meta.sv $(ROOT)/tests/unit/cdc/tb_crossing.sv -v $(CELLS) \
	  > $(BUILD)/crossing_meta.build.log
	for seed in $(SEEDS); do \
	  $(BUILD)/crossing_meta/sim +verilator+seed+$$seed +accesses=$(ACCESSES) $(PLUSARGS) > $(BUILD)/crossing_meta.$$seed.log || exit 1; \
	  grep '^cdc:' $(BUILD)/crossing_meta.$$seed.log; \
	  grep -q 'cdc: 1 passed, 0 failed' $(BUILD)/crossing_meta.$$seed.log || exit 1; \
	done
