CI time on a clean clone
========================

CI is ``.ci/run`` on a clean checkout of main with an empty home folder. It installs pytest
(and GNU time where it is missing) and runs ``make ci``: the reference model's tests, the
function checks of sign-off (lock, design, bench, coverage, mutants), and the layout flow
with the floorplan and scan check, ``signoff run --early``, the supply check and the
four-state, scan shift and clock-gate simulations, each with its bad case where it has one.
It took 34 minutes at 93f0b96, against the 20 minutes aimed at.

Where the time went
-------------------

We first timed each target of the old ``make ci`` one after the other in a clean clone at
3aa3cdc, with 2 flow threads while a full flow run held 12 of the 15 cores:

========================================  =========
part                                      seconds
========================================  =========
model tests (before anything else)        73
synthesis                                 386
floorplan, macros, taps, grid             152
global placement without pins, pins       84
global placement                          481
resizing                                  154
detailed placement with supply check      231
floorplan check and its bad case          11
early sign-off                            81
four-state simulation and its bad cases   39
scan shift and its bad case               89
========================================  =========

The function checks (566 s at ``-j 3`` on their own) ran beside the flow and were never the
longer half. The layout half was one chain: the model tests first, then every flow step
through detailed placement, then every check after it in turn. Synthesis ran once and the
platform was derived once, so there was no repeated work to remove.

Cause and fix
-------------

The flow went through detailed placement, where the specification asks for global
placement. CI now stops at 3_3_place_gp, which already holds the stitched scan chains. Its
cells are not on rows yet, so on that database the floorplan check reports::

    miss: 5872 supply pins on no net, such as scan_en_buffer_328/VDD
    miss: 272 cells inside macro halos, such as _059058_

and the flow's supply check (flow/scripts/power_check.tcl) stops with::

    [WARNING PSM-0039] Unconnected instance _106095_/VDD at location (7.451um, 122.540um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

CI therefore legalizes a copy of the global placement (.ci/legalize.tcl: detailed_placement
alone, check_placement and global_connect, 5 s) and gives that copy to the floorplan check,
the supply check, early sign-off and the scan shift simulation. On it the floorplan check
has no miss, both supplies are connected, and early sign-off judges the taps on every cell::

    PASS  placement    2 of 2 items passed, 17 s
            note: only taps were judged, by the rows and by the 57821 of 57821 cells that lie on one

Resizing and the improvement passes of detailed placement are left to ``make place`` and
``make signoff``.

The parts now run in one parallel make (``make -k``). The model tests, the four-state and
clock-gate simulations, the floorplan check's bad case and the function checks start at
once, beside synthesis. The flow runs in a make of its own with ``-j1``, because a flow step
hands ORFS several targets that must run in order. Under the parallel make they ran
together in a first trial, and Yosys stopped on a canonicalized design that was not written
yet. Once the copy is legalized, its four checks run together, and early sign-off takes the
flow's 8 cores. A failing part stops no other, and a target left unmade by a failure is
printed and fails CI.

Runs
----

Both runs were ``/usr/bin/time -v .ci/run`` in a fresh clone of main with an empty home
folder, on the idle machine, one after the other: the new targets at 38a48c1 and the old
ones at fb94853, the commit before them. Both used CI's thread counts (8 flow threads,
``-j 6`` for the function checks) and passed. The function checks ran beside the flow in
both and are not part of the sum.

=========================================  =====================  ========================
part                                       before (fb94853), s    after (38a48c1), s
=========================================  =====================  ========================
install, then model tests                  114                    2 (model beside, 77)
synthesis                                  497                    474
floorplan to pin placement                 358                    322
global placement                           651                    515
resizing and detailed placement            520                    not run
legalized copy                             not run                5
checks after placement                     463, one at a time     137, side by side
function checks, beside the flow           469                    463
whole run                                  2,609 (43.5 min)       1,460 (24.3 min)
=========================================  =====================  ========================

After the change the flow itself is the whole critical path: synthesis, the floorplan steps
and global placement take 1,311 s, and early sign-off, the longest check on the legalized
copy, 137 s (six timing runs side by side, then two audit runs). Global placement took
515 s and 651 s for the same inputs and settings in the two runs. The machine was also
slower in the afternoon than at the first timing: the tap cell step used 32 to 34 s of CPU
time at 8 threads and at 2 threads, against 20 s in the morning, so the two sessions are not
compared with each other.

Not checked
-----------

The aim of 20 minutes is not met: the new targets took 24.3 minutes. What is left is the
flow through global placement at its own settings, which CI does not change. In these
clones the lock check had nothing to compare (N/A), because the locked limits are not
beside a clone outside the project's folder. Resizing, the improvement passes of detailed
placement and the supply check after them run only in ``make place`` and ``make
signoff``.
