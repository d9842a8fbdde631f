# Nested-syndrome unit bench: make run (from this folder or with make -C)
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/nested
PYTHON ?= python3
SEED ?= 1
REPEAT ?= 2

RTL := $(ROOT)/rtl/bch_pkg.sv $(ROOT)/rtl/clock_gate.sv $(ROOT)/rtl/nested.sv
MODELS := $(ROOT)/tests/models/ICGx1_ASAP7_75t_R.sv
BENCH := $(BUILD)/obj/Vtb_nested

.PHONY: run four-state lint clean

run: $(BENCH) $(BUILD)/cases.txt
	$(BENCH) +cases=$(BUILD)/cases.txt +verilator+seed+$(SEED)
	$(BENCH) +cases=$(BUILD)/cases.txt +verilator+seed+$(SEED) +hold=40

$(BUILD)/cases.txt: reference.py
	mkdir -p $(BUILD)
	$(PYTHON) reference.py --repeat $(REPEAT) --seed $(SEED) --out $@

$(BENCH): $(RTL) $(MODELS) tb_nested.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal --top-module tb_nested \
	  -Mdir $(BUILD)/obj $(RTL) $(MODELS) tb_nested.sv

four-state: $(BUILD)/cases.txt
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/tb_nested.vvp $(RTL) $(MODELS) tb_nested.sv
	vvp -n $(BUILD)/tb_nested.vvp +cases=$(BUILD)/cases.txt +hold=30

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module nested $(RTL) $(MODELS)

clean:
	rm -rf $(BUILD)
