# Clock tree, routing, fill and GDS, from the placed database

# The later stages run in the flow's own work folder unless BACKEND_WORK
# names another, which then starts from a copy of the placed database.
BACKEND_WORK ?= $(FLOW_WORK)
BACKEND := $(abspath $(BACKEND_WORK))
BACKEND_RESULTS := $(BACKEND)/results/asap7/bch_decoder/base
BACKEND_LOGS := $(BACKEND)/logs/asap7/bch_decoder/base
BACKEND_REPORTS := $(BACKEND)/reports/asap7/bch_decoder/base
BACKEND_STAMPS := $(BACKEND)/stamps

# The ECO on the routed database, fill, final report and GDS run as the
# flow variant 'eco', beside the routed database they start from
ECO_RESULTS := $(BACKEND)/results/asap7/bch_decoder/eco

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

$(eval $(call backend_step,final,$(ECO_RESULTS)/6_final.odb,\
  $(ECO_RESULTS)/5_route.odb $(FINISH_INPUTS),FLOW_VARIANT=eco do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report))

# The GDS streamed from the DEF, with the database's own wire shapes added:
# the DEF writer joins collinear segments into one path and can drop a few
# nanometres of wire end (flow/scripts/gds_wires.py)
GDS_INPUTS := $(ECO_RESULTS)/6_final.odb $(FINISH_INPUTS) flow/scripts/gds_wires.py

$(BACKEND_STAMPS)/gds.sha: $(GDS_INPUTS) FORCE
	$(call content_stamp,$(GDS_INPUTS),$(DONT_USE_CELLS))

$(ECO_RESULTS)/6_final.gds: $(BACKEND_STAMPS)/gds.sha
	@echo "== gds"
	@/usr/bin/time -f "== gds: %e s" $(BACKEND_ORFS) FLOW_VARIANT=eco do-gds
	$(OPENROAD) -python -no_init -no_splash -exit flow/scripts/gds_wires.py dump $(ECO_RESULTS)/6_final.odb \
	  $(ECO_RESULTS)/6_final_wires.tsv
	$(PYTHON_EXE) flow/scripts/gds_wires.py add $@ $(ECO_RESULTS)/6_final_wires.tsv bch_decoder \
	  $(ECO_RESULTS)/6_final_wires.gds
	mv $(ECO_RESULTS)/6_final_wires.gds $@

$(BACKEND_RESULTS)/4_cts.sdc: $(BACKEND_RESULTS)/4_cts.odb
$(BACKEND_RESULTS)/5_route.sdc: $(BACKEND_RESULTS)/5_route.odb

.PHONY: cts global-route route eco final gds
cts: $(BACKEND_RESULTS)/4_cts.odb
global-route: $(BACKEND_RESULTS)/5_1_grt.odb
route: $(BACKEND_RESULTS)/5_route.odb
eco: $(ECO_RESULTS)/5_route.odb
final: $(ECO_RESULTS)/6_final.odb
gds: $(ECO_RESULTS)/6_final.gds
