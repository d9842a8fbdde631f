# Moldavite-BCH build

SHELL := /bin/bash
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad
NUM_CORES ?= 2

BUILD := build
FLOW_WORK ?= $(BUILD)/flow
PLATFORM_DIR := $(abspath $(BUILD)/platform/asap7_7lm)
WORK := $(abspath $(FLOW_WORK))
RESULTS := $(WORK)/results/asap7/bch_decoder/base
LOGS := $(WORK)/logs/asap7/bch_decoder/base
STAMPS := $(WORK)/stamps

VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
CONFIG := flow/config.mk

.PHONY: all
all: place check-floorplan

# Seven-layer platform

PLATFORM_SOURCES := $(addprefix $(FLOW_HOME)/platforms/asap7/,config.mk lef/asap7_tech_1x_201209.lef \
  openRoad/make_tracks.tcl setRC.tcl rcx_patterns.rules KLayout/asap7.lyt KLayout/asap7.lyp)

# A step is redone when the content of its inputs changes: the stamp is
# rewritten only when the hashes differ, and the step's output depends on it.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

.PHONY: FORCE
FORCE:

$(PLATFORM_DIR).sha: FORCE
	$(call content_stamp,flow/platform/derive_platform.py $(PLATFORM_SOURCES))

$(PLATFORM_DIR).done: $(PLATFORM_DIR).sha
	$(PYTHON) flow/platform/derive_platform.py $(PLATFORM_DIR)
	touch $@

.PHONY: platform
platform: $(PLATFORM_DIR).done

# Flow steps, each from the saved database of the one before

# Yosys maps flops to DFFHQx4 unless it is barred, and that cell has no scan
# twin. The platform assigns DONT_USE_CELLS itself, so the list is passed on
# make's command line.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(CONFIG)) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(WORK) \
  PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'

# $(1) step, $(2) output, $(3) inputs whose content counts, $(4) ORFS targets,
# $(5) a command that finishes the step
define step
$(STAMPS)/$(1).sha: $(3) FORCE
	$$(call content_stamp,$(3),$$(DONT_USE_CELLS))

$(2): $(STAMPS)/$(1).sha
	@echo "== $(1)"
	@/usr/bin/time -f "== $(1): %e s" $$(ORFS) $(4)
	$(5)
endef

# The scan flops replace plain ones in the synthesized database, before any
# SDC is bound to them: odb can only rebuild a flop under its name, and an
# exception that names the old instance would lose it.
SCAN_SWAP = $(OPENROAD) -exit -no_init -no_splash -log $(LOGS)/1_3_scan_swap.log flow/scripts/scan_swap.tcl

SYNTH_INPUTS := $(VERILOG_FILES) $(CONFIG) flow/stages/synth.mk flow/constraints/func.sdc flow/constraints/impl.sdc $(PLATFORM_DIR).sha \
  flow/scripts/scan_rules.tcl flow/scripts/scan_swap.tcl flow/scripts/synth_memories.tcl
FLOORPLAN_INPUTS := $(CONFIG) flow/stages/floorplan.mk
PLACE_INPUTS := $(CONFIG) flow/stages/place.mk

$(eval $(call step,synth,$(RESULTS)/1_synth.odb,$(SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth,\
  SCAN_DB=$(RESULTS)/1_synth.odb $(SCAN_SWAP)))

$(eval $(call step,floorplan,$(RESULTS)/2_1_floorplan.odb,\
  $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc $(FLOORPLAN_INPUTS),do-2_1_floorplan))

$(eval $(call step,macro_place,$(RESULTS)/2_2_floorplan_macro.odb,\
  $(RESULTS)/2_1_floorplan.odb $(RESULTS)/2_1_floorplan.sdc $(FLOORPLAN_INPUTS) flow/scripts/macro_place.tcl,do-2_2_floorplan_macro))

$(eval $(call step,tapcell,$(RESULTS)/2_3_floorplan_tapcell.odb,\
  $(RESULTS)/2_2_floorplan_macro.odb $(FLOORPLAN_INPUTS) flow/scripts/tapcell.tcl,do-2_3_floorplan_tapcell))

$(eval $(call step,pdn,$(RESULTS)/2_floorplan.odb,\
  $(RESULTS)/2_3_floorplan_tapcell.odb $(FLOORPLAN_INPUTS) flow/scripts/pdn.tcl,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))

$(eval $(call step,global_place_skip_io,$(RESULTS)/3_1_place_gp_skip_io.odb,\
  $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(PLACE_INPUTS),do-3_1_place_gp_skip_io))

$(eval $(call step,pin_place,$(RESULTS)/3_2_place_iop.odb,\
  $(RESULTS)/3_1_place_gp_skip_io.odb $(PLACE_INPUTS) flow/scripts/pin_constraints.tcl,do-3_2_place_iop))

$(eval $(call step,global_place,$(RESULTS)/3_3_place_gp.odb,\
  $(RESULTS)/3_2_place_iop.odb $(RESULTS)/2_floorplan.sdc $(PLACE_INPUTS) flow/scripts/scan_stitch.tcl,do-3_3_place_gp))

$(eval $(call step,resize,$(RESULTS)/3_4_place_resized.odb,\
  $(RESULTS)/3_3_place_gp.odb $(PLACE_INPUTS),do-3_4_place_resized))

$(eval $(call step,detail_place,$(RESULTS)/3_place.odb,\
  $(RESULTS)/3_4_place_resized.odb $(PLACE_INPUTS) flow/scripts/power_check.tcl,do-3_5_place_dp do-3_place do-3_place.sdc))

$(STAMPS)/synth.sha: $(PLATFORM_DIR).done
$(RESULTS)/1_synth.sdc: $(RESULTS)/1_synth.odb
$(RESULTS)/2_1_floorplan.sdc: $(RESULTS)/2_1_floorplan.odb
$(RESULTS)/2_floorplan.sdc: $(RESULTS)/2_floorplan.odb

.PHONY: synth floorplan place
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb

# Floorplan and scan targets

CHECK = $(PYTHON) flow/scripts/check_floorplan.py

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(RESULTS)/3_place.odb
	$(ORFS) vars >/dev/null
	$(CHECK) --openroad $(OPENROAD) --floorplan $(RESULTS)/2_1_floorplan.odb --placed $(RESULTS)/3_place.odb \
	  --settings $(WORK)/objects/asap7/bch_decoder/base/vars.sh --write $(WORK)/floorplan_facts.json

# The bad case breaks every rule at least once. The check must report misses
# on it (exit 1); passing it, or failing to read it (exit 2), is a fault.
check-floorplan-bad:
	@$(CHECK) --facts tests/cases/floorplan_bad.json; status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "check_floorplan failed on tests/cases/floorplan_bad.json, as it must"; \
	else \
	  echo "check_floorplan gave $$status on tests/cases/floorplan_bad.json, not 1"; exit 1; \
	fi

# Placed setup slack by clock and by unit, with the worst path of each unit
.PHONY: timing-units
timing-units: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/report_units.tcl) RUN_LOG_NAME_STEM=3_units \
	  UNITS_DB=3_place.odb UNITS_SDC=3_place.sdc

# Sign-off before routing

.PHONY: early
early: $(RESULTS)/3_place.odb
	signoff run signoff/bch_decoder.toml --early $(RESULTS)/3_place.odb

.PHONY: clean-flow
clean-flow:
	rm -rf $(WORK) $(BUILD)/platform

# Clock tree to GDS
include flow/backend.mk

# Own checks beside the flow
include tests/xprop/xprop.mk
include tests/scan/scan.mk
include tests/gating/gating.mk
include flow/checks/checks.mk
include flow/views.mk

# FIFO unit bench with delayed synchronizer inputs. Its bad input is the FIFO before the
# closure mend, on which some runs must fail; a build or tool failure is no such miss.
UNIT_FIFO_BAD := $(abspath $(BUILD)/unit_fifo_bad)

.PHONY: unit-fifo unit-fifo-bad
unit-fifo:
	sh tests/unit/fifo/run.sh $(abspath $(BUILD)/unit_fifo)

unit-fifo-bad:
	@mkdir -p $(UNIT_FIFO_BAD)
	@RTL_DIR=$(abspath tests/cases/fifo_bad) sh tests/unit/fifo/run.sh $(UNIT_FIFO_BAD) > $(UNIT_FIFO_BAD).log 2>&1; \
	status=$$?; grep '^FAIL [0-9]* of' $(UNIT_FIFO_BAD).log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL [0-9]* of' $(UNIT_FIFO_BAD).log; then \
	  echo "unit-fifo failed on tests/cases/fifo_bad, as it must"; \
	else echo "unit-fifo gave $$status on tests/cases/fifo_bad, not 1 with failed runs"; exit 1; fi

# Continuous integration: the model, the function checks of sign-off (with coverage), and the
# flow through global placement with its checks. Every part runs in one parallel make, so that
# a check starts as soon as what it reads is built.
CI_LOGS := $(BUILD)/ci
CI_CORES ?= 8
CI_JOBS ?= 6
CI_SLOTS ?= 8

# CI places without the timing-driven and routability-driven modes of global placement,
# writes no metrics reports and reads the slow corner's libraries alone. The two modes only
# improve placement, no CI check reads the reports, and the steps that CI runs build the same
# databases without the fast corner; make place keeps all of them. The flow therefore builds
# in a work folder of its own, so that make place never takes up a database that CI placed.
CI_WORK := $(abspath $(BUILD)/ci/flow)
CI_RESULTS := $(CI_WORK)/results/asap7/bch_decoder/base
CI_FLOW := FLOW_WORK=$(CI_WORK) GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 SKIP_REPORT_METRICS=1 CORNERS=

# Global placement leaves cells off the rows and their new supply pins unconnected, so CI
# legalizes a copy of it before the keep-out, tap and supply checks. Resizing and the
# improvement passes of detailed placement run in make place, not here.
CI_DB := $(CI_RESULTS)/3_3_place_gp_legal.odb

.PHONY: ci ci-model ci-function ci-signoff ci-place ci-layout ci-supply ci-check-floorplan ci-early ci-xprop \
  ci-gating ci-scan ci-scan-enable ci-fifo
ci:
	@mkdir -p $(CI_LOGS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -O -j $(CI_SLOTS) ci-model ci-signoff ci-place ci-fifo NUM_CORES=$(CI_CORES) \
	  > $(CI_LOGS)/ci.log 2>&1; status=$$?; \
	grep -E "^== .*: |^(PASS|FAIL|N/A) |^figures:|SIGNOFF|^[a-z_-]+: PASS|FAIL|misses$$|as it must|PSM-0040|lie on one|Error|rror:|not remade" \
	  $(CI_LOGS)/ci.log; \
	echo "ci: $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then echo "ci: failed (log in $(CI_LOGS)/ci.log)"; exit 1; fi; \
	echo "ci: passed"

ci-model:
	@/usr/bin/time -f "== model: %e s" $(SHELL) -c '$(PYTHON) -m pytest model -q && $(PYTHON) -m model.decoder tests/cases/*.hex'

ci-function: platform ci-signoff

# The sign-off corners name the derived platform's extraction rules
ci-signoff: platform
	signoff lock
	@/usr/bin/time -f "== function checks: %e s" signoff run signoff/bch_decoder.toml \
	  --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(BUILD)/signoff/ci-function

ci-place: ci-supply ci-check-floorplan check-floorplan-bad ci-early ci-xprop ci-scan ci-gating ci-scan-enable

# A flow step hands ORFS several targets that must run in order, so the flow runs in a make
# of its own without parallel jobs
ci-layout: platform
	$(MAKE) --no-print-directory -j1 $(CI_DB) ci-settings $(CI_FLOW)

$(CI_DB): $(CI_RESULTS)/3_3_place_gp.odb .ci/legalize.tcl
	@/usr/bin/time -f "== legalize: %e s" env GP_DB=$< LEGAL_DB=$@ \
	  $(OPENROAD) -exit -no_init -no_splash -threads 1 -log $(CI_WORK)/logs/asap7/bch_decoder/base/3_3_legalize.log \
	  .ci/legalize.tcl > /dev/null

# The flow's resolved variables, with CI's own settings among them
.PHONY: ci-settings
ci-settings:
	$(ORFS) vars >/dev/null

ci-supply: ci-layout
	@/usr/bin/time -f "== supply: %e s" env LEGAL_DB=$(CI_DB) \
	  $(OPENROAD) -exit -no_init -no_splash -threads 1 .ci/supply.tcl

ci-check-floorplan: ci-layout
	$(CHECK) --openroad $(OPENROAD) --floorplan $(CI_RESULTS)/2_1_floorplan.odb --placed $(CI_DB) \
	  --settings $(CI_WORK)/objects/asap7/bch_decoder/base/vars.sh --write $(CI_WORK)/floorplan_facts.json

# The flow's cores are free by now
ci-early: ci-layout
	@/usr/bin/time -f "== early: %e s" signoff run signoff/bch_decoder.toml --early $(CI_DB) -j $(CI_CORES)

ci-fifo:
	@/usr/bin/time -f "== fifo: %e s" $(MAKE) --no-print-directory unit-fifo unit-fifo-bad

ci-xprop:
	@/usr/bin/time -f "== xprop: %e s" $(MAKE) --no-print-directory xprop xprop-bad

# Each Verilator build takes three cores, so the runs go one at a time
ci-gating:
	@/usr/bin/time -f "== gating: %e s" $(MAKE) --no-print-directory -j1 gating gating-bad

# The chains are stitched after global placement, and the legalized copy sits beside
# their record (scan_chains.json)
ci-scan: ci-layout
	@/usr/bin/time -f "== scan shift: %e s" $(MAKE) --no-print-directory scan-shift scan-shift-bad SCAN_DB=$(CI_DB)

# scan_en into the SE and TE pins in shift, on the legalized copy with estimated parasitics
# and ideal clocks, since it has no clock tree
ci-scan-enable: ci-layout
	@/usr/bin/time -f "== scan enable: %e s" $(MAKE) --no-print-directory check-scan-enable check-scan-enable-bad \
	  SCAN_ENABLE_DB=$(CI_DB) SCAN_ENABLE_SPEF= SCAN_ENABLE_FLAGS=--ideal-clocks CHECK_SETTINGS=$(CI_WORK)/objects/asap7/bch_decoder/base/vars.sh \
	  CHECKS=$(CI_WORK)/checks NUM_CORES=2

# Layout picture by unit, with the memories, the Chien region and the south corridor
PYTHON_EXE ?= /opt/eda/bin/python3
PICTURE_DB ?= $(RESULTS)/3_place.odb
PICTURE ?= $(BUILD)/picture/layout.png
.PHONY: picture
picture:
	@mkdir -p $(dir $(PICTURE))
	$(OPENROAD) -python -exit -no_splash flow/picture/dump_boxes.py $(PICTURE_DB) $(BUILD)/picture/boxes.json
	$(PYTHON_EXE) flow/picture/draw.py $(BUILD)/picture/boxes.json $(PICTURE) 900

# Routed layout picture from the GDS, in the platform's layer colours
ROUTED_PICTURE ?= $(BUILD)/picture/routed.png
.PHONY: routed-picture
routed-picture: $(FINISH_RESULTS)/6_final.gds
	@mkdir -p $(dir $(ROUTED_PICTURE))
	$(PYTHON_EXE) flow/scripts/gds_picture.py $< $(PLATFORM_DIR)/KLayout/asap7.lyp $(ROUTED_PICTURE)

# Full sign-off from a clean checkout: the flow to GDS, the sign-off command in
# every mode and corner, and the project's own checks with their bad cases.
# Every part runs even after one fails, and any failure, or a verdict
# other than SIGNOFF PASS, fails the target. The sign-off figures go to
# runs/signoff.csv.
SIGNOFF_OUT := $(BUILD)/signoff/full
SIGNOFF_JOBS ?= 8
OWN_CHECKS := check-floorplan check-floorplan-bad checks checks-bad xprop xprop-bad scan-shift scan-shift-bad \
  views-check views-check-bad gating gating-bad unit-fifo unit-fifo-bad eco-repair-bad

.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory gds || { echo "signoff: the flow stopped before GDS"; status=1; }; \
	$(MAKE) --no-print-directory views || { echo "signoff: the views were not all built"; status=1; }; \
	mkdir -p $(SIGNOFF_OUT); \
	signoff run signoff/bch_decoder.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) --record 2>&1 | tee $(SIGNOFF_OUT).log; \
	tail -n 1 $(SIGNOFF_OUT).log | grep -q '^SIGNOFF PASS' || { echo "signoff: the verdict is not SIGNOFF PASS"; status=1; }; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status
