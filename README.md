# Moldavite-BCH

Moldavite-BCH is the read-path ECC decoder of one NAND channel in an SSD controller. It
takes 4 KB groups of four interleaved BCH words over GF(2^14) from the channel sequencer,
decodes every word to 16 errors, corrects one or two failed words to 20 and 24 errors
through the group's shared nested parity, and returns corrected data (64 bits a cycle)
with one 32-bit status record per group. The block is the flat level `bch_decoder`, built
for ASAP7 with a seven-layer metal stack (M1 to M7) at 900 MHz, with 12 SRAM macros.

![routed bch_decoder, M2 to M7](runs/route.png)

Routed layout of the run at 2c62bc8, M2 to M7 only (`make routed-picture`): the Chien search
in the north-west centre carries the densest M5 and M6 signal wiring under the M5 and M6
straps, the word-buffer banks sit in two rows in the east with the output stage between
them, and the syndrome and Berlekamp-Massey memories lie in the west. The placed design
coloured by unit is runs/place.png.

## Status

Not signed off. RTL freeze is declared at commit 51850ed (below). `make signoff` ran to its
end in a clean clone (started at 681344e, restarted at 50a2377 from the power grid and at
2c62bc8 after fill, reusing every stage whose inputs had not changed): the flow to GDS, the
sign-off command in func and shift at SS, TT and FF, and the project's own checks with their
bad inputs. The verdict was SIGNOFF FAIL, with 18 checks passed
(runs/2026-12-21-signoff.rst). Timing, slew, IR drop and the rtl comparison pass on every
item. What failed:

- routing and DRC: 25,051 routing-check marks (24,882 of them min-area), which the ECO step
  caused by writing the database after an extraction that drops the router's patches
  (detailed routing itself had ended with none), and 19,849 DRC markers in four classes,
  taken to have the same cause;
- LVS: four 6 nm M2 wire ends lost in streaming the GDS from the DEF;
- clocks: one stray register with 88 ps of clock slew at TT, against 60;
- crossings: one merged Gray-pointer flop that the configuration did not list.

Each has a fix in the flow at the head of main (the ECO extracts in a session of its own, the
final stage adds the database's wire shapes to the GDS, the clock repair re-homes stray
registers, and the crossing entry lists the merged flop). The LVS and crossing fixes pass
`signoff run --only` on this layout; the others need a new layout, and none has been signed
with them yet.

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

Figures marked 2c62bc8 come from the `make signoff` run above: the sign-off command's own
report (runs/signoff.csv holds its recorded figures) or the project's scripts on the same
layout.

| target | limit | figure | source |
|---|---|---|---|
| group latency (bench_group_cycles) | 4,300 cycles | 4,231 | sign-off bench, 2c62bc8 |
| nested latency (bench_max_nested_latency_cycles) | 4,500 cycles | 4,204 | as above |
| line and branch coverage | 90% each | 99.67%, 98.17% | CI at 51850ed; sign-off coverage passes at 2c62bc8 |
| mutants caught, all and control | 85%, 70% | 90% (27 of 30), 80% (16 of 20) | CI at 51850ed; sign-off mutants passes at 2c62bc8 |
| cells | about 50,000 | 59,655 after synthesis (CHIEN_PAR = 10) | sign-off, 2c62bc8 |
| utilization and aspect at the floorplan | 52% +- 1, 1.5 to 1 | 52.01%, 1.5004 | flow/checks/utilization.py, 2c62bc8 |
| setup at 1.111 ns, func and shift | 0 ps | +31.0 ps (func, SS) | sign-off slack check, 2c62bc8 |
| hold, func and shift | 0 ps | +10.2 ps (FF) | as above |
| slew, capacitance, port buffers | 0.32 ns at SS | pass | sign-off electrical check, 2c62bc8 |
| clock slew | 60 ps at TT | 88.0 ps at one register | sign-off clocks check, 2c62bc8 |
| IR drop | 3% | 2.21% on VDD, 2.13% on VSS (estimate: macro powers from the limits) | sign-off ir check, 2c62bc8 |
| LVS | clean | four wire ends missing from the GDS; passes with the database's wires added | sign-off lvs check, 2c62bc8 |
| DRC | no class beyond a stock block's | four classes, 19,849 markers (see Status) | sign-off drc check, 2c62bc8 |
| global-route overflow | 0 | 0 (21.5% of resources used) | make signoff run, 50a2377 |
| detailed-route violations | 0 | 0 after six iterations | make signoff run, 50a2377 |
| routing check after fill, ECO and final | no marker | 25,051 markers, from the lost patches | sign-off routing check, 2c62bc8 |
| core clock insertion delay | 350 ps | 312.1 ps at SS (TT 234.5, FF 190.9) | flow/checks/clock_tree.py on the routed database with the flow's SPEF, 2c62bc8 |
| core clock skew | 80 ps | 51.4 ps at SS (TT 43.4, FF 39.8) | as above |
| port registers against the neighbours' 350 ps (RC-3) | aim | 75.7 ps short at SS | as above |
| SLVT share | 32% of cells | 6.95% | flow/checks/vt_share.py, 2c62bc8 |
| M5, M6 and M7 tracks taken by power, and by signals | record (DR-11) | core 13.3/13.9/6.2% power, 6.8/8.8/0.8% signals; Chien region 13.2/13.9/5.9% power, 16.8/22.6/3.4% signals | flow/checks/track_share.py, 2c62bc8 |
| nothing on M8, M9 or their vias in the GDS | none | none | flow/checks/gds_layers.py, 2c62bc8 |
| power | none | 57.2 mW (estimate) | sign-off power check, 2c62bc8 |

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
  RTL can pair them (51850ed); the rtl check passes on the routed layout of 2c62bc8.
- Flow through detailed placement with every macro pin on the M4 tracks, the floorplan and
  scan check, `signoff run --early`, the four-state simulation and the scan shift
  simulation through all nine chains, each with its bad input (CI).
- Power grid: M5 straps at 2.7 um and M6 at 5.4 um for the small memories, whose sign-off
  power is 4.05 mW each; IR drop 2.21% (runs/2026-12-21-ir-grid.rst, 2c62bc8).
- Clock tree: gates of more than 250 registers cloned by location, the tree balanced after
  it (runs/2026-12-20-clock-gates.rst), and double spacing on the trunk, which routes clean
  (runs/2026-12-21-route-ndr.rst); insertion and skew within their caps at every corner.
- Timing: setup, hold, slew, capacitance and port buffers pass sign-off at every corner in
  both modes (2c62bc8), with repair margins of 20 ps and an ECO step on the routed database
  (runs/2026-12-21-eco.rst).
- Global routing without overflow and detailed routing without violation (50a2377).

Open (each sign-off miss and each miss of an own script also stands in tb/pending with its
figure):

- A layout with the fixes for routing, DRC, LVS and clock slew (the ECO's separate
  extraction, the GDS with the database's wires, the stray-register step) has not been
  signed yet.
- The V1 enclosure and M2 and M3 corner-spacing markers of the DRC deck are taken to come
  from the lost patches, which only that layout can show.
- The ECO step changes no wire: setup and slew by threshold-voltage swaps, hold by slower
  flavours on the path. A detailed route of a routed database with new cells did not stay
  local (runs/2026-12-21-eco.rst), so hold misses that swaps cannot mend have no fix yet.
- Review case RC-3: the core port registers are clocked 75.7 ps before the neighbours'
  350 ps at SS on the routed tree; the balance step aims them on a wire model that reads
  the routed tree about 20% slow, and its limits (338 and 290 ps) need setting again from
  routed figures. The step also finds the port registers with its own Tcl, apart from
  flow/checks/clock_tree.py, which does the same in Python.
- Mutants that survive and code that no input reaches, with their reasons, are in
  runs/2026-12-20-mutants.rst; some of it is logic that never acts.
- In the func constraints scan_en is timed from a clk_core reference into clk_ch flops
  as well, and needs its own entry.
- CI took 38 minutes in a clean clone (at cb67a7a, 4 flow threads), above the 20 minutes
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
