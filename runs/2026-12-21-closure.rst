Sign-off from a clean checkout
==============================

Run: ``make signoff NUM_CORES=12`` (8 sign-off jobs) in a clean clone of main, with no
stage taken from another run. It started at 09e7135 and was restarted twice in the same
work folder, each time from the stage whose inputs had changed, as the content stamps
decide. Stage times at 12 threads: synthesis to detailed placement about 22 minutes, clock
tree 954 s, global route 877 s, detailed route about 60 minutes.

First pass (09e7135)
--------------------

The flow reached the ECO step and stopped there::

    [ERROR STA-1670] .../eco/5_4_eco_before.spef line 25698, syntax error

A port stage of the new balance step was named after its clock net, and the net name kept
the escaped brackets of ``u_chien.g_slot\[0\]``. The backslash in the new net's name broke
the SPEF that the ECO step reads back. Sign-off then ran on no layout and failed, and the
own checks after it had nothing to read. The clock tree of this pass also showed that the
balance and the clock check measured on different bases (runs/2026-12-21-clock-arrival.rst).

Second pass (a12fe0b, from the clock tree)
------------------------------------------

The balance step now works on the midway arrival, and stage names lose their
backslashes. Global routing had no overflow and detailed routing ended with no violation.
The routed database missed setup by 33.1 ps on the ECO step's own extraction, at
u_chien.zero_sum registers, and the ECO step's repair_timing fixed it with three
threshold-voltage swaps (+16.4 ps). Sign-off then failed three checks::

    FAIL  crossings    6 of 7 items passed
          fail synchroniser/u_ingest.u_fifo.write_gray: u_ingest.u_fifo.read_count[4]:
          matches no crossing that an earlier entry has not taken
    FAIL  parasitics   0 of 3 items passed
          fail SS: 13 of 66808 loaded nets have no or partial parasitics
    FAIL  lvs          6 of 7 items passed
          fail opens: 13 of 66836 nets open: _003658_ (place5134/A on M1 at 79.038
          109.962 um does not reach place5135/A), ...

The 13 nets had 6 to 393 wire segments in the routed database and none after the ECO
step. repair_timing runs there with the incremental global router, which the ECO needs so
that a swap does not crash it, and the router took the wires off every net of the three
swapped cells. The ECO of f74dfd2 had made no swap, so this path had not been exercised on
a signed layout. The ECO step now swaps flavours on the database itself, as its hold step
already did, and stops with FLW-977 when a routed net has lost its wires.

The crossing entry listed read_count[4] because synthesis had merged it with read_gray[3]
in the netlist of f74dfd2. The netlist of this run keeps the two apart, so the entry now
names the Gray pointers only.

The clock check passed on this pass's routed tree (runs/2026-12-21-clock-arrival.rst), and
slack, electrical, power, macros, equiv, structure, size, design, grid, placement and bench
passed before the run was stopped for the restart.

Third pass (b7b0c61, from the ECO step)
---------------------------------------

The ECO step on the same routed database made 29 cells one flavour faster in one round,
with setup at +23.4 ps and hold at +12.2 ps on its own extraction, and kept every routed
net's wires. The final stage, GDS, views and sign-off followed::

    SIGNOFF PASS bch_decoder: 28 passed; not applicable: lock, frozen, antenna, levels,
    faults, record

===================================  ===========================  ===========================
figure                               f74dfd2 (signed before)      b7b0c61 (this run)
===================================  ===========================  ===========================
setup slack, worst of modes/corners  +29.5 ps (func, SS)          +23.4 ps (func, SS)
hold slack                           +10.6 ps (FF)                +6.7 ps (FF)
cells after synthesis                59,655                       59,494
timed endpoints (sign-off)           38,016                       30,766
standard-cell area                   9,090.6 um2                  9,165.0 um2
wire length                          464,198 um                   477,788 um
power (estimate)                     57.2 mW                      57.7 mW
IR drop on VDD, VSS (estimate)       2.21%, 2.13%                 2.22%, 2.14%
core port registers' mean at SS      274.4 ps                     333.2 ps
lines, branches covered              99.67%, 98.17%               99.67%, 98.61%
mutants caught, all and control      27 of 30, 16 of 20           29 of 30, 16 of 20
bench latency, group and nested      4,231 and 4,204 cycles       4,231 and 4,204 cycles
===================================  ===========================  ===========================

The worst setup path now runs inside the Chien unit (u_chien.g_slot[7] to zero_sum[105]),
and the scan_en paths that led before are held at 0 in func. The worst hold path is still a
scan input into a scan flop's SI pin (runs/2026-12-21-scan-constraints.rst). In func,
sign-off's clocks check holds the 183 clk_core port-path registers within 55.6 ps of the
mean arrival over all registers (290.5 ps at SS). The latest of them is 49.5 ps from it,
because the balance step put the port registers 43 ps later than the tree's mean.

The project's own checks after sign-off all passed, and each failed on its bad input as
it must: the floorplan and scan check, clock_tree (port mean 333.2 ps at SS, latest sink
340.0 ps, skew 71.9, 55.0 and 47.7 ps at SS, TT and FF), utilization (52.03% at the
floorplan, 55.08% at the end, the frozen outline), vt_share (6.88% SLVT), gds_layers,
track_share, the four-state simulation, the scan shift simulation (9 chains, 7,209 flops),
views_check and the clock-gate check. views_check timed the port paths from each model
against the flat layout: input setup and hold equal, output late arrival within 0.38 ps,
and output early arrival 27.1, 17.7 and 12.3 ps later in the model at SS, TT and FF.

The FLW-977 stop was seen to fail once. The ECO step as it was at a12fe0b, with the stop
added, was run on this run's routed database in a scratch folder, and it stopped::

    [INFO FLW-0970] After the ECO: setup 16.4 ps, hold 12.2 ps, 0 slew violations
    [ERROR FLW-0977] 13 routed nets lost their wires in the ECO

What was not checked
--------------------

- The sign-off DRC sampled 66 of the die's 330 windows, and 36,053 markers in 15 rules that
  stock blocks also break were not judged.
- The rtl check proved 21,391 of 22,737 compare points, and 1,346 rest on 20,000 random
  cycles, with scan_en at 0 and the scan outputs not compared.
- The power and IR figures rest on the fakerams' typical-only models and the limits' macro
  powers, and are estimates.
- The timing models give the east outputs an early arrival 12 to 27 ps later than the flat
  layout, so a top that times hold from them reads up to 27 ps too much margin there.
  views_check reports that gap but does not judge it, and its cause was not found.
- The run was restarted twice in one work folder, so synthesis, floorplan, placement,
  clock tree, global and detailed routing were each made once, at the commit named for
  them above; no stage was copied from another run.
