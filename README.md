# Moldavite-BCH

Moldavite-BCH is the read-path ECC decoder of one NAND channel in an SSD controller. It
takes 4 KB groups of four interleaved BCH words over GF(2^14) from the channel sequencer,
decodes every word to 16 errors, corrects one or two failed words to 20 and 24 errors
through the group's shared nested parity, and returns corrected data (64 bits a cycle)
with one 32-bit status record per group. The block is the flat level `bch_decoder`, built
for ASAP7 with a seven-layer metal stack (M1 to M7) at 900 MHz, with 12 SRAM macros.

![bch_decoder by unit](runs/layout.png)

The layout of release 1.3 from its clean-clone run (`make picture` on its final
database), with the cells coloured by unit. Registers carry their unit's name, and every
other cell takes the unit of its net neighbours, so the colours of unnamed logic are
inferred. The eight word-buffer banks (B0 to B7) and the four small memories (hatched) are
outlined, and so are the Chien region and the south corridor below it.

## Status

Release 1.3 is signed off at 9176401. In a clean clone, `make signoff NUM_CORES=12` at
9176401 ended in SIGNOFF PASS (28 checks passed; lock, frozen, antenna, levels, faults and
record not applicable) with every own check and its bad input, and `signoff run
signoff/bch_decoder.toml --release` on the same results passed as well (29 checks passed;
runs/2026-12-23-release-1.3.rst). The commits after 9176401 change only documents, the run
record, runs/signoff.csv and runs/layout.png.

Release 1.3 mends the core clock tree of release 1.2. The balance step had estimated clock
wires with figures fitted on an earlier tree, and it capped the core port registers at
344 ps midway between early and late arrival, so their late arrival at SS, which the
project lists as a miss against the 350 ps cap, reached 372.3 ps against release 1.1's
367.8 ps. The wire figures are now fitted on release 1.2's routed tree, the port
registers' ceiling is on their late arrival (364 ps), and each port stage starts in SLVT
and takes the size among sixteen that puts its group latest under that ceiling. RTL,
constraints, floorplan, placement, pins and scan chains are release 1.2's. The clock step,
routing, the hold ECO and the timing models are new. The hold ECO now also takes a buffer
whose net misses the slew limit after the flavour swaps two sizes larger, and routes its
nets with the hold buffers' (runs/2026-12-23-release-1.3.rst).

| target | limit | release 1.2 (26d371e) | release 1.3 (9176401) |
|---|---|---|---|
| setup, func and shift | 0 ps | +26.5 ps (func, SS) | +21.3 ps (func, SS) |
| hold, func and shift | 0 ps | +15.1 ps (FF) | +11.4 ps (FF) |
| core port registers' mean arrival at SS | 330 to 350 ps | 337.0 ps | 331.2 ps |
| core clock insertion and skew at SS (midway arrival) | 350 ps, 80 ps | 345.2 ps, 78.1 ps | 339.3 ps, 79.6 ps |
| latest late arrival of the core clock at SS | 350 ps, a listed miss, kept at or under release 1.1's 367.8 ps | 372.3 ps | 363.5 ps |
| port-path registers from the clock's mean (clk_core, SS) | 55.6 ps | 55.2 ps | 53.8 ps |
| IR drop | 3% | 2.22% (estimate) | 2.22% (estimate) |
| SLVT share | 32% | 7.99% | 8.06% |
| utilization at the floorplan, outline | 52% +- 1 | 52.18%, the frozen outline | 52.18%, the same placement |
| M8, M9 and their vias | none | none | none |
| group and nested latency | 4,300 and 4,500 cycles | 4,231, 4,204 | 4,231, 4,204 |
| line and branch coverage | 90% | 99.67%, 98.62% | 99.67%, 98.62% |
| mutants, all and control | 85%, 70% | 96.7%, 80% | 96.7%, 80% |
| cells after synthesis | 1.5 times the plan | 59,751 | 59,751 |
| wire length | record | 467,098 um | 467,349 um |
| power (workload) | none | 57.6 mW (estimate) | 57.8 mW (estimate) |

Each release builds from a checkout of its own commit:

| release | checkout | command | layout |
|---|---|---|---|
| 1.3 | this one | `make signoff NUM_CORES=12` (`make gds` for the layout alone) | build/flow/results/asap7/bch_decoder/hold |
| 1.2 | 26d371e | `make signoff NUM_CORES=12` | build/flow/results/asap7/bch_decoder/hold |
| 1.1 | 32fa9ad | `make signoff NUM_CORES=12` | release 1.0's layout, then the ECO in eco/ (word_refresh) |
| 1.0 | accf1be | `make signoff NUM_CORES=12` | build/flow/results/asap7/bch_decoder/eco |

The scripts and patches of release 1.1's ECO (eco/, with flow/scripts/eco_hold_demo.tcl)
stay in the tree outside the build and CI, and run at 32fa9ad. The held-net route and its
repair (flow/scripts/eco_route.tcl, eco_route_repair.tcl) serve the hold ECO.

### RTL freeze

The RTL is frozen at 51850ed. Later RTL changes need a reason from a report, a review case
or a failing test. Three changes have been made since. 037694d removed logic that never
acts (the ~we term of ram_arb's read tag, the refused-grant arms of u_bm and u_nested on
arbiter port 0, and the root and position count saturation in chien_roots), with the mutant
record and the coverage report as its reason (runs/2026-12-21-unused-logic.rst). Release
1.1's change of the specification (WORD_REFRESH) is the reason for the second, applied to
rtl/ from eco/rtl.patch at b3c5017. The FIFO unit bench, which fails on the FIFO before
it, is the reason for the third, the FIFO's single closure level (3230c9c). The outline is
a contract with integration and stays the frozen one. The floorplan takes it as numbers, and
flow/checks/utilization.py holds the floorplan to 52% of the core within one point and the
outline to these figures:

| outline | width (um) | height (um) | area (um2) |
|---|---|---|---|
| core | 207.414 | 138.240 | 28,672.9 |
| die | 213.894 | 142.560 | 30,492.7 |

The core edges sit on an eight-row step (2.16 um) so that every fakeram pin lies on an M4
track; the aspect ratio is 1.50 to 1.

### Targets

The figures are release 1.3's, from the sign-off run of its clean clone and the own checks
that `make signoff` ran on it.

| target | limit | figure | source |
|---|---|---|---|
| group latency (bench_group_cycles) | 4,300 cycles | 4,231 | sign-off bench |
| nested latency (bench_max_nested_latency_cycles) | 4,500 cycles | 4,204 | as above |
| line and branch coverage | 90% each | 99.67%, 98.62% | sign-off coverage |
| mutants caught, all and control | 85%, 70% | 96.7% (29 of 30), 80% (16 of 20) | sign-off mutants |
| cells | about 50,000 | 59,751 after synthesis (CHIEN_PAR = 10) | sign-off size |
| die area (goal) | 30,500 um2 | 30,492.7 um2 | sign-off goals |
| utilization and aspect at the floorplan | 52% +- 1, 1.5 to 1 | 52.18%, 1.5004 | flow/checks/utilization.py |
| setup at 1.111 ns, func and shift | 0 ps | +21.3 ps (func, SS) | sign-off slack |
| hold, func and shift | 0 ps | +11.4 ps (FF) | as above |
| slew, capacitance, port buffers | 0.32 ns at SS | pass | sign-off electrical |
| clock slew | 60 ps at TT | 37.0 ps | sign-off clocks |
| port-path registers from the clock's mean (func) | 5% of the period (55.6 ps) | 53.8 ps (clk_core, SS), 1.2 ps (clk_ch) | as above |
| IR drop | 3% | 2.22% on VDD, 2.15% on VSS (estimate: macro powers from the limits) | sign-off ir |
| LVS | clean | pass | sign-off lvs |
| DRC | no class beyond a stock block's | pass (66 of 330 windows, as the command samples them) | sign-off drc |
| routing check | no marker | pass | sign-off routing |
| global-route overflow | 0 | 0 (21.7% of resources used) | the flow's global route |
| detailed-route violations | 0 | 0, and 0 after each hold ECO route | the flow's detailed route and the ECO route stages |
| core clock insertion delay (midway arrival) | 350 ps | 339.3 ps at SS (TT 255.6, FF 208.8) | flow/checks/clock_tree.py on the routed database with the flow's SPEF |
| core clock latest late arrival at SS | 350 ps (listed miss), at most release 1.1's 367.8 ps | 363.5 ps | as above |
| core clock skew (midway arrival) | 80 ps | 79.6 ps at SS (TT 65.3, FF 57.8) | as above |
| core port registers' mean arrival at SS (RC-3) | 330 to 350 ps | 331.2 ps (TT 245.1, FF 196.3, which the contract does not bound) | as above |
| SLVT share | 32% of cells | 8.06% | flow/checks/vt_share.py |
| M5, M6 and M7 tracks taken by power, and by signals | record (DR-11) | core 13.3/13.9/6.2% power, 7.1/8.5/0.8% signals; Chien region 13.2/13.9/5.9% power, 17.4/23.6/2.8% signals | flow/checks/track_share.py |
| nothing on M8, M9 or their vias in the GDS | none | none | flow/checks/gds_layers.py |
| scan_en into every SE pin and clock-gate test enable in shift | timed | all 7,275 (the clock step's gate clones included) with a setup and a hold path at SS and FF | flow/checks/scan_enable.py |
| views read back against the RTL and the flat layout | within 5 ps | pins and directions match; input setup and hold equal, output late and early within 0.6 ps at SS, TT and FF | flow/checks/views_check.py |
| power | none | 57.8 mW (estimate) | sign-off power |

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
  (runs/2026-12-21-unused-logic.rst). Release 1.1's WORD_REFRESH is in rtl/.
- The FIFO's closure: the core closes the channel through one synchronized level, so
  ch_ready stays low from a second core reset in the release handshake until the flush
  after it. The FIFO unit bench (`make unit-fifo`) delays every synchronizer input by up to
  1,100 ps and passes all ten of its delay sets, and it fails six of them on the FIFO
  before the mend (runs/2026-12-23-release-1.2.rst).
- Testbench of 12 runs, all passing, with coverage and mutants as in the table. Every
  survivor of both draws is listed with the reason no port shows it
  (runs/2026-12-21-mutants.rst). The clock-gate enables of survivors 20 and 22 are seen by
  the own clock-gate check (`make gating`), since the sign-off bench may not reach inside
  the design.
- Constraints by mode: scan_en is held at 0 in func, and in shift it is free and timed at
  10 ns against its 3.0 ns budget into every SE pin and clock-gate test enable, which the
  scan enable check shows on the final layout. The flow repairs these paths through its own
  impl.sdc (runs/2026-12-21-scan-constraints.rst, runs/2026-12-23-release-1.2.rst).
- RC-3: the core port registers' mean clock arrival is 331.2 ps at SS on the routed tree,
  from one list of port registers that the balance step writes and the clock check reads
  (runs/2026-12-21-clock-arrival.rst).
- The outline is the frozen one, given to the floorplan as numbers.
- Clock tree, power grid, timing, routing, DRC and LVS as in the table. The ECO step swaps
  flavours on the database itself and stops if a routed net loses its wires
  (runs/2026-12-21-closure.rst), and the hold ECO buffers what the swaps can't mend and
  routes only the buffers' nets and those they cross (runs/2026-12-23-release-1.2.rst). It
  also sizes up a buffer whose net the flavour swaps leave over the slew limit
  (runs/2026-12-23-release-1.3.rst).
- Hand-off views built by `make views`, read back by `make views-check`, and the LEF and
  timing models committed in views/ under `[[rebuilt]]`. The models give each output an
  early clock-to-output arc, so a top times output hold from them as flat timing does.
- `make signoff` from a clean clone to SIGNOFF PASS with every own check and its bad
  input, and `--release`, for release 1.3 (9176401), release 1.2 (26d371e), release 1.1
  (32fa9ad) and release 1.0 (accf1be).
- CI: `.ci/run` in a clean clone with an empty HOME, with every named check and bad case
  (runs/2026-12-21-ci-settings.rst). At 3260dec it passed in 367 s, beside no other run.
- The ECO route stages: the held-net route and the repair that routes its nets again with
  every rule known. On release 1.3 they routed the hold ECO's 90 nets to 0 router
  violations, and the repair routed 11 other nets again (runs/2026-12-22-eco-route.rst for
  release 1.1, runs/2026-12-23-release-1.3.rst).

### Open

- The first flop of each scan chain is a core port register, which the tree clocks late
  (about 340 ps at SS), while the scan inputs' budgets count from the clock's mean (about
  286 ps). Those scan-in paths are the first to miss hold after routing, and the hold ECO
  buffers them: on release 1.3 it took scan_in[6] into chain 6's first flop from -21.1 ps
  in the flow's view, and scan_in[5] into chain 5's first flop, which the flow read above
  15 ps, is sign-off's worst hold path at +11.4 ps at FF. The flow's repair before routing
  does not keep them, and a func constraint for the scan inputs was not tried.
- The core clock stands close to its limits at SS: the skew is 79.6 ps against 80 ps, the
  RC-3 port mean 331.2 ps against its 330 ps floor, and the port-path registers lie
  53.8 ps from the clock's mean against sign-off's 55.6 ps. The insertion is 339.3 ps
  against 350 ps. The earliest sink came 4.6 ps earlier on the routed tree than in the
  clock step, which took most of the skew margin.
- Insertion delay is judged at the arrival midway between early and late; the latest late
  arrival at SS is 363.5 ps, above 350 ps, so a reading of every sink at its late arrival
  would not meet the cap. The port mean's 330 ps floor and the late arrival's 7 to 8% above
  the midway leave no tree that meets both on the late reading.
- The clock step's own session reads the port registers about 4 ps later than a new
  session on the database it writes (seen on release 1.2 and 1.3); the cause was not found,
  and the ceiling of 364 ps is read in that session. The step also reads arrivals after a
  size swap without estimating the swapped cell's nets again, which a probe showed up to
  6.5 ps early; its closing figures estimate every net again. A fix was probed, not run
  through the flow (runs/2026-12-23-release-1.3.rst).
- On release 1.3 the hold ECO's route repair routed 11 nets again beyond the 90 it was
  given (release 1.2's routed none); which nets and why was not traced.
- The FIFO unit bench does not fail without core_rst_late, which rests on reasoning alone.
  The bench allows the first three channel
  edges of every core reset, and runs no overlapping resets and no channel period below
  2,210 ps (runs/2026-12-23-release-1.2.rst).
- The models' early clock-to-output arcs are kept apart from the late ones by an sdf_cond,
  which OpenSTA reads as intended. No other timer was tried, and views_check compares only
  out_valid (a one-off session on release 1.0 put all 109 clocked outputs within 2.3 ps of
  flat, on the side that is safe for hold).
- Two survivors of the extra mutant draws (seed 3 number 1, seed 4 number 102) have
  neither a test nor a reason (runs/2026-12-22-mutants.rst).
- The sign-off DRC samples 66 of the die's 330 windows. More draws were run on release 1.0
  only.
- The rtl check rests on random cycles for 374 of 22,811 compare points on release 1.3.
- The Chien region holds only part of the Chien unit's cells, and the south corridor is
  nearly empty (runs/layout.png).
- Release 1.1's layout (32fa9ad) keeps the weaknesses listed for it: its ECO route
  rewrote 475 nets that no step had listed, and an endpoint at -27.6 ps after its repair
  was not traced (runs/2026-12-22-word-refresh.rst).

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
simulation through all nine chains, the clock-gate check and the scan enable check (every
SE pin timed from scan_en in shift), each with its bad input, and beside them the FIFO unit
bench with delayed synchronizer inputs and its bad input (the FIFO before the closure
mend). All parts run in one parallel make. The flow runs in build/ci/flow with settings of its own:
global placement without its timing-driven and routability-driven modes, no metrics
reports, and the slow corner's libraries alone. No CI check reads what they change, and
`make place` keeps the flow's own settings.

The full sign-off, outside CI, is

    make signoff NUM_CORES=12

It runs the flow from RTL to GDS (about an hour and a half at 12 threads, which the
recorded runs used; results repeat exactly only at the same thread count), the views, the
sign-off command in every mode and corner with `--record`, and the project's own checks
with their bad inputs, and fails unless every part passes. After routing the flow swaps
cell flavours for timing on the routed database (flow/scripts/eco.tcl), then buffers every
endpoint that stays under 15 ps of hold (flow/scripts/eco_hold.tcl), routes the buffers'
nets with every other wire held (flow/scripts/eco_route.tcl), routes those nets again with
every rule known (flow/scripts/eco_route_repair.tcl), and swaps flavours once more. Other
targets: `make place` (flow through placement), `make gds` (the layout), `make hold` (the
hold ECO), `make views`, `make unit-fifo`, `make picture PICTURE_DB=...` (the layout
picture above). The unit benches in tests/unit run by their own scripts.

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
| eco/ | release 1.1's ECO on release 1.0's layout: RTL and bench patches (now applied to rtl/ and tb/), the patched design description, the layout patch, legalization and disturbance scripts, release 1.0's checksums. Outside the build and CI, they run at 32fa9ad, with flow/scripts/eco_hold_demo.tcl |
| views/ | the abstract LEF and timing models of release 1.3 (make views) |
