ECO on the routed database
==========================

Run: flow/scripts/eco.tcl on the routed database of 914be99 (5_route.odb of the clean-clone
run), 3 threads, in a scratch work folder as the flow variant ``eco``. The sign-off run of
that layout had found one setup miss of 8.3 ps, one hold miss of 2.6 ps at FF and 22 pins
over the 0.32 ns slew limit.

The first version repaired as the flow does before routing (repair_design, then setup and
hold repair, legalisation of the new cells, the changed nets' wires destroyed, incremental
global routing and detailed routing). Repair itself was small::

    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0032] Inserted 17 hold buffers.
    [INFO FLW-0973] Nets routed again: 46

but detailed routing of the routed database did not stay local. Pin access took 15 minutes,
and the first iteration counted 1,598,857 violations at 70% and 2,207,368 at 80%, where a
fresh route of the whole design has 23,531 after its first iteration. It was stopped. The
cause was not found; the region queries at the start matched the fresh route's, so the old
wires were not loaded as fixed shapes.

The kept version changes no wire. Every threshold-voltage flavour of an ASAP7 cell has the
same LEF (all 212 cells compared), so setup is repaired by VT swaps alone to 10 ps, and a
pin over the slew limit gets the next faster flavour of its driver. Without an incremental
global route started first, the first swap crashed the router's callback
(SIGSEGV in GlobalRouter::addDirtyNet). The tool's lines::

    [INFO FLW-0970] Routed: setup -8.3 ps, hold 4.1 ps, 22 slew violations
    [INFO RSZ-0100] Repair move sequence: VTSwapSpeed
    [INFO RSZ-0094] Found 2 endpoints with setup violations.
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
    [INFO FLW-0973] Slew: 1 of 1 drivers moved to a faster flavour
    [INFO FLW-0970] After the ECO: setup 22.6 ps, hold 4.1 ps, 0 slew violations

=======================  =========  =========
figure, the ECO's own    before     after
=======================  =========  =========
setup, SS and FF         -8.3 ps    +22.6 ps
hold, SS and FF          +4.1 ps    +4.1 ps
slew misses              22         0
=======================  =========  =========

A hold step was added after this run. A hold path within 10 ps gets the next slower
flavour (SLVT to LVT to RVT) of one cell on it where setup keeps 50 ps through that cell,
flops included when their own inputs keep 50 ps of setup. On the same database::

    [INFO FLW-0975] Hold, round 1: 16 endpoints within 10 ps, 14 cells slower
    [INFO FLW-0975] Hold, round 2: 2 endpoints within 10 ps, 0 cells slower
    [INFO FLW-0970] After the ECO: setup 22.6 ps, hold 4.1 ps, 0 slew violations

One of the two left, the worst (+4.1 ps), runs from scan_in[8] straight into the SI pin of
u_ingest.u_framer.beats_left[10], with no cell between to slow in that layout; the flow now
buffers every scan port. The other was not looked at.

The 22 slew misses were the loads of one net. The ECO's extraction uses the rules that
sign-off uses, but its worst hold (+4.1 ps) is 6.7 ps better than sign-off's (-2.6 ps at
FF), so the 10 ps margin is thin for hold. Sign-off has not yet run on an ECO result.

The first full run with this step (2c62bc8) showed that the extraction drops the router's
patches from the database in memory: the database that the step wrote kept 3 of the routed
layout's 103,669 patches, and sign-off's routing check then found 25,051 marks, 24,882 of
them min-area. The step now runs the extraction in a session of its own and reads the SPEF
back; on the same routed database its output kept all 103,669 patches (counted as RECT
entries in a DEF written from each database).

