# Clock tree, routing, fill and GDS, from the placed database

# The later stages run in the flow's own work folder unless BACKEND_WORK
# names another, which then starts from a copy of the placed database.
BACKEND_WORK ?= $(FLOW_WORK)
BACKEND := $(abspath $(BACKEND_WORK))
BACKEND_RESULTS := $(BACKEND)/results/asap7/bch_decoder/base
BACKEND_LOGS := $(BACKEND)/logs/asap7/bch_decoder/base
BACKEND_REPORTS := $(BACKEND)/reports/asap7/bch_decoder/base
BACKEND_STAMPS := $(BACKEND)/stamps

# The flavour swaps on the routed database run as the flow variant 'eco', and
# the hold buffers that they leave to do, their route, the swaps again, fill,
# final report and GDS as the variants 'hold', 'hold_route' and 'hold_repair'
ECO_RESULTS := $(BACKEND)/results/asap7/bch_decoder/eco
HOLD_RESULTS := $(BACKEND)/results/asap7/bch_decoder/hold
HOLD_ROUTED := $(BACKEND)/results/asap7/bch_decoder/hold_route
HOLD_REPAIRED := $(BACKEND)/results/asap7/bch_decoder/hold_repair
HOLD_LOGS := $(BACKEND)/logs/asap7/bch_decoder
FINISH_RESULTS := $(HOLD_RESULTS)

BACKEND_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(CONFIG)) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(BACKEND) \
  PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'

# $(1) step, $(2) output, $(3) inputs whose content counts, $(4) ORFS targets
define backend_step
$(BACKEND_STAMPS)/$(1).sha: $(3) FORCE
	$$(call content_stamp,$(3),$$(DONT_USE_CELLS))

$(2): $(BACKEND_STAMPS)/$(1).sha
	@echo "== $(1)"
	@/usr/bin/time -f "== $(1): %e s" $$(BACKEND_ORFS) $(4)
endef

# A separate work folder takes a copy of the synthesized netlist and the
# placed database; BACKEND_SEED=keep starts from the copy already there.
ifneq ($(BACKEND),$(WORK))
ifeq ($(BACKEND_SEED),keep)
$(BACKEND_RESULTS)/3_place.odb:
	@test -f $@ || { echo "No placed database in $(@D)"; exit 1; }
else
$(BACKEND_RESULTS)/3_place.odb: $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc
	@mkdir -p $(@D)
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(RESULTS)/scan_chains.json $(@D)/
endif
$(BACKEND_RESULTS)/3_place.sdc: $(BACKEND_RESULTS)/3_place.odb
endif

CTS_INPUTS := $(BACKEND_RESULTS)/3_place.odb $(BACKEND_RESULTS)/3_place.sdc $(CONFIG) flow/stages/cts.mk \
  flow/constraints/func.sdc flow/constraints/impl.sdc flow/scripts/clock_prepare.tcl flow/scripts/clock_repair.tcl
ROUTE_INPUTS := $(CONFIG) flow/stages/route.mk
FINISH_INPUTS := $(CONFIG) flow/stages/finish.mk

$(eval $(call backend_step,cts,$(BACKEND_RESULTS)/4_cts.odb,$(CTS_INPUTS),do-4_1_cts do-4_cts))

$(eval $(call backend_step,global_route,$(BACKEND_RESULTS)/5_1_grt.odb,\
  $(BACKEND_RESULTS)/4_cts.odb $(BACKEND_RESULTS)/4_cts.sdc $(ROUTE_INPUTS),do-5_1_grt))

$(eval $(call backend_step,detail_route,$(BACKEND_RESULTS)/5_2_route.odb,\
  $(BACKEND_RESULTS)/5_1_grt.odb $(ROUTE_INPUTS),do-5_2_route))

$(eval $(call backend_step,fill_cells,$(BACKEND_RESULTS)/5_route.odb,\
  $(BACKEND_RESULTS)/5_2_route.odb $(FINISH_INPUTS),do-5_3_fillcell do-5_route do-5_route.sdc))

ECO_INPUTS := $(BACKEND_RESULTS)/5_route.odb $(BACKEND_RESULTS)/5_route.sdc $(FINISH_INPUTS) flow/scripts/eco.tcl

$(eval $(call backend_step,eco,$(ECO_RESULTS)/5_route.odb,$(ECO_INPUTS),\
  FLOW_VARIANT=eco ECO_SOURCE=$(BACKEND_RESULTS) RUN_SCRIPT=$(abspath flow/scripts/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco run))

# Hold buffers on the routed database, legalized alone (flow/scripts/eco_hold.tcl)
HOLD_INPUTS := $(ECO_RESULTS)/5_route.odb $(FINISH_INPUTS) flow/scripts/eco_hold.tcl

$(eval $(call backend_step,hold,$(HOLD_RESULTS)/5_5_hold.odb,$(HOLD_INPUTS),\
  FLOW_VARIANT=hold HOLD_SOURCE=$(ECO_RESULTS) HOLD_WORK=$(HOLD_RESULTS) RUN_SCRIPT=$(abspath flow/scripts/eco_hold.tcl) \
  RUN_LOG_NAME_STEM=5_5_hold run))

# The listed nets are routed against every other wire held, and the repair
# routes them again from their guides with every net regular, since the
# router does not hold every rule against held wires. With no net listed the
# database goes through as it is.
HOLD_NETS := $(HOLD_RESULTS)/hold_nets.txt
HOLD_ROUTE_INPUTS := $(HOLD_RESULTS)/5_5_hold.odb flow/scripts/eco_route.tcl flow/scripts/eco_route_wires.py \
  flow/scripts/eco_names.tcl

$(BACKEND_STAMPS)/hold_route.sha: $(HOLD_ROUTE_INPUTS) FORCE
	$(call content_stamp,$(HOLD_ROUTE_INPUTS) $(HOLD_NETS),)

$(HOLD_ROUTED)/5_2_route.odb: $(BACKEND_STAMPS)/hold_route.sha
	@echo "== hold_route"
	@mkdir -p $(@D)
	@if [ -s $(HOLD_NETS) ]; then \
	  /usr/bin/time -f "== hold_route: %e s" $(BACKEND_ORFS) FLOW_VARIANT=hold_route \
	    ECO_ROUTE_IN=$(HOLD_RESULTS)/5_5_hold.odb ECO_ROUTE_OUT=$@ ECO_ROUTE_NETS=$(HOLD_NETS) \
	    ECO_ROUTE_CELLS=$(HOLD_RESULTS)/hold_cells.txt ECO_ROUTE_REPAIR=1 \
	    RUN_SCRIPT=$(abspath flow/scripts/eco_route.tcl) RUN_LOG_NAME_STEM=5_7_route run > /dev/null \
	  && grep -E "FLW-0982" $(HOLD_LOGS)/hold_route/5_7_route.log; \
	else cp $(HOLD_RESULTS)/5_5_hold.odb $@; mkdir -p $(HOLD_ROUTED)/5_2_route_eco_route; \
	  : > $(HOLD_ROUTED)/5_2_route_eco_route/routed_nets.txt; fi

HOLD_REPAIR_INPUTS := $(HOLD_ROUTED)/5_2_route.odb flow/scripts/eco_route_repair.tcl flow/scripts/eco_route_shapes.py \
  flow/scripts/eco_names.tcl

$(BACKEND_STAMPS)/hold_repair.sha: $(HOLD_REPAIR_INPUTS) FORCE
	$(call content_stamp,$(HOLD_REPAIR_INPUTS),)

$(HOLD_REPAIRED)/5_2_route.odb: $(BACKEND_STAMPS)/hold_repair.sha
	@echo "== hold_repair"
	@mkdir -p $(@D)
	@if [ -s $(HOLD_ROUTED)/5_2_route_eco_route/routed_nets.txt ]; then \
	  /usr/bin/time -f "== hold_repair: %e s" $(BACKEND_ORFS) FLOW_VARIANT=hold_repair \
	    ECO_REPAIR_IN=$(HOLD_ROUTED)/5_2_route.odb ECO_REPAIR_OUT=$@ \
	    ECO_REPAIR_NETS=$(HOLD_ROUTED)/5_2_route_eco_route/routed_nets.txt ECO_REPAIR_CLEAR=1 ECO_REPAIR_END_ITER=64 \
	    RUN_SCRIPT=$(abspath flow/scripts/eco_route_repair.tcl) RUN_LOG_NAME_STEM=5_7_repair run > /dev/null \
	  && grep -E "FLW-0993" $(HOLD_LOGS)/hold_repair/5_7_repair.log; \
	else cp $(HOLD_ROUTED)/5_2_route.odb $@; fi

# The repair's comparison on a bad input (tests/cases/eco_repair_bad): it must
# name the changed net and exit with 1
.PHONY: eco-repair-bad
eco-repair-bad:
	@mkdir -p $(BUILD)/eco
	@$(PYTHON) flow/scripts/eco_route_shapes.py compare tests/cases/eco_repair_bad/before.tsv \
	  tests/cases/eco_repair_bad/after.tsv tests/cases/eco_repair_bad/nets.txt $(BUILD)/eco/repair_bad.txt; \
	status=$$?; \
	if [ $$status -eq 1 ] && [ "$$(cat $(BUILD)/eco/repair_bad.txt)" = "b" ]; then \
	  echo "eco_route_shapes failed on tests/cases/eco_repair_bad, as it must"; \
	else echo "eco_route_shapes gave $$status on tests/cases/eco_repair_bad, not 1 with net b"; exit 1; fi

# Fill, then the flavour swaps of eco.tcl again on the routed buffers
$(HOLD_REPAIRED)/5_route.odb: $(HOLD_REPAIRED)/5_2_route.odb
	@echo "== hold_fill"
	cp $(ECO_RESULTS)/5_route.sdc $(@D)/5_1_grt.sdc
	@/usr/bin/time -f "== hold_fill: %e s" $(BACKEND_ORFS) FLOW_VARIANT=hold_repair do-5_3_fillcell do-5_route
	cp $(ECO_RESULTS)/5_route.sdc $(@D)/5_route.sdc

$(HOLD_RESULTS)/5_route.odb: $(HOLD_REPAIRED)/5_route.odb flow/scripts/eco.tcl
	@echo "== hold_timing"
	@/usr/bin/time -f "== hold_timing: %e s" $(BACKEND_ORFS) FLOW_VARIANT=hold ECO_SOURCE=$(HOLD_REPAIRED) \
	  RUN_SCRIPT=$(abspath flow/scripts/eco.tcl) RUN_LOG_NAME_STEM=5_8_timing run > /dev/null
	@grep -E "FLW-097" $(HOLD_LOGS)/hold/5_8_timing.log

$(eval $(call backend_step,final,$(HOLD_RESULTS)/6_final.odb,\
  $(HOLD_RESULTS)/5_route.odb $(FINISH_INPUTS),FLOW_VARIANT=hold do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report))

# The GDS streamed from the DEF, with the database's own wire shapes added:
# the DEF writer joins collinear segments into one path and can drop a few
# nanometres of wire end (flow/scripts/gds_wires.py)
GDS_INPUTS := $(HOLD_RESULTS)/6_final.odb $(FINISH_INPUTS) flow/scripts/gds_wires.py

$(BACKEND_STAMPS)/gds.sha: $(GDS_INPUTS) FORCE
	$(call content_stamp,$(GDS_INPUTS),$(DONT_USE_CELLS))

$(HOLD_RESULTS)/6_final.gds: $(BACKEND_STAMPS)/gds.sha
	@echo "== gds"
	@/usr/bin/time -f "== gds: %e s" $(BACKEND_ORFS) FLOW_VARIANT=hold do-gds
	$(OPENROAD) -python -no_init -no_splash -exit flow/scripts/gds_wires.py dump $(HOLD_RESULTS)/6_final.odb \
	  $(HOLD_RESULTS)/6_final_wires.tsv
	$(PYTHON_EXE) flow/scripts/gds_wires.py add $@ $(HOLD_RESULTS)/6_final_wires.tsv bch_decoder \
	  $(HOLD_RESULTS)/6_final_wires.gds
	mv $(HOLD_RESULTS)/6_final_wires.gds $@

$(BACKEND_RESULTS)/4_cts.sdc: $(BACKEND_RESULTS)/4_cts.odb
$(BACKEND_RESULTS)/5_route.sdc: $(BACKEND_RESULTS)/5_route.odb

.PHONY: cts global-route route eco hold final gds
cts: $(BACKEND_RESULTS)/4_cts.odb
global-route: $(BACKEND_RESULTS)/5_1_grt.odb
route: $(BACKEND_RESULTS)/5_route.odb
eco: $(ECO_RESULTS)/5_route.odb
hold: $(HOLD_RESULTS)/5_route.odb
final: $(HOLD_RESULTS)/6_final.odb
gds: $(HOLD_RESULTS)/6_final.gds
