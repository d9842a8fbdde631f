# Four-state simulation of bch_decoder in Icarus

PYTHON ?= python3
BUILD ?= build
XPROP = $(PYTHON) tests/xprop/run_xprop.py
XPROP_BAD := tests/cases/xprop_bad

.PHONY: xprop xprop-bad
xprop:
	$(XPROP) --build $(BUILD)/xprop

# Each bad case takes one reset out of u_output; the check must fail on every one.
xprop-bad:
	$(XPROP) --build $(BUILD)/xprop/bad_queue --patch $(XPROP_BAD)/status_queue_reset.patch --expect-fail unknown
	$(XPROP) --build $(BUILD)/xprop/bad_gate --patch $(XPROP_BAD)/output_stage_gate.patch --expect-fail gate
	$(XPROP) --build $(BUILD)/xprop/bad_count --patch $(XPROP_BAD)/output_stage_count.patch --expect-fail unknown
