# Placement

export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/pin_constraints.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export SCAN_CHAINS_FILE = $(RESULTS_DIR)/scan_chains.json

# Sign-off holds slew to 320 ps on extracted wires, where the first routed
# layout had 22 pins at 329 ps, so repair aims 10% lower
export SLEW_MARGIN = 10

export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Every cell is on a row by now, so an unconnected supply pin is a real one
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/power_check.tcl
