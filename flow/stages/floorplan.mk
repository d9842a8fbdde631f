# Floorplan: outline, macros, taps and power grid

# Core outline from the synthesized scan netlist
export FLOORPLAN_UTILIZATION = 0.52
export FLOORPLAN_ASPECT = 1.5
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/floorplan_size.tcl

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_place.tcl
export MACRO_HALO = 2.0
export MACRO_CHANNEL = 12.0

export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
