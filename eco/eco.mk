# Release 1.1: the word refresh flag, as an ECO on the layout of release 1.0

# RTL and bench changes, applied to copies so that rtl/ and tb/ keep building 1.0
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch

$(ECO_SRC)/.done: $(ECO_PATCHES) $(wildcard rtl/*.sv rtl/macros/*.sv) tb/bch_decoder_tb.sv
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  if [ -s $$patch ]; then patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; fi; \
	done
	touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/.done

# Synthesis of the new RTL, only to take the changed cones from; its netlist is
# also the one that sign-off proves the final netlist against
ECO_SYNTH_WORK := $(abspath $(BUILD)/eco/synth)
ECO_SYNTH := $(ECO_SYNTH_WORK)/results/asap7/bch_decoder/base/1_2_yosys.v
ECO_VERILOG := $(abspath $(ECO_SRC)/rtl/bch_pkg.sv) \
  $(addprefix $(abspath $(ECO_SRC))/rtl/,$(filter-out bch_pkg.sv,$(sort $(notdir $(wildcard rtl/*.sv)))))

$(ECO_SYNTH_WORK)/synth.sha: $(ECO_SRC)/.done FORCE
	$(call content_stamp,$(ECO_VERILOG) $(CONFIG) flow/stages/synth.mk flow/constraints/impl.sdc flow/scripts/synth_memories.tcl \
	  $(PLATFORM_DIR).sha,$(DONT_USE_CELLS))

$(ECO_SYNTH): $(ECO_SYNTH_WORK)/synth.sha $(PLATFORM_DIR).done
	@echo "== eco synth"
	@/usr/bin/time -f "== eco synth: %e s" $(ORFS) WORK_HOME=$(ECO_SYNTH_WORK) VERILOG_FILES='$(ECO_VERILOG)' \
	  do-yosys-canonicalize do-yosys

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)

# Release 1.0's layout, as its release record gives it: eco/release-1.0.md5 holds
# the checksums of that run's databases (md5sum in the flow's work folder)
RELEASE_SUMS := eco/release-1.0.md5
BASE_CHECKED := $(BACKEND_STAMPS)/release-1.0.checked

$(BASE_CHECKED): $(ECO_RESULTS)/6_final.odb $(RELEASE_SUMS)
	@mkdir -p $(@D)
	cd $(BACKEND) && md5sum -c $(abspath $(RELEASE_SUMS))
	touch $@

.PHONY: base-check
base-check: $(BASE_CHECKED)

# The patch, its legalization, the local route, timing and the final steps run as
# the flow variant word_refresh
WORD_REFRESH := $(BACKEND)/results/asap7/bch_decoder/word_refresh
WORD_REFRESH_LOGS := $(BACKEND)/logs/asap7/bch_decoder/word_refresh
WORD_REFRESH_ROUTED := $(BACKEND)/results/asap7/bch_decoder/word_refresh_route
WORD_REFRESH_REPAIRED := $(BACKEND)/results/asap7/bch_decoder/word_refresh_repair
LEF_FILES = $(PLATFORM_DIR)/lef/*.lef
LIBERTY_FILES = $(PLATFORM_DIR)/lib/NLDM/*_SS_*.lib*

PATCH_INPUTS := $(BASE_CHECKED) $(ECO_RESULTS)/6_final.odb $(RESULTS)/1_2_yosys.v $(ECO_SYNTH) eco/patch.py eco/netlist.py eco/word_refresh.targets

$(BACKEND_STAMPS)/word_refresh_patch.sha: $(PATCH_INPUTS) FORCE
	$(call content_stamp,$(filter-out $(BASE_CHECKED),$(PATCH_INPUTS)) $(BACKEND_RESULTS)/scan_chains.json $(PLATFORM_DIR).sha,)

$(WORD_REFRESH)/5_5_patch.odb: $(BACKEND_STAMPS)/word_refresh_patch.sha
	@echo "== eco patch"
	@mkdir -p $(@D) $(WORD_REFRESH_LOGS)
	@/usr/bin/time -f "== eco patch: %e s" $(OPENROAD) -python -no_splash -exit eco/patch.py \
	  --db $(ECO_RESULTS)/6_final.odb --netlist $(ECO_SYNTH) --targets eco/word_refresh.targets \
	  --lef '$(LEF_FILES)' --liberty '$(LIBERTY_FILES)' --chains $(BACKEND_RESULTS)/scan_chains.json \
	  --out-db $@.tmp --out-chains $(@D)/scan_chains.json --out-nets $(@D)/patch_nets.txt \
	  --out-report $(@D)/patch.json --out-cells $(@D)/patch_cells.txt > $(WORD_REFRESH_LOGS)/5_5_patch.log 2>&1 \
	  || { tail -n 20 $(WORD_REFRESH_LOGS)/5_5_patch.log; exit 1; }
	@tail -n 1 $(WORD_REFRESH_LOGS)/5_5_patch.log
	mv $@.tmp $@

# The same patch on release 1.0's synthesized netlist gives the netlist that sign-off
# proves the final one against: the new RTL's own synthesis is built another way, and
# the proof between the two was left undecided on 482 registers of the BM unit
$(WORD_REFRESH)/1_2_yosys.v: $(BACKEND_STAMPS)/word_refresh_patch.sha
	@mkdir -p $(@D) $(WORD_REFRESH_LOGS)
	@/usr/bin/time -f "== eco patch of the netlist: %e s" $(OPENROAD) -python -no_splash -exit eco/patch.py \
	  --verilog $(RESULTS)/1_2_yosys.v --netlist $(ECO_SYNTH) --targets eco/word_refresh.targets \
	  --lef '$(LEF_FILES)' --liberty '$(LIBERTY_FILES)' \
	  --out-verilog $@.tmp --out-report $(@D)/patch_netlist.json > $(WORD_REFRESH_LOGS)/1_2_patch.log 2>&1 \
	  || { tail -n 20 $(WORD_REFRESH_LOGS)/1_2_patch.log; exit 1; }
	mv $@.tmp $@

$(WORD_REFRESH)/5_6_place.odb: $(WORD_REFRESH)/5_5_patch.odb eco/place.tcl
	@echo "== eco place"
	@/usr/bin/time -f "== eco place: %e s" $(BACKEND_ORFS) FLOW_VARIANT=word_refresh \
	  ECO_PATCH_DB=$< ECO_SDC=$(ECO_RESULTS)/6_final.sdc ECO_NEW_CELLS=$(WORD_REFRESH)/patch_cells.txt ECO_PADDING=1 ECO_PLACE_DB=$@.tmp \
	  RUN_SCRIPT=$(abspath eco/place.tcl) RUN_LOG_NAME_STEM=5_6_place run > /dev/null
	@grep -E "FLW-098|DPL-0001" $(WORD_REFRESH_LOGS)/5_6_place.log
	mv $@.tmp $@

.PHONY: eco-patch eco-place
eco-patch: $(WORD_REFRESH)/5_5_patch.odb
eco-place: $(WORD_REFRESH)/5_6_place.odb

# Only the nets that the patch touched are routed again, then fill goes back in
$(WORD_REFRESH_ROUTED)/5_2_route.odb: $(WORD_REFRESH)/5_6_place.odb flow/scripts/eco_route.tcl flow/scripts/eco_route_wires.py flow/scripts/eco_names.tcl
	@echo "== eco route"
	@mkdir -p $(@D)
	@/usr/bin/time -f "== eco route: %e s" $(BACKEND_ORFS) FLOW_VARIANT=word_refresh_route \
	  ECO_ROUTE_IN=$< ECO_ROUTE_OUT=$@.tmp ECO_ROUTE_NETS=$(WORD_REFRESH)/patch_nets.txt ECO_ROUTE_CELLS=$(WORD_REFRESH)/patch_cells.txt ECO_ROUTE_REPAIR=1 \
	  RUN_SCRIPT=$(abspath flow/scripts/eco_route.tcl) RUN_LOG_NAME_STEM=5_7_route run > /dev/null
	mv $@.tmp $@

# The held-net route leaves markers between the routed nets and the held wires,
# which the router does not check against special wires; the repair destroys the
# wires that it routed, keeps their guides, and routes them again with every
# other net a regular net (ECO_REPAIR_CLEAR=1: the third attempt; the second,
# the router over the result as it stands, did not converge)
$(WORD_REFRESH_REPAIRED)/5_2_route.odb: $(WORD_REFRESH_ROUTED)/5_2_route.odb flow/scripts/eco_route_repair.tcl flow/scripts/eco_route_shapes.py flow/scripts/eco_names.tcl
	@echo "== eco route repair"
	@mkdir -p $(@D)
	@/usr/bin/time -f "== eco route repair: %e s" $(BACKEND_ORFS) FLOW_VARIANT=word_refresh_repair \
	  ECO_REPAIR_IN=$< ECO_REPAIR_OUT=$@.tmp ECO_REPAIR_NETS=$(WORD_REFRESH_ROUTED)/5_2_route.odb_eco_route/routed_nets.txt \
	  ECO_REPAIR_CLEAR=1 ECO_REPAIR_END_ITER=64 \
	  RUN_SCRIPT=$(abspath flow/scripts/eco_route_repair.tcl) RUN_LOG_NAME_STEM=5_7_repair run > /dev/null
	@grep -E "FLW-0993" $(BACKEND)/logs/asap7/bch_decoder/word_refresh_repair/5_7_repair.log
	mv $@.tmp $@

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

$(WORD_REFRESH_REPAIRED)/5_route.odb: $(WORD_REFRESH_REPAIRED)/5_2_route.odb
	@echo "== eco fill"
	cp $(ECO_RESULTS)/6_final.sdc $(@D)/5_1_grt.sdc
	@/usr/bin/time -f "== eco fill: %e s" $(BACKEND_ORFS) FLOW_VARIANT=word_refresh_repair do-5_3_fillcell do-5_route
	cp $(ECO_RESULTS)/6_final.sdc $(@D)/5_route.sdc

# Release 1.0's timing and slew ECO, on the routed patch
$(WORD_REFRESH)/5_route.odb: $(WORD_REFRESH_REPAIRED)/5_route.odb flow/scripts/eco.tcl
	@echo "== eco timing"
	@/usr/bin/time -f "== eco timing: %e s" $(BACKEND_ORFS) FLOW_VARIANT=word_refresh ECO_SOURCE=$(WORD_REFRESH_REPAIRED) \
	  RUN_SCRIPT=$(abspath flow/scripts/eco.tcl) RUN_LOG_NAME_STEM=5_8_timing run > /dev/null
	@grep -E "FLW-097" $(WORD_REFRESH_LOGS)/5_8_timing.log

$(WORD_REFRESH)/6_final.odb: $(WORD_REFRESH)/5_route.odb
	@echo "== eco final"
	@/usr/bin/time -f "== eco final: %e s" $(BACKEND_ORFS) FLOW_VARIANT=word_refresh \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(WORD_REFRESH)/6_final.gds: $(WORD_REFRESH)/6_final.odb flow/scripts/gds_wires.py
	@echo "== eco gds"
	@/usr/bin/time -f "== eco gds: %e s" $(BACKEND_ORFS) FLOW_VARIANT=word_refresh do-gds
	$(OPENROAD) -python -no_init -no_splash -exit flow/scripts/gds_wires.py dump $(WORD_REFRESH)/6_final.odb \
	  $(WORD_REFRESH)/6_final_wires.tsv
	$(PYTHON_EXE) flow/scripts/gds_wires.py add $@ $(WORD_REFRESH)/6_final_wires.tsv bch_decoder \
	  $(WORD_REFRESH)/6_final_wires.gds
	mv $(WORD_REFRESH)/6_final_wires.gds $@

.PHONY: eco-route eco-timing eco-final word-refresh
eco-route: $(WORD_REFRESH_REPAIRED)/5_route.odb
eco-timing: $(WORD_REFRESH)/5_route.odb
eco-final: $(WORD_REFRESH)/6_final.odb
word-refresh: $(WORD_REFRESH)/6_final.gds $(WORD_REFRESH)/1_2_yosys.v

# Views and the project's own checks of the final layout read release 1.1
VIEWS_RESULTS ?= $(WORD_REFRESH)
RELEASE_CHECKS = FINAL_DB=$(WORD_REFRESH)/6_final.odb FINAL_SPEF=$(WORD_REFRESH)/6_final.spef \
  FINAL_GDS=$(WORD_REFRESH)/6_final.gds SCAN_DB=$(WORD_REFRESH)/6_final.odb

# Endpoint slacks before and after the patch, with the endpoints that the patch reaches
# set apart: every net routed again counts as touched
DISTURBANCE := $(BUILD)/eco/disturbance
DISTURB_SESSION = $(BACKEND_ORFS) FLOW_VARIANT=word_refresh run RUN_SCRIPT=$(abspath eco/disturbance.tcl)

.PHONY: eco-disturbance
eco-disturbance: $(WORD_REFRESH)/6_final.odb
	@mkdir -p $(DISTURBANCE)
	DISTURB_DB=$(ECO_RESULTS)/6_final.odb DISTURB_SDC=$(ECO_RESULTS)/6_final.sdc DISTURB_SPEF=$(ECO_RESULTS)/6_final.spef \
	  DISTURB_OUT=$(abspath $(DISTURBANCE))/before.tsv $(DISTURB_SESSION) RUN_LOG_NAME_STEM=disturbance_before > /dev/null
	DISTURB_DB=$(WORD_REFRESH)/6_final.odb DISTURB_SDC=$(WORD_REFRESH)/6_final.sdc DISTURB_SPEF=$(WORD_REFRESH)/6_final.spef \
	  DISTURB_NETS=$(WORD_REFRESH_REPAIRED)/5_2_route.odb_eco_repair/routed_nets.txt \
	  DISTURB_OUT=$(abspath $(DISTURBANCE))/after.tsv $(DISTURB_SESSION) RUN_LOG_NAME_STEM=disturbance_after > /dev/null
	$(PYTHON) eco/disturbance.py $(DISTURBANCE)/before.tsv $(DISTURBANCE)/after.tsv | tee $(DISTURBANCE)/report.txt
