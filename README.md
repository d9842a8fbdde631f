# Moldavite-BCH

Moldavite-BCH is the read-path ECC decoder of one NAND channel in an SSD controller. It
takes 4 KB groups of four interleaved BCH words over GF(2^14) from the channel sequencer,
decodes every word to 16 errors, corrects one or two failed words to 20 and 24 errors
through the group's shared nested parity, and returns corrected data (64 bits a cycle)
with one 32-bit status record per group. The block is the flat level `bch_decoder`, built
for ASAP7 with a seven-layer metal stack (M1 to M7) at 900 MHz, with 12 SRAM macros.

![routed bch_decoder, M2 to M7](runs/route.png)

Routed layout of the run at 914be99, M2 to M7 only (`make routed-picture`): the Chien search
in the north-west centre carries the densest M5 and M6 signal wiring, the word-buffer banks
sit in two rows in the east with the output stage between them, and the syndrome and
Berlekamp-Massey memories lie in the west. The placed design coloured by unit is
runs/place.png.

## Status

Not signed off. RTL freeze is declared at commit 51850ed (below). `make signoff` ran in a
clean clone (started at 73b184d, restarted from the clock tree at 914be99, whose RTL is
from before the freeze) through detailed routing, fill, the flow's final report and the
GDS, and the sign-off command was part-way through that layout when the session ended.
Routing left 31 violations. Of the checks that had reported, LVS, extraction at SS, TT and
FF, clocks, SDC, constraints, exceptions, power, crossings, equivalence, structure, grid,
placement, macros, bench and coverage pass; slack misses setup by 8.3 ps at one endpoint
and hold by 2.6 ps at one other, 22 pins are 9 ps over the slew limit, and the IR drop is
6.0% against 3%, worst at a memory in the middle of the core. The routing check finds the
router's leftovers (33 rect-only marks on clock trunk wires, one spacing mark). DRC,
mutants, gate simulation and the rtl comparison had not reported.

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
| setup at 1.111 ns, func and shift | 0 ps | -8.3 ps in func at SS, one of 22,720 endpoints (u_chien.zero_sum[87]) | sign-off slack check on the routed layout of 914be99 |
| hold, func and shift | 0 ps | -2.6 ps at FF and -0.1 ps at TT, one endpoint (scan_in[4] to u_syndrome.horner[62]) | as above |
| slew | 0.32 ns at SS | 22 pins at 0.3294 ns | sign-off electrical check, 914be99 |
| LVS | clean | passes | sign-off lvs check, 914be99 |
| global-route overflow | 0 | 0 (20.1% of resources used) | make signoff run at 914be99 |
| detailed-route violations | 0 | 31 after 64 iterations (30 rect-only on clock trunk wires, 1 spacing) | make signoff run at 914be99 |
| core clock insertion delay | 350 ps | 319.7 ps routed at SS (TT 235.8, FF 188.8) | flow/checks/clock_tree.py on the routed database with the flow's SPEF, 914be99 |
| core clock skew | 80 ps | 61.1 ps routed at SS (TT 46.5, FF 38.7) | as above |
| port registers against the neighbours' 350 ps (RC-3) | aim | 78.0 ps short at SS, routed | as above |
| SLVT share | 32% of cells | 7.08% | flow/checks/vt_share.py on the routed database, 914be99 |
| M5, M6 and M7 tracks taken by power, and by signals | record (DR-11) | core 7.1/6.8/6.2% power, 6.8/8.0/0.4% signals; Chien region 7.0/7.2/5.8% power, 16.3/22.4/1.6% signals | flow/checks/track_share.py on the routed database, 914be99 |
| nothing on M8, M9 or their vias in the GDS | none | none | flow/checks/gds_layers.py on the GDS of 914be99 |
| IR drop | 3% | 6.03% on VDD, 5.85% on VSS, worst at u_errpos_ram1 (estimate: macro powers from the limits) | sign-off ir check on the routed layout of 914be99 |

Before routing, the same script read 343.1 to 395.3 ps of insertion on the three trees of
this session (runs/2026-12-21-route-ndr.rst), since it then uses the platform's clock wire
model; the routed figure, from extracted parasitics, is lower than every estimate. The
routed figures are the flow's own extraction, not yet the sign-off command's. Bank figures
rest on the fakerams' typical-only models.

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
- Global routing without overflow and with timing met, and the routed clock tree within
  the insertion and skew caps at every corner (914be99).

Open (each sign-off miss and each miss of an own script also stands in tb/pending with its
figure):

- Detailed routing. With the double-width clock rule on every clock net it did not
  converge (22,837 violations after the second iteration). With the rule on the trunk only
  it ended with 31 violations after 64 iterations (8,653 s at 12 threads), 30 of them
  rect-only marks where double-width trunk wires on M4 and M5 meet vias
  (runs/2026-12-21-route-ndr.rst). The rule is now double spacing at the default width
  (51a7078); its run, on the frozen RTL, reached global routing without overflow (+2.6 ps
  setup, +15.0 ps hold at SS and FF) and its detailed routing had not finished at the end
  of the session.
- IR drop: 6.03% on VDD at u_errpos_ram1 on the routed layout of 914be99, twice the 3%
  limit and far above the grid's hand estimate (1.7%), which left out the path from the
  M5 straps into the macros' M4 pins; not diagnosed further.
- The sign-off run on the routed layout of 914be99 had not finished DRC, mutants,
  gate simulation and the rtl comparison at the end of the session, so
  `make signoff` has not run to its end and there is no complete sign-off report yet.
- Routed setup misses by 8.3 ps on one Chien path (u_chien.g_slot[11].u_slot.active[5] to
  u_chien.zero_sum[87], runs/2026-12-21-route-setup.txt), hold by 2.6 ps on one scan input
  path at FF, and 22 pins are over the slew limit, all in the sign-off run at 914be99 (the
  flow's own final report gave -8.3 and +1.9 ps, runs/2026-12-21-route-hold.txt); six scan
  ports meet logic without a buffer. An ECO step on the routed database is not written yet.
- The layouts of 914be99 and before are synthesized from the RTL before the freeze. The rtl
  check failed on the last signed layout (945868c) for the reasons in tb/pending; the fix
  at 51850ed passes it on a synthesized database, and no layout of it is signed yet.
- Review case RC-3: the core port registers are clocked 78.0 ps before the neighbours'
  350 ps at SS on the routed tree; the balance step aimed them on a wire model that proved
  pessimistic.
- The clock balance step (flow/scripts/clock_repair.tcl) finds the port registers and
  their clock arrivals with its own Tcl, apart from flow/checks/clock_tree.py, which does
  the same in Python; its limits (338 and 290 ps) were set on the M5 wire model, which the
  routed tree showed to be pessimistic, and need setting again from routed figures.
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
