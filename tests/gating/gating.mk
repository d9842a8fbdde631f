# Clock gates of bch_decoder against the work of their units

PYTHON ?= python3
BUILD ?= build
GATING_BUILD ?= $(BUILD)/gating
GATING = $(PYTHON) tests/gating/run_gating.py
GATING_BAD := tests/cases/gating_bad

.PHONY: gating gating-bad
gating:
	$(GATING) --build $(GATING_BUILD)

# Each bad case changes one gate of the word buffer on a copy of rtl/, and the check must
# fail on that gate alone.
gating-bad:
	$(GATING) --build $(GATING_BUILD)/bad_bank1_enable --patch $(GATING_BAD)/bank1_enable.patch \
	  --expect-fail u_wbuf.u_gate1:idle
	$(GATING) --build $(GATING_BUILD)/bad_bank2_test_enable --patch $(GATING_BAD)/bank2_test_enable.patch \
	  --expect-fail u_wbuf.u_gate2:test_en
