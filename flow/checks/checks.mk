# Layout measurements of the targets that the sign-off command does not judge

# The checks read the databases as they stand and never rebuild them, since
# a flow step started from here could race a run in the same work area. A
# missing database is a failure to run.

OPENROAD ?= openroad
NUM_CORES ?= 2
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
BUILD ?= build
RESULTS ?= $(abspath $(BUILD)/flow/results/asap7/bch_decoder/base)

CHECKS := $(abspath $(BUILD)/checks)
CHECK_SETTINGS = $(WORK)/objects/asap7/bch_decoder/base/vars.sh
ON_DATABASE = $(OPENROAD) -python -exit -no_splash

# Clock tree synthesis onwards runs in the backend's own work area when
# flow/backend.mk is included
LATE_RESULTS = $(or $(BACKEND_RESULTS),$(RESULTS))
FLOORPLAN_DB ?= $(RESULTS)/2_1_floorplan.odb
PLACED_DB ?= $(RESULTS)/3_place.odb
CTS_DB ?= $(LATE_RESULTS)/4_cts.odb
FINAL_RESULTS = $(or $(FINISH_RESULTS),$(RESULTS))
FINAL_DB ?= $(FINAL_RESULTS)/6_final.odb
FINAL_SPEF ?= $(FINAL_RESULTS)/6_final.spef
FINAL_GDS ?= $(FINAL_RESULTS)/6_final.gds
PORT_REGISTERS ?= $(LATE_RESULTS)/port_registers.txt

.PHONY: checks checks-bad
checks: check-clock-tree check-utilization check-vt-share check-gds-layers check-track-share check-scan-enable
checks-bad: check-clock-tree-bad check-utilization-bad check-vt-share-bad check-gds-layers-bad check-track-share-bad \
  check-scan-enable-bad

.PHONY: check-settings
check-settings:
	@$(ORFS) vars >/dev/null

# Clock tree, after clock tree synthesis and at the end
.PHONY: check-clock-tree check-clock-tree-cts
check-clock-tree: check-settings
	$(ON_DATABASE) flow/checks/clock_tree.py --db $(FINAL_DB) --spef $(FINAL_SPEF) --settings $(CHECK_SETTINGS) \
	  --port-registers $(PORT_REGISTERS) --openroad $(OPENROAD) --threads $(NUM_CORES) --report $(CHECKS)/clock_tree.rpt

check-clock-tree-cts: check-settings
	$(ON_DATABASE) flow/checks/clock_tree.py --db $(CTS_DB) --settings $(CHECK_SETTINGS) \
	  --port-registers $(PORT_REGISTERS) --openroad $(OPENROAD) --threads $(NUM_CORES) --report $(CHECKS)/clock_tree_cts.rpt

# Outline and utilization
.PHONY: check-utilization
check-utilization:
	$(ON_DATABASE) flow/checks/utilization.py --floorplan $(FLOORPLAN_DB) --final $(FINAL_DB) \
	  --report $(CHECKS)/utilization.rpt

# SLVT share
.PHONY: check-vt-share
check-vt-share:
	$(ON_DATABASE) flow/checks/vt_share.py --db $(FINAL_DB) --report $(CHECKS)/vt_share.rpt

# Nothing on M8, M9 or their vias
.PHONY: check-gds-layers
check-gds-layers:
	$(KLAYOUT_PYTHON) flow/checks/gds_layers.py --gds $(FINAL_GDS) --report $(CHECKS)/gds_layers.rpt

# M5 to M7 track share; before routing, the straps alone
.PHONY: check-track-share check-track-share-placed
check-track-share:
	$(ON_DATABASE) flow/checks/track_share.py --db $(FINAL_DB) --routed --report $(CHECKS)/track_share.rpt

check-track-share-placed:
	$(ON_DATABASE) flow/checks/track_share.py --db $(PLACED_DB) --report $(CHECKS)/track_share_placed.rpt

# scan_en into the SE and TE pins in shift, at SS and FF
SCAN_ENABLE_DB ?= $(FINAL_DB)
SCAN_ENABLE_SPEF ?= $(FINAL_SPEF)
SCAN_ENABLE_FLAGS ?=

.PHONY: check-scan-enable
check-scan-enable: check-settings
	$(ON_DATABASE) flow/checks/scan_enable.py --db $(SCAN_ENABLE_DB) $(if $(SCAN_ENABLE_SPEF),--spef $(SCAN_ENABLE_SPEF)) \
	  $(SCAN_ENABLE_FLAGS) --settings $(CHECK_SETTINGS) --openroad $(OPENROAD) --threads $(NUM_CORES) --report $(CHECKS)/scan_enable.rpt

# Bad inputs, written by their generators. Each check must report a miss
# on its bad input (exit 1 and a miss line); passing, or failing to read it
# (exit 2), is a fault of the check.
BAD := $(CHECKS)/bad

$(BAD)/layout_bad.odb: tests/cases/layout_bad/make_layout.py check-settings
	@mkdir -p $(BAD)
	$(ON_DATABASE) tests/cases/layout_bad/make_layout.py --settings $(CHECK_SETTINGS) --out $(BAD) \
	  >$(BAD)/make_layout.log 2>&1 || { cat $(BAD)/make_layout.log; exit 1; }

$(BAD)/layout_bad.sdc: $(BAD)/layout_bad.odb

$(BAD)/gds_bad.gds: tests/cases/gds_bad/make_gds.py
	@mkdir -p $(BAD)
	$(KLAYOUT_PYTHON) tests/cases/gds_bad/make_gds.py $@

# $(1) name, $(2) command
define expect_miss
	@mkdir -p $(BAD)
	@$(2) >$(BAD)/$(1).out 2>&1; status=$$?; cat $(BAD)/$(1).out; \
	if [ $$status -eq 1 ] && grep -q '^miss: ' $(BAD)/$(1).out; then \
	  echo "$(1) failed on its bad input, as it must"; \
	else \
	  echo "$(1) gave status $$status on its bad input, not 1 with a miss"; exit 1; \
	fi
endef

.PHONY: check-clock-tree-bad check-utilization-bad check-vt-share-bad check-gds-layers-bad check-track-share-bad \
  check-scan-enable-bad
check-clock-tree-bad: $(BAD)/layout_bad.odb $(BAD)/layout_bad.sdc
	$(call expect_miss,clock_tree,$(ON_DATABASE) flow/checks/clock_tree.py --db $(BAD)/layout_bad.odb \
	  --sdc $(BAD)/layout_bad.sdc --port-registers $(BAD)/layout_bad_port_registers.txt \
	  --settings $(CHECK_SETTINGS) --openroad $(OPENROAD) --threads $(NUM_CORES) \
	  --report $(BAD)/clock_tree.rpt)

check-utilization-bad: $(BAD)/layout_bad.odb
	$(call expect_miss,utilization,$(ON_DATABASE) flow/checks/utilization.py --floorplan $(BAD)/layout_bad.odb \
	  --final $(BAD)/layout_bad.odb --report $(BAD)/utilization.rpt)

check-vt-share-bad: $(BAD)/layout_bad.odb
	$(call expect_miss,vt_share,$(ON_DATABASE) flow/checks/vt_share.py --db $(BAD)/layout_bad.odb \
	  --report $(BAD)/vt_share.rpt)

check-gds-layers-bad: $(BAD)/gds_bad.gds
	$(call expect_miss,gds_layers,$(KLAYOUT_PYTHON) flow/checks/gds_layers.py --gds $(BAD)/gds_bad.gds \
	  --report $(BAD)/gds_layers.rpt)

check-track-share-bad: $(BAD)/layout_bad.odb
	$(call expect_miss,track_share,$(ON_DATABASE) flow/checks/track_share.py --db $(BAD)/layout_bad.odb \
	  --report $(BAD)/track_share.rpt)

check-scan-enable-bad: check-settings
	$(call expect_miss,scan_enable,$(ON_DATABASE) flow/checks/scan_enable.py --db $(SCAN_ENABLE_DB) \
	  $(if $(SCAN_ENABLE_SPEF),--spef $(SCAN_ENABLE_SPEF)) $(SCAN_ENABLE_FLAGS) --sdc tests/cases/shift_bad.sdc \
	  --settings $(CHECK_SETTINGS) --openroad $(OPENROAD) --threads $(NUM_CORES) --report $(BAD)/scan_enable.rpt)
