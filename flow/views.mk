# Hand-off views of bch_decoder, from the final database

# VIEWS_RESULTS may name another run's results folder, which is then only read
VIEWS_RESULTS ?= $(FINISH_RESULTS)
VIEWS ?= $(BUILD)/views
VIEWS_DIR := $(abspath $(VIEWS))
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_DB = $(VIEWS_RESULTS)/6_final.odb
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift

VIEWS_FILES := $(addprefix $(VIEWS_DIR)/bch_decoder,.gds .lef .v) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/bch_decoder_$(corner).lib $(VIEWS_DIR)/bch_decoder_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/bch_decoder_$(mode).sdc)

# $(1) log name, $(2) script; the session sees the flow's settings
VIEWS_SESSION = VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
  $(BACKEND_ORFS) FLOW_VARIANT=hold run RUN_SCRIPT=$(abspath $(2)) RUN_LOG_NAME_STEM=$(1) >$(VIEWS_WORK)/$(1).out 2>&1 \
  || { tail -n 20 $(VIEWS_WORK)/$(1).out; exit 1; }

.PHONY: views
views: $(VIEWS_FILES)
	@ls -l $(VIEWS_FILES)

$(VIEWS_DIR)/bch_decoder.gds: $(VIEWS_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# The final report writes the netlist beside the database
$(VIEWS_DIR)/bch_decoder.v: $(VIEWS_DB)
	@mkdir -p $(@D)
	cp $(VIEWS_RESULTS)/6_final.v $@

$(VIEWS_DIR)/bch_decoder.lef: $(VIEWS_DB) flow/scripts/views_abstract.tcl
	@mkdir -p $(VIEWS_WORK)
	$(call VIEWS_SESSION,views_abstract,flow/scripts/views_abstract.tcl)

# Parasitics, one extraction a corner
$(VIEWS_DIR)/bch_decoder_%.spef: $(VIEWS_DB) flow/scripts/views_extract.tcl
	@mkdir -p $(VIEWS_WORK)
	VIEWS_CORNER=$* $(call VIEWS_SESSION,views_extract_$*,flow/scripts/views_extract.tcl)

# The timing models take their clocks, exceptions and loads from the
# functional constraints, but no port driver: write_timing_model would count
# its delay into every arc.
$(VIEWS_WORK)/model.sdc: flow/constraints/func.sdc
	@mkdir -p $(@D)
	@test "$$(grep -c '^set_driving_cell ' $<)" = 1 || { echo "$< must hold exactly one set_driving_cell line"; exit 1; }
	grep -v '^set_driving_cell ' $< > $@

$(VIEWS_DIR)/bch_decoder_%.lib: $(VIEWS_DB) $(VIEWS_DIR)/bch_decoder_%.spef $(VIEWS_WORK)/model.sdc flow/scripts/views_model.tcl
	VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_WORK)/model.sdc \
	  $(call VIEWS_SESSION,views_model_$*,flow/scripts/views_model.tcl)

# Constraints of each mode as read on the final layout at SS, with every
# reference pin and pattern resolved
$(VIEWS_DIR)/bch_decoder_%.sdc: $(VIEWS_DB) $(VIEWS_DIR)/bch_decoder_SS.spef flow/constraints/%.sdc flow/scripts/views_sdc.tcl
	VIEWS_MODE=$* VIEWS_SDC=$(abspath flow/constraints/$*.sdc) \
	  $(call VIEWS_SESSION,views_sdc_$*,flow/scripts/views_sdc.tcl)

# Read-back of the abstract and the models against the RTL and the flat
# layout. The bad case renames one pin of the abstract and drops another,
# turns a pin of the SS model around, moves its out_ready setup arc by 30 ps
# and takes the early clock-to-output arcs off out_valid. The check must
# report each of the five (exit 1); passing, or failing to run (exit 2), is a
# fault.
VIEWS_CHECK = $(PYTHON) flow/checks/views_check.py --openroad $(OPENROAD) --settings $(CHECK_SETTINGS) \
  --db $(VIEWS_DB) --threads $(NUM_CORES)
VIEWS_BAD := $(VIEWS_WORK)/bad

.PHONY: views-check views-check-bad
views-check: $(VIEWS_FILES) check-settings
	$(VIEWS_CHECK) --views $(VIEWS_DIR) --report $(VIEWS_WORK)/views_check.rpt

$(VIEWS_BAD)/bch_decoder.lef: tests/cases/views_bad/make_views.py $(VIEWS_DIR)/bch_decoder.lef $(VIEWS_DIR)/bch_decoder_SS.lib
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/views_bad/make_views.py $(VIEWS_DIR) $(@D)

views-check-bad: $(VIEWS_BAD)/bch_decoder.lef $(VIEWS_DIR)/bch_decoder_SS.spef check-settings
	@ln -sf $(VIEWS_DIR)/bch_decoder_SS.spef $(VIEWS_BAD)/
	@$(VIEWS_CHECK) --views $(VIEWS_BAD) --corners SS --report $(VIEWS_BAD)/views_check.rpt \
	  >$(VIEWS_BAD)/views_check.out 2>&1; status=$$?; cat $(VIEWS_BAD)/views_check.out; \
	if [ $$status -ne 1 ]; then echo "views_check gave status $$status on its bad input, not 1"; exit 1; fi; \
	for planted in "pin out_lst" "port stat_valid" "pin ch_valid" "out_ready setup" "out_valid early"; do \
	  grep -q "^miss: .*$$planted" $(VIEWS_BAD)/views_check.out || { echo "views_check did not report $$planted"; exit 1; }; \
	done; \
	echo "views_check failed on every planted fault, as it must"
