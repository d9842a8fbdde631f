Detailed routing stopped at the eastern banks
=============================================

Run: the first tree of the clock-tree record, then global routing with the settings of
flow/stages/route.mk (M2 to M7, the platform's 0.25 adjustment) and ``detailed_route``
at 8 threads, in a scratch work folder.

Global routing was clean and met timing after its repair::

    Total          3704114        790566           21.34%             0 /  0 /  0
    final |       0 |       8 |        0 |      0 |     0 |    +0.0% |   11.327 |     -866.3 |        0.0 |      0 | ...

Detailed routing stopped in its first iteration, about 20% through, 16 minutes in::

    [ERROR DRT-0255] Maze Route cannot find path of net u_wbuf.u_bank3.macro_data\[0\] in worker of routeBox ( 191520 0 ) ( 195510 3990 ).
    [ERROR DRT-0255] Maze Route cannot find path of net clknet_3_7_0_u_wbuf.u_bank3.clk in worker of routeBox ( 191520 39900 ) ( 195510 43890 ).
    Error: detail_route.tcl, 54 DRT-0255

All 13 misses are pins of u_wbuf.u_bank3 and u_wbuf.u_bank7, six each and one net
twice, the R0 banks of the eastern pair. Each is the one miss of a worker whose west edge
is at x = 191.52 um, 1.04 um short of the pins at 192.564 um. The western pair is built
the same way but its R0 banks' pins lie 3.45 um inside their workers, and they routed.
The fakeram pins are 24 nm squares on M4, off the M4 track grid, at the edge of an M4
obstruction that covers the macro.

We ran the first iteration again with the macro clock nets' double-width rule taken off
(12 misses), with another router seed (5 misses), and with a shifted global-routing grid
origin, which the router ignored (13 misses, the same workers).

Then we moved both eastern R0 banks 1.584 um west (to x = 190.98 um, the worker phase of
the western R0 banks) on the globally routed database of the third tree, and routed the
nets that reach them again incrementally. The first iteration now passed 60% of its
workers, where the earlier runs had stopped at 20 to 30%, and then stopped on 28 misses
at other macros::

    [ERROR DRT-0255] Maze Route cannot find path of net u_state_ram.macro_data\[35\] in worker of routeBox ( 43890 119700 ) ( 47880 123690 ).
    [ERROR DRT-0255] Maze Route cannot find path of net u_wbuf.u_bank2.macro_data\[6\] in worker of routeBox ( 179550 0 ) ( 183540 3990 ).
    [ERROR DRT-0255] Maze Route cannot find path of net u_wbuf.u_bank7.macro_data\[28\] in worker of routeBox ( 187530 103740 ) ( 191520 107730 ).

The misses are on u_bank2, u_bank6 (MY, pins 3 um inside their worker), the moved
u_bank7 and u_state_ram. So the worker phase was not the cause. The run stops at the
first batch of workers that holds a miss, which is why only the eastern banks showed in
the first runs. The move was taken out of the flow again. With vias allowed inside M4
and M5 pins the router found no access point at all on the macros (DRT-0073).

What every miss has in common is a fakeram pin, a 24 nm square on M4 at the edge of the
macro's M1 to M4 obstruction. The M4 tracks lie at 0.012 um past a multiple of 0.048 um,
and every fakeram signal pin is centred 0.012 um past a multiple of 0.048 um from the
macro's origin. A macro's pins are therefore on the tracks only when its y is a multiple
of 0.048 um. The banks and memories stood on row boundaries: the south row at y = 1.080
um, half a pitch off (24 nm), the north row 6 nm off, the error-position memories 18 and
24 nm off. Each pin then had one off-track access point, and the router ran out of ways
in where pins are dense.

The fix is in the floorplan. The core edges now lie on a step of eight rows (2.16 um,
which is 45 M4 pitches), so that macros flush with an edge have their pins on the tracks,
and the error-position memories snap to the same step. We checked the idea on the first
tree's globally routed database, with every macro moved by 6 to 24 nm onto the tracks and
the nets that reach them routed again incrementally:

===============================  ==================================  ===============
database                         first iteration                     DRT-0255 misses
===============================  ==================================  ===============
first tree, macros as placed     stopped after 20%                   13
third tree, eastern R0 moved     stopped after 60%                   28
first tree, macros on tracks     completed, stopped in the second    0
===============================  ==================================  ===============

That run finished its first iteration in 50 minutes at 4 threads with no unreachable pin
and 55,596 markers (453,179 um of wire), which later iterations are there to clear. We stopped it in the second
iteration to free the cores for the rebuild, so it gives no final marker count.

A full rebuild from synthesis with the new floorplan (``make gds FLOW_WORK=build/full``,
4 threads) was started at the end of the session. Its floorplan has every macro's y on a
multiple of 0.048 um, flow/scripts/check_floorplan.py finds no miss on its placed database
(52.01% of 208.062 x 138.240 um, chains of 871 and 872 flops and a channel chain of 305),
and its placed WNS is -15.8 ps (TNS -73.7 ps, hold -13.0 ps) against -31.5 ps before.
After its clock tree (583 s) the flow's repair met setup at +10.4 ps and hold at +14.8 ps
with 3,774 hold buffers. Its routing and GDS had not been reached when this record was
written.

Because no database was routed, the sign-off run of this session is on a layout with the
global routes only (SKIP_DETAILED_ROUTE = 1): its routing, parasitics, timing, drc and lvs
figures do not describe a routed block.
