# Moldavite-BCH

Moldavite-BCH is the read-path ECC decoder of one NAND channel in an SSD controller. It
takes 4 KB groups of four interleaved BCH words over GF(2^14) from the channel sequencer,
decodes every word to 16 errors, corrects one or two failed words to 20 and 24 errors
through the group's shared nested parity, and returns corrected data (64 bits a cycle)
with one 32-bit status record per group. The block is the flat level `bch_decoder`, built
for ASAP7 with a seven-layer metal stack (M1 to M7) at 900 MHz, with 12 SRAM macros.

![placed bch_decoder by unit](runs/place.png)

Placed design (flip-flops coloured by unit, other cells grey, macros dark): the west holds
the syndrome and Berlekamp-Massey units with their memories, the centre the Chien search,
the east the eight word-buffer banks with the output stage between them.

## Status

Not signed off. RTL freeze is declared at commit 51850ed (below). The layout flow has run
from a clean clone through the clock tree and global routing, and detailed routing was
still clearing its last violations at the end of the session, so there is no routed GDS
and no sign-off of a routed layout yet.

### RTL freeze

The RTL is frozen at 51850ed. Later RTL changes need a reason from a report, a review case
or a failing test. At 52% utilization of the frozen scan netlist (8,405.9 um2 of cells and
6,505.8 um2 of macros) the flow gives this outline, read back from the floorplan of the CI
run at 51850ed:

| outline | width (um) | height (um) | area (um2) |
|---|---|---|---|
| core | 207.414 | 138.240 | 28,672.9 |
| die | 213.894 | 142.560 | 30,492.7 |

The core edges sit on an eight-row step (2.16 um) so that every fakeram pin lies on an M4
track; the aspect ratio is 1.50 to 1.

### Targets

| target | limit | figure | source |
|---|---|---|---|
| group latency (bench_group_cycles) | 4,300 cycles | 4,231 | CI at 51850ed |
| nested latency (bench_max_nested_latency_cycles) | 4,500 cycles | 4,204 | CI at 51850ed |
| line and branch coverage | 90% each | 99.67%, 98.17% | CI at 51850ed |
| mutants caught, all and control | 85%, 70% | 90% (27 of 30), 80% (16 of 20) | CI at 51850ed |
| cells | about 50,000 | 59,667 after synthesis (CHIEN_PAR = 10) | synthesis at 51850ed |
| utilization and aspect at the floorplan | 52% +- 1, 1.5 to 1 | 52.01%, 1.50 | CI at 51850ed |
| setup at 1.111 ns, SS and FF | 0 ps | +10.0 ps, flow estimate at global route | make signoff run at 914be99 |
| hold, SS and FF | 0 ps | +15.0 ps, flow estimate at global route | make signoff run at 914be99 |
| global-route overflow | 0 | 0 (20.1% of resources used) | make signoff run at 914be99 |
| detailed-route violations | 0 | 72 to 109 after 23 iterations, not finished | make signoff run at 914be99 |
| core clock insertion delay | 350 ps | no routed figure; before routing 343.1 to 395.3 ps at SS by wire model and clock rule (TT at most 309.8, FF at most 262.8) | flow/checks/clock_tree.py on 4_cts.odb of 51d254b, 914be99 and 51a7078 |
| core clock skew | 80 ps | no routed figure; 53.9 to 94.3 ps before routing | as above |
| port registers against the neighbours' 350 ps (RC-3) | aim | no routed figure; 22.8 to 55.0 ps short before routing | as above |
| SLVT share | 32% of cells | 7.08% | flow/checks/vt_share.py at global route, 914be99 |
| M5 to M7 share taken by power | record (DR-11) | 7.1%, 6.8%, 6.2% over the core, straps only | flow/checks/track_share.py after placement, 914be99 |
| IR drop | 3% | 1.7% (hand estimate, doc/specification.rst) | not yet run by the sign-off command |

The clock figures before routing are estimates. flow/checks/clock_tree.py uses the
platform's clock wire model, scaled by the width of any rule on the net, and the flow's
balance step uses M5's; the three trees read 343.1 ps (double width on every clock net,
51d254b), 378.6 ps (double width on the trunk, 914be99) and 395.3 ps (double spacing on the
trunk, frozen RTL, 51a7078). Only the extracted parasitics of a routed layout settle it.
Bank figures rest on the fakerams' typical-only models.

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
  RTL can pair them (51850ed). On the synthesized database with the scan pins tied, the rtl
  check passes: 6,103 of 7,331 registers proved equal and the rest without a difference in
  64 random runs of 20,000 cycles.
- Flow through detailed placement with every macro pin on the M4 tracks, the floorplan and
  scan check, `signoff run --early` (lock, placement, sdc, constrained and exceptions
  pass), the four-state simulation and the scan shift simulation through all nine chains,
  each with its bad input (CI at 51850ed). Placed WNS at 51850ed is -35.3 ps at SS (4
  threads), repaired after the clock tree.
- Clock tree: gates of more than 250 registers cloned by location, and the tree balanced
  after it (runs/2026-12-20-clock-gates.rst). Timing repair after the tree met setup and
  hold at SS and FF together (+10.7 and +11.2 ps).
- Global routing without overflow and with timing met (914be99).

Open (each sign-off miss and each miss of an own script also stands in tb/pending with its
figure):

- Detailed routing. With the double-width clock rule on every clock net it did not
  converge (22,837 violations after the second iteration). With the rule on the trunk only
  it came down from 28,633 to between 72 and 109 in 23 iterations, the rest rect-only marks
  where double-width trunk wires on M4 and M5 meet vias
  (runs/2026-12-21-route-ndr.rst). The working rule is now double spacing at the
  default width; its run, on the frozen RTL, reached global routing without overflow
  (+2.6 ps setup, +15.0 ps hold at SS and FF) and was stopped at the start of detailed
  routing to leave the cores to the other. Until a routed layout
  exists there is no GDS, DRC, LVS, extraction, routed timing in either mode, power, IR
  drop or track-share record after routing, and `make signoff` has not run to its end.
- The layout that exists is synthesized from the RTL before the freeze (914be99); the
  rtl check on it fails for the reasons in tb/pending, fixed at 51850ed.
- Core clock insertion delay, skew and the port registers' aim (RC-3): within the caps on
  one estimate before routing and over them on the others, as in the table; the routed
  figure decides, and the balance step may need the platform's wire model.
- Mutants that survive and code that no input reaches, with their reasons, are in
  runs/2026-12-20-mutants.rst; some of it is logic that never acts.
- In the func constraints scan_en is timed from a clk_core reference into clk_ch flops
  as well, and needs its own entry.
- CI took 38 minutes in a clean clone at 51850ed with 4 flow threads on a loaded machine,
  above the 20 minutes aimed at; global placement and synthesis are most of it.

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
