# OpenROAD-flow-scripts set-up for bch_decoder on the seven-layer ASAP7 stack

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))..)
export FLOW_DIR = $(PROJECT_ROOT)/flow

export DESIGN_NAME = bch_decoder
export DESIGN_NICKNAME = bch_decoder
export PLATFORM = asap7

# PLATFORM_DIR is the derived seven-layer copy, given by the top Makefile
ifeq ($(PLATFORM_DIR),)
  $(error PLATFORM_DIR must name the derived seven-layer platform (make platform))
endif

# Design
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/bch_pkg.sv \
  $(filter-out $(PROJECT_ROOT)/rtl/bch_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE = $(FLOW_DIR)/constraints/impl.sdc
export SYNTH_HDL_FRONTEND = slang

# Memories
FAKERAMS = fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach ram,$(FAKERAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(FAKERAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

# Cells and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Stage settings
include $(FLOW_DIR)/stages/synth.mk
include $(FLOW_DIR)/stages/floorplan.mk
include $(FLOW_DIR)/stages/place.mk
include $(FLOW_DIR)/stages/cts.mk
include $(FLOW_DIR)/stages/route.mk
include $(FLOW_DIR)/stages/finish.mk
