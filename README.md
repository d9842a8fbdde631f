# Moldavite-BCH

Moldavite-BCH is the read-path ECC decoder of one NAND channel in an SSD controller. It
takes 4 KB groups of four interleaved BCH words over GF(2^14) from the channel sequencer,
decodes every word to 16 errors, corrects one or two failed words to 20 and 24 errors
through the group's shared nested parity, and returns corrected data (64 bits a cycle)
with one 32-bit status record per group. The block is the flat level `bch_decoder`, built
for ASAP7 with a seven-layer metal stack (M1 to M7) at 900 MHz, with 12 SRAM macros.

![routed bch_decoder, M2 to M7](runs/route.png)

Routed layout of the run at f74dfd2, M2 to M7 only (`make routed-picture`): the Chien search
in the north-west centre carries the densest M5 and M6 signal wiring under the M5 and M6
straps, the word-buffer banks sit in two rows in the east with the output stage between
them, and the syndrome and Berlekamp-Massey memories lie in the west. The placed design
coloured by unit is runs/place.png.

## Status

Signed off: `make signoff` ended in SIGNOFF PASS on the layout of f74dfd2, with 27 checks
passed in func and shift at SS, TT and FF (runs/2026-12-21-signoff.rst). The flow's code at
the head of main differs from f74dfd2 only in a tidying of the ECO script (one merged
procedure, one unused counter gone), which made the same swaps as before on the routed
database of 914be99; on the signed layout the ECO step changed nothing. RTL freeze is declared at commit 51850ed (below).

That run started in a clone at 49fce34 with the results through placement of the run
before it copied in, which the content stamps kept, and ran the flow from the clock tree
on, then sign-off and the project's own checks with their bad inputs. The run before it
(2c62bc8) was a full `make signoff` from a clean clone, restarted twice and reusing every
stage whose inputs had not changed. It ended in SIGNOFF FAIL, and its misses set the last
fixes: the ECO step now extracts in a session of its own (its extraction had dropped the
router's patches, leaving 25,051 routing and 19,849 DRC marks), the final stage adds the
database's wire shapes to the GDS (four 6 nm wire ends were lost on the way through the
DEF), the clock repair re-homes stray registers (one had 88 ps of clock slew at TT, against
60), and the crossing entry lists a merged Gray-pointer flop.

What sign-off does not cover is listed under Open below; the one target of the project's
own scripts that is missed is the RC-3 aim for the port registers' clock arrival.

### RTL freeze

The RTL is frozen at 51850ed. Later RTL changes need a reason from a report, a review case
or a failing test. At 52% utilization of the frozen scan netlist (8,405.9 um2 of cells and
6,505.8 um2 of macros) the flow gives this outline, read back from the floorplan of the CI
run at 51850ed and of every run since:

| outline | width (um) | height (um) | area (um2) |
|---|---|---|---|
| core | 207.414 | 138.240 | 28,672.9 |
| die | 213.894 | 142.560 | 30,492.7 |

The core edges sit on an eight-row step (2.16 um) so that every fakeram pin lies on an M4
track; the aspect ratio is 1.50 to 1.

### Targets

Figures marked f74dfd2 come from the `make signoff` run above: the sign-off command's own
report (runs/signoff.csv holds its recorded figures) or the project's scripts on the same
layout.

| target | limit | figure | source |
|---|---|---|---|
| group latency (bench_group_cycles) | 4,300 cycles | 4,231 | sign-off bench, f74dfd2 |
| nested latency (bench_max_nested_latency_cycles) | 4,500 cycles | 4,204 | as above |
| line and branch coverage | 90% each | 99.67%, 98.17% | CI at 51850ed; sign-off coverage passes at f74dfd2 |
| mutants caught, all and control | 85%, 70% | 90% (27 of 30), 80% (16 of 20) | CI at 51850ed; sign-off mutants passes at f74dfd2 |
| cells | about 50,000 | 59,655 after synthesis (CHIEN_PAR = 10) | sign-off, f74dfd2 |
| utilization and aspect at the floorplan | 52% +- 1, 1.5 to 1 | 52.01%, 1.5004 | flow/checks/utilization.py, f74dfd2 |
| setup at 1.111 ns, func and shift | 0 ps | +29.5 ps (func, SS) | sign-off slack check, f74dfd2 |
| hold, func and shift | 0 ps | +10.6 ps (FF) | as above |
| slew, capacitance, port buffers | 0.32 ns at SS | pass | sign-off electrical check, f74dfd2 |
| clock slew | 60 ps at TT | pass | sign-off clocks check, f74dfd2 |
| IR drop | 3% | 2.21% on VDD, 2.13% on VSS (estimate: macro powers from the limits) | sign-off ir check, f74dfd2 |
| LVS | clean | pass | sign-off lvs check, f74dfd2 |
| DRC | no class beyond a stock block's | pass (66 of 330 windows, as the command samples them) | sign-off drc check, f74dfd2 |
| routing check | no marker | pass | sign-off routing check, f74dfd2 |
| global-route overflow | 0 | 0 (21.5% of resources used) | make signoff run, f74dfd2 |
| detailed-route violations | 0 | 0 after seven iterations | make signoff run, f74dfd2 |
| core clock insertion delay | 350 ps | 313.0 ps at SS (TT 235.2, FF 191.4) | flow/checks/clock_tree.py on the routed database with the flow's SPEF, f74dfd2 |
| core clock skew | 80 ps | 52.4 ps at SS (TT 44.0, FF 40.2) | as above |
| port registers against the neighbours' 350 ps (RC-3) | aim | 75.6 ps short at SS | as above |
| SLVT share | 32% of cells | 6.94% | flow/checks/vt_share.py, f74dfd2 |
| M5, M6 and M7 tracks taken by power, and by signals | record (DR-11) | core 13.3/13.9/6.2% power, 6.8/8.8/0.8% signals; Chien region 13.2/13.9/5.9% power, 16.8/22.5/3.3% signals | flow/checks/track_share.py, f74dfd2 |
| nothing on M8, M9 or their vias in the GDS | none | none | flow/checks/gds_layers.py, f74dfd2 |
| power | none | 57.2 mW (estimate) | sign-off power check, f74dfd2 |

The clock figures are the flow's own extraction, and the bank figures rest on the fakerams'
typical-only models.

Closed, with the commit that the figures come from:

- Specification, interface, unit contracts, integration notes and the design review
  table (doc/).
- Reference model with 126 tests, including the DR-1 extension test (model/), and the
  generated case sets (tests/cases/).
- RTL of every unit at full size; CHIEN_PAR = 10 from the cell count
  (runs/2026-12-20-chien-par.rst).
- Testbench of 12 runs, all passing, with coverage and mutants as in the table; survivors
  and unreached code with their reasons in runs/2026-12-20-mutants.rst.
- Synthesis that keeps the RTL's register names, so that the sign-off comparison with the
  RTL can pair them (51850ed); the rtl check passes at f74dfd2.
- Flow through detailed placement with every macro pin on the M4 tracks, the floorplan and
  scan check, `signoff run --early`, the four-state simulation and the scan shift
  simulation through all nine chains, each with its bad input (CI).
- Power grid: M5 straps at 2.7 um and M6 at 5.4 um for the small memories, whose sign-off
  power is 4.05 mW each; IR drop 2.21% (runs/2026-12-21-ir-grid.rst, f74dfd2).
- Clock tree: gates of more than 250 registers cloned by location, the tree balanced after
  it (runs/2026-12-20-clock-gates.rst), stray registers re-homed, and double spacing on the
  trunk, which routes clean (runs/2026-12-21-route-ndr.rst); insertion and skew within their
  caps at every corner.
- Timing: setup, hold, slew, capacitance, clock slew and port buffers pass sign-off at every
  corner in both modes, with repair margins of 20 ps and an ECO step on the routed database
  that swaps threshold-voltage flavours only (runs/2026-12-21-eco.rst).
- Layout: global routing without overflow, detailed routing without violation, and the
  routing, DRC and LVS checks of sign-off passing (f74dfd2).
- `make signoff` to SIGNOFF PASS, with the figures recorded in runs/signoff.csv (f74dfd2).

Open (each miss of an own script also stands in tb/pending with its figure):

- Review case RC-3: the core port registers are clocked 75.6 ps before the
  neighbours' 350 ps at SS on the routed tree; the balance step aims them on a wire model
  that reads the routed tree about 20% slow, and its limits (338 and 290 ps) need setting
  again from routed figures. The step also finds the port registers with its own Tcl, apart
  from flow/checks/clock_tree.py, which does the same in Python.
- The ECO step changes no wire. A detailed route of a routed database with new cells did
  not stay local (runs/2026-12-21-eco.rst), so a hold miss that swaps cannot mend would
  have no fix after routing.
- The signed layout's run did not start from a clean checkout: its stages through placement
  came from the run before, whose inputs they share. A `make signoff` from scratch at the
  head of main has not been run since.
- The sign-off DRC samples 66 of the die's 330 windows; the others were not checked.
- Mutants that survive and code that no input reaches, with their reasons, are in
  runs/2026-12-20-mutants.rst; some of it is logic that never acts.
- In the func constraints scan_en is timed from a clk_core reference into clk_ch flops
  as well, and needs its own entry. The worst setup path of the signed layout runs from
  scan_en to a clock gate (+29.5 ps).
- CI took 34 minutes in a clean clone (at 93f0b96, 4 flow threads), above the 20 minutes
  aimed at; global placement and synthesis are most of it.

## Using it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, the sign-off command's function checks (lock,
design, bench, coverage, mutants), and the layout flow from RTL through detailed placement with the
floorplan and scan check, `signoff run --early` on the placed database, the four-state
simulation and the scan shift simulation, each with its bad input.

Other targets: `make place` (flow through placement), `make signoff` (the whole flow to
GDS, the sign-off command and the project's own checks; hours, outside CI), `make picture`.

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
| runs/ | run table, run records, layout pictures and report excerpts |
