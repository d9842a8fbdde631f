Release 1.2: FIFO closure, scan_en in shift, and a new layout
==============================================================

Release 1.2 mends two faults of release 1.1 and is laid out by a new run from RTL. rtl/
and tb/ now hold release 1.1's change (eco/rtl.patch and eco/bench.patch, applied at
b3c5017), so the word refresh ECO and its scripts in eco/ are no longer part of the build.
They run at 32fa9ad.

FIFO closure
------------

After a core reset the link of async_fifo runs LINK_STOP, LINK_FLUSH and LINK_RELEASE. A
second core reset during LINK_RELEASE, while the core still sees stop_ack, takes the link
to LINK_REARM, and when stop_ack_core falls the link goes to LINK_STOP. On that edge rearm
fell and stop_request rose, and the two crossed to clk_ch through separate synchronizers
before they met again in wr_open. A channel edge that took rearm's fall before
stop_request's rise saw no closure, so ch_ready opened for one channel cycle before the
flush, and a packet whose header was taken then was lost without a record.

The core now keeps one register, closed, high in LINK_STOP, LINK_FLUSH and LINK_REARM, and
wr_open reads its synchronized copy in place of rearm_ch and stop_request_ch (3230c9c).
stop_request keeps its own synchronizer, since the channel answers it with stop_ack. The
core reset's own synchronized copy also hands the closure over to closed: a reset of two
core cycles (the shortest that reset_sync gives) overlaps closed by one core cycle, so the
channel now holds core_rst_ch one channel cycle longer (core_rst_late).

The other flags that cross were read for the same hand-over. down_ack falls on the core edge
after a core reset rises, while core_rst_ch has risen one cycle earlier, so any opening
falls in the first channel cycles of the reset, which the interface specification allows.
channel_down and stop_ack are channel registers that follow their own synchronized inputs,
and the core combines stop_ack_core and down_core only at the end of each handshake.

tests/unit/fifo runs async_fifo in Icarus with a bench sync_2ff that delays each input by
a transport delay of 0 to 1,100 ps (each synchronizer input is bounded to 1,111 ps). Each
set sweeps the channel phase in 53 ps steps, a second core reset 2 to 8 cycles into
LINK_RELEASE and 2 or 3 cycles long, at 2:1 (1,110 and 2,222 ps) and 3:1 (3,330 ps). A run
fails on wr_open high at a channel edge in a channel reset, or in a core reset or before
its flush after the first three edges (four where inputs may resolve one edge late), and
on any lost or stale beat. The FIFO before the mend is kept as its bad input
(tests/cases/fifo_bad); ``make unit-fifo unit-fifo-bad`` runs both, in CI and in ``make
signoff``:

========================================================  ================  ==========
delay set (ps)                                            before the mend   rtl/
========================================================  ================  ==========
no delays                                                 0 of 588          0 of 588
stop_ack 1,100, stop_request 200                          99 of 588         0 of 588
stop_ack 1,100, stop_request 400                          185 of 588        0 of 588
stop_ack 900, stop_request 400                            81 of 588         0 of 588
3:1, stop_request 200                                     165 of 882        0 of 882
rearm or closed, stop_request and stop_ack 1,100          0 of 588          0 of 588
core_rst and stop_ack 1,100                               0 of 588          0 of 588
pointer bits 500 to 1,100, down_ack, channel_down 1,100   0 of 588          0 of 588
3:1, inputs unsettled 400 before an edge                  40 of 882         0 of 882
stop_ack 1,100, inputs unsettled 600 before an edge       40 of 588         0 of 588
========================================================  ================  ==========

tests/unit/ingest passes at its six clock settings after its model learned WORD_LIMIT,
and the sign-off bench, coverage and the default mutant draw give release 1.1's figures
(4,231 and 4,204 cycles, 99.67% and 98.62%, 96.7% and 80%, with the same five survivors).

What the bench does not show:

- No set fails without core_rst_late. Within 1,100 ps closed always reaches the channel
  at least 10 ps before a two-cycle reset ends, and the hazard it covers needs a
  synchronizer that resolves late in that window. It rests on the reasoning above.
- With inputs that resolve one edge late, the channel's core reset synchronizer can miss a
  two-cycle reset, and ch_ready then falls at the fourth channel edge through closed alone,
  about six channel cycles after rst_core_n falls, beyond the interface's five. No beat is
  lost, since the flush follows.
- In 166 of 588 runs without delays wr_open rises for one channel cycle at the second edge
  of the second reset, when stop_ack falls before core_rst_ch and closed arrive. That lies
  in the first channel cycles of a core reset, which the interface allows, and the beat is
  flushed. The bench allows the first three edges of every reset, so a fault that opens
  only there is not seen.
- Overlapping channel and core resets, and channel periods below 2,210 ps, are not run.

scan_en in shift
----------------

func.sdc held scan_en at 0 and shift.sdc at 1 by case analysis, so no sign-off mode timed a
path from scan_en into the SE pins of the scan flops and the test enables of the clock
gates, and shift's 3,000 ps budget for it never applied. shift.sdc now holds only
scan_mode (cff0cee). With scan_en free, the FIFO entries' paths into clk_core are timed in
shift too, and they keep func's bound (one core period, no hold check).

flow/checks/scan_enable.py reads a database with shift.sdc at SS and at FF and misses every
SE pin that no setup or hold path from scan_en reaches. On the placed database of the new
run (ideal clocks, estimated parasitics) all 7,249 SE pins were timed at both corners, and
with the shift constraints before the mend (tests/cases/shift_bad.sdc) none was.

Layout
------

A clean clone at cff0cee ran ``make gds views NUM_CORES=12`` from an empty build folder in
64 minutes (detailed route 22 of them). Placement reached 52.18% of the core, the clock
step put the core port registers' mean at 338.6 ps, global route had no overflow (21.7% of
the resources used), and detailed route ended with 0 violations. After the flavour swaps
of eco.tcl the flow read setup at +26.5 ps and hold at -16.3 ps, and sign-off
(``--only slack,clocks``) failed on one endpoint::

    fail hold/func/SS: -0.024406 ns (at least 0), scan_in[6] to u_wbuf.u_bank1.rd_out[0]$_DFF_P_/SI
    fail hold/func/FF: -0.017797 ns (at least 0), scan_in[6] to u_wbuf.u_bank1.rd_out[0]$_DFF_P_/SI

The flop is the first of chain 6 and a core port register, clocked at 347 ps at SS, while
the scan input's budget counts from the register nearest the clock's mean (275 ps in the
flow's view). The only cell on the path, the port buffer, is already the slowest flavour,
so the swaps could not help. The flow read 18.9 ps of hold at the clock step, and the path
lost the rest in routing.

The hold ECO (flow/scripts/eco_hold.tcl, 0baf5b8) puts BUFx2_ASAP7_75t_R buffers before each
endpoint under its margin until the slack read without the new wires reaches 20 ps,
legalizes them alone, and hands their nets to release 1.1's held-net route and its repair.
With a margin of 10 ps it buffered the one endpoint (five buffers), and sign-off then read
+2.7 ps at SS on scan_in[5] into chain 5's first flop, whose net the route had released and
shortened (13.8 to 10.4 ps in the flow's view). With a margin of 15 ps (2a8256e) the stage
took four endpoints::

    [INFO FLW-1004] Hold ECO: u_wbuf.u_bank1.rd_out[0]$_DFF_P_/SI from -16.3 ps to 24.0 ps with 5 buffers
    [INFO FLW-1004] Hold ECO: u_syndrome.held[213]$_DFFE_PP_/SI from 13.4 ps to 23.9 ps with 1 buffers
    [INFO FLW-1004] Hold ECO: u_wbuf.u_bank0.rd_out[6]$_DFF_P_/SI from 13.8 ps to 28.6 ps with 5 buffers
    [INFO FLW-1004] Hold ECO: u_synd_ram.u_macro/addr_in[3] from 14.7 ps to 24.0 ps with 1 buffers
    [INFO FLW-0982] ECO route: 25 nets routed (16 listed, 9 released), 0 violations, 84 s
    [INFO FLW-0993] ECO route repair (clear 1): 0 violations, 25 nets cleared (0 after DRT-1231), 0 other nets routed again, 386 s, 1 sessions

The stages from the hold ECO to the GDS took 15 minutes. Cells moved: none but the 12 new
ones; nets routed again: the 25 above.

========================================  ================  ===============  ===============
sign-off                                  routed (cff0cee)  hold ECO, 10 ps  hold ECO, 15 ps
========================================  ================  ===============  ===============
setup (func, SS)                          +26.5 ps          +26.5 ps         +26.5 ps
hold, worst of func and shift             -24.4 ps (SS)     +2.7 ps (SS)     +15.1 ps (FF)
scan_in[6] into chain 6's first flop, SS  -24.4 ps          above +34 ps     above +34 ps
scan_in[5] into chain 5's first flop, SS  +7.6 ps           +2.7 ps          above +34 ps
========================================  ================  ===============  ===============

Sign-off
--------

The clone was moved to c2e6c5b (release 1.2's views) with ``git pull``; the flow's steps
read none of the files changed since 2a8256e, so ``make signoff NUM_CORES=12`` took up its
databases and ended in 29 minutes::

    SIGNOFF PASS bch_decoder: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Every own check passed and failed on its bad input. The repair's own comparison
(``make eco-repair-bad``), which release 1.1's ECO rules held and the hold ECO now needs,
was not in that run's list; it went back into ``make signoff`` at the next commit and was
run by hand on tests/cases/eco_repair_bad, where it failed as it must. The scan enable check read its slacks
before the clock tree's port references were in place, so the clone was moved to 26d371e,
the check and its bad input were run again (all 7,275 SE pins timed, hold from scan_en
+143.6 ps at SS and +98.4 ps at FF, setup +6,437 ps), and ``signoff run
signoff/bch_decoder.toml --release`` ran on the same results in 19 minutes::

    SIGNOFF PASS bch_decoder: 29 passed; not applicable: lock, frozen, antenna, levels, faults

====================================================  =============  =============
figure                                                release 1.1    release 1.2
====================================================  =============  =============
setup, func and shift                                 +23.8 ps       +26.5 ps
hold, func and shift                                  +6.8 ps        +15.1 ps
core insertion and skew at SS (midway)                340.9, 71.7    345.2, 78.1
core port registers' mean at SS                       334.1 ps       337.0 ps
port-path registers from the mean (clk_core, SS)      not recorded   55.2 ps
latest late arrival at SS                             367.8 ps       372.3 ps
SLVT share                                            6.95%          7.99%
cells after synthesis                                 59,897         59,751
wire length                                           483,944 um     467,098 um
rtl check points on random cycles                     1,280          374
====================================================  =============  =============

Not done: the sign-off DRC covered the 66 windows it samples and no other draw was run; the
hold ECO's slacks come from the project's extraction, and sign-off judged the result. The
core clock's port-path rule is met by 0.3 ps and its skew by 1.9 ps.
