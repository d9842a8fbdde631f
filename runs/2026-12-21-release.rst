Release 1.0
===========

Release 1.0 of bch_decoder is commit accf1be. It differs from the signed run at b7b0c61
(runs/2026-12-21-closure.rst) in the timing models' early clock-to-output arcs and their
check (runs/2026-12-21-views-early.rst), and in documents, records and CI targets. Nothing
that the flow reads for the layout changed.

The run
-------

We cloned main at accf1be into a new folder, with build/ a link to an empty folder, and ran
``make signoff NUM_CORES=12`` there. It started at 19:46 and ended at 22:31 UTC (2 h 45 min,
peak memory 12.3 GB in detailed routing) with exit status 0. A first attempt from
11d3557 was stopped at global placement when the model fix was ready, and nothing of it was
used.

===============================  ========
step                             minutes
===============================  ========
synthesis and scan swap          6.0
floorplan, macros, taps, grid    2.7
global placement and pins        12.0
resizing, detailed placement     6.2
clock tree and its repair        16.4
global route                     13.1
detailed route                   49.5
ECO, fill, final report, GDS     11.4
views                            9.1
sign-off command (8 jobs)        27.6
own checks and bad inputs        10.1
===============================  ========

Sign-off ended as follows::

    PASS  slack        45 of 45 items passed, 383 s
    PASS  clocks       16 of 16 items passed, 621 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  drc          3 of 3 items passed, 1501 s
    SIGNOFF PASS bch_decoder: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

lock is not applicable in a clone outside the project's folder, since the locked limits are
not beside it. ``signoff lock`` in the project's folder at the same time gave LOCK PASS.
record is not applicable because the run writes the record (``--record``), and it left
runs/signoff.csv unchanged. antenna has no rules in the kit, and the configuration names no
frozen database, hardened block or fault.

Every own check passed and failed on its bad input: floorplan, clock_tree, utilization,
vt_share, gds_layers, track_share, the four-state simulation (three bad cases), the scan
shift simulation (broken chains 3 and 5), views_check (6 misses on 5 planted faults) and
the clock-gate check (two bad cases).

Same layout as b7b0c61
----------------------

Every database of the release run equals that of the signed run at b7b0c61, bit for bit:

=====================================  =============
result                                 md5, first 12
=====================================  =============
synthesized netlist (1_2_yosys.v)      b7b8d3c9675c
floorplan (2_floorplan.odb)            ec61ac8c5c2c
placement (3_place.odb)                88e4c1923a25
clock tree (4_cts.odb)                 ce0b0c6883db
global route (5_1_grt.odb)             634ed6d4b974
detailed route (5_route.odb)           38226be7aec8
final database (6_final.odb)           95c4590faa9c
final netlist (6_final.v)              82a2fbc8a39f
=====================================  =============

The two GDS files differ only in the time stamps of their library and structure records
(216 of 15,174,631 records). Sign-off's 91 figures are equal but for the simulation time
of its rtl check, and the LEF and the three timing models are byte for byte the committed
ones. The figures of the README and the integration notes, named by b7b0c61, are therefore
those of release 1.0 as well.

Release bars
------------

``signoff run signoff/bch_decoder.toml --release -j 8`` on the results of that run, in
the same clone, took 30 minutes and ended::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 1698 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bch_decoder: 29 passed; not applicable: lock, frozen, antenna, levels, faults

At a release nothing may stand open, so the verdict holds with an empty tb/pending. The
record check now compared the run's figures with runs/signoff.csv and passed. The release
run counts no extra bench and plants no fault of the project's, since the configuration
lists neither. Its figures are the ones above: setup +23.4 ps, hold +6.7 ps, 59,494 cells,
57.7 mW (estimate), 30,766 timed endpoints.

Not checked
-----------

- The DRC deck ran on 66 of the die's 330 windows, as sign-off samples them. Six more
  draws on the release layout (``signoff run --only drc --seed N`` for N of 1 to 6, about
  35 minutes each at two threads) passed on 66 windows each. The draw favours windows that
  hold more wires, and how many windows the seven draws share was not counted, so part of
  the die may still be unchecked.
- The rtl check rests on random cycles for 1,346 of 22,737 compare points.
- The memories' timing, power and IR figures rest on their typical-only models and are
  estimates.
- The early clock-to-output arcs of the models were read by OpenSTA alone.
