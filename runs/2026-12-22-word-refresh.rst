Word refresh ECO on the layout of release 1.0
=============================================

Release 1.1 adds WORD_LIMIT (REFRESH_LIMIT bits 12:8) and the WORD_REFRESH bit of the group
record. The RTL change is eco/rtl.patch and the bench change eco/bench.patch, which ``make
eco-src`` applies to copies of rtl/ and tb/, so rtl/ still builds release 1.0. The layout
change is a patch on release 1.0's final database, not a new run from synthesis.

Patch
-----

``make word-refresh`` first checks release 1.0's databases against the checksums of the
release record (eco/release-1.0.md5), then synthesizes the new RTL on its own. No tool
computes a functional patch, so eco/patch.py does it: eco/word_refresh.targets names the
registers whose next state the change alters, and the script copies the fan-in cone of each
from the new netlist into release 1.0's final database. Cone leaves are registers, ports and
memories, which keep their names from one synthesis to the next. Of the 65 target
registers, 24 are new (WORD_LIMIT, its copy in the three slots, the flag of each slot, and
the record's bit 7) and 41 change (bits 12:8 of the eight acknowledgment entries of the
order queue, and stat_data[7]).

The new RTL's synthesis is built by ABC from scratch, so its structure differs from release
1.0's everywhere: a structural compare of the two netlists found 6,443 of 7,250 registers
with a different cone. Copying whole cones from it gave 828 new cells and 1,171 touched
nets. The script now takes over every net of the layout whose function equals that of a
net of the new cone, compared on 4,096 random values of the registers, ports and memories
(a quarter at even odds, the rest biased towards 0 or 1).
Functions that are 1 or 0 on fewer than a sixteenth of the values are never matched, since
rare ones (an address compare) could match by chance, and the logic that fed the changed
registers before is never taken over, since it differs from the new logic only in the
changed cases. Sign-off's equivalence checks and gate-level bench judge the result. Gates
that the changed registers no longer read are removed.

The release run (below) printed::

    [INFO ECO-0002] Targets 65: 24 new flops, 41 changed, 229 new cells, 7 removed, 176 nets taken over, 410 nets touched

=====================================  ==============  ==============  ==============
patch                                  cones copied    logic taken     old cones kept
                                                       over            out
=====================================  ==============  ==============  ==============
new cells                              828             229             503
nets taken over                        0               176             152
gates removed                          96              7               96
nets touched                           1,171           410             805
function                               right           wrong           right
=====================================  ==============  ==============  ==============

The release run below used the second column, which was wrong (see there). The third is
the script as it stands.

The new flops are SDFH scan flops on the clock net of the nearest flop under the same clock
gate (the scheduler's and the output stage's gates, and the ungated core tree for
WORD_LIMIT), and each joins that flop's chain right after it. Each new cell is placed at the
mean of the pins that it connects to, and eco/place.tcl legalizes the new cells with every
old cell held, one free site on each side of each.

Legalization moved only new cells (the placement step stops if any old cell moves, and
sign-off's frozen check counts 0 cells moved)::

    [INFO FLW-0984] Patch: legalization moved 229 new cells by 0.77 um on average, 3.72 um at most

In a first version, routed at four threads in a scratch folder, the flop of the record's
bit 7 came before u_ingest.u_parser.short_header[5] on its chain, a flop on another branch
of the clock tree that is clocked 34 ps later at FF. That scan hop had -7.0 ps of hold in
the flow's own extraction after routing, and +1.7 ps after release 1.0's threshold swaps. A new flop now goes only where the flops before
and after it share its clock net. The chains became 881 (core4), 868 (core5) and 864 (core6)
flops long, the others stay at 863 and 305.

Proofs
------

The final netlist is proved against release 1.0's synthesized netlist with the same patch
(equiv), and against the new RTL (rtl). An equiv against the new RTL's own synthesis, tried
first on the legalized patch, left 482 registers of the BM unit undecided after 729 s,
because that netlist is built differently. With the patched netlist of release 1.0, equiv
passed 6 of 6 in 70 s on the same database.

The rtl check also passed on that first, copied patch (1,273 of 22,808 compare points on
random cycles). The patch with logic taken over was not proved before the release run, and
that run found it wrong (see Sign-off below).

Route
-----

The ECO route stage (flow/scripts/eco_route.tcl, runs/2026-12-22-eco-route.rst) holds every
other wire as a fixed special wire and routes the listed nets. On the first patch of 828
cells its first round went from 4,845 violations to 477 after 16 iterations, most of them
in one 10 um square that held 128 new cells. With logic taken over (229 cells), the first
round went from 2,316 to 133 after 16 iterations. The router named held nets on M2 that
run over the new cells' pins, so the stage now releases every held net with a shape on M1,
V1 or M2 over a new cell before the first round.

In the release run at 12 threads::

    [INFO FLW-0987] ECO route: 396 held nets run over the new cells and are released
    [INFO FLW-0985] ECO route: round 1, 806 nets routed, 2 violations
    [WARNING FLW-0986] ECO route: 2 held nets block the route and are released: _054391_ _055844_
    [INFO FLW-0985] ECO route: round 2, 808 nets routed, 0 violations
    listed nets: 808, routed after: 808
    listed wire length: 10042.740 um before, 13348.567 um after, change +3305.827 um
    other nets: 66248, wires changed: 0, guides changed: 0, added: 0, removed: 0
    [INFO FLW-0982] ECO route: 808 nets routed (410 listed, 398 released), 0 violations, 1413 s

==========================================  ===============  ===============  ===============
ECO route                                   828 cells        229 cells        229 cells,
                                            (4 threads)      (4 threads)      wires over cells
                                                                              released (12)
==========================================  ===============  ===============  ===============
first iteration, violations                 4,845            2,316            3,476
first round, after 16 iterations            477              133              2
rounds to 0 violations                      not reached      not reached      2
nets routed                                 1,171            410 + released   808
whole route                                 stopped          stopped          1,413 s
other wires changed                         n/a              n/a              0 of 66,248
==========================================  ===============  ===============  ===============

The first two runs were stopped in their second rounds, the first when the patch had
shrunk, the second by an edit of the stage's script while it ran (a round reads the script
again and found it changed), after its second round had come down to 2 violations. The same
placement with the wires over the cells released finished at four threads in 2,721 s (809
nets, 0 violations, no other wire changed). The routed nets gained 3,306 um of wire, 0.7%
of the block's.

Timing and sign-off
-------------------

Release 1.0's timing and slew step (flow/scripts/eco.tcl) then runs on the routed patch
with the flow's own extraction. It found nothing within its 10 ps margin, so no cell was
swapped::

    [INFO FLW-0970] Routed: setup 25.8 ps, hold 12.4 ps, 0 slew violations
    [INFO FLW-0972] Nothing within 10 ps and no slew miss; the routed database is kept

``make eco-disturbance`` times every register data pin and output of release 1.0's and
release 1.1's final databases with their flow SPEF (func, setup at SS and hold at FF), and
sets apart the 2,675 pins that lie downstream of a net routed again, clock nets included::

    endpoints: 22642 after the patch, 2619 downstream of it, 20023 not
    endpoints                     setup before  setup after  hold before  hold after
    not reached by the patch             23.4         25.8         12.2         12.4
    reached by the patch                 60.3         28.8         12.8         12.7
    largest loss on an endpoint not reached: setup -8.9 ps (u_sched.pass_deg[0]$_DFFE_PN_/SI), hold -7.1 ps (u_chien.u_roots.ep_row[0]$_DFFE_PP_/SI)

The worst slack of the untouched paths did not fall. Single untouched endpoints moved by up
to 8.9 ps, which the new wires' coupling to their neighbours explains, though it was not
traced path by path. Outputs moved by 2 to 3 ps, and stat_data[7], whose register now
drives the new logic too, by 20.9 ps (335.7 ps of setup slack against the 555 ps budget).

Release run
-----------

In a clean clone, ``make gds NUM_CORES=12`` at 43af688 rebuilt release 1.0 from an empty
build folder in 2 h 42 min on a loaded machine, and ``md5sum -c eco/release-1.0.md5``
passed on all eight databases. The clone was then moved forward with ``git pull``, which
changed none of the files that those steps read. ``make word-refresh views NUM_CORES=12``
at 01a2922 ran the ECO (patch 35 s, legalization 44 s, route 1,434 s, fill 28 s, timing
147 s, final 447 s, GDS 19 s) and the views, and ``make signoff NUM_CORES=12`` at 4ec175e,
with the new timing models committed, ran sign-off and the own checks on those results.

Sign-off ended in SIGNOFF FAIL, 24 checks passed and five failed::

    FAIL  gatesim      16 of 24 items passed
            fail synth/test=config: ... packet 1 (header 2002): record 40020005, expected 40021f05, bits 00001f00 differ
    FAIL  rtl          5 of 6 items passed
            fail registers: 40 of 7353 registers' next states differ from the RTL: u_output.u_queue.entry_record[100], ...
    FAIL  routing      5 of 16 items passed
            fail shorts: 1 shorts: _027379_ to net5653 on M5 at 162.636 68.287 um
    FAIL  drc          3 of 5 items passed
            fail rule/M3.S.6: 12 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
    FAIL  lvs          6 of 7 items passed
            fail shorts: 1 shorts: _027379_ to net5653

The first two are one fault of the patch. Taking over logic by random simulation matched
the acknowledgment bits 12:8 of the order queue to nets that differ from the new logic only
when the register address is 12'h002, a condition that 1,024 values at even odds never met.
The equiv check passed, because its reference netlist carries the same patch. eco/patch.py
now draws three quarters of its values with a bias towards 0 or 1 (4,096 in all). That
was not enough, because the address still came up too rarely, so the script now also
leaves out every net of the changed registers' old fan-in. With both, the patch has 503 new
cells, and in a scratch run (4 threads) on release 1.0's databases sign-off's gatesim check
passed 24 of 24 runs on the patched synthesized netlist and the legalized layout, where it
had failed 8 on the release run's. The rtl check passed 7 of 7 items on the same legalized layout (1,280 of 22,808 compare points on random cycles). The layout was not routed and signed off
again with it in this session.

The other three come from the route. Sign-off's routing check found 75 markers (corner
spacing, end-of-line keep-out and end-of-line spacing on M2 to M5) and the short, and every
one lies between a net that the stage routed and a wire that it held as a special net. The
router's own count was 0, so it does not hold these rules against special wires, and at
least one held shape (the short) was not seen at all. Sign-off's frozen figures for the run:
229 cells added, 7 removed, 0 moved or resized, 787 nets routed again.

================================  ==================  ==================
sign-off                          release 1.0         release 1.1 run
================================  ==================  ==================
setup (func, SS)                  +23.4 ps            +25.8 ps
hold (FF)                         +6.7 ps             +7.2 ps
wire length                       477,788 um          481,070 um
IR drop                           2.22%               2.22%
power                             57.7 mW             57.7 mW
checks failed                     none                gatesim, rtl, routing, drc, lvs
================================  ==================  ==================

The figures of this run were not recorded in runs/signoff.csv, which keeps release 1.0's.

Between the two steps, the first version of ``make eco-disturbance`` called the flow
without its ``run`` target, so the flow's default target started in the release clone's
word_refresh folder and overwrote the patched netlist (1_2_yosys.v) with a synthesis of
rtl/ before it stopped at global placement. Its files were deleted, and ``make signoff``
made the patched netlist again before sign-off read it. The target now names ``run``.

Route of the fixed patch (second attempt)
-----------------------------------------

In a new clean clone at 9d2ee36, ``make gds NUM_CORES=12`` rebuilt release 1.0 in 58 min
of stage time and ``make base-check`` passed on all eight databases. The fixed patch (503
new cells, 96 removed, 805 nets touched) and its legalization gave the same files as the
scratch run (5_6_place.odb md5 7a60229d..., patch.json d94d7630...). The held-net route
(12 threads, 20 min) released 680 held nets over the new cells and ran three rounds
(1,485, 1,487 and 1,490 nets; 2, 3 and 1 violations) and stopped with FLW-983 on one M2
corner-spacing marker between net4746 and the released held net _053795_.

The second attempt, flow/scripts/eco_route_repair.tcl, ran the detailed router over the
third round's database with every net regular (scratch folder, 12 threads). Pin access
took 1 min 51 s; the first iteration found 473 markers (metal spacing 258 on M4, 105 on
M5, 3 on M6; corner spacing 60 on M2 and M3; end-of-line 31), the second 474, with the
total wire length unchanged (484,278 um), so the router changed nothing. In the third
iteration it stopped with ``DRT-1231 Pin u_chien.eval_cycle[10]$_SDFFE_PP0P_/D does not
have access point``, on a net that no ECO step routed. The attempt failed: it does not
converge, and its markers on M4 to M6 were not traced to their nets in that session.


Route of the fixed patch (third attempt)
----------------------------------------

The third attempt starts from the held-net route's result as well, but takes out what the
router could not judge there. ``ECO_REPAIR_CLEAR=1`` of flow/scripts/eco_route_repair.tcl
destroys the wires of every net that the held-net route routed (the 805 touched nets, the
686 held nets that it released, and the last blocker), keeps their guides, and runs the
detailed router over the database with every other net a regular net with its wire. The
router then routes those nets afresh against wires whose every rule it knows, the clock
nets' non-default double spacing on M4 to M7 among them, which it did not see on the held
special wires. A pin without an access point (DRT-1231) would clear that pin's net too and
start a new session from the input; this run did not need it. eco.mk now chains the
held-net route, this repair and fill.

In a new clean clone at 8ab6a1a (build folder empty), ``make gds NUM_CORES=12`` rebuilt
release 1.0 and ``make base-check`` passed on all eight databases. The clone was moved
forward with ``git pull`` to 2541b0e while release 1.0's placement ran (the new stage's
files and eco.mk, which release 1.0's steps do not read), to 9ffaba9 before the repair's last step, and to 32fa9ad before
sign-off (the committed models and tb/pending). The patch and its legalization gave the same files as before (5_6_place.odb md5
7a60229d..., patch.json d94d7630...). The held-net route took 48 min on this machine and
ended as before, now with FLW-988 (one marker, handed on). The repair, at 12 threads::

    [INFO FLW-0995] ECO route repair: session 1, 1491 wires destroyed
    #scanned instances     = 71385        (pin access: 4,087 pins, 4 min 24 s)
    iteration   0    1    2    3    4    5    6    7
    violations  6193 979  711  66   11   6    6    0
    nets routed by the stage: 1491, shapes changed by the repair: 1456, wire length 22951.316 um before, 22595.784 um after
    other nets: 65750, shapes changed by the repair: 475, wire length 5872.512 um before, 5878.095 um after, added: 0, removed: 0
    [INFO FLW-0993] ECO route repair (clear 1): 0 violations, 1491 nets cleared (0 after DRT-1231), 475 other nets routed again, 1674 s, 1 sessions

Pin access covered only the cleared nets' pins, since a net with a wire needs none, and the
detailed route took 22 min 17 s. To clear its markers the router also rewrote 475 nets
that no ECO step had listed (3 of them clock nets), which changed their wire by +5.6 um in
all. The block's wire length went from 477,788 um (release 1.0) to 483,943 um (+1.3%).
The make rule's check for the stage's closing line looked for FLW-993 where the log prints
FLW-0993, so it failed after the repair had written its result; 9ffaba9 fixes the pattern,
and the rule's two remaining commands (the grep and the move of the result) were run by
hand in the clone, so the repair was not run twice.

The flow's timing step (flow/scripts/eco.tcl) then found one endpoint at -27.6 ps of setup
in its own extraction and made 13 cells faster, which left +23.8 ps::

    [INFO FLW-0970] Routed: setup -27.6 ps, hold 11.9 ps, 0 slew violations
    [INFO FLW-0976] Setup, round 1: 1 endpoints within 10 ps, 13 cells faster
    [INFO FLW-0970] After the ECO: setup 23.8 ps, hold 11.9 ps, 0 slew violations

The endpoint's name was not logged and was not traced.

``make eco-disturbance`` on the final databases of release 1.0 and of this run (flow
SPEF, func; every net that either route step wrote counts as touched)::

    endpoints: 22642 after the patch, 10014 downstream of it, 12628 not
    endpoints                     setup before  setup after  hold before  hold after
    not reached by the patch             23.4         24.3         14.2         14.2
    reached by the patch                 32.6         23.8         12.2         11.9
    largest loss on an endpoint not reached: setup -6.5 ps (u_sched.slot_tag[2][4]$_DFFE_PP_/SI), hold -6.9 ps (u_chien.u_roots.ep_row[0]$_DFFE_PP_/SI)

The worst setup and hold slack of the paths that the patch does not reach did not fall.

Sign-off of release 1.1
-----------------------

``make signoff NUM_CORES=12`` in the same clone at 32fa9ad (the steps above were up to date,
so it ran the views, sign-off and the own checks) ended::

    PASS  frozen       7 of 7 items passed, 438 s
    PASS  lvs          7 of 7 items passed, 706 s
    PASS  routing      7 of 7 items passed, 1622 s
    PASS  gatesim      24 of 24 items passed, 1862 s
    PASS  drc          3 of 3 items passed, 2184 s
    PASS  rtl          7 of 7 items passed, 2566 s
    SIGNOFF PASS bch_decoder: 29 passed; not applicable: lock, antenna, levels, faults, record

Every own check passed and failed on its bad input (floorplan, clock_tree, utilization,
vt_share, gds_layers, track_share, the four-state simulation, the scan shift simulation
through all nine chains, views_check, the clock-gate check and the repair's comparison).
The five checks that failed on the first run's layout pass here: the fixed patch's
netlist passes gatesim (24 of 24) and rtl, and the repaired route passes routing, DRC and
LVS. tb/pending is empty.

===================================  ==================  ==================
sign-off and own checks              release 1.0         release 1.1
                                     (b7b0c61)           (32fa9ad)
===================================  ==================  ==================
setup (func, SS)                     +23.4 ps            +23.8 ps
hold (FF)                            +6.7 ps             +6.8 ps
cells added, removed, moved          n/a                 503, 96, 0 (5 resized)
nets routed again                    n/a                 2,266
wire length                          477,788 um          483,944 um
core insertion, skew at SS           340.0, 71.9 ps      340.9, 71.7 ps
core port registers' mean at SS      333.2 ps            334.1 ps
SLVT share                           6.88%               6.95%
IR drop                              2.22%               2.22% (estimate)
power (workload)                     57.7 mW             57.7 mW (estimate)
synthesized cells                    59,494              59,897
timed endpoints                      30,766              30,862
===================================  ==================  ==================

The chains are 881 (core4), 868 (core5) and 864 (core6) flops long, the others 863 and
305, as before.

Release bars
~~~~~~~~~~~~

``signoff run signoff/bch_decoder.toml --release -j 8`` on the results of that run, in the
same clone at 32fa9ad with an empty tb/pending, took 43 minutes on a loaded machine and
ended::

    PASS  mutants      2 of 2 items passed, 2162 s
    PASS  rtl          7 of 7 items passed, 2582 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bch_decoder: 30 passed; not applicable: lock, antenna, levels, faults

The record check compared the run's figures with runs/signoff.csv as the sign-off run
wrote it (setup 23.753 ps, hold 6.843 ps, 59,897 cells, 57.7 mW, 30,862 timed endpoints),
which is committed with this record. lock is not applicable in a clone outside the
project's folder; ``signoff lock`` in the project's folder gave LOCK PASS.

Not checked
-----------

- The ECO route of release 1.1 is not strictly local: the repair reads the whole die and
  rewrote 475 nets that no ECO step had listed. A route that keeps every untouched wire
  and holds every rule against it was not found.
- The setup endpoint that the timing step mended (-27.6 ps before its 13 swaps) was not
  traced.
- Release 1.1's latest late clock arrival at SS is 367.8 ps; the 350 ps cap is judged, as
  for release 1.0, at the arrival midway between early and late.
- The disturbance report uses the flow's extraction, not sign-off's, and func alone.
