Full sign-off of the frozen RTL
===============================

Two runs of ``make signoff`` on the frozen RTL: the first found the misses below, and the
second, with their fixes, ended in SIGNOFF PASS.

First run (2c62bc8)
-------------------

Run: ``make signoff`` in a clean clone at 12 flow threads and 8 sign-off jobs. It started at
681344e, was restarted at 50a2377 from the power grid (the denser grid, a buffer on each scan
port and the wider repair margins; synthesis and floorplan were reused, since their inputs
had not changed), and again at 2c62bc8 after fill, for the ECO step and the final stages in
the flow variant ``eco``. Stage times: clock tree 705 s, global route 721 s, detailed route
3,125 s, ECO 134 s, final report 457 s, GDS 16 s, sign-off about 2,250 s.

Layout: 59,655 cells after synthesis, 9,090.5 um2 of standard cells and 6,505.8 um2 of macros
in the frozen outline (54.8% of the core after routing). Global routing had no overflow,
detailed routing ended with no violation after six iterations, and the ECO step found setup
+26.6 ps, hold +12.2 ps and no slew miss on its own extraction, so it kept the routed
database.

The verdict::

    SIGNOFF FAIL bch_decoder (not signed off): 18 passed; failed: rtl, crossings, ir, drc,
    lvs, slack, clocks, electrical; open: routing

===========  ==============================================================================
check        result
===========  ==============================================================================
slack        every item passes: setup +31.0 ps (func, SS), hold +10.2 ps (func and shift,
             FF); the pending row from the last layout was stale
electrical   every item passes (slew, capacitance, port buffers); stale pending row
ir           every item passes: 2.21% on VDD, 2.13% on VSS (estimate); stale pending row
rtl          every item passes (1,240 of 22,740 compare points on 20,000 random cycles);
             stale pending row
crossings    read_count[4] to the read pointer's synchronizer was not listed: synthesis
             merges it with read_gray[3], which holds the same bit
clocks       one register clock pin at 88.0 ps of slew at TT, against 60
lvs          four M2 wire ends of the database missing from the GDS
drc          those four, 19,797 V1.M2.EN.2, 23 M2.S.6, 25 M3.S.6, 4 V1.S.3
routing      24,882 min-area marks on M2 to M6, 165 corner-spacing marks, 4 more on one
             clock net
===========  ==============================================================================

Passed as well: placement, size, structure, design, equiv, parasitics, bench, corners, grid,
coverage, constrained, exceptions, sdc, power (57.2 mW), macros, gatesim, mutants, goals.
Not applicable: lock (the clone has no lock to compare), frozen, antenna, rebuilt, levels,
faults, record. The project's own checks after it all passed, each with its bad input.

Causes and fixes
----------------

Routing and DRC. Detailed routing ended with none of these marks, and the routing check
says why they appeared::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the
    DEF before it

The ECO step extracted parasitics in the same session and then wrote the database, so the
router's patches were gone from the layout that followed. The ECO step now extracts in a
session of its own and reads the SPEF back. The V1 enclosure and M2 and M3 corner marks of
the DRC deck lie where those patches were, and are taken to have the same cause; that is
still to be shown by the next layout.

LVS. The GDS is streamed from the DEF, whose writer joins a net's collinear segments into
one path. Where the path's last segment has no end extension, the inner segment's extension
of the database is lost, 6 nm of M2 at each of four places. The final stage now adds the
database's own wire shapes to the GDS (flow/scripts/gds_wires.py). With that GDS, ``signoff
run --only lvs`` passes on this layout (7 of 7 items).

Clocks. u_ingest.u_framer.wr_data[15], a clk_ch register placed beside the core logic that
it feeds near the west edge, hung on a leaf whose other sinks sit 119 um east. The clock
repair now moves a register more than 40 um from its leaf buffer to the nearest leaf below
the same gate or port, or gives it a buffer of its own. On this layout's tree that moved
seven u_wbuf.u_bank5 registers (40 to 44 um away) and buffered the stray one.

Crossings. The entry now lists read_count[4] with the Gray pointers. ``signoff run --only
crossings`` passes on this layout with it.

The project's own figures on this layout: core insertion 312.1 ps at SS (TT 234.5, FF
190.9), skew 51.4 ps (43.4, 39.8); the core port registers' mean arrival 75.7 ps before
350 ps at SS (RC-3); SLVT share 6.95%; nothing on M8, M9 or their vias; power on 13.3%,
13.9% and 6.2% of the core's M5, M6 and M7 tracks (signals 6.8%, 8.8% and 0.8%), and in the
Chien region 13.2%, 13.9% and 5.9% (signals 16.8%, 22.6% and 3.4%).

The worst paths are in 2026-12-21-route-setup.txt and 2026-12-21-route-hold.txt.

Second run (f74dfd2): SIGNOFF PASS
----------------------------------

Run: ``make signoff`` in a second clone, started at 49fce34 with the first run's results
through placement copied in (their inputs are the same, and the content stamps kept them),
so the flow ran from the clock tree on at 12 threads. The clone moved to f74dfd2 during
the clock tree step; that changed only the ECO script, which ran later, and documents. The
pending list was cut to the RC-3 row before sign-off, since every other row was for a miss
that this layout should no longer have. Stage times: clock tree 480 s, global route 664 s,
detailed route 2,795 s (29,899, 7,491, 6,348, 295, 31, 1 and 0 violations), ECO 145 s
(setup +19.8 ps, hold +11.8 ps, no slew miss on its own extraction, database kept), final
report 388 s, GDS 17 s with 604,844 wire shapes added, sign-off 2,098 s.

The clock repair moved seven u_wbuf.u_bank5 registers (40.5 to 44.0 um from their leaf) to
a nearer leaf and gave u_ingest.u_framer.wr_data[15] (120.0 um away) a buffer of its own.

The verdict::

    SIGNOFF PASS bch_decoder: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults, record

Lock is not applicable in the clone, which has no lock beside it; ``signoff lock`` in the
project passes. Figures: setup +29.5 ps (func, SS; the worst path runs from scan_en to a
clock gate), hold +10.6 ps (func and shift, FF), IR drop 2.21% on VDD and 2.13% on VSS,
power 57.2 mW (the last three estimates, on the memories' typical-only models), 464,198 um
of wire. The DRC deck ran, as the command runs it, on 66 of the die's 330 windows, and
35,879 markers lie in 16 rules that stock blocks also break, which it does not judge.

The project's own checks on this layout all passed, each also failing on its bad input:
core insertion 313.0 ps at SS (TT 235.2, FF 191.4), skew 52.4 ps (44.0, 40.2), the port
registers 75.6 ps before 350 ps at SS (RC-3, an aim); SLVT share 6.94%; nothing on M8, M9 or
their vias; power on 13.3%, 13.9% and 6.2% of the core's M5, M6 and M7 tracks and on 13.2%,
13.9% and 5.9% of the Chien region's; the floorplan at 52.01% and 1.5004 to 1; the scan shift
simulation through all nine chains and the four-state simulation.

