# Moldavite-BCH

Moldavite-BCH is the read-path ECC decoder of one NAND channel in an SSD controller. It
takes 4 KB groups of four interleaved BCH words over GF(2^14) from the channel sequencer,
decodes every word to 16 errors, corrects one or two failed words to 20 and 24 errors
through the group's shared nested parity, and returns corrected data (64 bits a cycle)
with one 32-bit status record per group. The block is the flat level `bch_decoder`, built
for ASAP7 with a seven-layer metal stack (M1 to M7) at 900 MHz, with 12 SRAM macros.

![bch_decoder by unit](runs/layout.png)

The layout of release 1.1 from its clean-clone run at 32fa9ad (`make picture` on its final
database), with the cells coloured by unit. Registers carry their unit's name, and every other cell takes the unit of
its net neighbours, so the colours of unnamed logic are inferred. The eight word-buffer
banks (B0 to B7) and the four small memories (hatched) are outlined, and so are the Chien
region and the south corridor below it.

## Status

Release 1.1 is signed off at 32fa9ad: `make signoff NUM_CORES=12` in a clean clone ended in
SIGNOFF PASS (29 checks passed; lock, antenna, levels, faults and record not applicable)
with every own check and its bad input, and `signoff run signoff/bch_decoder.toml
--release` on its results passed as well (runs/2026-12-22-word-refresh.rst). Release 1.1
adds the WORD_REFRESH bit of the status record and the WORD_LIMIT field of REFRESH_LIMIT
(doc/interface.rst), made as an ECO on the final layout of release 1.0: eco/patch.py copies
the changed registers' logic from a synthesis of the new RTL into that database,
eco/place.tcl legalizes the 503 new cells with every other cell held, and the ECO route is
two scripted stages. flow/scripts/eco_route.tcl routes the touched nets with every other
wire held as a fixed special wire; flow/scripts/eco_route_repair.tcl then destroys the
wires that it wrote, keeps their guides, and routes those nets again with every other net
regular, since the router does not hold every rule against special wires
(runs/2026-12-22-eco-route.rst). The RTL and bench changes are patches in eco/, which
`make eco-src` applies to copies, so rtl/ and tb/ still build release 1.0.

The clone started empty at 8ab6a1a: `make gds NUM_CORES=12` rebuilt release 1.0's databases
equal to the release record's checksums, and the clone was then moved forward with `git
pull` to 2541b0e (the repair stage), 9ffaba9 (its make rule) and 32fa9ad (release 1.1's
timing models and an empty tb/pending) before `make word-refresh views` and `make signoff`;
release 1.0's steps read none of the changed files.

| target | limit | release 1.0 (b7b0c61) | release 1.1 (32fa9ad) |
|---|---|---|---|
| setup, func and shift | 0 ps | +23.4 ps (func, SS) | +23.8 ps (func, SS) |
| hold, func and shift | 0 ps | +6.7 ps (FF) | +6.8 ps (FF) |
| core port registers' mean arrival at SS | 330 to 350 ps | 333.2 ps | 334.1 ps |
| core clock insertion and skew at SS (midway arrival) | 350 ps, 80 ps | 340.0 ps, 71.9 ps | 340.9 ps, 71.7 ps (TT 251.3, 54.6; FF 203.0, 47.4) |
| IR drop | 3% | 2.22% | 2.22% (estimate) |
| SLVT share | 32% | 6.88% | 6.95% |
| utilization at the floorplan, outline | 52% +- 1 | 52.03% | 52.03% (55.23% at the end), outline unchanged |
| M8, M9 and their vias | none | none | none |
| group and nested latency | 4,300 and 4,500 cycles | 4,231, 4,204 | 4,231, 4,204 |
| line and branch coverage | 90% | 99.67%, 98.61% | 99.67%, 98.62% |
| mutants, all and control | 85%, 70% | 96.7%, 80% | 96.7%, 80% |
| cells after synthesis | 1.5 times the plan | 59,494 | 59,897 (the new RTL's own synthesis) |
| placed cells moved, resized, removed, added | none moved | n/a | 0 moved, 5 resized, 96 removed, 503 added (sign-off frozen) |
| nets routed again | only the patch's | n/a | 2,266 (sign-off frozen): 805 touched, 686 held nets over new cells or blocking, and the rest rewritten by the router in the repair |
| wire length | record | 477,788 um | 483,944 um (+1.3%) |
| worst slack of the endpoints that the patch does not reach (flow SPEF, func) | not below 1.0's | setup 23.4 ps, hold 14.2 ps | setup 24.3 ps, hold 14.2 ps (`make eco-disturbance`) |
| views read back | within 5 ps | pass | pass (abstract equal to release 1.0's) |
| power (workload) | none | 57.7 mW | 57.7 mW (estimate) |

Release 1.1's figures come from the sign-off run and the own checks of that clean clone.
The ECO route's first stage alone stays local but leaves markers; with the repair it routed
1,491 nets again from their guides and rewrote 475 others, so it reads the whole die. It is
listed under Open.

Release 1.0 is accf1be (runs/2026-12-21-release.rst). Its figures below name b7b0c61, whose
databases the release run rebuilt bit for bit. A clean checkout builds either release:

| release | command | result |
|---|---|---|
| 1.0 | `make gds NUM_CORES=12` | release 1.0's databases in build/flow/results/asap7/bch_decoder/base and eco, which `make base-check` holds to the release record's checksums (eco/release-1.0.md5) |
| 1.1 | `make signoff NUM_CORES=12` | the above, then the ECO in results/asap7/bch_decoder/word_refresh, its views and sign-off |

Release 1.0's own sign-off configuration is that of accf1be; the working tree's
signoff/bch_decoder.toml is release 1.1's. views/ holds release 1.1's abstract (byte for
byte release 1.0's) and its timing models; release 1.0's models are those of accf1be.

### RTL freeze

The RTL is frozen at 51850ed. Later RTL changes need a reason from a report, a review case
or a failing test. One change has been made since: 037694d removed logic that never acts
(the ~we term of ram_arb's read tag, the refused-grant arms of u_bm and u_nested on arbiter
port 0, and the root and position count saturation in chien_roots), with the mutant record
and the coverage report as its reason (runs/2026-12-21-unused-logic.rst). Release 1.1's
change of the specification (WORD_REFRESH) is the reason for the second, kept as
eco/rtl.patch so that rtl/ stays release 1.0's. The outline is a
contract with integration and stays the frozen one. The floorplan takes it as numbers, and
flow/checks/utilization.py holds the floorplan to 52% of the core within one point and the
outline to these figures:

| outline | width (um) | height (um) | area (um2) |
|---|---|---|---|
| core | 207.414 | 138.240 | 28,672.9 |
| die | 213.894 | 142.560 | 30,492.7 |

The core edges sit on an eight-row step (2.16 um) so that every fakeram pin lies on an M4
track; the aspect ratio is 1.50 to 1.

### Targets

| target | limit | figure | source |
|---|---|---|---|
| group latency (bench_group_cycles) | 4,300 cycles | 4,231 | sign-off bench, b7b0c61 |
| nested latency (bench_max_nested_latency_cycles) | 4,500 cycles | 4,204 | as above |
| line and branch coverage | 90% each | 99.67%, 98.61% | sign-off coverage, b7b0c61 |
| mutants caught, all and control | 85%, 70% | 96.7% (29 of 30), 80% (16 of 20) | sign-off mutants, b7b0c61 |
| cells | about 50,000 | 59,494 after synthesis (CHIEN_PAR = 10) | sign-off size, b7b0c61 |
| die area (goal) | 30,500 um2 | 30,492.7 um2 | sign-off goals, b7b0c61 |
| utilization and aspect at the floorplan | 52% +- 1, 1.5 to 1 | 52.03%, 1.5004 | flow/checks/utilization.py, b7b0c61 |
| setup at 1.111 ns, func and shift | 0 ps | +23.4 ps (func, SS) | sign-off slack, b7b0c61 |
| hold, func and shift | 0 ps | +6.7 ps (FF) | as above |
| slew, capacitance, port buffers | 0.32 ns at SS | pass | sign-off electrical, b7b0c61 |
| clock slew | 60 ps at TT | 37.7 ps | sign-off clocks, b7b0c61 |
| port-path registers from the clock's mean (func) | 5% of the period (55.6 ps) | 49.5 ps (clk_core, SS), 11.7 ps (clk_ch) | as above |
| IR drop | 3% | 2.22% on VDD, 2.14% on VSS (estimate: macro powers from the limits) | sign-off ir, b7b0c61 |
| LVS | clean | pass | sign-off lvs, b7b0c61 |
| DRC | no class beyond a stock block's | pass (66 of 330 windows, as the command samples them) | sign-off drc, b7b0c61 |
| routing check | no marker | pass | sign-off routing, b7b0c61 |
| global-route overflow | 0 | 0 (22.2% of resources used) | make signoff run at a12fe0b |
| detailed-route violations | 0 | 0 | as above |
| core clock insertion delay (midway arrival) | 350 ps | 340.0 ps at SS (TT 250.8, FF 202.6) | flow/checks/clock_tree.py on the routed database with the flow's SPEF, b7b0c61 |
| core clock skew (midway arrival) | 80 ps | 71.9 ps at SS (TT 55.0, FF 47.7) | as above |
| core port registers' mean arrival at SS (RC-3) | 330 to 350 ps | 333.2 ps (TT 244.5, FF 194.4, which the contract does not bound) | as above |
| SLVT share | 32% of cells | 6.88% | flow/checks/vt_share.py, b7b0c61 |
| M5, M6 and M7 tracks taken by power, and by signals | record (DR-11) | core 13.3/13.9/6.2% power, 7.1/9.5/0.7% signals; Chien region 13.2/13.9/5.9% power, 16.0/23.8/2.9% signals | flow/checks/track_share.py, b7b0c61 |
| nothing on M8, M9 or their vias in the GDS | none | none | flow/checks/gds_layers.py, b7b0c61 |
| views read back against the RTL and the flat layout | within 5 ps | pins and directions match; input setup and hold equal, output late and early within 0.4 ps at SS, TT and FF | flow/checks/views_check.py, release run at accf1be |
| power | none | 57.7 mW (estimate) | sign-off power, b7b0c61 |

The clock figures are the flow's own extraction, taken midway between the early and the
late arrival, the basis of the port reference; the latest late arrival is in the check's
report. The bank figures rest on the fakerams' typical-only models.

### Closed

- Specification, interface, unit contracts, integration notes and the design review
  table (doc/).
- Reference model with its tests, including the DR-1 extension test (model/), and the
  generated case sets (tests/cases/).
- RTL of every unit at full size; CHIEN_PAR = 10 from the cell count
  (runs/2026-12-20-chien-par.rst). The logic that never acted is gone
  (runs/2026-12-21-unused-logic.rst).
- Testbench of 12 runs, all passing, with coverage and mutants as in the table. Every
  survivor of both draws is listed with the reason no port shows it
  (runs/2026-12-21-mutants.rst). The clock-gate enables of survivors 20 and 22 are seen by
  the own clock-gate check (`make gating`), since the sign-off bench may not reach inside
  the design.
- Constraints by mode: scan_en is held at 0 in func and times at 10 ns in shift, and the
  flow repairs both through its own impl.sdc (runs/2026-12-21-scan-constraints.rst).
- RC-3: the core port registers' mean clock arrival is 333.2 ps at SS on the routed tree,
  from one list of port registers that the balance step writes and the clock check reads
  (runs/2026-12-21-clock-arrival.rst).
- The outline is the frozen one, given to the floorplan as numbers.
- Clock tree, power grid, timing, routing, DRC and LVS as in the table; the ECO step swaps
  flavours on the database itself and stops if a routed net loses its wires
  (runs/2026-12-21-closure.rst).
- Hand-off views built by `make views`, read back by `make views-check`, and the LEF and
  timing models committed in views/ under `[[rebuilt]]`. The models give each output an
  early clock-to-output arc, so a top times output hold from them as flat timing does.
- `make signoff` from a clean checkout to SIGNOFF PASS (b7b0c61), with every own check and
  its bad input, and release 1.0 from a clean checkout of accf1be with the release bars.
- CI: `.ci/run` in a clean clone took 10 min 5 s at abd5a63 on the idle machine, against
  24.3 minutes at 38a48c1, with every named check and bad case
  (runs/2026-12-21-ci-settings.rst).
- Release 1.1 specification, model, case sets (wordlimit, wordnested, wordorder), RTL
  patch and bench patch, with coverage and both required mutant draws at release 1.0's
  figures (runs/2026-12-22-mutants.rst).
- Release 1.0's layout rebuilds from a clean checkout bit for bit (eco/release-1.0.md5),
  and the ECO stages (patch, legalization, local route) run from it in `make signoff`.
- The cause of the non-local ECO route of release 1.0's record: an extraction in the same
  session had rewritten every wire (runs/2026-12-22-eco-route.rst).
- Release 1.1 signed off from a clean clone at 32fa9ad, with the release bars, the views
  (abstract equal to release 1.0's, models rebuilt and committed) and every own check.
- The ECO route stages: the held-net route and the repair that routes its nets again with
  every rule known (0 router violations; sign-off's routing, DRC and LVS pass on release
  1.1). A hold buffer put in after routing on a copy of release 1.0 with one planted miss
  went through both stages (runs/2026-12-22-eco-route.rst).

### Open

- The scan inputs still reach the SI pins in func, where sign-off times them although SE
  is 0. That path is the worst hold path of both modes (+6.7 ps at FF on release 1.0, +6.8 ps on
  release 1.1). A func constraint
  for the scan inputs was not tried.
- The RC-3 port mean stands 3.2 ps above its 330 ps floor (4.1 ps on release 1.1), less than the estimate's error
  at a single sink (up to 8.3 ps), and the wire figures of the balance step were fitted on
  the tree of f74dfd2, not on this one. The port registers sit 43 ps after the tree's mean,
  which leaves sign-off's port-path rule 6.0 ps of room at SS.
- The models' early clock-to-output arcs are kept apart from the late ones by an sdf_cond,
  which OpenSTA reads as intended. No other timer was tried, and views_check compares only
  out_valid (a one-off session put all 109 clocked outputs within 2.3 ps of flat, on the
  side that is safe for hold).
- The ECO route is not strictly local. The held-net stage alone keeps every other wire but
  leaves markers that its router does not count (one on the 503-cell patch, 75 and a short
  on the 229-cell one). The repair that follows it routes the 1,491 nets that the first
  stage wrote again from their guides and rewrote 475 other nets (+5.6 um, 3 of them clock
  nets) to clear its markers, so sign-off counts 2,266 nets routed again against 805 that the
  patch touched. Of the three attempts, the first two failed (runs/2026-12-22-word-refresh.rst);
  the third is the one above.
- The flow's timing step found one endpoint at -27.6 ps of setup after the repair and made 13
  cells faster (+23.8 ps after); the endpoint was not traced.
- Insertion delay is judged at the arrival midway between early and late, as for release
  1.0; the latest late arrival at SS is 367.8 ps on release 1.1, above 350 ps, so a reading
  of every sink at its late arrival would not meet the cap.
- Two survivors of the extra mutant draws (seed 3 number 1, seed 4 number 102) have
  neither a test nor a reason (runs/2026-12-22-mutants.rst).
- The sign-off DRC samples 66 of the die's 330 windows. Six more draws on the release
  layout (`--seed 1` to `--seed 6`) passed as well, but the windows they share were not
  counted, so part of the die may still be unchecked.
- The rtl check rests on random cycles for 1,346 of 22,737 compare points on release 1.0,
  and for 1,280 of 22,808 on release 1.1 (sign-off run at 32fa9ad).
- The Chien region holds only part of the Chien unit's cells, and the south corridor is
  nearly empty (runs/layout.png).

## Hand-off views

`make views` writes the views of the block from the final database into build/views, and
`make signoff` builds them after the GDS. Each is rebuilt from committed files alone.

| view | file | made by | committed |
|---|---|---|---|
| layout | bch_decoder.gds, M1 to M7 only | the flow's GDS stage (make gds) | no |
| abstract | bch_decoder.lef: outline, signal pins on their side and layer, the M7 supply straps as pins, obstructions over M1 to M7 | flow/scripts/views_abstract.tcl | views/bch_decoder.lef |
| timing models | bch_decoder_SS.lib, _TT.lib, _FF.lib, each written in a session with one corner, from the functional constraints without the port driving cell, with an early clock-to-output arc on every output | flow/scripts/views_model.tcl | views/ |
| netlist | bch_decoder.v | the flow's final stage | no |
| parasitics | bch_decoder_SS.spef, _TT.spef, _FF.spef | flow/scripts/views_extract.tcl, with the extraction rules that sign-off uses | no |
| constraints | bch_decoder_func.sdc, bch_decoder_shift.sdc | flow/scripts/views_sdc.tcl | no (sources in flow/constraints) |

The committed LEF and Liberty files name their generator on their first line, and
signoff/bch_decoder.toml lists them under `[[rebuilt]]`, so every sign-off run compares
them with the ones it has just built. `make views-check` (flow/checks/views_check.py) reads
the abstract and the models back into OpenROAD and OpenSTA with the block as a macro,
compares their pins and directions with the RTL's ports and the placed pins, and times a
path through a port register from each model against the same path in the flat database.
Sign-off does not judge a block's Liberty against its layout, so this script stands in for
that. `make views-check-bad` shows it failing on a renamed and a missing pin, a turned pin,
a setup arc 30 ps late and an output without its early arcs.

## Using it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests; the sign-off command's lock, design, bench, coverage and
mutants checks; and the layout flow from RTL through global placement, failing on an
unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply.
On a legalized copy of the global placement it runs the floorplan and scan check,
`signoff run --early`, the supply check, the four-state simulation, the scan shift
simulation through all nine chains and the clock-gate check, each with its bad input. All
parts run in one parallel make. The flow runs in build/ci/flow with settings of its own:
global placement without its timing-driven and routability-driven modes, no metrics
reports, and the slow corner's libraries alone. No CI check reads what they change, and
`make place` keeps the flow's own settings.

The full sign-off, outside CI, is

    make signoff NUM_CORES=12

It runs the flow from RTL to GDS (a few hours at 12 threads, which the recorded runs
used; results repeat exactly only at the same thread count), the views, the sign-off
command in every mode and corner with `--record`, and the project's own checks with their
bad inputs, and fails unless every part passes. It builds release 1.0's layout first and
then the ECO of release 1.1 on it (`make word-refresh`). Other targets: `make place` (flow
through placement), `make gds` (release 1.0), `make base-check`, `make eco-src` (the
patched RTL and bench), `make views`, `make eco-disturbance` (endpoint slacks before and
after the ECO), `make picture PICTURE_DB=...` (the layout picture above).

Tools needed: the `signoff` command (the project's sign-off: only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator, Icarus
Verilog, KLayout with its Python module, and Python 3.11 with pytest. The seven-layer
platform is derived from the installed ASAP7 kit at build time (flow/platform).

## Seven-layer platform

The product's stack ends at M7, so neither the flow nor sign-off reads the ASAP7 kit as
installed. `flow/platform/derive_platform.py` builds a copy of the kit's platform with M8, M9
and everything above them taken out, and it is handed off with the block so that chip
integration works on the same stack. `make platform` runs it on the kit in
`$(FLOW_HOME)/platforms/asap7` (FLOW_HOME is /opt/orfs/flow unless given) and writes
`build/platform/asap7_7lm`, which the flow takes as its PLATFORM_DIR and sign-off names in
signoff/bch_decoder.toml. Every target that needs the platform makes it first, and it is
derived again only when the script or one of the kit files it edits has changed. By hand,
`python3 flow/platform/derive_platform.py OUT --kit KIT` writes OUT from another copy of the
kit.

| kit file | what is removed |
|---|---|
| lef/asap7_tech_1x_201209.lef | layers V7, M8, V8, M9, V9 and Pad, vias VIA78, VIA89 and VIA9Pad, via rules M8_M7, M9_M8 and Pad_M9 |
| openRoad/make_tracks.tcl | the routing tracks of M8, M9 and Pad |
| setRC.tcl | the via resistances of V7 and V8 |
| rcx_patterns.rules | every extraction table that names metal 8, 9 or 10 (M8, M9 and Pad), with LayerCount set to 7 to match |
| KLayout/asap7.lyt | the layer map entries of M8 and M9 (with their label and pin layers) and of V7, V8 and V9, the connections through V7, V8 and V9, and their symbols |
| KLayout/asap7.lyp | the display entries of GDS layers 75, 80, 85, 90 and 95 (V7, M8, V8, M9 and V9) |
| openlane/ | left out whole, since the flow does not use it and it describes nine layers |

Every other file of the derived platform is a link to the kit's own. The kit's grid
scripts (openRoad/pdn) use nothing above M6, so they are linked unchanged, and the block's
grid is built by its own script (flow/scripts/pdn.tcl). The script adds and retunes nothing.
It stops with an error when the kit no longer holds what it expects to remove, or when the
result still names a removed layer. Because it only removes, the kit's DRC and
LVS decks apply to the derived stack unchanged. Signals route on M2 to M7.

## Where things are

| folder | content |
|---|---|
| doc/ | specification, interface, unit contracts, integration notes, design review |
| rtl/ | SystemVerilog, one module per file; rtl/macros holds the SRAM simulation models |
| model/ | Python reference model, case generator and its tests |
| tb/ | top-level testbench |
| tests/ | case files, four-state and scan shift simulations, unit benches |
| flow/ | platform derivation, constraints by mode, flow settings and hooks, own checks |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | run table, run records, the layout picture and report excerpts |
| eco/ | release 1.1: RTL and bench patches, the patched design description, the layout patch, legalization and disturbance scripts, release 1.0's checksums |
| views/ | the abstract LEF and timing models of release 1.1 (make views; the abstract is release 1.0's) |
