First placement at 900 MHz
==========================

Runs: ``make place`` at commits b74c1ef and 7e97370 (the same RTL), NUM_CORES = 4, once in
the working build folder and once in a clean clone as CI runs it. Both gave the same
figures to the last digit.

What the flow does, by stage: synthesis at the slow corner with the stock adder map off
and LVT, RVT and SLVT allowed; the scan swap of every flop but the 34 synchronizer flops
and the three asynchronously cleared port flops, on the synthesized database; the outline
from the scan netlist's area; macros and pins by query; the M1 to M7 grid; taps; timing-
and routability-driven global placement, with the nine chains stitched by location right
after it; repair and detailed placement.

=========================================  ==========================================
figure                                     value
=========================================  ==========================================
cells after synthesis (with 12 macros)     59,950
standard-cell area of the scan netlist     8,452 um2
core outline                               207.684 x 138.510 um, 1.4994 to 1
utilization at the floorplan               52.00%
cells after placement                      58,225, 52.15% utilization
threshold voltage mix                      RVT 74.7%, LVT 18.2%, SLVT 7.1%
scan chains                                eight core chains of 871 to 872 flops,
                                           one channel chain of 305
clk_core WNS, TNS (SS, ideal clocks)       -31.5 ps, -108.5 ps, 4 failing endpoints
clk_ch WNS                                 +87.5 ps
worst functional path                      +84 ps, u_bm iteration count to the B
                                           registers of u_locator
=========================================  ==========================================

All four failing endpoints are the scan enable reaching the test enable of a word-buffer
clock gate (u_wbuf.u_gate7 and its neighbours). The scan_en tree is built for 7,276 scan
flops and reaches the gates at its far end. It is a shift-mode path, timed in func mode
only because the flow leaves scan_en free so that shift paths also get hold repair. The
clock tree stage moves the gates' arrival, so we left it there. The placement target,
WNS no worse than -55 ps on clk_core and -110 ps on clk_ch, is met.

Decisions that came out of these runs:

- The scan swap moved from the floorplan hook to the synthesized database. Rebuilding a
  flop under odb after the SDC has been read leaves the exceptions that name it empty, and
  the written SDC then had an empty ``-from``.
- Flat synthesis keeps module names on flops only, so only 29% of u_chien's named cells
  fall inside the Chien region of the floorplan. The picture (runs/place.png) shows the
  unit's flops in a ring around a block of unnamed cells, most likely its XOR trees. No
  fence holds them there.
- The full flow through placement takes about 27 minutes at four threads on an idle
  machine and 38 minutes under load, above the 20 minutes that CI aims at. Global
  placement (7 to 11 minutes) and synthesis (6 to 10) are most of it.

Not checked here: clock tree, routing and everything after them (see the clock tree
record and the run table).
