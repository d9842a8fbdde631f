Clock gates cloned and the tree balanced
========================================

Runs: the placed database of the flow at commit 73b184d (byte-identical in two work folders),
then ``do-4_1_cts`` with flow/stages/cts.mk at 4 and 6 threads. Figures come from
flow/checks/clock_tree.py on 4_cts.odb, with parasitics estimated from placement, the late
arrival and the SDC's derates. The fakerams have a typical view only, so the bank figures are
estimates.

The tree of the last record missed the insertion cap at SS by 58 ps (407.7 ps). Most of the
excess was below the Chien unit's clock gate (1,375 flops) and the BM unit's (1,289), five
levels of buffers deep, and the tree builder padded every other branch to that depth.

Gates cloned
------------

flow/scripts/clock_prepare.tcl now clones every clock gate that drives more than 250
registers before the tree is built. The registers are halved along the longer side of their
bounding box until each group holds 250 or fewer, and each group gets its own copy of the
gate, placed at its centre and wired to the same clock, enable and test enable::

    [INFO FLW-0953] Clock gate u_bm.u_clock_gate.u_icg: 1289 registers in 8 groups, one gate each
    [INFO FLW-0953] Clock gate u_chien.u_gate.u_icg: 1375 registers in 8 groups, one gate each
    [INFO FLW-0953] Clock gate u_output.u_gate.u_icg: 960 registers in 4 groups, one gate each

The six large gates became 32, and each clone carries two or three buffer levels. The mean
arrival at SS fell by 47 ps. The latest sinks were then the word-buffer banks: the tree
builder had put a padding buffer above four of the word-buffer gates, and their branches
reached 349 ps.

Tree balanced
-------------

flow/scripts/clock_repair.tcl then makes three moves after the tree, each measured on the
late arrival at SS, before timing repair:

- a clock gate whose registers come after 338 ps is hung one level higher (ten gates in the
  flow run, the four word-buffer gates above their padding buffers among them);
- a leaf whose registers come before 290 ps gets a BUFx4 stage of its own (one leaf);
- the core port registers get a BUFx12 stage of their own wherever that keeps their leaf
  under 338 ps (five of 29 leaves).

The moves were first tried on the repaired tree of the cloning run, where the port step
moved 29 leaves and the port registers' offset came to -35.6 ps. In the flow they run before
repair, on arrivals a few picoseconds later than the check reads after repair, so fewer port
leaves qualified.

======================  ==========  =========  =========  =========  ==========  ==========
tree (SS unless noted)  insertion   mean       skew       TT / FF    port        commit
                                                          insertion  offset
======================  ==========  =========  =========  =========  ==========  ==========
one gate per unit       407.7       358.4      72.6       - / 240.7  -19.8       95b1990
gates cloned            349.0       310.9      78.9       252.1 /    -58.9       bea5a0d
                                                          198.4
cloned and balanced     343.1       309.2      53.9       249.6 /    -55.0       51d254b
                                                          198.5
======================  ==========  =========  =========  =========  ==========  ==========

Timing repair after the balanced tree met setup and hold at SS and FF together with
+10.7 ps and +11.2 ps (margins 10 and 15 ps); the cloned tree gave +10.9 and +11.3.

What is still open: the port registers sit 55 ps before the neighbours' 350 ps at SS (review
case RC-3), since one more stage on most port leaves would take them past the ceiling that
keeps the cap safe for routing. The figures are before routing; the routed ones come from the
same script on the final database with the extracted parasitics.
