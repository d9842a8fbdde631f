Sign-off of the layout with global routes only
==============================================

Run: ``signoff run signoff/bch_decoder.toml -j 6 --record -D work=build/be3``, on the
third tree's layout carried through fill, the final report and the GDS with
SKIP_DETAILED_ROUTE = 1, since detailed routing had stopped on the fakeram pins
(2026-12-20-route-banks.rst). Both modes and the three corners were configured, and the
run took 28 minutes. The verdict::

    SIGNOFF FAIL bch_decoder (not signed off): 15 passed; failed: rtl, routing, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================================  ======  ==================================================
checks                                         result  cause
=============================================  ======  ==================================================
lock, design, bench, coverage, mutants,        pass
gatesim, size, structure, equiv, crossings,
placement, macros, grid, drc, goals
routing, lvs                                   fail    63,560 of 63,576 signal nets open: no detailed routes
corners, parasitics, slack, clocks,            error   extraction found no routed net, so neither mode
electrical, sdc, constrained, exceptions,              was timed at any corner
power, ir
rtl                                            fail    2,452 registers and 36 macro inputs differ from the
                                                       RTL, while equiv with the synthesized netlist passes
=============================================  ======  ==================================================

Two findings came from runs on the way. The scan-enable buffers and their nets had the
same names, which stops Yosys from reading the final netlist; the scan stitching was
fixed upstream (35f312c) and the buffers of this layout were renamed in a scratch step.
And the synthesized netlist first given to equiv was an older synthesis than the placed
database (7,206 flops against 7,317), which made 3,709 registers differ; with the
netlist that the placement came from, equiv passed.

What this run could not judge is everything that needs wires: setup, hold, the port
budgets and clock checks in both modes, slew and capacitance, power and IR drop, and
LVS. The figures in runs/signoff.csv come from this run, so its wire length is 0.
