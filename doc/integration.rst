Integration notes
=================

One ``bch_decoder`` serves one NAND channel, so the controller carries eight copies. Each
copy is a flat hard block on the seven-layer stack (M1 to M7), with its supply pins on M7
straps and its signal pins on M4 (east and west edges) and M5 (south edge).

Clocks
------

clk_core (900 MHz) and clk_ch (450 MHz, from the flash interface) are asynchronous to
each other. The block's core tree is built so that the registers at the ports see about
350 ps of insertion delay, the figure that the neighbours' trees are balanced to. The port
budgets in the block's constraints count from that mean arrival, so the neighbours need no
correction for our tree. In scan shift both clocks run at 10 ns.

Resets
------

rst_core_n and rst_ch_n may be asserted at any time, alone or together, and are released
synchronously inside the block. The host buffer interface (out_*, stat_*) must share
rst_core_n, because a core reset loses every group in the block without a record. The
channel sequencer must share rst_ch_n and restart at a packet boundary. A channel reset
alone closes the packet that was cut with an abort record or a result 2'b11 acknowledgment,
so the firmware can retry that read.

Data and status
---------------

Every packet on the channel stream gets exactly one status record, in the order of the
packets. Firmware can therefore match records to reads by counting, and the group tag is a
check. The REFRESH flag marks groups whose corrected count reached REFRESH_LIMIT, a hint to
relocate the page before it becomes uncorrectable.

A group's output starts only after its last input beat and after the previous group has
left, so the host buffer sees whole groups in arrival order. Stalls on out_ready and
stat_ready hold the block back through its three group slots and then through ch_ready.

Test
----

scan_en and scan_mode are static in functional operation and must be tied low by the
integrator outside test. Chains: eight core chains (scan_in[7:0] to scan_out[7:0]) and one
channel chain (scan_in[8] to scan_out[8]). ASAP7 scan flops have only an inverted output,
so the data inverts at every stage of a chain, and the test pattern generator must know the chain
order and length of each chain.
