Clock tree against the insertion cap
====================================

Runs: the placed database of the flow at commit 014e216 (62,438 instances), copied into
scratch work folders, then ``do-4_1_cts`` with the settings of flow/stages/cts.mk at 4 to
8 threads. Figures come from flow/checks/clock_tree.py on 4_cts.odb, with parasitics
estimated from placement, the late arrival and the SDC's derates. The fakerams have a
typical view only, so the bank figures are estimates.

The first tree used one buffer (BUFx12_ASAP7_75t_L) at every level, clock wires estimated
on M5 and the stock sink clustering. The twelve macro clock pins were taken off before the
tree was built and joined afterwards to the leaf net of the nearest register in the same
wrapper. Timing repair after it met setup with its 10 ps margin and hold with 15 ps, at a
cost of 4,059 hold buffers (1.9% of area). The tree met the skew cap but not the
insertion cap at SS::

    ss  clk_core    all   7003  336.7  358.0  410.5  73.8
    miss: insertion delay 410.5 ps at ss (u_wbuf.u_bank1.u_macro/clk), above 350 ps

The expanded clock paths show where the time goes. The clock port and root buffer take
about 75 ps, the H-tree to the fifteen clock gates two or three more BUFx12 stages, and the
gate itself 30 ps. Below the Chien unit's gate (1,375 flops) and the BM unit's (1,289) the
tree is three or four levels deep, about 190 ps at SS. The tree builder then pads every
other branch to that depth, 22 delay buffers in all, so the mean sits at 358 ps. The
latest sinks were the macros and the registers that shared a leaf with one. A fakeram
clock pin is 25 fF, as heavy as a dozen flops, and it slowed its leaf by 15 to 30 ps.

We tried two changes.

- Larger clusters (30 sinks within 60 um), the clock gates clustered 8 at a time within
  120 um, and ICGx4_ASAP7_75t_L in place of the wrapper's ICGx1. A first try with 16
  gates a cluster stopped the tree builder on an assertion in
  ``SinkClustering::findBestMatching``. The tree had fewer leaves (46 for the Chien unit
  instead of 131) but the same depth, and the balancing padded it again: mean 357.7 ps,
  maximum 413.3 ps, skew 82.3 ps. Rejected, and the ICG swap with it, since it gained
  nothing that we could measure.
- The stock tree again, with a BUFx12 of its own for each macro, fed from the net above its
  partner register's leaf buffer (flow/scripts/clock_repair.tcl). This kept the registers'
  leaves free of the macro load.

=======================  =========  ==========  =========  ==========  ============
tree                     mean (SS)  max (SS)    skew (SS)  max (FF)    hold buffers
=======================  =========  ==========  =========  ==========  ============
stock, macros on leaves  358.0      410.5       73.8       244.6       4,059
larger clusters, ICGx4   357.7      413.3       82.3       248.6       3,818
stock, macro buffers     358.2      406.3       69.7       239.8       3,778
=======================  =========  ==========  =========  ==========  ============

The third tree is the one we kept. It still misses the insertion cap at SS by 56 ps, while
TT (299.6 ps) and FF (239.8 ps) are within it. The port registers' mean arrival at SS is
330.7 ps, 19 ps short of the 350 ps that the neighbours balance to. The cap would need one
level less below the two large gates, which the tree builder did not give us at any
cluster setting we tried. Cloning those gates, or a hand-built trunk for them, was not
tried.

The rebuild with the macros on the M4 tracks (commit 95b1990) grew the same tree: 358.4 ps
mean, 407.7 ps maximum and 72.6 ps skew at SS, 240.7 ps maximum at FF, and the port
registers at 330.2 ps at SS.
