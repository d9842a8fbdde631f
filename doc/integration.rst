Integration notes
=================

One ``bch_decoder`` serves one NAND channel, so the controller carries eight copies. Each
copy is a flat hard block of 213.894 x 142.560 um on the seven-layer stack (M1 to M7). It
takes the channel stream on its west edge on clk_ch, and returns corrected data and one
status record per group on its east edge on clk_core. Its supply pins are M7 straps.

The figures below come from the release 1.3 run at 9176401 unless another run is named.
That is ``make signoff NUM_CORES=12`` in a clean clone, whose flow inputs are those of
5c7202a. It ended in SIGNOFF PASS with 28 checks passed in func and shift at SS, TT and FF
(lock, frozen, antenna, levels, faults and record do not apply), and the project's own
checks passed with their bad inputs. The sign-off command's recorded figures are in
runs/signoff.csv, and the run is described in runs/2026-12-23-release-1.3.rst. Figures
named as release 1.2's come from runs/2026-12-23-release-1.2.rst; the placement, pins and
scan chains are the same in both.

Release 1.3
-----------

Release 1.3 is release 1.2's block with its core clock tree balanced again, so that no core
sink arrives later than 367.8 ps at SS even on the late arrival. RTL, constraints,
floorplan, placement, pins and scan chains are release 1.2's. For integration, these
change against release 1.2:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - release 1.2
     - release 1.3
   * - abstract (LEF)
     - as committed at c2e6c5b
     - release 1.2's, byte for byte
   * - timing models
     - as committed at c2e6c5b
     - written again, and committed in views/
   * - core clock at SS (see Clocks)
     - latest late arrival 372.3 ps, port registers' mean 337.0 ps
     - latest late arrival 363.5 ps, port registers' mean 331.2 ps

Release 1.2 (26d371e) was a new layout from RTL. Against release 1.1 it moved 92 of the
145 pins along their edge by up to 11.9 um, stitched the scan chains anew (866 flops on
each core chain and 306 on the channel chain), mended the FIFO's closure so that ch_ready
stays low after a second core reset in the release handshake until the flush, and timed
scan_en in shift. Those changes apply to a chip that holds release 1.1 or 1.0, together
with release 1.1's WORD_REFRESH (see Data and status).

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
centres in um along the edge from the die's south-west corner, read from the final database
with ``openroad -python -exit flow/scripts/pin_table.py 6_final.odb`` (release 1.2; release 1.3
keeps every pin where it is).

=====  =====  ===============  ====  ====  ================
edge   layer  port             dir   pins  position (um)
=====  =====  ===============  ====  ====  ================
west   M4     ch_data[15:0]    in    16    84.396 to 86.220
west   M4     ch_valid         in    1     84.492
west   M4     rst_ch_n         in    1     85.356
west   M4     clk_ch           in    1     85.644
west   M4     ch_ready         out   1     85.740
south  M5     scan_in[8:0]     in    9     8.268 to 9.036
south  M5     scan_out[8:0]    out   9     46.668 to 54.924
south  M5     scan_en          in    1     54.828
south  M5     scan_mode        in    1     55.020
south  M5     rst_core_n       in    1     111.852
south  M5     clk_core         in    1     111.948
east   M4     out_data[63:0]   out   64    51.372 to 62.796
east   M4     out_ready        in    1     59.148
east   M4     out_valid        out   1     59.436
east   M4     out_last         out   1     60.108
east   M4     stat_data[31:0]  out   32    88.044 to 91.212
east   M4     stat_valid       out   1     88.140
east   M4     stat_ready       in    1     88.236
=====  =====  ===============  ====  ====  ================

Release 1.2 was a new layout, and its pin placer put scan_out, scan_en, out_data, out_ready,
out_valid and out_last elsewhere along their edges than release 1.1 had them, scan_out[3]
farthest, and it swapped 15 bits of stat_data within the bus's span. The pin placer does
not keep the bits of a bus in index order, and the single-bit ports sit among the bus bits
(ch_valid lies between ch_data[0] and ch_data[1], out_ready between out_data[4] and
out_data[51]). The chip must therefore route to each pin where it is, and take the
positions from the abstract of the same run. ``--pins`` lists every pin on its own row, in
order along each edge.

Clocks
------

clk_core (900 MHz) and clk_ch (450 MHz, from the flash interface) are asynchronous to each
other. In scan shift both run at 10 ns.

The neighbours on the east edge balance their clk_core trees to 350 ps of insertion delay
at SS. Our core port registers are balanced to meet them. These are the 183 clk_core
registers that drive an output or take an input through logic alone, with the first and
last flop of each scan chain. Their mean arrival must lie between 330 and 350 ps at SS,
with every core sink at most 350 ps and a skew of at most 80 ps at SS, TT and FF. All three
are taken midway between the early and the late arrival. This contract is the core clock's
alone. The channel-side port registers have no insertion target and are held only to
sign-off's rule on registers of port paths: at every corner, each must be clocked within
5% of the period from their mean arrival (in func, 55.6 ps on clk_core and 111.1 ps on
clk_ch).

The clock check passes on this layout, and with it review case RC-3 is closed. The core
port registers' mean arrival is 331.2 ps at SS, 18.8 ps before the neighbours' 350 ps.

========  ======  =========  =====  =========  =========  =======  ==========  =========
clock     corner  insertion  skew   latest     port regs  against  sign-off's  farthest
                  (ps)       (ps)   late (ps)  mean (ps)  350 ps   mean (ps)   from it
========  ======  =========  =====  =========  =========  =======  ==========  =========
clk_core  SS      339.3      79.6   363.5      331.2      -18.8    285.5       53.8
clk_core  TT      255.6      65.3   272.6      245.1      -104.9   210.5       45.2
clk_core  FF      208.8      57.8   222.6      196.3      -153.7   168.1       40.8
clk_ch    SS      164.0      2.7    175.5      (none)     (none)   162.6       1.2
clk_ch    TT      122.3      2.7    130.6      (none)     (none)   121.0       1.1
clk_ch    FF      100.2      2.8    106.8      (none)     (none)   98.9        1.1
========  ======  =========  =====  =========  =========  =======  ==========  =========

Run: release 1.3. The first six columns come from flow/checks/clock_tree.py on the final
database with the flow's own SPEF. Insertion (the latest sink), skew and the port mean are
taken midway between early and late arrival with the SDC's derates, over the 6,960 sinks of
clk_core (the eight banks among them) and the 327 of clk_ch. The latest late arrival is the
latest sink's late arrival with the 5% derate, 7 to 8% above the midway. At SS it reaches
363.5 ps at a core port register, so a chip that measures insertion on the late arrival
will read more than 350 ps. The specification's 350 ps applies midway, like the port
reference. The offset at TT and FF is shown against the same 350 ps, although the
specification gives the neighbours' figure at SS alone.

The last two columns come from sign-off's clocks check in func, and shift gives the same
mean. The mean is the mean arrival of every register of the clock, with the memories left
out, and the SDC's port reference is the register nearest that mean
(u_chien.g_slot[18].u_slot.shadow[13] on clk_core, at the mean of 285.5 ps at SS). The
farthest column is the port register farthest from that mean among the 183 on clk_core and
20 on clk_ch (u_wbuf.select_stage2[2], at 339.3 ps at SS). It leaves 1.8 ps under
sign-off's 55.6 ps limit at SS (53.80 ps against 55.55 ps in the check).

At the east edge the port budgets are timed from that reference, 285.5 ps at SS, while the
neighbours' edge comes at 350 ps, 64.5 ps later. An input (out_ready, stat_ready) that uses
its whole budget therefore arrives 64.5 ps later than sign-off timed it. An output (out_*,
stat_*) has 64.5 ps more setup time at the neighbour than sign-off saw, and 64.5 ps less
hold margin. Sign-off's worst east-edge paths at SS cover that shift:

=========================================  =========  ==============
path at SS (release 1.3)                   sign-off   against 350 ps
=========================================  =========  ==============
out_ready setup (u_output.skid_data[34])   +174.5 ps  +110.0 ps
output hold (out_data[37])                 +143.9 ps  +79.4 ps
output setup (stat_valid)                  +200.0 ps  +264.5 ps
=========================================  =========  ==============

The sign-off column holds the endpoint slacks of sign-off's timing run. The last column
takes the 64.5 ps between the reference and 350 ps off the input setup and the output hold,
and adds it to the output setup.

At FF sign-off's worst output hold is +74.8 ps (out_data[41]) on a reference of 168.1 ps,
so it holds while the neighbours' arrival at FF stays below 242.9 ps. The specification
gives no FF figure for the neighbours, and the chip should check the east interface with
their own FF arrival, or time it flat with the block's final netlist and SPEF.

Port budgets
------------

The budgets are the specification's, and the constraints of each mode set exactly these
values (flow/constraints/func.sdc and shift.sdc). Each counts from the SDC's port reference
of its clock, which is described above (285.5 ps for clk_core and 162.6 ps for clk_ch at
SS, release 1.3). Every input is driven by a BUFx4_ASAP7_75t_R and every output drives
5 fF. All minimum delays are 0 ps.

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

In func, scan_en and scan_mode are held at 0 by case analysis, since both are static in
operation. Their input delays stay in the constraints for the budget, but no functional
path is timed from them. The scan inputs still reach the SI pins of the scan flops in func,
because the kit's checks at SI carry no condition. The worst of these hold paths is
+11.4 ps at FF, from scan_in[5] into u_wbuf.u_bank0.rd_out[6] (release 1.3). It is the same
path that shift times, where the scan inputs do toggle.

In scan shift both clocks run at 10 ns, scan_mode is held at 1, and every port has 3,000 ps
in and out against its own domain's clock. scan_en is free there, so its paths into the scan
flops' SE pins and the clock gates' test enables are timed in both of its states. rst_core_n and rst_ch_n are
asynchronous and have no budget at the boundary. Inside, the path from each reset pin to
its synchronizer is bounded to 1,111 ps.

Data and status
---------------

Every packet on the channel stream gets exactly one status record, in the order of the
packets. Firmware can therefore match records to reads by counting, and the group tag is a
check. The REFRESH flag marks groups whose corrected count reached REFRESH_LIMIT, a hint to
relocate the page before it becomes uncorrectable.

Release 1.1 adds WORD_REFRESH in bit 7 of the group record, which release 1.0 sent as 0. It
is set when a word that decoded needed a locator of degree WORD_LIMIT or more, so a single
word near the end of its correction power is seen even in an otherwise clean group.
WORD_LIMIT is bits 12:8 of REFRESH_LIMIT and resets to 0, which keeps the flag low, so
firmware written for release 1.0 sees the same records. A write to REFRESH_LIMIT sets both
fields, however, so firmware that sets WORD_LIMIT must keep it in every later write of the
register. The acknowledgment shows both fields.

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
rises once both domains have completed their handshakes after the release, at the times
that the interface specification gives under Resets.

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
       within the window that the interface specification gives under Resets, and beats
       taken meanwhile are flushed.
     - In the first cycle out_valid and stat_valid are low, and out_ready and stat_ready are
       ignored until a beat or record is offered. ch_ready rises once the core has flushed
       the FIFO. The rest of a packet cut by the reset is discarded, and the first record
       belongs to the next packet whose header is forwarded. Firmware writes DECODE_CTRL and
       REFRESH_LIMIT again if it uses other values.

The cycle behaviour is in the interface specification, section Resets. The testbench runs
reset_ch and reset_core assert each reset alone in mid-traffic with short and long pulses.
Both pass in sign-off's bench check of the release 1.3 run, and its gatesim check passes
them on the synthesized and the final netlist.

Test
----

scan_en and scan_mode must be tied low outside test. To shift, scan_mode is held at 1 for
the whole test, scan_en is 1, both resets are held high and steady, and both clocks run at
10 ns (100 MHz). scan_mode makes each reset bypass its synchronizer, and scan_en holds every
clock gate open. No chain crosses a clock domain.

=======  ===============  ================  ========  ===========  ===========
chain    scan in          scan out          clock     release 1.1  release 1.2
=======  ===============  ================  ========  ===========  ===========
core0    scan_in[0]       scan_out[0]       clk_core  863          866
core1    scan_in[1]       scan_out[1]       clk_core  863          866
core2    scan_in[2]       scan_out[2]       clk_core  863          866
core3    scan_in[3]       scan_out[3]       clk_core  863          866
core4    scan_in[4]       scan_out[4]       clk_core  881          866
core5    scan_in[5]       scan_out[5]       clk_core  868          866
core6    scan_in[6]       scan_out[6]       clk_core  864          866
core7    scan_in[7]       scan_out[7]       clk_core  863          866
channel  scan_in[8]       scan_out[8]       clk_ch    305          306
=======  ===============  ================  ========  ===========  ===========

The chains are stitched by location after global placement, and the flow writes their order
to scan_chains.json in the base results, from the flop next to scan_in to the one next to
scan_out. The 41 other registers are on no chain: the seven flops with an asynchronous
clear (the first two stages of each reset synchronizer, ch_ready, out_valid and stat_valid)
and 34 synchronizer flops. Release 1.2 has 7,234 scan flops, one more than release 1.1 on
the channel chain, and its chains are stitched anew, so a pattern set made for release 1.1
does not fit it.

ASAP7's scan flop (SDFH) has only an inverted output, so every stage inverts the bit that it
passes on. The test pattern generator must take the chain order and this inversion from
the chain record. A chain with an even number of flops returns the bit unchanged, and one
with an odd number returns its complement. For example, a bit shifted into scan_in[0]
leaves scan_out[0] 866 shifts later unchanged, and so does a bit on the channel chain after
306 shifts, since every chain of release 1.2 has an even number of flops. On release 1.1
the same bit on core0 (863 flops) came out as its complement.

The scan shift simulation (``make scan-shift``), which ``make signoff`` runs on the placed
netlist, passes through all nine chains and 7,234 flops in the release 1.3 run, whose
placed netlist is release 1.2's. The same simulation, run on its own on release 1.2's final
netlist with the buffers that the later
stages added (hold/6_final.odb, with the chain record of base), also passes on all nine
chains and 7,234 flops, and it reads no chain as inverting.

Supply and IR drop
------------------

VDD and VSS are ten north-south M7 straps each, 0.544 um wide, at a pitch of 21.6 um. The
VSS centres run from x = 8.040 to 202.440 um and the VDD centres from 8.680 to 203.080 um,
so each VDD strap lies 0.64 um east of a VSS strap. The straps run from y = 2.151 to
140.409 um and stop 2.151 um inside the north and south die edges. The stack has no layer
above M7, so the chip's grid must join the straps on M7 itself.

Sign-off feeds each rail at its ten straps as ideal sources at 0.7 V. With the power of the
workload below, it finds a static drop of 15.6 mV (2.22%) on VDD and 15.0 mV (2.15%) on
VSS, both worst at u_errpos_ram1 (release 1.3 run). The 3% per rail is shared between the
levels, because the chip grid's drop to the straps adds to the block's. The block takes
2.22% on VDD and 2.15% on VSS, which leaves the chip 0.78% (5.4 mV) to the VDD straps and
0.85% (6.0 mV) to the VSS straps of each copy at this power. These figures rest on the
macros' typical-only models and are estimates. The grid and its IR history are in the run
record IR drop at the small memories, and the share of M5 to M7 tracks that the grid takes
is in the run record M5 to M7 track share of power and signals.

Power
-----

Sign-off's power check gives 57.8 mW for one copy at TT in the func mode (release 1.3
run), so eight copies draw about 462 mW on the same activity. The activity comes from
the testbench's workload run (``+test=workload``) on the final netlist without cell
delays. It streams 14 groups back to back (the six groups of tests/cases/workload.hex
twice, then the two of clean.hex), with 0 to 16 errors in every word so that no group needs
a nested pass, at 1.111 ns on clk_core and 2.222 ns on clk_ch, for 61,389 core cycles
(68.2 us).

==================  =====
part                mW
==================  =====
memories            42.1
clock network       5.7
registers           5.4
combinational       4.6
total               57.8
==================  =====

Of the memories' 42.1 mW, 30.0 mW are the figures that the specification gives them (3 mW
for each 256x64 bank and 1.5 mW for each smaller memory), which sign-off adds to the
12.1 mW of their Liberty power. Leakage is 1.6 mW of the total. Glitch power is left out,
and the activity holds no nested pass.

Views and chip-level timing
---------------------------

``make views`` (flow/views.mk) writes the block's views from the final database into
build/views, and ``make signoff`` builds them after the GDS.

==============================  ==========================================================
file                            content
==============================  ==========================================================
bch_decoder.gds                 the final GDS, with the database's wire shapes added
bch_decoder.lef                 abstract of class BLOCK, the die's size, signal pins as
                                placed, VDD and VSS as their ten M7 straps, and every
                                layer from M1 to M7 blocked over the block
bch_decoder_SS.lib, _TT, _FF    timing model at each corner
bch_decoder.v                   final netlist
bch_decoder_SS.spef, _TT, _FF   parasitics of the final layout
bch_decoder_func.sdc, _shift    constraints of each mode as read on the final layout,
                                with every reference pin resolved
==============================  ==========================================================

Each Liberty model is written by write_timing_model in a session that loads only its own
corner's libraries, because with several corners loaded every model took the slow
corner's clock-to-output. It is written from the functional constraints without the port
driving cell, since that cell's delay (25 ps on ASAP7) would otherwise be counted into every
arc. The kit has one set of extraction rules, so the three SPEF files hold the same
parasitics.

write_timing_model gives each output a single clock-to-output table, taken from the late
path. Flat timing is faster on the early path even without derates, because OpenSTA loads
min paths with the low end of each cell pin's capacitance range (27 ps on out_valid at SS
on release 1.0, not measured again on release 1.2 or 1.3). The model script therefore measures
each output's early and late arrival without derates at the constraints' 5 fF load, and
adds a second clock-to-output group to every output, the late table moved by the difference
and marked sdf_cond "early" so that OpenSTA keeps both. OpenSTA takes the later group for
setup and the earlier for hold. The early group keeps the late table's slope against load
and its transitions. No timer other than OpenSTA was tried with these models
(runs/2026-12-21-views-early.rst).

The abstract and the three models are committed in views/, each naming its generator on its
first line, and sign-off's rebuilt check compares them with every rebuild (4 of 4 equal in
the release 1.3 run). The netlist, the SPEF files and the GDS are not committed. The chip
takes them from the build of the run that wrote the committed views, or from a rebuild,
which the rebuilt check holds to those views.

``make views-check`` (flow/checks/views_check.py) reads the views back. It elaborates the
block's ports from the RTL and holds the abstract's pins and the models' pins to them, and
the abstract's pin shapes to the placed pins. It then times the host-ready input
(out_ready) and the output-valid register (out_valid) through each model and through the
flat final database with that corner's SPEF, with zero external delay, 5 fF on out_valid
and no port driver. ``make views-check-bad`` renames one pin of the abstract and drops
another, turns a pin of the SS model around, moves its out_ready setup arc by 30 ps and
removes the early groups of out_valid, and the check must report each of the five (it did
in the release 1.3 run, with 6 misses).

The check passes on the release 1.3 run. The abstract has the 143 signal pins of the RTL,
each on its placed shape, and 20 supply straps. The port figures, in ps from the clock pin:

======  ===================================  ======  ======  ==========
corner  figure                               flat    model   difference
======  ===================================  ======  ======  ==========
SS      out_ready setup                      59.29   59.29   +0.00
SS      out_ready hold                       147.90  147.90  +0.00
SS      out_valid clock-to-output, late      493.66  493.13  -0.53
SS      out_valid clock-to-output, early     465.22  464.74  -0.48
TT      out_ready setup                      29.55   29.55   +0.00
TT      out_ready hold                       117.73  117.73  +0.00
TT      out_valid clock-to-output, late      358.27  357.75  -0.53
TT      out_valid clock-to-output, early     338.75  338.29  -0.46
FF      out_ready setup                      13.73   13.73   +0.00
FF      out_ready hold                       100.57  100.57  +0.00
FF      out_valid clock-to-output, late      280.54  280.01  -0.53
FF      out_valid clock-to-output, early     266.59  266.12  -0.47
======  ===================================  ======  ======  ==========

Run: release 1.3, from the report build/views/work/views_check.rpt of that run.
A model is held to within 5 ps of the flat figure on setup, hold and both clock-to-output
figures.

The models' arcs count from the block's clock pins and include its own clock tree, as the
comparison with flat timing shows. Timed with them, the chip sees the east interface as it
is, without the port reference or the 350 ps contract in between. Only the paths in the
table are compared by the check. The early groups of all 109 clocked outputs were compared
once in a separate session on release 1.0's final database (accf1be), with zero output
delay and 5 fF on each output, and lay 0.2 to 2.3 ps earlier than flat at each corner,
which is the safe side for hold. That comparison was not made again on release 1.2 or 1.3.

Hold margin inside the block
----------------------------

A chip that times the block flat, with its final netlist and SPEF, can read hold inside it
somewhat worse than sign-off of the block alone, because the clock arrives through the
chip's tree and the boundary nets carry the chip's parasitics. These are the block's own
margins at FF in func (release 1.3, the endpoint slacks of sign-off's timing run):

==========================  =====================================================  ========
path                        worst path                                             slack
==========================  =====================================================  ========
scan input to a scan flop   scan_in[5] to u_wbuf.u_bank0.rd_out[6]                 +11.4 ps
register to a memory input  u_syndrome.row_data[517] to u_synd_ram                 +14.9 ps
register to register        u_chien.g_slot[5].u_slot.shadow[12] to .active[12]     +14.9 ps
==========================  =====================================================  ========

Estimates
---------

The four memory macros (fakeram_256x64, fakeram7_256x32, fakeram7_128x64 and
fakeram7_64x28) have a typical view only (0.7 V, 25 C). At SS and FF their timing is that
view with a 10% derate in place of the 5% OCV of the cells, and their clock pins load the
tree with their typical capacitance. These figures of the release 1.3 run rest on those
models or are estimates for another reason:

- setup and hold of paths that start or end at a memory, at SS and FF, in sign-off and in
  the Liberty models of the block
- the bank clock arrivals, which enter the insertion and skew of the clock table
- the power of 57.8 mW, whose memory part is the Liberty power plus the specification's
  fixed figures, without glitches and without nested passes in the activity
- the IR drop of 2.22% and 2.15%, and the chip's share of the 3% derived from it
- the east interface margins against the neighbours' 350 ps, which take the neighbours'
  arrival as exactly 350 ps at SS and leave TT and FF to their own figures
