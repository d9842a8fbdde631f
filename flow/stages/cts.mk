# Clock tree and the timing repair after it

# One LVT buffer size for every level, so that branches of equal depth match
# at every corner. The tool's own root rule is left off: repair_timing stops
# with ODB-0445 on it, and the clock nets get a rule of ours after repair.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/clock_prepare.tcl

# Repair runs in our own hook, after the SDC is read again with the tree
# built, so that the port budgets count from the registers' mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/clock_repair.tcl
export CONSTRAINTS_SDC = $(FLOW_DIR)/constraints/impl.sdc

# The fakerams ask 50 ps of hold at every corner, and sign-off extracts its
# own parasitics, so hold and setup are repaired to a margin. The first routed
# layout, repaired to 10 ps of setup and 15 of hold, missed setup by 8 ps and
# hold by 3 ps at sign-off.
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 20

# Clock wire resistance (kohm/um) and capacitance (fF/um) for the estimates
# of the tree balance and the repair after it, fitted by
# flow/checks/clock_wire_fit.py to the routed tree of release 1.2 (flow run at
# c2e6c5b) and the flow's SPEF: with them the estimate reads that tree's 6,960
# core sinks within 0.5 ps on average (each from -11.0 to +7.6 ps), where M5's
# own figures read them 31 ps late.
export CLOCK_WIRE_RES = 0.0140
export CLOCK_WIRE_CAP = 0.1285
