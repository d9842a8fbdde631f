Detailed routing against the clock rule
=======================================

Run: ``make signoff`` in a clean clone (stages to placement at 73b184d, clock tree at
bea5a0d), 8 threads, with the clock rule of the time: double width and double spacing on
every layer for all 897 clock nets. Global routing ended without overflow (20.6% of the
resources used). A second routing of the balanced tree of 51d254b at 6 threads ran beside it.

Detailed routing did not converge. The tool's own lines for the first run::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 49557 violations.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 100% with 22664 violations.
    [INFO DRT-0199]   Number of violations = 22837.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    Corner Spacing      26    368      0    979      0    361      0     19      0      1      0
    EOL                  0    586      0    125      0     43      0      2      0      0      0
    Metal Spacing        0   1198      0    616      0    305      0     32      0      0      0
    Rect Only            0  10918      0   1150      0   1050      0    344      0      0      0
    Short                0    524     10    218      2     99      0      1      0      0      0
    eolKeepOut           0   2916      0    435      0    181      0      9      0      0      0
    [INFO DRT-0267] cpu time = 03:55:37, elapsed time = 00:32:12
    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 80% with 22174 violations.

The second run stood at 54,409 after its first pass. Both were stopped.

Cause. The rule had been put on every clock net, leaves included, and on every layer. Its M2
and M3 width is 36 nm, twice the track width of those layers, and the kit allows only
rectangles there. Every access to a flop's clock pin therefore joined a wide stub to a
narrow pin shape. 729 of the 897 nets with the rule drive registers or macros. Most of the
violations are rect-only, end-of-line and spacing on M2, where those stubs lie.

Fix (914be99). The rule now goes only on the trunk, the 168 clock nets that drive no register
or macro, and only on M4 to M7, where the clock wires are routed. The leaves take the default
rule. The run was restarted from the clock tree step, since the rule is assigned there.

With the rule on the trunk only, from the clock tree step at 12 threads, global routing used
20.1% of the resources without overflow and met timing after its repair (+10.0 ps setup,
+15.0 ps hold, at SS and FF together). Detailed routing then converged, with the tool's
counts at the end of each iteration::

    iteration   0      1     2     3    4    5    6    7    8    9   10   11   12
    violations  28633  7043  5901  1117 586  425  337  301  278  227  203  182  158
    iteration   13     14    15    16   17   18   19   20   21   22   23
    violations  137    130   130   130  207  143  114  96   78   72   109

The first two iterations took 11 and 17 minutes, the later ones one to three. The run went on
to the router's last iteration (64) and ended with 31 violations after 8,653 s: 30 rect-only
marks on six trunk nets (delaynet_5_clk_core, delaynet_2_clk_core, clknet_leaf_3_clk_core,
clknet_2_1__leaf_clk_core_regs, clk_ch and one more, six marks each) and one metal
spacing mark. The antenna check after routing found no violation. From the
15th iteration on, 126 of the 130 marks in the tool's report were rect-only on M4 and M5 of
trunk nets (clknet_2_1__leaf_clk_core_regs, delaynet_5_clk_core, clk_ch and others), where
a double-width wire meets a via or a narrow stub; every routing layer of the kit takes
rectangles only. The rule is therefore changed once more, to double spacing at the default
width on M4 to M7 of the trunk (51a7078). Its run, from the frozen RTL's placed database of
the CI run at 51850ed, put the rule on 185 trunk nets, and global routing used 20.5% of the
resources without overflow, with +2.6 ps of setup and +15.0 ps of hold at SS and FF. It was
stopped at the start of detailed routing, to leave the cores to the run above.

Note that the clock figures before routing depend on the wire model. On the same tree,
flow/checks/clock_tree.py, which uses the platform's clock wire estimate, reads 343.1 ps of
insertion at SS with the double-width rule on every clock net and 378.6 ps with the rule on
the trunk only, because the estimate scales with the rule's width; the frozen RTL's tree
with the spacing rule reads 395.3 ps (skew 94.3 ps). The flow's balance step
uses the M5 estimate. Only the extracted parasitics of the routed layout settle it.

Routed figures of 914be99
-------------------------

The flow's final report (OpenRCX parasitics, SS and FF together) gives a setup slack of
-8.3 ps on one endpoint, a Chien path from u_chien.g_slot[11].u_slot.active[5] to
u_chien.zero_sum[87], and a hold slack of +1.9 ps (the path excerpts of this layout were
later replaced by those of 2c62bc8). flow/checks/clock_tree.py on the routed database with the
flow's SPEF reads:

===========  ==============  ==========  =========================
corner       insertion (ps)  skew (ps)   port registers' offset
===========  ==============  ==========  =========================
SS           319.7           61.1        -78.0
TT           235.8           46.5        -149.1
FF           188.8           38.7        -189.0
===========  ==============  ==========  =========================

So the routed tree meets the insertion and skew caps with about 30 ps and 19 ps to spare,
and every estimate before routing (343.1 to 395.3 ps) was pessimistic. The port registers
sit 78 ps before the neighbours' 350 ps: the balance step's ceiling kept them low against
an estimate that proved too slow. None of these are the sign-off command's figures yet.

The spacing rule's first iteration
----------------------------------

The frozen RTL's run with double spacing at the default width (51a7078) went on at three
threads for the last part of the session. Its first iteration ended with 26,758 violations
(28,633 for the trunk rule at double width) and no rect-only mark on any layer, where the
double-width trunk had 1,159 on M4 and 342 on M5 at the same point::

    [INFO DRT-0199]   Number of violations = 26758.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing      48    433      0   3334      0   1208      0     46      0      5      0      2
    eolKeepOut           0   7593      0    964      0    370      0     15      0      3      0      0
    [INFO DRT-0267] cpu time = 02:06:20, elapsed time = 00:42:53

The run was stopped there with the session.

The spacing rule to the end
---------------------------

The next full run (``make signoff`` in a clean clone at 50a2377, 12 threads, with the grid of
2026-12-21-ir-grid.rst) put the rule on 175 trunk nets. Global routing used 21.5% of the
resources without overflow, and detailed routing reached zero in its sixth iteration, in
3,125 s::

    iteration   0      1     2     3    4    5
    violations  30085  7242  6260  344  18   0

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 07:46:32, elapsed time = 00:46:14

So double spacing at the default width routes clean, where double width left 31 marks
after 64 iterations and 8,653 s.
