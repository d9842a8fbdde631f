# Scan shift simulation of the placed netlist through every chain

PYTHON ?= python3
BUILD ?= build
SCAN_DB ?= $(abspath $(BUILD)/flow/results/asap7/bch_decoder/base/3_place.odb)
SCAN_SHIFT = $(PYTHON) tests/scan/run_scan.py

.PHONY: scan-shift scan-shift-bad
scan-shift: $(SCAN_DB)
	$(SCAN_SHIFT) $(SCAN_DB) --build $(BUILD)/scan

# One copy of the netlist has chain 3 cut and chain 5 short of one flop; the simulation
# must fail on exactly those two.
scan-shift-bad: $(SCAN_DB)
	$(SCAN_SHIFT) $(SCAN_DB) --build $(BUILD)/scan/bad --cut 3 --skip 5
