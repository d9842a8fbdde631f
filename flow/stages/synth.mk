# Synthesis at the slow corner

# The stock adder map and ABC's area script both left the slow corner short
# on large ASAP7 blocks; plain gates and the speed script close it.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm
export ABC_AREA = 0

# Arrays become flops before Yosys merges their ports
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/scripts/synth_memories.tcl
