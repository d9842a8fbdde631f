# Register arrays to flops, one word per array element

# Yosys widens some arrays (u_bm.u_locator.b by 2, u_bm.u_syndromes.odd by 8)
# when it merges their ports, and the flops then take the widened word's
# index. Mapping each array here, before the port merge, keeps the RTL's
# element names, which the sign-off comparison with the RTL pairs by. Tcl has
# its own proc, so the Yosys commands go through yosys.
yosys proc
yosys memory_collect
yosys memory_map

# Constant tables to multiplexers, so that Yosys cannot make a ROM of one later
# and fold the register behind it (u_nested.operand_b) into the ROM's read port
yosys bmuxmap
yosys opt_clean
