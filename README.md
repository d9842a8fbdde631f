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

Not signed off. The RTL is complete at full size and passes its testbench with coverage
and mutants; the layout flow reaches detailed placement inside the timing target and
passes its floorplan and scan check; clock tree, timing repair and global routing are
clean; detailed routing has not yet completed. RTL freeze is not declared.

Closed, with the commit that the figures come from:

- Specification, interface, unit contracts, integration notes and the design review
  table (doc/).
- Reference model with 126 tests, including the DR-1 extension test (model/), and the
  generated case sets (tests/cases/).
- RTL of every unit at full size; CHIEN_PAR = 10 from the cell count
  (runs/2026-12-20-chien-par.rst).
- Testbench of 12 runs in 24 s, all passing; coverage 99.67% of lines and 98.17% of
  branches; mutants 27 of 30 and 16 of 20 on the first draw, 28 of 30 and 19 of 20 on the
  second (fd80c0d; runs/2026-12-20-mutants.rst).
- Flow through detailed placement on the derived seven-layer stack with every macro pin on
  the M4 tracks: 52.00% at 1.505 to 1 (core 208.062 x 138.240 um), placed WNS -15.8 ps on
  clk_core (scan-enable paths into clock-gate test enables only) at SS (95b1990; runs/);
  `signoff run --early` PARTIAL with lock, placement, sdc, constrained and exceptions
  passing; the floorplan and scan check, the four-state simulation and the scan shift
  simulation through all nine chains pass, and each fails on its bad input.

Open (each sign-off miss and each miss of an own script also stands in tb/pending with its figure):

- Detailed routing: the first attempts stopped on fakeram pins that lay off the M4 tracks
  (DRT-0255, runs/2026-12-20-route-banks.rst). The floorplan now puts every macro pin on
  the tracks; a routed database from it is still to come, and with it GDS, DRC, LVS,
  extraction, timing in both modes at SS, TT and FF, power and IR drop.
- The sign-off run on the layout with global routes only (945868c) passed 15 checks
  (bench, coverage, mutants, gatesim, equiv, crossings, structure, placement, macros,
  grid, drc, goals and others). Routing and LVS failed on the missing detailed routes,
  every timing, power and IR check stopped for want of extracted wires, and the rtl check
  reported 2,452 registers and 36 macro inputs as different from the RTL while equiv
  against the synthesized netlist passes, which is not understood yet.
- Core clock insertion delay: 406 ps at SS against 350 ps on the kept tree (407.7 ps on the
  rebuild at 95b1990); TT and FF are within the cap and skew is 69.7 ps
  (runs/2026-12-20-clock-tree.rst).
- Review case RC-3: the port registers' mean clock arrival is 331 ps at SS, 19 ps short
  of the neighbours' 350 ps.
- The M5 to M7 track-share record after routing (DR-11).
- Mutants that survive and code that no input reaches, with their reasons, are in
  runs/2026-12-20-mutants.rst; some of it is logic that never acts.
- In the func constraints scan_en is timed from a clk_core reference into clk_ch flops
  as well; it is the worst setup path at global route (+10.7 ps) and needs its own entry.
- CI took 34 minutes in a clean clone on a loaded machine (commit 32640af), above the 20
  minutes aimed at; global placement and synthesis are most of it.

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
