CI time with CI's own placement settings
========================================

CI is ``.ci/run`` on a clean checkout of main with an empty home folder, and its test command
is ``make ci``. After the targets of 38a48c1 it took 1,460 s in a clean clone and 1,586 s in
CI at 11d3557, against the 20 minutes aimed at. The flow through global placement was the
whole critical path, with early sign-off on the legalized copy after it, while the function
checks (463 s) ran beside it.

Where the time went
-------------------

We ran the flow of 11d3557 through the legalized copy in a clean clone at three threads,
with every line of the output timed, while the release run and other work shared the
machine.

======================  ========  ==============================================================
step                    seconds   where the time goes
======================  ========  ==============================================================
synthesis               470       RTL read 27 s, Yosys 407 s (ABC 296 s), synthesized database 34 s
floorplan               121       libraries 31 s, check_setup 9 s, repair 6 s, metrics report 70 s
macros, taps, grid      109       libraries 30 to 33 s in each
placement without pins  91        libraries 30 s, placement 59 s
pins                    33        libraries 30 s, pin placement 1 s
global placement        662       libraries 30 s, placement 525 s, parasitics 13 s, metrics report 84 s
legalized copy          5
======================  ========  ==============================================================

Every OpenROAD step reads the 38 libraries of the slow and the fast corner before it starts,
and each library is read on one thread. The floorplan and global placement steps then write
a metrics report that nothing in CI reads::

      522.0 Report metrics stage 2, floorplan final...
      591.5 floorplan final report_design_area

Global placement spent its time in the two modes that improve placement quality. The
timing-driven mode repaired the design twice and kept its buffers, and the
routability-driven mode ran 18 rounds without reaching its target::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    [INFO RSZ-0038] Inserted 1250 buffers in 454 nets.
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [INFO GPL-1003] Routability mode iteration count: 1331
    Took 525 seconds: global_placement -density 0.6 -pad_left 0 -pad_right 0 -routability_driven -timing_driven ...

Cause and fix
-------------

CI now runs the same flow with four settings of its own (``CI_FLOW`` in the Makefile):

- ``GPL_TIMING_DRIVEN = 0`` and ``GPL_ROUTABILITY_DRIVEN = 0``: global placement spreads the
  cells by density alone. Without the timing-driven mode the flow also keeps the 4,628
  buffers of synthesis, which that mode removes first.
- ``SKIP_REPORT_METRICS = 1``: no metrics report is written.
- ``CORNERS`` empty: each step reads the slow corner's 19 libraries alone.
- ``FLOW_WORK = build/ci/flow``: the step stamps do not hold these settings, so CI builds
  in a folder of its own, and ``make place`` never takes up a database that CI placed.

``make place``, ``make signoff`` and the other flow targets keep every setting as it was,
and no file that they read has changed.

No named check loses anything by these settings. The databases through pin placement and the
synthesized netlist are the same bit for bit as before (sha1 6adcbd92 for the
floorplan to 87985982 for the pins). With the slow corner alone, global placement also
writes the same database as with both corners (sha1 0504181409). Only the flow's SDC copies
differ, where each memory derate is now written once instead of twice. The two
placement modes decide where cells go and, for the timing-driven mode, which buffers the
placement keeps. On the legalized copy, CI judges keep-outs, taps, supply pins, macro
orientation, pin sides, chains and routing layers (floorplan check), the constraints, timed
endpoints and exceptions with ideal clocks and no parasitics (early sign-off), the supply
connections, and the chains in simulation. None of these reads wire length, congestion or
slack, and the floorplan check reads utilization at the floorplan, before placement. The
chains are stitched by location after placement either way, from the same 7,209 flops into
eight chains of 863 and one of 305, and early sign-off times the same 30,714 endpoints. Every
check and every bad case passed on the new copy, as on the old one.

We also looked at three other parts and left them as they are. Synthesis reads the RTL once
and its reports take 4 s; ABC is one process on the flat design, and any script of its own
would change the netlist that CI judges. Placement without pins gives pin placement its
start, so it stays. Early sign-off already runs with ``-j 8`` in CI, more than its six timing
runs, and its two audits (84 s at 38a48c1) run one for each mode in the command itself.

Runs
----

Each pair of step runs below was made back to back at three threads on the same input
database, because the release run changed the load on the machine from minute to minute (the
libraries took from 15 to 31 s to read with both corners). Times are in seconds.

========================  ==============  =================  ================================
step                      before          without reports    and the slow corner alone
========================  ==============  =================  ================================
synthesized database      27.3, 25.0      no report          18.1, 19.5
floorplan                 102.9, 101.5    36.0, 41.3         21.0, 23.8
macros                    30.9, 30.5      no report          15.2, 14.1
taps                      32.6, 26.4      no report          17.5, 15.8
grid                      31.1, 27.7      no report          18.1, 24.6
placement without pins    79.1, 74.9      no report          78.2, 71.3
pins                      31.5, 29.0      no report          11.2, 16.9
========================  ==============  =================  ================================

The steps from the synthesized database to the pins took 183 s against 262 s with both
corners (the mean of the two runs), after the metrics report had left the floorplan step.
In global placement, the library reading took 8 to 16 s against 15 to 27 s with both corners.

=============================================  ================  ============
global placement                               seconds           placement
=============================================  ================  ============
both modes, with the metrics report (before)   459.1             379
timing-driven alone, no report                 345.7             298
routability-driven alone, no report            247.7             200
neither mode, no report                        63.6, 103.1       37, 62
neither mode, slow corner alone (after)        79.7, 104.8       58, 74
=============================================  ================  ============

The whole flow in a clean clone at three threads, through the legalized copy, took 1,496 s
with the targets of 11d3557 and 616 s with the new ones (at fc94d27, whose flow inputs are
the same). These two runs were an hour apart and the load was not the same, so synthesis,
which did not change, took 470 and 405 s.

======================================  =====================  =====================
part                                    before (11d3557), s    after (fc94d27), s
======================================  =====================  =====================
synthesis                               470                    405
floorplan to pin placement              354                    131
global placement                        662                    73
legalized copy                          5                      4
======================================  =====================  =====================

The flow no longer reports the area of its global placement, so the run table takes it from
``report_design_area`` on CI's database after the chains are stitched: 15,089 um2, against
14,964 um2 read the same way from the old targets' database (whose report before stitching
gave 14,924 um2). The new copy holds 5,088 buffers (389 um2) against 2,936 (253 um2),
because it keeps those of synthesis.

The checks on the legalized copy take as long on the new copy as on the old one. We ran them
in turn on both copies at three threads, twice each (early sign-off with ``-j 3``), and every
check and bad case passed in all four runs.

================  ==============  ==============
check             old copy, s     new copy, s
================  ==============  ==============
supply            78.8, 87.5      77.4, 82.6
early sign-off    198.8, 180.8    186.7, 202.8
scan shift        107.8, 106.6    126.3, 110.7
================  ==============  ==============

The whole run
-------------

``/usr/bin/time -v .ci/run`` in a fresh clone of main at abd5a63 (the CI targets of
1649fd7), with an empty home folder and only PATH and HOME in the environment, on the idle
machine at CI's own thread counts (8 flow threads, ``-j 6`` for the function checks), passed
in 10 min 5 s::

    == synth: 331.17 s
    == global_place: 61.80 s
    == early: 86.58 s
    ci: 602 s
    ci: passed

=========================================  =====================  =====================
part                                       38a48c1, s             abd5a63, s
=========================================  =====================  =====================
synthesis                                  474                    331
floorplan to pin placement                 322                    112
global placement                           515                    62
legalized copy                             5                      3
checks on the legalized copy (the longest) 137 (early sign-off)   87 (early sign-off)
function checks, beside the flow           463                    359
whole run                                  1,460                  602 (605 wall clock)
=========================================  =====================  =====================

The 38a48c1 column is the clean-clone run of runs/2026-12-21-ci-time.rst, made in the
afternoon on a busier machine, so its synthesis, which did not change, took 474 s against
331 s now. The settings account for the floorplan steps and global placement, 663 s
fewer. Every named check and bad case ran and passed in that order: the floorplan check's
bad case, the three four-state bad cases, the clock-gate bad cases, lock (N/A in a clone),
design, bench, coverage and mutants, the flow through global placement, the floorplan
check on the legalized copy (0 misses), the scan shift and its broken chains, both
supplies connected, and early sign-off (placement, constrained, exceptions, sdc).

Not checked
-----------

CI no longer places as ``make place`` does. A check that judges slack, congestion or the fast
corner before the clock tree would need the settings back, and a flow change that is only
seen with the timing-driven or routability-driven mode is left to ``make place`` and
``make signoff``. In these clones the lock check had nothing to compare (N/A), because the
locked limits are not beside a clone outside the project's folder. The function checks were
not run again at three threads, since nothing that they read changed.
