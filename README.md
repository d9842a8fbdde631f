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

Not signed off. The RTL is complete at full size and passes its testbench, coverage and
mutant checks; the layout flow reaches detailed placement inside the timing target, and a
first pass through clock tree, routing and GDS is in progress (runs/). What is open is
listed below and, for sign-off items, in the run table.

Closed, with the commit that the figures come from:

- Specification, interface, unit contracts and the design review table (doc/).
- Reference model with 126 tests, including the DR-1 extension test (model/).
- RTL of every unit at full size, CHIEN_PAR = 10 set from the cell count (runs/2026-12-20-chien-par.rst).
- Testbench of 12 runs in 24 s, all passing; coverage 99.67% of lines and 98.17% of
  branches; mutants 27 of 30 and 16 of 20 caught on the first draw, 28 of 30 and 19 of 20
  on the second (commit fd80c0d, `signoff run --only design,bench,coverage,mutants`).
- Flow through detailed placement on the derived seven-layer stack, 52.00% at 1.4994 to 1,
  placed WNS -31.5 ps on clk_core and +87.5 ps on clk_ch at SS (commit 7e97370,
  runs/2026-12-20-first-place.rst); `signoff run --early` PARTIAL with lock, placement,
  sdc, constrained and exceptions passing.

Open:

- Core clock insertion delay: 406 ps at SS against 350 ps on the first trees
  (runs/2026-12-20-clock-tree.rst). TT and FF are within the cap.
- Review case RC-3: the port registers' mean clock arrival is 331 ps at SS, 19 ps short
  of the neighbours' 350 ps.
- Routing, GDS, the full sign-off in both modes, IR drop and the track-share record:
  first pass running.
- Mutants that survive and code that no input reaches, with their reasons, are in
  runs/2026-12-20-mutants.rst; some of it is logic that never acts.


## Targets

| target | specification | measured | source |
|---|---|---|---|
| core clock | 900 MHz (1.111 ns) at SS with OCV | placed WNS -31.5 ps (scan-enable paths only) | 7e97370, runs/2026-12-20-first-place.rst |
| channel clock | 450 MHz (2.222 ns) | placed WNS +87.5 ps | same |
| throughput | at most 4,300 core cycles a group | 4,231 | bench workload, fd80c0d |
| nested latency | at most 4,500 core cycles | 4,204 | bench nested, fd80c0d |
| cells | about 50,000 | 59,950 after synthesis (12 macros included) | b74c1ef |
| utilization, outline | 52%, 1.5:1 | 52.00%, 1.4994:1, core 207.684 x 138.510 um | 7e97370, check_floorplan |
| SLVT share | at most 32% | 7.1% (placed) | 3c6316a, flow/checks/vt_share.py |
| core insertion delay | at most 350 ps | 406 ps at SS, 300 at TT, 240 at FF (after tree, before routing) | runs/2026-12-20-clock-tree.rst |
| core skew | at most 80 ps | 69.7 ps at SS | same |
| static IR drop | at most 3% per rail | not measured yet (grid estimate 1.7%) | flow/scripts/pdn.tcl |
| M8, M9 and their vias | nothing drawn | no GDS yet | |
| setup, hold, ports, slew | sign-off in func and shift at SS, TT, FF | not run yet | |


## Using it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, the sign-off command's function checks (lock,
design, bench, mutants), and the layout flow from RTL through detailed placement with the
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
