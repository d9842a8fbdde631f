Chien parallelism from the first synthesis
==========================================

Run: ORFS synthesis at the slow corner (CORNER = WC, the flow settings of flow/config.mk),
at commit b74c1ef, with CHIEN_PAR set through VERILOG_TOP_PARAMS in a scratch work folder.
Counts are yosys's, before scan swap, and include the 12 macros.

=========  =======  ==========  =====  ===========================================
CHIEN_PAR  cells    area (um2)  flops  worst nested latency, smoke test (cycles)
=========  =======  ==========  =====  ===========================================
8          57,174   13,885      7,260  5,058
10         59,950   14,264      7,317  4,204
12         62,106   14,623      7,349  3,637
=========  =======  ==========  =====  ===========================================

The area column holds 6,506 um2 of macros, so the standard cells take 7,758 um2 at
P = 10. The latency column comes from the top-level smoke test in tests/unit/top on the
nested case set, each group alone.

The specification asks for the P within 8 to 12 that comes nearest 50,000 cells without
falling below what the latency goal of 4,500 cycles needs. Every width is above 50,000,
so the smallest one allowed wins. P = 8 misses the latency goal (5,058 cycles), as the
budget in the specification predicts, so P = 10 is the setting. It keeps 296 cycles of
margin on the worst nested case.

The block is about 20% above the 50,000-cell estimate of the requirements, and 7,317 of
its cells are flip-flops. The sign-off size check allows 1.5 times the planned size of the
limits.
