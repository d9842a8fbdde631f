# Floorplan: outline, macros, taps and power grid

# Outline frozen with the RTL: 52% utilization of the frozen scan netlist at
# 1.5 to 1, core edges on a step of eight rows (2.16 um, also 45 M4 pitches)
# so that every fakeram pin lies on an M4 track, and one step of margin above
# and below with as much in proportion at the sides
export CORE_AREA = 3.240 2.160 210.654 140.400
export DIE_AREA = 0 0 213.894 142.560

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_place.tcl
export MACRO_HALO = 2.0
export MACRO_CHANNEL = 12.0

export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
