# Unit bench of the update engine at both lane counts (make -j2 runs on two threads)
REPO := $(abspath ../../..)
BUILD := $(REPO)/build/engine
SEED ?= 1
FLOW_HOME ?= /opt/orfs/flow
JOBS ?= 1

RTL := $(addprefix $(REPO)/rtl/,dpd_pkg.sv p_schedule_pkg.sv clock_gate.sv rls_multiplier.sv \
  rls_complex_mac.sv rls_round.sv rls_matrix_update.sv rls_seed_table.sv mbist_collar.sv sram_256x64.sv \
  p_store.sv rls_update_engine.sv) \
  $(REPO)/sim/fakeram_256x64.v
CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: all run schedule
all: run

schedule:
	python3 $(REPO)/scripts/gen_p_schedule.py

$(BUILD)/terms%/cases.txt: engine_cases.py $(REPO)/model/rls.py $(REPO)/model/basis.py \
  $(REPO)/model/fixed.py $(REPO)/rtl/dpd_pkg.sv
	mkdir -p $(dir $@)
	python3 engine_cases.py --terms $* --seed $(SEED) --output $@

$(BUILD)/terms20/Vtb_engine: LANES = 2
$(BUILD)/terms10/Vtb_engine: LANES = 1
$(BUILD)/terms%/Vtb_engine: tb_engine.sv $(RTL)
	mkdir -p $(dir $@)obj
	verilator --binary --timing --assert -j $(JOBS) --build-jobs $(JOBS) --timescale 1ps/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --unroll-count 8 --output-split 3000 \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -GLANES=$(LANES) --top-module tb_engine \
	  --Mdir $(dir $@)obj -o $@ $(RTL) tb_engine.sv -v $(CELLS)

run: $(BUILD)/terms20/Vtb_engine $(BUILD)/terms10/Vtb_engine \
     $(BUILD)/terms20/cases.txt $(BUILD)/terms10/cases.txt
	$(BUILD)/terms20/Vtb_engine +cases=$(BUILD)/terms20/cases.txt
	$(BUILD)/terms10/Vtb_engine +cases=$(BUILD)/terms10/cases.txt
