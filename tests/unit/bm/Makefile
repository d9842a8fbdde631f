# Unit test of bm: random and directed cases at full and at withheld grant rates
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_bm
RTL := $(ROOT)/rtl/bch_pkg.sv $(ROOT)/rtl/clock_gate.sv $(ROOT)/tests/models/ICGx1_ASAP7_75t_R.sv \
       $(ROOT)/rtl/bm_syndromes.sv $(ROOT)/rtl/bm_locator.sv $(ROOT)/rtl/bm.sv
CASES := 2000
SEED := 1

.PHONY: test clean

test: $(BUILD)/obj/Vtb_bm $(BUILD)/cases.hex
	$(BUILD)/obj/Vtb_bm +cases=$(BUILD)/cases.hex +grant=100 | tee $(BUILD)/full.log
	grep -q "bm unit test: PASS" $(BUILD)/full.log
	$(BUILD)/obj/Vtb_bm +cases=$(BUILD)/cases.hex +grant=60 +verilator+seed+7 | tee $(BUILD)/withheld.log
	grep -q "bm unit test: PASS" $(BUILD)/withheld.log

$(BUILD)/cases.hex: bm_reference.py
	mkdir -p $(BUILD)
	python3 bm_reference.py --seed $(SEED) --count $(CASES) $@

$(BUILD)/obj/Vtb_bm: tb_bm.sv $(RTL)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal --top-module tb_bm -Mdir $(BUILD)/obj $(RTL) tb_bm.sv > $(BUILD)/verilator.log 2>&1 || (cat $(BUILD)/verilator.log; false)

clean:
	rm -rf $(BUILD)
