# Unit test of bm
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_bm
RTL := $(ROOT)/rtl/bch_pkg.sv $(ROOT)/rtl/clock_gate.sv $(ROOT)/tests/models/ICGx1_ASAP7_75t_R.sv \
       $(ROOT)/rtl/bm_syndromes.sv $(ROOT)/rtl/bm_locator.sv $(ROOT)/rtl/bm.sv
CASES := 2000
SEED := 1

.PHONY: test bad-input four-state clean

# every grant at once, then 60% of them withheld at random
test: $(BUILD)/obj/Vtb_bm $(BUILD)/cases.hex bad-input four-state
	$(BUILD)/obj/Vtb_bm +cases=$(BUILD)/cases.hex +grant=100 | tee $(BUILD)/full.log
	grep -q "bm unit test: PASS" $(BUILD)/full.log
	$(BUILD)/obj/Vtb_bm +cases=$(BUILD)/cases.hex +grant=60 +verilator+seed+7 | tee $(BUILD)/withheld.log
	grep -q "bm unit test: PASS" $(BUILD)/withheld.log

# a short four-state run under Icarus, where an unknown output fails a check
four-state: $(BUILD)/cases.hex
	iverilog -g2012 -o $(BUILD)/tb_bm.vvp $(RTL) tb_bm.sv 2> $(BUILD)/iverilog.log || (cat $(BUILD)/iverilog.log; false)
	python3 bm_reference.py --seed $(SEED) --count 40 $(BUILD)/short.hex
	vvp -n $(BUILD)/tb_bm.vvp +cases=$(BUILD)/short.hex +grant=60 | tee $(BUILD)/four-state.log
	grep -q "bm unit test: PASS" $(BUILD)/four-state.log

# one flipped bit in an expected saved block must fail the bench
bad-input: $(BUILD)/obj/Vtb_bm
	python3 bm_reference.py --seed $(SEED) --count 40 --corrupt $(BUILD)/corrupt.hex
	! $(BUILD)/obj/Vtb_bm +cases=$(BUILD)/corrupt.hex > $(BUILD)/corrupt.log 2>&1
	grep -q "ERROR.*case 7 pass 16: row 3 " $(BUILD)/corrupt.log
	grep -q "bm unit test: FAIL" $(BUILD)/corrupt.log

$(BUILD)/cases.hex: bm_reference.py
	mkdir -p $(BUILD)
	python3 bm_reference.py --seed $(SEED) --count $(CASES) $@

$(BUILD)/obj/Vtb_bm: tb_bm.sv $(RTL)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal --top-module tb_bm -Mdir $(BUILD)/obj $(RTL) tb_bm.sv > $(BUILD)/verilator.log 2>&1 || (cat $(BUILD)/verilator.log; false)

clean:
	rm -rf $(BUILD)
