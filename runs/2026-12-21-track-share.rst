M5 to M7 track share of power and signals
=========================================

The seven-layer stack has no thick layer above M7, so the power grid and the Chien search's
wide XOR trees compete for M5 to M7 (review finding DR-11). This record gives the share that
each takes on the routed layout, for the whole core and for the Chien region and the south
corridor apart.

Run: the run at a12fe0b (``make signoff`` from a clean checkout, restarted from the clock
tree after a fix in the balance step, and again from the ECO step at b7b0c61, which changed
the ECO script, the sign-off configuration and the CI summary). The figures come from flow/checks/track_share.py on its final database
(``make check-track-share``), which read 226 supply wires on M5 to M7 and 66,808 routed
signal nets::

    track_share: pass
         region  layer  tracks  power  signal  of it clock   free
           core     M5    4321  13.32    7.07         0.46  79.61
          chien     M6    1785  13.89   23.77         0.00  62.34

Share by region
---------------

Each figure is the share of the region's track length on that layer. A shape takes every
track on which a minimum-width wire would stand closer to it than the minimum spacing.
Signals include the clock nets, whose own share is given apart.

========  =====  ======  =====  =======  =====  =====
region    layer  tracks  power  signals  clock  free
========  =====  ======  =====  =======  =====  =====
core      M5     4,321   13.32  7.07     0.46   79.61
core      M6     2,160   13.93  9.54     0.03   76.53
core      M7     3,241   6.17   0.71     0.00   93.11
Chien     M5     910     13.19  16.02    0.62   70.79
Chien     M6     1,785   13.89  23.77    0.00   62.34
Chien     M7     683     5.86   2.91     0.01   91.23
corridor  M5     1,160   13.35  0.10     0.10   86.55
corridor  M6     187     11.76  0.00     0.00   88.24
corridor  M7     870     4.71   0.00     0.00   95.29
========  =====  ======  =====  =======  =====  =====

The Chien region and the corridor are the rectangles that the floorplan records in the
database (x 60.09 to 103.77 um, y 14.16 to 128.40 um, and x 60.09 to 115.77 um, y 2.16 to
14.16 um). The placed u_chien cells spread much wider than the region, over x 36.13 to
188.73 um and y 46.17 to 130.95 um. Over that box power takes 13.46%, 14.20% and 5.87% of
M5, M6 and M7, and signals take 12.36%, 15.85% and 1.50%. The densest signal wiring is
therefore inside the recorded region.

Against the previous layouts:

===========================  ==================  ==================  ==================
figure (M5 / M6 / M7, %)     914be99             f74dfd2             a12fe0b
===========================  ==================  ==================  ==================
grid (M5 / M6 pitch, um)     5.4 / 10.8          2.7 / 5.4           2.7 / 5.4
power, core                  7.1 / 6.8 / n/a     13.3 / 13.9 / 6.2   13.32 / 13.93 / 6.17
signals, core                n/a                 6.8 / 8.8 / 0.8     7.07 / 9.54 / 0.71
power, Chien region          n/a                 13.2 / 13.9 / 5.9   13.19 / 13.89 / 5.86
signals, Chien region        n/a                 16.8 / 22.5 / 3.3   16.02 / 23.77 / 2.91
===========================  ==================  ==================  ==================

The 914be99 figures are those of the first grid in the run record IR drop at the small
memories, and the f74dfd2 figures come from the same check on that signed layout.

What it leaves for signals
--------------------------

Even in the Chien region, where signals take almost a quarter of M6, 62% of M6 and 71% of
M5 stay free. Global routing ended without overflow, and detailed routing reached no
violation after nine iterations (30,622 after the first). The global router's final
congestion report of the same run gives this usage per layer::

    Layer         Resource        Demand        Usage (%)
    M2              630362        269966           42.83%
    M3              792912        249341           31.45%
    M4              620079        154037           24.84%
    M5              635075         73108           11.51%
    M6              495683         69211           13.96%
    M7              530373          5458            1.03%

Those resources are already derated by the platform's 25% layer adjustment and by the
obstructions (27.3% below the raw figure on M5 and 32.5% on M6 and M7). Referred to the raw
resources, the demand is 8.4% of M5, 9.4% of M6 and 0.7% of M7, close to the 7.07%, 9.54%
and 0.71% that the routed wires take. The pressure is on M2 and M3, below the grid, and M7
is nearly empty (3,179 um of signal wire against 41,580 um on M5 and 42,579 um on M6, in
sign-off's wire figures).

The south corridor carries only clock wires on M5 (0.10%) and nothing on M6 or M7, so every
other net that crosses it stays below M5. Which nets take the corridor at all (the plan
sends the byte stream to the word-buffer writer and the clock trunk there) was not
checked.

What set the grid's pitch
-------------------------

The pitches come from the static IR drop at the small memories, not from the track budget.
Each 64x28 error-position memory draws 4.05 mW in sign-off's power figure, on 14.6 x 6.0 um.
With M5 straps at 5.4 um and M6 at 10.8 um, its current reached only two M5 straps and ran
up to 10 um along M6, and u_errpos_ram1 saw 6.03% on VDD. Halving M5 and M6 together brought
it to 2.25%. M7 stayed at 21.6 um, since halving it alone gave 5.74%, and its share stays
near 6% (flow/scripts/pdn.tcl, and the run record IR drop at the small memories). In this
run sign-off's ir check finds 2.22% on VDD and 2.14% on VSS at u_errpos_ram1. That is an
estimate, because it rests on the memories' typical-only models and the specification's
fixed memory powers.

The cost is what the table shows. Each pair of M5 straps (0.12 um wide, 0.072 um apart,
every 2.7 um) takes about 7.5 of the 56 M5 tracks in its pitch, and each M6 pair (0.288 um,
every 5.4 um) takes about 12 of 84, so both layers lose about 14% to power. That doubled
the 7% that the first grid took, and it still leaves the Chien region's busiest layer (M6)
62% free.

Not checked
-----------

- Wide-metal spacing is left out, so the power share is a lower bound on the tracks that
  the straps block. The router's own blockage of the straps is not reported per region.
- The ir figure rests on the typical-only memory models, and the grid was not tried at a
  coarser M5 or M6 pitch on this layout, so the margin below 3% was not traded back for
  tracks.
- Track share is counted in length on M5 to M7 alone. Vias of the grid that reach down to
  M2 through M3 and M4 are not counted on those layers.
