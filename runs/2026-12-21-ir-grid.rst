IR drop at the small memories
=============================

Run: the sign-off IR analysis of the routed layout of 914be99 (``make signoff`` in a clean
clone), then the same analysis script rerun on that layout with the grid rebuilt in place
by pdngen, one run for each grid. The signal wires stay as routed, so the variants are
compared on the same cell powers and sources (the ten M7 pin straps of each rail).

The sign-off analysis of the first grid (M5 straps at 5.4 um, M6 at 10.8 um)::

    fail drop/VDD: 6.028 % (at most 3), 42.2 mV at u_errpos_ram1.u_macro (152.413, 76.56)
    fail drop/VSS: 5.8547 % (at most 3), 41 mV at u_errpos_ram1.u_macro (152.413, 76.176)

    Average IR drop  : 1.90e-03 V
    Worstcase IR drop: 4.22e-02 V

Cause. The average drop is 1.9 mV, so the grid as a whole is sound and the miss is local.
Sign-off adds each memory's Liberty power to the figure that the limits give it, so each
64x28 error-position memory draws 4.05 mW, 5.8 mA into 14.6 x 6.0 um. The grid written
out as a SPICE netlist shows the path: the memory's eight M4 pin strips reach only two M5
straps, which run up to 7 um to the nearest M6 strap, and that strap runs up to 10 um
(1.3 ohm/um) to an M7 strap. The M4 and via resistance into the memory is about 1.2 ohm and
is not the problem. The 256x64 banks draw less (3.24 mW) over 42 um of pins and many straps.

Each pitch was halved alone, then M5 and M6 together:

==================  ========  =========  =====
grid                VDD mV    VDD %      VSS %
==================  ========  =========  =====
first grid          42.2      6.03       5.85
M5 at 2.7 um        25.0      3.58
M6 at 5.4 um        24.1      3.45
M7 at 10.8 um       40.2      5.74
M5 2.7, M6 5.4      15.8      2.25       2.14
==================  ========  =========  =====

Fix (50a2377). M5 straps at 2.7 um and M6 at 5.4 um, M7 unchanged. Power takes about
twice the 7.1% of M5 and 6.8% of M6 tracks that it took on the routed layout of 914be99.
The figures rest on the memories' typical-only models and are estimates. A layout with
the new grid, and its own sign-off figure, come from the next full run.

A local grid over the memories was tried first and dropped. A macro grid with its own M5
or M6 straps cuts the core's straps of the same layer around each memory, and it left the
syndrome and state memories unconnected (PSM-0069), since no M7 strap crosses them. With
M6 straps alone over the memories, those two memories dropped further (75 mV).
