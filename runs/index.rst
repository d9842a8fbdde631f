Runs
====

Each row is a run that decided something. Slack is the flow's own figure at the slow and
fast corners together (placement parasitics before routing, global-route parasitics at
global route), in ps, except where the stage is sign-off. Area is the placed standard
cells and macros in um2. The records beside this file give the tool's lines and the
reasons.

=====================  ===================  ======  =========  ======  ========  =====  ======  ========
run                    stage reached        WNS     TNS        hold    overflow  DRC    area    commit
=====================  ===================  ======  =========  ======  ========  =====  ======  ========
first placement        detailed placement   -31.5   -108.5     -12.7   n/a       n/a    15,002  7e97370
tree 1, stock          global route         +11.3   0          +15.0   0         n/a    15,544  014e216
tree 1, stock          detailed route       n/a     n/a        n/a     0         13     15,544  014e216
tree 2, clusters       clock tree           +12.0   0          +13.8   n/a       n/a    n/a     014e216
tree 3, macro buffers  global route         +10.7   0          +15.0   0         n/a    15,527  2a590d4
tree 3, banks moved    detailed route       n/a     n/a        n/a     0         28     15,527  4033d7a
tree 3, global only    sign-off (dirty)     n/a     n/a        n/a     0         n/a    15,527  945868c
pins on tracks         detailed placement   -15.8   -73.7      -13.0   n/a       n/a    15,003  95b1990
pins on tracks         clock tree           +10.4   0          +14.8   n/a       n/a    n/a     95b1990
gates cloned           clock tree           +10.9   0          +11.3   n/a       n/a    n/a     bea5a0d
gates cloned           detailed route       n/a     n/a        n/a     0         22837  15,515  bea5a0d
cloned and balanced    clock tree           +10.7   0          +11.2   n/a       n/a    15,268  51d254b
trunk rule             global route         +10.0   0          +15.0   0         n/a    15,515  914be99
trunk rule             detailed route       n/a     n/a        n/a     0         31     15,515  914be99
frozen RTL             detailed placement   -35.3   -284.2     n/a     n/a       n/a    14,960  51850ed
frozen RTL, spacing    global route         +2.6    0          +15.0   0         n/a    n/a     51a7078
denser grid            clock tree           +20.5   0          +17.7   n/a       n/a    n/a     50a2377
denser grid            global route         +20.7   0          +20.0   0         n/a    15,719  50a2377
denser grid            detailed route       n/a     n/a        n/a     0         0      15,719  50a2377
denser grid            ECO                  +26.6   0          +12.2   0         0      15,719  2c62bc8
denser grid            sign-off             +31.0   0          +10.2   0         19849  15,596  2c62bc8
stray sinks            clock tree           +19.9   0          +17.7   n/a       n/a    n/a     49fce34
stray sinks            global route         +20.9   0          +20.0   0         n/a    15,719  49fce34
stray sinks            detailed route       n/a     n/a        n/a     0         0      15,719  49fce34
stray sinks            ECO                  +19.8   0          +11.8   0         0      15,719  f74dfd2
stray sinks            sign-off (PASS)      +29.5   0          +10.6   0         0      15,596  f74dfd2
unused logic removed   synthesis            n/a     n/a        n/a     n/a       n/a    n/a     037694d
mutant survivors       mutants, coverage    n/a     n/a        n/a     n/a       n/a    n/a     3aa3cdc
clean run, late basis  clock tree           +19.9   0          +19.0   n/a       n/a    n/a     09e7135
clean run, late basis  detailed route       n/a     n/a        n/a     0         0      n/a     09e7135
clean run, midway      clock tree           +22.4   0          +17.1   n/a       n/a    15,238  a12fe0b
clean run, midway      global route         n/a     n/a        n/a     0         n/a    15,793  a12fe0b
clean run, midway      detailed route       n/a     n/a        n/a     0         0      15,793  a12fe0b
clean run, midway      ECO                  +16.4   0          +12.2   0         0      15,793  a12fe0b
clean run, midway      sign-off (FAIL)      n/a     n/a        n/a     0         n/a    n/a     a12fe0b
clean run, own swaps   ECO                  +23.4   0          +12.2   0         0      15,793  b7b0c61
clean run, own swaps   sign-off (PASS)      +23.4   0          +6.7    0         0      15,671  b7b0c61
release 1.0            sign-off (release)   +23.4   0          +6.7    0         0      15,671  accf1be
CI, new targets        global placement     n/a     n/a        n/a     n/a       n/a    14,924  38a48c1
CI, own settings       global placement     n/a     n/a        n/a     n/a       n/a    15,089  1649fd7
release 1.1 bench      mutants, coverage    n/a     n/a        n/a     n/a       n/a    n/a     6cf651c
ECO route, 10 buffers  detailed route       n/a     n/a        n/a     n/a       0      n/a     1b35c98
release 1.0 rebuilt    GDS                  n/a     n/a        n/a     0         0      15,671  43af688
release 1.1 ECO        ECO route            +25.8   0          +12.4   n/a       0      15,698  01a2922
release 1.1 ECO        sign-off (FAIL)      +25.8   0          +7.2    n/a       75     15,698  4ec175e
release 1.1 patch fix  gate simulation      n/a     n/a        n/a     n/a       n/a    n/a     40cd7f0
release 1.1, repair    ECO route            -27.6   n/a        +11.9   n/a       0      n/a     2541b0e
release 1.1, repair    ECO                  +23.8   0          +11.9   n/a       0      n/a     9ffaba9
release 1.1            sign-off (PASS)      +23.8   0          +6.8    n/a       0      15,712  32fa9ad
release 1.1            sign-off (release)   +23.8   0          +6.8    n/a       0      15,712  32fa9ad
release 1.2, new run   clock tree           +20.2   0          +18.9   n/a       n/a    15,276  cff0cee
release 1.2, new run   global route         n/a     n/a        n/a     0         n/a    15,846  cff0cee
release 1.2, new run   ECO                  +26.5   0          -16.3   0         0      15,846  cff0cee
release 1.2, new run   sign-off (slack)     +26.5   0          -24.4   0         n/a    n/a     cff0cee
hold ECO, 10 ps        sign-off (slack)     +26.5   0          +2.7    n/a       0      n/a     0baf5b8
hold ECO, 15 ps        ECO                  +26.5   0          +15.1   n/a       0      15,847  2a8256e
release 1.2            sign-off (PASS)      +26.5   0          +15.1   0         0      15,847  c2e6c5b
=====================  ===================  ======  =========  ======  ========  =====  ======  ========

The DRC column of a stopped detailed route counts its DRT-0255 misses, not markers, for
the runs before bea5a0d, and the router's own violation count at its last finished
iteration after that (the second for bea5a0d, where the run was stopped, and the last,
the 64th, for 914be99). The routing rows from bea5a0d on come from ``make
signoff`` in a clean clone (the denser grid's at 12 threads; the stray-sink run in a second
clone that took the first one's stages through placement), the clock-tree rows of bea5a0d and 51d254b from scratch work
folders that started from the same placed database, and the frozen RTL's placement from
the CI run at 4 threads.

The sign-off row gives the sign-off command's slack (worst over modes and corners), its DRC
markers in the classes that it judges, and its standard-cell and macro area. The ECO row is
the ECO step's own figure, from OpenRCX parasitics at SS and FF, before it
decided that nothing needed repair. The design area of the denser grid's run is the
flow's own figure after global routing.

The dirty sign-off ran on the third tree's layout with global routes only
(SKIP_DETAILED_ROUTE = 1), so that every check that does not need wires could give its verdict. Every timing
check stopped there because extraction found no routed net.

The clean-run rows come from one ``make signoff`` at 12 threads in a clean clone, which
started at 09e7135 and was restarted in the same work folder from the clock tree at a12fe0b
and from the ECO step at b7b0c61 (2026-12-21-closure.rst). Its first clock-tree row has no
area figure, and its first sign-off was stopped for the restart once three checks had
failed.

Records:

- 2026-12-20-chien-par.rst: the Chien parallelism from the first synthesis.
- 2026-12-20-first-place.rst: the first placement at 900 MHz.
- 2026-12-20-clock-tree.rst: three trees against the insertion cap.
- 2026-12-20-route-banks.rst: detailed routing stopped on off-track fakeram pins, the
  bank move that did not cure it, and the floorplan fix.
- 2026-12-20-signoff-global.rst: the sign-off of the layout with global routes only.
- 2026-12-20-clock-gates.rst: clock gates cloned and the tree balanced.
- 2026-12-21-route-ndr.rst: detailed routing against the clock nets' double-width rule.
- 2026-12-20-grt-setup.txt and 2026-12-20-grt-hold.txt: the worst setup and hold paths of
  the kept tree after global routing.
- 2026-12-21-ir-grid.rst: the IR drop at the small memories and the denser M5 and M6
  straps.
- 2026-12-21-eco.rst: the ECO step on the routed database, and the rerouting version that
  was dropped.
- 2026-12-21-signoff.rst: the full sign-off of the frozen RTL's layout, its misses and
  their fixes.
- 2026-12-21-route-setup.txt and 2026-12-21-route-hold.txt: the worst setup and hold paths
  of that sign-off.
- 2026-12-21-unused-logic.rst: logic that never acts, removed from the frozen RTL, with
  coverage and synthesis before and after.
- 2026-12-21-track-share.rst: the M5 to M7 track share of power and signals on the routed
  layout of a12fe0b, for the core, the Chien region and the south corridor, against the
  global route and the grid pitches.
- 2026-12-21-clock-arrival.rst: the core port registers brought to the neighbours' 350 ps
  (RC-3), with the balance and the clock check on one basis.
- 2026-12-21-scan-constraints.rst: scan_en and the scan inputs by mode, with
  2026-12-21-paths-before.txt and 2026-12-21-paths-after.txt, the worst paths of each mode
  before and after.
- 2026-12-21-closure.rst: the sign-off from a clean checkout, its two restarts and their
  causes, and the figures against the layout of f74dfd2.
- 2026-12-21-release.rst: release 1.0 from a clean checkout of accf1be, the same layout as
  b7b0c61 bit for bit, and the release bars.
- 2026-12-21-views-early.rst: why the timing models' early clock-to-output was 12 to 27 ps
  later than flat, and the early arcs that the model script now adds.
- 2026-12-21-ci-time.rst: where the time of CI goes, and the targets that stop the flow at
  global placement and overlap the checks (24.3 against 43.5 minutes on a clean clone).
- 2026-12-21-ci-settings.rst: CI's own placement settings (no timing-driven or
  routability-driven placement, no metrics reports, the slow corner alone), with the time of
  each step before and after at three threads, and the whole CI run in a clean clone (10 min
  5 s at abd5a63).
- 2026-12-22-mutants.rst: coverage and both mutant draws on the release 1.1 RTL and bench,
  the faults planted by hand in the new logic, and two extra draws.
- 2026-12-22-eco-route.rst: why a detailed route of the routed database did not stay local,
  and the ECO route stage that holds every other wire, with a hold buffer put in after
  routing.
- 2026-12-22-word-refresh.rst: release 1.1 as an ECO on release 1.0's layout (patch,
  legalization, local route), its run from a clean clone that failed sign-off, and the fix
  of the patch. A later clean clone at 9d2ee36 routed the fixed patch (503 cells):
  the held-net route stopped on one marker, and the repair attempt (cda1247) stopped on
  DRT-1231 with 473 markers unchanged. A third clean clone (8ab6a1a, moved forward to
  32fa9ad) ran the third attempt, the repair with the held-net route's wires cleared (0
  violations), and signed off release 1.1 with the release bars.
- 2026-12-23-release-1.2.rst: the FIFO's closure through one synchronized level with its
  unit bench, scan_en timed in shift with its check, the new run from RTL at cff0cee, the
  hold ECO on its routed database (0baf5b8 at 10 ps, 2a8256e at 15 ps), and release 1.2's
  sign-off from that clean clone.
- 2026-12-23-release-1.3.rst: the core clock's latest late arrival, grown from 367.8 to
  372.3 ps in release 1.2; the clock wire figures refitted on release 1.2's tree, the port
  ceiling put on the late arrival, SLVT port stages with a full size ladder, the
  development run from release 1.2's placement, and release 1.3's sign-off from a clean
  clone.
