# Chien unit bench: make run (from this folder or with make -C)
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/chien
RTL_DIR ?= $(ROOT)/rtl
SEED ?= 1
JOBS ?= 160
PARS ?= 8 9 10 11 12

RTL := $(RTL_DIR)/bch_pkg.sv $(RTL_DIR)/clock_gate.sv $(RTL_DIR)/chien_slot.sv \
  $(RTL_DIR)/chien_loader.sv $(RTL_DIR)/chien_roots.sv $(RTL_DIR)/chien.sv
MODELS := $(ROOT)/tests/models/ICGx1_ASAP7_75t_R.sv
BENCH_SRC := chien_ref.sv tb_chien.sv

.PHONY: run four-state lint clean

# one bench per CHIEN_PAR; a run passes only on its PASS line
run:
	for par in $(PARS); do \
	  mkdir -p $(BUILD)/par$$par || exit 1; \
	  verilator --binary --timing -j 2 -Wno-fatal --x-assign unique --x-initial unique \
	    --top-module tb_chien -Mdir $(BUILD)/par$$par -GCHIEN_PAR=$$par -GJOBS=$(JOBS) \
	    $(RTL) $(MODELS) $(BENCH_SRC) > $(BUILD)/par$$par/build.log 2>&1 \
	    || { tail -20 $(BUILD)/par$$par/build.log; exit 1; }; \
	  $(BUILD)/par$$par/Vtb_chien +seed=$(SEED) +verilator+rand+reset+2 +verilator+seed+$(SEED) \
	    > $(BUILD)/par$$par/sim.log 2>&1; \
	  grep -E '^(par|ERROR|PASS|FAIL|%)' $(BUILD)/par$$par/sim.log | head -40; \
	  grep -q "^PASS par $$par$$" $(BUILD)/par$$par/sim.log || exit 1; \
	done

# the four-state simulator is slow, so it gets a few jobs at the smallest and largest CHIEN_PAR
four-state:
	for par in 8 12; do \
	  mkdir -p $(BUILD)/four_state || exit 1; \
	  iverilog -g2012 -o $(BUILD)/four_state/tb_chien_$$par.vvp -Ptb_chien.CHIEN_PAR=$$par \
	    -Ptb_chien.JOBS=10 $(RTL) $(MODELS) $(BENCH_SRC) || exit 1; \
	  vvp -n $(BUILD)/four_state/tb_chien_$$par.vvp +seed=$(SEED) \
	    > $(BUILD)/four_state/sim_$$par.log 2>&1; \
	  grep -E '^(par|ERROR|PASS|FAIL)' $(BUILD)/four_state/sim_$$par.log | head -40; \
	  grep -q "^PASS par $$par$$" $(BUILD)/four_state/sim_$$par.log || exit 1; \
	done

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module chien lint.vlt $(RTL) $(MODELS)

clean:
	rm -rf $(BUILD)
