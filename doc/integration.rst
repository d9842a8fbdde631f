Integration notes
=================

One ``bch_decoder`` serves one NAND channel, so the controller carries eight copies. Each
copy is a flat hard block of 213.894 x 142.560 um on the seven-layer stack (M1 to M7). It
takes the channel stream on its west edge on clk_ch, and returns corrected data and one
status record per group on its east edge on clk_core. Its supply pins are M7 straps.

The figures below come from the layout signed off at f74dfd2 (``make signoff``, SIGNOFF
PASS, recorded in runs/2026-12-21-signoff.rst) unless another run is named. That layout is
the reference for integration until the next sign-off run replaces it.

Seven-layer stack
-----------------

The block is built and signed off on a platform that ``flow/platform/derive_platform.py``
derives from the installed ASAP7 kit. ``make platform`` writes it to
build/platform/asap7_7lm. The script removes the layers M8, M9, Pad, V7, V8 and V9 from the
technology LEF with the vias and via rules that use them, and removes their routing tracks,
the V7 and V8 resistances, every extraction table that names a metal above M7, and their
entries in the KLayout layer map and layer colours. It adds and retunes nothing, so the
kit's DRC and LVS decks apply unchanged. The README lists what is removed from each kit
file. The chip is built on the same derived stack, because the product has no M8 or M9.

Pins
----

Signal pins are on M4 on the east and west edges and on M5 on the south edge. Each is
0.024 um along the edge and 0.084 um deep. The north edge has no pin. Positions are pin
centres in um along the edge from the die's south-west corner, read from the signed database
with ``openroad -python flow/scripts/pin_table.py 6_final.odb`` (f74dfd2).

=====  =====  ===============  ====  ====  ================
edge   layer  port             dir   pins  position (um)
=====  =====  ===============  ====  ====  ================
west   M4     ch_data[15:0]    in    16    84.396 to 86.220
west   M4     ch_valid         in    1     84.492
west   M4     rst_ch_n         in    1     85.356
west   M4     clk_ch           in    1     85.644
west   M4     ch_ready         out   1     85.740
south  M5     scan_in[8:0]     in    9     8.268 to 9.036
south  M5     scan_out[8:0]    out   9     46.668 to 52.812
south  M5     scan_en          in    1     54.924
south  M5     scan_mode        in    1     55.020
south  M5     rst_core_n       in    1     111.852
south  M5     clk_core         in    1     111.948
east   M4     out_data[63:0]   out   64    51.372 to 64.044
east   M4     out_ready        in    1     62.988
east   M4     out_valid        out   1     63.084
east   M4     out_last         out   1     63.564
east   M4     stat_data[31:0]  out   32    88.044 to 91.212
east   M4     stat_valid       out   1     88.140
east   M4     stat_ready       in    1     88.236
=====  =====  ===============  ====  ====  ================

The pin placer did not keep the bits of a bus in index order, and the single-bit ports sit
among the bus bits (ch_valid lies between ch_data[0] and ch_data[1]). The chip must
therefore route to each pin where it is. ``--pins`` lists every pin on its own row, in
order along each edge.

Clocks
------

clk_core (900 MHz) and clk_ch (450 MHz, from the flash interface) are asynchronous to each
other. In scan shift both run at 10 ns.

The neighbours on the east edge balance their clk_core trees to 350 ps of insertion delay,
and the block's port budgets count from the mean clock arrival at its own port registers.
Our core port registers should therefore see close to 350 ps. This contract is the core
clock's alone. The channel-side port registers have no insertion target and are held only
to sign-off's rule on registers of port paths: at every corner, each must be clocked
within 5% of the period from their mean arrival (in func, 55.6 ps on clk_core and
111.1 ps on clk_ch).

On the signed layout the core port registers are clocked well before 350 ps. Review case
RC-3 (doc/design_review.rst) set the aim, and the README lists it as open. The table holds
every clock figure of the run at f74dfd2 that integration depends on, and will be replaced
by the figures of the next sign-off run.

========  ======  =========  =====  =========  ==========  ==========  =========
clock     corner  insertion  skew   port regs  against     sign-off's  farthest
                  max (ps)   (ps)   mean (ps)  350 ps      mean (ps)   from it
========  ======  =========  =====  =========  ==========  ==========  =========
clk_core  SS      313.0      52.4   274.4      -75.6       266.1       27.3
clk_core  TT      235.2      44.0   200.8      -149.2      194.2       26.1
clk_core  FF      191.4      40.2   159.2      -190.8      153.8       25.7
clk_ch    SS      200.4      31.0   163.1      (none)      164.3       24.1
clk_ch    TT      154.0      28.3   122.2      (none)      121.9       22.8
clk_ch    FF      128.8      26.7   100.3      (none)      99.4        21.7
========  ======  =========  =====  =========  ==========  ==========  =========

Run: f74dfd2. Insertion and skew are the late arrival over every sink of the tree, and the
port registers' mean is the mean of early and late arrival over the 167 clk_core registers
(18 on clk_ch) at the data ports. These come from flow/checks/clock_tree.py on the final
database with the flow's own SPEF. The last two columns come from sign-off's clocks check,
whose mean is the reference that the port budgets were timed from. In func, sign-off counts
6,906 clk_core registers on port paths (183 in shift, where scan_en is held by case
analysis), so its mean is not the same as ours.

At the east edge the offset works in two directions. An input (out_ready, stat_ready) that
uses its whole budget arrives later than the block was timed for, by 350 ps less sign-off's
mean (83.9 ps at SS). Outputs (out_*, stat_*) change earlier by the same amount, which helps
the neighbours' setup and takes from their hold margin. Until the offset is closed, the
chip should time the east interface with the block's own arrivals, from its final netlist
and SPEF, and not from the 350 ps contract.

Port budgets
------------

The budgets are the specification's (signoff/bch_decoder.limits.toml) and the constraints
set exactly these values (flow/constraints/func.sdc and shift.sdc). Each counts from the
mean clock arrival at the block's port registers of its clock. Every input is driven by a
BUFx4_ASAP7_75t_R and every output drives 5 fF. All minimum delays are 0 ps.

=================  ==========================================  ========  ========  ========
interface          ports                                       clock     in (ps)   out (ps)
=================  ==========================================  ========  ========  ========
channel stream     ch_data[15:0], ch_valid                     clk_ch    890
channel ready      ch_ready                                    clk_ch              1,000
host ready         out_ready, stat_ready                       clk_core  500
corrected data     out_data[63:0], out_valid, out_last         clk_core            500
status record      stat_data[31:0], stat_valid                 clk_core            555
core test          scan_en, scan_mode, scan_in[7:0],           clk_core  500       500
                   scan_out[7:0]
channel test       scan_in[8], scan_out[8]                     clk_ch    500       500
=================  ==========================================  ========  ========  ========

In scan shift both clocks run at 10 ns, and every port has 3,000 ps in and out against its
own domain's clock. rst_core_n and rst_ch_n are asynchronous and have no budget at the
boundary. Inside, the path from each reset pin to its synchronizer is bounded to 1,111 ps.

Data and status
---------------

Every packet on the channel stream gets exactly one status record, in the order of the
packets. Firmware can therefore match records to reads by counting, and the group tag is a
check. The REFRESH flag marks groups whose corrected count reached REFRESH_LIMIT, a hint to
relocate the page before it becomes uncorrectable.

A group's output starts only after its last input beat and after the previous group has
left, so the host buffer sees whole groups in arrival order. Stalls on out_ready and
stat_ready hold the block back through its three group slots and then through ch_ready.

Resets
------

rst_core_n and rst_ch_n may be asserted at any time, alone or together. Each is asserted
asynchronously and released inside the block through its own synchronizers. The host
buffer interface (out_*, stat_*) must share rst_core_n, because a core reset loses every
group in the block without a record. The channel sequencer must share rst_ch_n and restart
at a packet boundary. No port takes a transfer while the logic behind it is in reset.

At power-on both resets are asserted together for at least 16 channel cycles with both
clocks running, since the FIFO pointers are zeroed only while both are asserted. ch_ready
rises once both domains have completed their handshakes after the release (12 to 13
channel cycles in simulation at 2:1).

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - reset
     - while it is asserted
     - after it ends
   * - rst_ch_n alone
     - ch_ready falls at once. Beats already taken are decoded. A cut group is dropped and
       gets an abort record in packet order, and a cut two-beat packet gets an
       acknowledgment with result 2'b11, so the firmware can retry that read.
     - ch_ready rises once the reset is released, the core has acknowledged it and the
       handshake has completed. The first beat taken then is a header. Groups in the core
       and the configuration registers are unaffected.
   * - rst_core_n alone
     - out_valid and stat_valid fall at once. Every group in the block is lost without a
       record, and the configuration registers return to their reset values. ch_ready falls
       within five channel cycles, and beats taken meanwhile are flushed.
     - In the first cycle out_valid and stat_valid are low, and out_ready and stat_ready are
       ignored until a beat or record is offered. ch_ready rises once the core has flushed
       the FIFO. The rest of a packet cut by the reset is discarded, and the first record
       belongs to the next packet whose header is forwarded. Firmware writes DECODE_CTRL and
       REFRESH_LIMIT again if it uses other values.

The cycle behaviour is in the interface specification (doc/interface.rst, Resets). The
testbench runs reset_ch and reset_core assert each reset alone in mid-traffic with short
and long pulses, and both pass in sign-off's bench check at f74dfd2.

Test
----

scan_en and scan_mode must be tied low outside test. To shift, scan_mode is held at 1 for
the whole test, scan_en is 1, both resets are held high and steady, and both clocks run at
10 ns (100 MHz). scan_mode makes each reset bypass its synchronizer, and scan_en holds every
clock gate open. No chain crosses a clock domain.

=======  ===============  ================  ========  ======================
chain    scan in          scan out          clock     scan flops
=======  ===============  ================  ========  ======================
core0-7  scan_in[0] to 7  scan_out[0] to 7  clk_core  863 each, 6,904 in all
channel  scan_in[8]       scan_out[8]       clk_ch    305
=======  ===============  ================  ========  ======================

The chains are stitched by location after global placement, and the flow writes their
order to scan_chains.json in the base results, from the flop next to scan_in to the one next
to scan_out. The 41 other registers are on no chain: the seven flops with an asynchronous
clear (the first two stages of each reset synchronizer, ch_ready, out_valid and
stat_valid) and 34 synchronizer flops.

ASAP7's scan flop (SDFH) has only an inverted output, so every stage inverts the bit that it
passes on. The test pattern generator must take the chain order and this inversion from
the chain record. For example, since every chain has an odd length, a bit shifted into
scan_in[0] leaves scan_out[0] 863 shifts later as its complement.

The scan shift simulation (``make scan-shift``) passes through all nine chains of the
placed netlist at f74dfd2. The same simulation on that run's final netlist, with the
buffers that the later stages added (``python3 tests/scan/run_scan.py`` on eco/6_final.odb
with the chain record of base), also passes on all nine chains.

Supply and IR drop
------------------

VDD and VSS are ten north-south M7 straps each, 0.544 um wide, at a pitch of 21.6 um. The
VSS centres run from x = 8.040 to 202.440 um and the VDD centres from 8.680 to 203.080 um,
so each VDD strap lies 0.64 um east of a VSS strap. The straps run from y = 2.151 to
140.409 um and stop 2.151 um inside the north and south die edges. The stack has no layer
above M7, so the chip's grid must join the straps on M7 itself.

Sign-off feeds each rail at its ten straps as ideal sources at 0.7 V and finds a static drop
of 15.4 mV (2.21%) on VDD and 14.9 mV (2.13%) on VSS, both worst at u_errpos_ram1, with the
power of the workload below (f74dfd2). The 3% per rail is shared between the levels,
because the chip grid's drop to the straps adds to the block's. The block takes 2.21% on
VDD and 2.13% on VSS, which leaves the chip 0.79% (5.5 mV) to the VDD straps and 0.87%
(6.1 mV) to the VSS straps of each copy at this power. These figures rest on the macros'
typical-only models and are estimates. The grid and its IR history are in
runs/2026-12-21-ir-grid.rst (first measured on the layout of 914be99).

Power
-----

Sign-off's power check gives 57.2 mW for one copy at TT in the func mode (f74dfd2), so
eight copies draw about 457 mW on the same activity. The activity comes from the
testbench's workload run (``+test=workload``) on the final netlist without cell delays. It
streams 14 groups back to back (the six groups of tests/cases/workload.hex twice, then the
two of clean.hex), with 0 to 16 errors in every word so that no group needs a nested pass,
at 1.111 ns on clk_core and 2.222 ns on clk_ch, for 68.2 us.

==================  =====
part                mW
==================  =====
memories            42.1
clock network       5.2
registers           5.3
combinational       4.6
total               57.2
==================  =====

Of the memories' 42.1 mW, 30.0 mW are the figures that the specification gives them (3 mW
for each 256x64 bank and 1.5 mW for each smaller memory), which sign-off adds to the
12.1 mW of their Liberty power. Leakage is 1.6 mW of the total. Glitch power is left out,
and the activity holds no nested pass.

Views and chip-level timing
---------------------------

The run at f74dfd2 wrote the GDS, DEF, netlist, SPEF and SDC of the final database
(``make gds``). It wrote no abstract (LEF) and no timing model (Liberty), and the Makefile
has no target for them yet. Note that when the block is timed inside a top by its Liberty,
sign-off judges neither flat timing nor that Liberty against the layout, and a model from
write_timing_model counts the clock port's driving cell (25 ps on ASAP7) into every arc
unless it is written from an SDC without that cell. The east interface is best timed flat,
with the block's final netlist and SPEF.

Estimates
---------

The four memory macros (fakeram_256x64, fakeram7_256x32, fakeram7_128x64 and
fakeram7_64x28) have a typical view only (0.7 V, 25 C). At SS and FF their timing is that
view with a 10% derate in place of the 5% OCV of the cells, and their clock pins load the
tree with their typical capacitance. These figures rest on those models or are estimates
for another reason:

- setup and hold of paths that start or end at a memory, at SS and FF
- the bank clock arrivals, which enter the insertion and skew of the clock table
- the power of 57.2 mW, whose memory part is the Liberty power plus the specification's
  fixed figures, without glitches and without nested passes in the activity
- the IR drop of 2.21% and 2.13%, and the chip's share of the 3% derived from it
