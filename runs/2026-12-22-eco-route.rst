Local ECO route on the routed database
======================================

Runs: copies of the release 1.0 databases, at 4 threads for every routing run, on a machine
shared with other jobs (load 13 to 17). The edit for the reproduction put ten BUFx2 buffers
on data nets of three to five pins spread over the die, each legalized beside its driver with
every other cell locked, and destroyed the wires of the 20 changed nets, in the usual sequence
(global_route -start_incremental, the edits, detailed_placement, odb::dbWire_destroy,
global_route -end_incremental). The incremental global route rerouted only those 20 nets and
left the guides of every other net as they were. A run of the whole design from the release
build's global route had 30,622 violations after its first iteration, which took 9 min 43 s
at 12 threads.

Cause
-----

The 1.6 million violations of the earlier ECO came from the extraction in its session. That
version's script was not kept, but the ECO step extracted parasitics in its own session
only from 7f5008c on, and an extraction before the edits reproduces its figures.
Extraction rewrites the wire of every net in the database: after extract_parasitics, the
wires of 66,808 of 66,834 nets differed from the routed database, the router's patches were
gone, and the total wire length read 477,719 um for 478,458. With the same ten-buffer edit
made after an extraction in the same session, the router started worse than the earlier
run::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 40% with 1063086 violations.
        Completing 70% with 1694557 violations.
    [INFO DRT-0199]   Number of violations = 2719813.
    Viol/Layer          M2     M3     M4     M5     M6     M7
    Min Area        271319 112055  20963   4941    535      4
    Rect Only       160731 603433 177500  36509  12296   1307
    Short           133831 568845 160767  67538  27226   1567
    [INFO DRT-0267] cpu time = 01:07:06, elapsed time = 00:20:31

The same edit on the routed database as written (no extraction in the session) started
with 42 violations, but it still did not stay local. The detailed router has no incremental
mode here. It computes pin access for every instance, assigns tracks to every net as in a
fresh route, and searches the whole die in its first iterations. Its own lines, against the
release build's route (290,844 and 204,142 wires)::

    #scanned instances     = 70988
    #stdCellPinCnt         = 227312
    [INFO DRT-0267] cpu time = 00:47:25, elapsed time = 00:11:57
    [INFO DRT-0184] Done with 290870 vertical wires in 8 frboxes and 204159 horizontal wires in 5 frboxes.
    [INFO DRT-0199]   Number of violations = 42.
    [INFO DRT-0267] cpu time = 00:59:29, elapsed time = 00:16:49

The second iteration took another 17 min 56 s and left 3 violations, 47 minutes in all with
pin access. No untouched signal wire changed, but
the router wrote all 304 clock nets again: the same shapes, with their rule now named in
each wire. The region queries at the start are those of a fresh route (M2 at 81,393 shapes),
so the old wires are not fixed shapes to the router, which is what the earlier record saw.

Fillers are not a cause. With them in place, detailed_placement stops before routing
(``[WARNING DPL-0037] Use remove_fillers before detailed placement``, then DPL-0036 on 206
instances, most of them fillers).

Fix
---

flow/scripts/eco_route.tcl routes only the listed nets. Every other wired net is held as a
special net for the run: its wire is set aside and its shapes are copied as special wires,
which the router takes as fixed. Its guides are set aside as well, since the router reads
the guides of special nets too (DRT-0218), and its pins are disconnected, since the router
crashed in its access-point update (``odb::dbITerm::setAccessPoint``) on pins of special
nets. The listed nets are then routed globally and in detail, and the held wires, guides and
pins go back unchanged. With the held wires fixed, the M2 region query grows from 81,393 to
944,936 shapes, and pin access covers only the listed nets' 65 pins.

A held wire can run over a new cell's pin and leave it no access. Two M2 shorts stayed on the
first edit, each between a held net and a net of the same buffer::

    violation type: Short
        srcs: net:_016381_ net:_019488_
        bbox = (123.8350, 95.4900) - (123.9170, 95.5080) on Layer M2

The stage then releases the held nets that the router names in the violations left, and
routes them with the listed nets in a new round. Each round is a session of its own: in a
second detailed_route of the same session, the released nets stopped the router with
DRT-0218 even on their own original guides. The stage stops after three rounds.

At the end it compares every net's stored wire (its raw opcodes and words) and guides
between the input and output databases, through flow/scripts/eco_route_wires.py, and fails
when a wire outside the routed nets changed, a routed net is open, or the router's last
count is not zero. On the plain run's result it reports the 304 rewritten clock nets and
exits with 1, and a listed name that is not in the database stops the first round (FLW-980).

Against the release database the 22 nets went from 99.4 to 113.6 um of wire (+14.2 um), and
no other net's wire or guide changed. The router's own checker (drt::check_drc) over 10 um
windows around the ten buffers found the same 17 marks on the result as on the edited
database before routing, all on nets that were not routed (a layout that sign-off passed),
and none on a routed net.

=============================  ==================  ===================  ==================
ten buffers, 20 nets           in-session extract  routed database      eco_route.tcl
=============================  ==================  ===================  ==================
pin access                     12 min (all pins)   12 min, 227,312 pins 74 s, 65 pins
first iteration, violations    2,719,813           42                   40
first iteration, time          20 min 31 s         16 min 49 s          23 s
final violations               stopped             3 after 2 iter.      0 (round 2)
whole run                      stopped             47 min               8 min 26 s
nets routed                    all                 all                  22 (20 + 2)
untouched wires changed        not compared        304 (clock nets)     0 of 66,822
untouched guides changed       not compared        0                    0
=============================  ==================  ===================  ==================

The stage's time includes two rounds of about four minutes: holding 66,798 nets takes 38 to
43 s, pin access about a minute, and the first round ran its 16 iterations on the two shorts
it could not remove.

Stage interface
---------------

The stage reads the environment variables below and needs nothing from the platform: the
database carries the technology and cell LEFs, tracks and routing layers (M2 to M7, clocks
M4 to M7), and no Liberty is read. It runs as ``openroad -no_init -no_splash -exit
flow/scripts/eco_route.tcl``, or through the flow's ``run`` target with
``RUN_SCRIPT=$(abspath flow/scripts/eco_route.tcl)``, as the ECO step is called.

==================  ===========================================================================
variable            use
==================  ===========================================================================
ECO_ROUTE_IN        placed and legal database without fillers (the stage stops on a filler)
ECO_ROUTE_OUT       routed database; its work files go in a folder beside it (``*_eco_route``)
ECO_ROUTE_NETS      file of net names, one a line
ECO_ROUTE_THREADS   router threads (else NUM_CORES, else 4)
ECO_ROUTE_END_ITER  last detailed-routing iteration of a round (16)
==================  ===========================================================================

Fillers are not put back: the flow's fill step follows, as after detailed routing. The
router's access-point update keeps only the routed nets' pins, so the output keeps the stored
access points of 69 of 228,788 connected pins, against 227,313 in the release database. Every later
pin_access or detailed_route computes them again.

Hold buffer after routing
-------------------------

flow/scripts/eco_hold_demo.tcl works on a copy of the release ECO database
(eco/5_route.odb) with fillers removed, at the fast corner alone, with parasitics extracted
by the platform's rules in a session of their own. It picks the register-to-register data
pin with the least hold slack and plants the miss in the constraints only: a hold clock
uncertainty on that register's CLK pin of the pin's slack plus 12 ps. OpenSTA takes it in
place of the clock's 8 ps, so the slack falls by 4 ps below zero. It then inserts one
BUFx2_ASAP7_75t_R with insert_buffer -load_pins, legalizes it with every other cell
locked, routes with the stage, extracts the result and times the endpoint again.

The endpoint was u_chien.pass_row[0] (D), launched by u_sched.ck_pass_row[0] through two
earlier hold buffers. The buffer went in 0.9 um from where insert_buffer put it, and the
stage released one held net (net3529, an M2 short over the buffer's pin) in its second
round::

    [INFO FLW-0992] Hold demonstration: hold uncertainty 27.1 ps on u_chien.pass_row[0]$_DFFE_PP_/CLK, hold slack -3.96 ps
    [INFO FLW-0982] ECO route: 3 nets routed (2 listed, 1 released), 0 violations, 245 s
    [INFO FLW-0994] Hold demonstration: hold slack at u_chien.pass_row[0]$_DFFE_PP_/D -3.96 ps before the buffer, 7.83 ps after

==============================  =========  ==========
FF, extracted                   before     after
==============================  =========  ==========
hold slack, as routed           +15.14 ps
hold slack, miss planted        -3.96 ps   +7.83 ps
buffer delay (BUFx2, RVT)                  11.68 ps
nets routed                                3 (2 + 1)
wire length of those nets       70.54 um   73.53 um
other wires changed                        0 of 66,832
==============================  =========  ==========

The whole demonstration, with its two extractions, took 510 s.

The demonstration now runs the repair after the held-net route, as the ECO stage does
(eco_hold_demo.tcl). On the release 1.0 database rebuilt in the clean clone of release 1.1,
at 4 threads on a machine loaded with that clone's release run, it ended::

    [INFO FLW-0982] ECO route: 3 nets routed (2 listed, 1 released), 0 violations, 307 s
    nets routed by the stage: 3, shapes changed by the repair: 3, wire length 73.532 um before, 71.944 um after
    other nets: 66832, shapes changed by the repair: 0, wire length 0.000 um before, 0.000 um after, added: 0, removed: 0
    [INFO FLW-0993] ECO route repair (clear 1): 0 violations, 3 nets cleared (0 after DRT-1231), 0 other nets routed again, 2807 s, 1 sessions
    [INFO FLW-0994] Hold demonstration: hold slack at u_chien.pass_row[0]$_DFFE_PP_/D -3.96 ps before the buffer, 7.78 ps after

The repair's detailed route read the whole die (pin access over 4,079 pins, a first
iteration with 19 markers), and rewrote no other net. Sign-off was not run on this result.

It runs again with::

    ECO_HOLD_DB=<flow results>/eco/5_route.odb ECO_HOLD_SDC=<flow results>/eco/5_route.sdc \
    ECO_HOLD_WORK=<scratch folder> PLATFORM_DIR=<seven-layer platform> ECO_ROUTE_THREADS=4 \
    openroad -no_init -no_splash -exit flow/scripts/eco_hold_demo.tcl

Repair after the held-net route
-------------------------------

On the word refresh patch (503 cells) the held-net route left markers that its router
had not counted: sign-off's routing check found 75 on the first, 229-cell patch, and the
router itself, run over the result with every net regular, found 473 (metal spacing on M4
to M6, corner spacing and end-of-line on M2 to M4). Held wires are special wires to the
router, so it does not check corner spacing and end-of-line rules against them, and it
does not know their non-default rule (the clock nets' double spacing on M4 to M7). Run
over the result as it stood, the router did not converge and stopped on DRT-1231.

flow/scripts/eco_route_repair.tcl with ``ECO_REPAIR_CLEAR=1`` therefore destroys the wires
that the held-net route wrote, keeps their guides, and runs the detailed router with every
other net regular and wired. The router needs pin access only for the cleared nets, keeps
the wires that meet every rule, and rewrites others only where a marker lies. A DRT-1231
stop would clear the named pin's net as well and start a new session (up to three). On the
503-cell patch it routed 1,491 nets in 22 minutes to 0 violations, and rewrote 475 other
nets (+5.6 um) to get there (runs/2026-12-22-word-refresh.rst, third attempt). The ECO
route of a patch is thus two stages: the held-net route finds the guides and the nets
that block new pins, and the repair routes those nets again with every rule known.

The stage was first run on the flow's own gcd design at two threads: with 43 of its 441
nets cleared it ended with 0 violations and 4 other nets rewritten (67 s), with every wire
destroyed (``ECO_REPAIR_CLEAR=all``) with the same shapes as before (97 s), and with a name
that is not in the database it stopped with FLW-990 before routing.

Not checked
-----------

- The repair's recovery from DRT-1231 (clear the pin's net, start a new session) has not
  run on a real stop: neither the 503-cell patch nor the hold demonstration hit DRT-1231.
  Only its log pattern was tried, on a copied line of the earlier stop.

- Sign-off's routing, DRC and LVS checks were not run on the ten-buffer result or the hold
  demonstration, which used the held-net route alone. The router's own count is zero there,
  but it does not hold every rule against held wires (see the repair above), so those
  results may carry markers.
- Antennas were not checked on the new routes.
- The ten-buffer edit is not a 1.1 patch. A patch of 150 to 400 cells and about 30 flops
  will release more held nets, and the three-round limit has not been tried at that size.
  A 100-buffer edit (200 nets) started with 436 violations (2 min 45 s for the first
  iteration, pin access 2 min 14 s) and stood at 37 after six iterations of its first round;
  it had not ended when this record was written, and a first try of it was stopped from
  outside.
- Setup at the slow corner was not timed in the hold demonstration.
- The router's own iteration settings were not varied for the plain run. Its first
  iteration searches the whole die whatever the later ones do.
- The demonstration's slacks come from the project's own extraction, not sign-off's.
