# Syndrome unit bench: make run (from this folder or with make -C)
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/syndrome
PYTHON ?= python3
SEED ?= 1
GROUPS ?= 16

RTL := $(ROOT)/rtl/bch_pkg.sv $(ROOT)/rtl/clock_gate.sv $(ROOT)/rtl/syndrome.sv
MODELS := $(ROOT)/tests/models/ICGx1_ASAP7_75t_R.sv
BENCH := $(BUILD)/obj/Vtb_syndrome

.PHONY: run four-state lint clean

run: $(BENCH) $(BUILD)/cases.txt
	$(BENCH) +cases=$(BUILD)/cases.txt +verilator+seed+$(SEED)
	$(BENCH) +cases=$(BUILD)/cases.txt +verilator+seed+$(SEED) +hold=40 +gap=20 +abort=40
	$(BENCH) +cases=$(BUILD)/cases.txt +verilator+seed+$$(($(SEED) + 1)) +hold=60 +abort=60

$(BUILD)/cases.txt: reference.py
	mkdir -p $(BUILD)
	$(PYTHON) reference.py --groups $(GROUPS) --seed $(SEED) --out $@

$(BENCH): $(RTL) $(MODELS) tb_syndrome.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal --top-module tb_syndrome \
	  -Mdir $(BUILD)/obj $(RTL) $(MODELS) tb_syndrome.sv

four-state: $(BUILD)/cases_short.txt
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/tb_syndrome.vvp $(RTL) $(MODELS) tb_syndrome.sv
	vvp -n $(BUILD)/tb_syndrome.vvp +cases=$(BUILD)/cases_short.txt +hold=30 +gap=10 +abort=30

# the four-state simulator is slow, so it gets three groups
$(BUILD)/cases_short.txt: reference.py
	mkdir -p $(BUILD)
	$(PYTHON) reference.py --groups 3 --seed $(SEED) --out $@

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module syndrome $(RTL) $(MODELS)

clean:
	rm -rf $(BUILD)
