Release 1.3: the core clock's latest late arrival
=================================================

Release 1.3 is release 1.2 with the clock step's balance mended. RTL, constraints,
floorplan and placement are release 1.2's; the clock step, routing, the hold ECO and the
views are new.

The figure
----------

The requirements cap the core clock insertion at 350 ps at SS with OCV. The project judges
the cap at the arrival midway between early and late, and lists as a miss that the latest
late arrival does not meet it. Release 1.1 stated that miss as 367.8 ps. Release 1.2 gave
372.3 ps (flow/checks/clock_tree.py on its final database with the flow's SPEF), so the
listed miss had grown by 4.5 ps, and its midway insertion (345.2 ps) and skew (78.1 ps)
had moved towards their limits with it.

All 19 of release 1.2's late arrivals above 370 ps were core port registers of
u_output (out_data, skid_data), behind two port stages of the balance step.

Cause
-----

The balance step estimated clock wires with 0.0118 kohm and 0.1291 fF per micron, fitted on
the routed tree of f74dfd2. flow/checks/clock_wire_fit.py on release 1.2's final database
and SPEF (scratch folder, 4 threads) gives other figures::

    resistance  capacitance  clock wire cap  mean arrival - routed
        0.0193       0.1716          2645.4                 +31.05
        0.0193       0.1495          2521.4                 +17.69
        0.0193       0.1366          2449.2                  +9.85
        0.0260       0.1285          2403.9                 +11.54
        0.0140       0.1285          2403.9                  -0.47

    routed mean late arrival 312.6 ps over 6,960 clk_core sinks at SS; each sink's
    estimate from -11.0 to +7.6 ps of the routed figure

A new openroad session on release 1.2's 4_cts.odb (SS only, func.sdc, clock_tree.py's
session) read the port registers as follows, against the routed tree:

==============================  ==================  ==================  ============
release 1.2, SS, ps             old figures, CTS    new figures, CTS    routed
==============================  ==================  ==================  ============
port registers' mean (midway)   334.7               336.6               337.0
latest port register (midway)   340.0               341.6               345.2
latest late arrival             365.3               not read            372.3
==============================  ==================  ==================  ============

With the new figures the estimate read each port register within -4.3 to +3.7 ps of the
routed tree (mean +0.5 ps). With the old ones the routed tree put the port registers up to
5.8 ps after the estimate, and the step, which capped the port registers at 344 ps midway,
let them reach 345.2 ps, or 372.3 ps late.

The refit alone does not mend the figure: a balance that reads the tree correctly still
puts port registers at the 344 ps midway ceiling, and the late arrival runs 7 to 8% above
the midway (1.068 to 1.079 on release 1.2's port registers), so they would land near
371 ps late. The ceiling that matters is the late one.

Mend
----

In flow/stages/cts.mk and flow/scripts/clock_repair.tcl (5c71652):

- clock wires at 0.0140 kohm and 0.1285 fF per micron, the fit above;
- the port registers' ceiling on their late arrival, 364 ps, 3.8 ps under release 1.1's
  figure;
- port stages that start in the fastest buffer (BUFx12 in SLVT), and a last step that tries
  each group's own stage buffer in all sixteen sizes of BUFx12 to BUFx2, SLVT and LVT,
  keeping the one that puts the group's mean latest with every late arrival at most
  364 ps.

The third item came from the first trial. With the refit, the late ceiling at 362 ps and
LVT BUFx12 port stages, a stage moved a group by 30 to 40 ps at SS while the size steps
spanned about 10, and each of the 42 groups had its last stage taken out again because it
took a register past the ceiling. The port mean came to 330.2 ps in the step's own log and to
326.3 ps in a new session on the written 4_cts.odb, under the 330 ps floor. A second run
of the same code, with log lines added for each taken-out stage (FLW-0967), gave the same
figures. With SLVT first stages and the full ladder the step's log read a port mean of
335.1 ps and a latest late arrival of 364.0 ps.

Development run
---------------

From release 1.2's placement (its clean clone at 8a00bf3 plus the new clock files,
NUM_CORES=12), ``make gds`` redid the clock step (521 s), routing and the hold ECO
(18 endpoints under 15 ps, 22 buffers). clock_tree.py at SS on its final database:

==================================  ===========  ==================  ========
figure, SS, ps                      step's log   new session, CTS    routed
==================================  ===========  ==================  ========
port registers' mean (midway)       335.1        331.1               331.2
latest late arrival, port register  364.0        359.8               363.5
latest sink (midway)                not logged   337.9               339.3
earliest sink (midway)              not logged   264.5               259.9
==================================  ===========  ==================  ========

What was found and not mended:

- The step's own session reads the port registers about 4 ps later than a new session on
  the database it writes: 330.2 against 326.3 ps, and 335.1 against 331.1 ps, and on
  release 1.2 338.6 against 334.7 ps. New sessions gave the same figures with plain
  read_db, with ORFS's load_design inside the flow's make environment, with 3_place.sdc
  read before impl.sdc, and with the clock trunk's non-default rule taken off. A probe
  that added a stage, moved it, and re-estimated read the same in the session as after a
  reload. The cause was not found. The ceiling of 364 ps is read in the step's session,
  so the routed late arrival came out 0.5 ps under it.
- A master swap drops the estimated parasitics of the nets on the swapped cell until they
  are estimated again. In a probe (one stage 20 um from its register) the arrival read
  after the swap was 6.5 ps early; est::estimate_parasitic_net on the cell's two nets gave
  the new session's figure. The root rounds and the size ladder read arrivals after swaps
  without it; the step's closing lines estimate every net again. A fix was probed, not run
  through the flow.
- The earliest sink moved 4.6 ps earlier from the clock step to the routed tree, which
  takes most of the skew margin.

Clean clone
-----------

A clean clone at 5c71652 ran ``make gds views NUM_CORES=12`` from an empty build folder in
68 minutes. Synthesis, floorplan and placement came out as release 1.2's (the pins and the
abstract LEF are byte for byte the same), and the clock step logged the same lines as the
development run (root BUFx5, port mean 335.1 ps, latest late arrival 364.0 ps). The hold
ECO buffered the same 18 endpoints with 22 buffers.

``make signoff NUM_CORES=12`` on it, after release 1.3's first views were committed
(c2e7136), ended in SIGNOFF FAIL on one check, and ``--release`` on the same results
failed the same way::

    FAIL  electrical   11 of 13 items passed
    fail slew/func/FF 8 pins over; worst _103984_/A 0.3232 ns (at most 0.32), _080848_/A 0.3232 ns (at most 0.32)
    fail slew/shift/FF 8 pins over; (the same pins)

Every other check passed: setup +21.3 ps (func, SS), hold +11.6 ps (FF), port-path
registers 53.8 ps from the clock's mean against 55.6 ps. The eight pins are loads of
net5426, which place5427 (BUFx10 in SLVT, a buffer of the placement's repair, 98 loads)
drives. The flow had read the same 8 misses after routing, and eco.tcl, which only swaps
flavours, could not speed an SLVT driver. Release 1.2 passed the same check with the same
net, so the new route of that net took it over the limit.

The hold ECO (5c7202a) now sizes such a driver two steps up in its flavour and routes its
nets with the hold buffers'. In the same clone, from the hold ECO on::

    [INFO FLW-1009] Slew ECO: place5427 from BUFx10_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL
    [INFO FLW-0987] ECO route: 48 held nets run over the new cells and are released
    [INFO FLW-0982] ECO route: 90 nets routed (42 listed, 48 released), 0 violations, 158 s
    [INFO FLW-0993] ECO route repair (clear 1): 0 violations, 90 nets cleared (0 after DRT-1231), 11 other nets routed again, 566 s, 1 sessions
    [INFO FLW-0970] Routed: setup 21.3 ps, hold 14.9 ps, 0 slew violations

No cell of the routed layout moved but the new buffers and place5427. The repair routed 11
nets again beyond the 90, where release 1.2's hold ECO had routed none; they were not
traced. The stages from the hold ECO to the views took 26 minutes. The timing models were
committed again (9176401), and the clone moved there.

Sign-off
--------

In the same clone at 9176401 ``make signoff NUM_CORES=12`` took up the flow's databases and
the views, and ended in 37 minutes with every own check passing and failing on its bad
input::

    SIGNOFF PASS bch_decoder: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``signoff run signoff/bch_decoder.toml --release`` ran beside it on the same results::

    SIGNOFF PASS bch_decoder: 29 passed; not applicable: lock, frozen, antenna, levels, faults

clock_tree.py (make checks) on the final database with the flow's SPEF, and sign-off's
figures:

====================================================  =============  =============
figure                                                release 1.2    release 1.3
====================================================  =============  =============
latest late arrival at SS                             372.3 ps       363.5 ps
core insertion and skew at SS (midway)                345.2, 78.1    339.3, 79.6
core insertion and skew at TT (midway)                254.2, 60.3    255.6, 65.3
core insertion and skew at FF (midway)                208.0, 56.8    208.8, 57.8
core port registers' mean at SS                       337.0 ps       331.2 ps
port-path registers from the mean (clk_core, SS)      55.2 ps        53.8 ps
setup, func and shift                                 +26.5 ps       +21.3 ps
hold, func and shift                                  +15.1 ps       +11.4 ps
electrical (slew at FF)                               pass           pass
SLVT share                                            7.99%          8.06%
wire length                                           467,098 um     467,349 um
IR drop, VDD (estimate)                               2.22%          2.22%
power (estimate)                                      57.6 mW        57.8 mW
====================================================  =============  =============

The skew rose by 0.2 ps between the first routed layout of the clone (79.4 ps) and the
final one after the slew sizing, and stands 0.4 ps under its limit. The worst hold is
scan_in[5] into chain 5's first flop, which the flow's view put above the ECO's 15 ps
margin and sign-off reads at +11.4 ps at FF.
