Moldavite-BCH specification
===========================

Moldavite-BCH is the read-path ECC decoder of one NAND channel. It takes 4 KB groups from
the channel sequencer on the west edge, decodes the four BCH component words of each group,
and when one or two words fail alone it corrects them through the group's shared nested
parity. Corrected data and one status record per group leave on the east edge. The block is
the flat level ``bch_decoder``, closed on ASAP7 with a seven-layer stack (M1 to M7) at
900 MHz. The ports, packets, registers and reset behaviour seen from outside are given in
the interface specification (doc/interface.rst). The contracts between the units inside are
in doc/units.rst.

Code
----

The field is GF(2^14) with the primitive polynomial x^14 + x^10 + x^6 + x + 1. A field
element is held as 14 bits in the polynomial basis, bit i being the coefficient of alpha^i,
where alpha is a root of the polynomial.

Every component word is a shortened binary BCH word c(x) = sum c_k x^k of length n whose
own parity makes S_j(c) = c(alpha^j) = 0 for j = 1..32. The generator is the product of the
minimal polynomials of alpha, alpha^3, ..., alpha^31 (16 distinct polynomials of degree
14, so 224 parity bits and t = 16). The coefficient of x^(n-1) is sent first. We call the
index of a bit in sending order its position p, so the bit at position p is c_(n-1-p).

=====  =========  ===========  ==========  ==========  =====
word   data bits  nested bits  own parity  length n    bytes
=====  =========  ===========  ==========  ==========  =====
0      8192       0            224         8416        1052
1      8192       0            224         8416        1052
2      8192       56           224         8472        1059
3      8192       112          224         8528        1066
=====  =========  ===========  ==========  ==========  =====

In each word the data bits come first (positions 0 to 8191), then the nested bits, then
the own parity. Own parity is systematic: the parity bits are the remainder of the word's
data and nested part, shifted up by 224, divided by the generator.

The 168 nested bits are the group's shared parity. They make two layers of weighted sums
of the words' syndromes vanish, for odd j only:

- layer 0: S_j(c0) + S_j(c1) + S_j(c2) + S_j(c3) = 0 for j = 33, 35, ..., 47 (8 values,
  112 equations over GF(2));
- layer 1: S_j(c0) + a S_j(c1) + a^2 S_j(c2) + a^3 S_j(c3) = 0 for j = 33, 35, 37, 39
  (4 values, 56 equations), where a = alpha.

The encoder in the reference model solves the 168 nested bits of a group as a linear system
over GF(2), with the own parity of words 2 and 3 following from the nested bits, and checks
that the system has full rank. Even syndromes of any binary word follow from the odd ones,
S_2j = (S_j)^2, so only odd ones are computed and stored.

Decoding
--------

Syndromes
  For each received word r, the syndrome unit computes the 24 odd syndromes S_1, S_3, ...,
  S_47 at eight bits per cycle. For the group it also forms the layer sums
  D0_j = sum_i S_j(r_i) for odd j = 33..47 and D1_j = sum_i a^i S_j(r_i) for odd
  j = 33..39. Because the codewords' sums vanish, D0_j and D1_j are the same sums over the
  words' error patterns.

Berlekamp-Massey
  The locator is found by the inversion-free binary Berlekamp-Massey iteration below, one
  iteration per odd syndrome. The state is the locator Lambda(x), the correction polynomial
  B(x), the scale gamma and the length L. It starts at Lambda = 1, B = 1, gamma = 1, L = 0.
  Iteration r (r = 0, 1, 2, ...) does::

      delta  = sum_(i=0..L) Lambda_i S_(2r+1-i)        (S_k = 0 for k < 1)
      Lambda = gamma Lambda + delta x B
      if delta != 0 and L <= r:   B = x Lambda_old,  gamma = delta,  L = 2r + 1 - L
      else:                       B = x^2 B

  A pass to t runs iterations 0 to t-1. The first pass of every word runs to t = 16 and its
  state after iteration 15 is saved. A resume to t = 20 or 24 continues from the saved
  t = 16 state with iterations 16 to t-1, using the word's nested syndromes S_33 to S_47.
  The locator degree of a pass is L. A word fails the pass when L > t, or when the Chien
  search does not find exactly L distinct roots among its n positions.

  Note that Lambda_0 is the product of the scales and is not 1 in general. With one error
  at X, the pass to 16 ends with Lambda = X^15 + X^16 x.

Chien search
  A root at position p is a position where Lambda(alpha^-(n-1-p)) = 0. Positions are
  searched in sending order, P positions per cycle. Roots in the data part (p < 8192) are
  stored as error positions. Roots in the nested and parity part count towards the root
  total but are not stored, since only data leaves the block.

Syndrome extension
  For a word that decoded with locator Lambda of degree L, the syndromes of its error
  pattern beyond the pass satisfy Lambda_0 S_j = sum_(k=1..L) Lambda_k S_(j-k). The
  extension computes S_j for odd j beyond the pass in increasing order, taking even values
  by squaring, and so needs one inversion of Lambda_0 per word. We call the result the
  word's contribution E_j.

Pass sequence
  1. Every word gets the first pass to t = 16. Let F be the set of words that fail.
  2. F empty: the group is done.
  3. Three or four words in F, or nested decoding disabled by the DECODE_CTRL register:
     the group is uncorrectable and the failed words leave as received.
  4. One failed word f: its nested syndromes are
     S_j(e_f) = D0_j + sum_(i not f) E_i,j for odd j = 33..47, where E_i are the
     contributions of the decoded words from their t = 16 locators. Word f is resumed to
     t = 24 and searched. If it fails, the group is uncorrectable.
  5. Two failed words f < g: with X_j = D0_j + sum E_i,j (odd j = 33..47) and
     Y_j = D1_j + sum a^i E_i,j (odd j = 33..39) over the two decoded words i, the layers
     give S_j(e_f) = (Y_j + a^g X_j) / (a^f + a^g) and S_j(e_g) = X_j + S_j(e_f) for odd
     j = 33..39. Both words are resumed to t = 20.

     - A word whose t = 20 degree exceeds 20 is not tried at 20. If neither can be tried,
       the group is uncorrectable.
     - The word with the smaller t = 20 degree is tried first (the lower word index on a
       tie). Call it A and the other B.
     - If A decodes at 20, B gets S_j(e_B) = X_j + E_A,j for odd j = 41..47, where E_A is
       A's contribution from its t = 20 locator. B is resumed from its t = 16 state to
       t = 24 and searched. If B fails, the group is uncorrectable.
     - If A fails at 20 and B can be tried, B is searched at 20. If B decodes, A gets
       S_j(e_A) = X_j + E_B,j for odd j = 41..47, is resumed from its t = 16 state to 24
       and searched. If A fails there, or B failed at 20, the group is uncorrectable.
  6. In an uncorrectable group every word that was not decoded leaves as received, and the
     words that did decode are corrected.

  Addition and subtraction are the same in GF(2^14), so the sums above are XORs.

Status flags
  A group's status record carries its corrected count, the sum of the degrees L of the
  words that decoded, each from the pass in which it decoded. REFRESH is set when the count
  reaches REFRESH_LIMIT, and WORD_REFRESH when the largest of those degrees reaches
  WORD_LIMIT, which 0 turns off. Words that failed enter neither flag. Both limits are
  taken at the group's header, and the record layout is in doc/interface.rst.

Units
-----

All units but the channel half of the ingest stage run on the core clock. Words flow
through the pipeline one at a time, and groups complete in arrival order.

==============  ============  ==================================================================
unit            instance      job
==============  ============  ==================================================================
ingest          u_ingest      channel input register, packet framer and 16-entry asynchronous
                              FIFO; core-side parser, configuration registers, byte stream to
                              the syndrome unit, and the word-buffer writer beside the banks
syndrome        u_syndrome    24 odd syndromes per word at one byte per cycle, layer sums
Berlekamp-      u_bm          serial inversion-free BM, one coefficient step per cycle; first
Massey                        pass to 16 with state save, resume to 20 and 24
nested          u_nested      syndrome extension with the Lambda_0 inversion, layer solves
Chien           u_chien       P positions per cycle in sending order, 24 coefficient slots,
                              24-entry root FIFO draining two positions per cycle
output          u_output      word-buffer reads, error application, 64-bit output stream,
                              status records in packet order
scheduler       u_sched       group slots, word order and the pass sequence
==============  ============  ==================================================================

P is the parameter CHIEN_PAR of ``bch_decoder``, within 8 to 12.

Once the oldest group needs a nested pass, the Chien unit stays with it until its nested
sequence ends, and the Berlekamp-Massey unit serves it first.

Memories
--------

All memories are ASAP7 fakeram macros, each behind a wrapper module that registers the read
data right at the macro. A read issued in cycle c returns its data in cycle c + 2.

================  ================  =====  =================================================
instance          macro             count  content
================  ================  =====  =================================================
u_wbuf bank 0-7   fakeram_256x64    8      data of three groups, 64-bit word w in bank w mod 8
u_synd_ram        fakeram7_256x32   1      odd syndromes, contributions, layer sums
u_state_ram       fakeram7_128x64   1      saved BM states and resumed locators
u_errpos_ram 0-1  fakeram7_64x28    2      error positions, two per row, one memory per group
                                           in ping-pong
================  ================  =====  =================================================

The word buffer is written once per eight cycles and read up to once per cycle. When a read
and a write meet on one bank in one cycle, the read is served and the write waits one cycle.
Parity and nested bits are not stored.

Clocks, resets and test
-----------------------

==========  ========  ==========================  ==============================================
clock       port      period                      domain
==========  ========  ==========================  ==============================================
clk_core    clk_core  1.111 ns (900 MHz)          everything but the channel side of u_ingest
clk_ch      clk_ch    2.222 ns, asynchronous      input register, framer, FIFO write side and
                                                  the channel-side reset logic
==========  ========  ==========================  ==============================================

In scan shift both clocks run at 10 ns. The sign-off modes are ``func`` and ``shift``.

Each domain has an active-low reset (rst_core_n, rst_ch_n). Each is asserted
asynchronously and released synchronously by two non-scan flip-flops in every domain that
it reaches. The port handshake flip-flops (ch_ready, out_valid, stat_valid) are cleared at
once by that copy: ch_ready by rst_ch_n only, out_valid and stat_valid by rst_core_n. All
other logic uses a copy delayed by two more flip-flops, so that both of its edges are
synchronous, because ASAP7 scan flip-flops have no asynchronous reset and an
asynchronously asserted reset feeding synchronous logic would act on some flops one cycle
before others.

The two domains tell each other about resets only through two four-phase handshakes built
from two-flop synchronizers. After a channel reset the core drains the FIFO, closes the
packet that was cut and acknowledges; only then can ch_ready rise again. After a core reset
the channel side stops writing and acknowledges, the core flushes the FIFO by moving its
read pointer to the synchronized write pointer, and only then can ch_ready rise. The Gray
pointers keep their values through a reset of one domain, so a synchronized pointer never
moves by more than one bit. Both are zeroed only while both resets are asserted. The cycle
behaviour seen at the ports is in doc/interface.rst.

The synchronous reset is ORed into every clock-gate enable, so gated flops see it. Clock
gates are ICG cells behind the ``clock_gate`` wrapper, one per unit and enable group, with
the test enable tied to scan_en.

Full scan: chains do not cross domains. There are eight core chains and one channel chain
(scan_in[8] to scan_out[8]), stitched by location in the layout flow. No chain ends on the
first stage of a synchronizer. scan_mode bypasses the reset synchronizers for test.

Latency and throughput
----------------------

A group is 2116 channel beats, which take 4232 core cycles at the full input rate. Without
nested passes every other step overlaps the input of the next group. The four Chien passes
of a group take 4 (ceil(n/P) + 10) cycles, 3,440 at P = 10, so a group leaves every 4,232
cycles plus the small gaps between packets, against the goal of 4,300.

The latency goal is 4,500 core cycles from a group's last input beat to its last output
beat with two words failing the first pass, without contention, that is, with no other
group ahead of it in the block and with out_ready and stat_ready high. The worst case is
two failed words of which word 3 is one, where the failures are known only when word 3's
own search ends, and the first try at t = 20 fails. With C = ceil(n/P) + 10 for word 3:

====================================================================  ===========
step                                                                  cycles
====================================================================  ===========
FIFO, last syndromes, memory write                                    30
BM first pass of word 3                                               200
Chien search of word 3 (its extension overlaps)                       C
solve, both resumes to 20, locator load                               250
Chien search of the first try at 20                                   C
Chien search of the second try at 20 (extension, resume to 24 and
load of the other word overlap)                                       C
Chien search at 24                                                    C
output of 512 beats, with stalls on beats that hold many errors       551
====================================================================  ===========

That is 1,031 + 4C: 4,483 at P = 10 (C = 863), 4,175 at P = 11 and 3,915 at P = 12. The
output line is the most seen in simulation, for groups of 73 to 76 errors packed 9 to 24 to
a beat. When both failures are known before word 3's search, the 250 cycles hide under it.
P is set within 8 to 12 from the cell count after the first synthesis, and never below 10.

Floorplan
---------

The core is sized from the synthesized scan netlist: its standard-cell area plus the
6,506 um2 of the twelve macros, divided by 0.52, on a rectangle 1.5 times as wide (east to
west) as it is tall. The core edges are snapped to a step of eight rows (2.16 um, which is
45 M4 pitches), because the fakeram signal pins lie on the M4 tracks only when the macro
stands on a multiple of 0.048 um, and the macros stand flush with the core edges. At
CHIEN_PAR = 10 the scan netlist has 8,452 um2 of cells, which gives a core of
208.062 x 138.240 um (52.0%).

The floorplan follows the data flow from west to east.

- West: the channel pins at the middle of the west edge, then u_ingest's channel side, the
  syndrome unit with u_synd_ram on the south edge below it, and the BM unit with
  u_state_ram on the north edge above it. Both memories face east, toward u_bm and
  u_nested.
- Centre: the Chien search, the densest logic of the block, with no macro in it or within a
  channel's width of it. Its 24 slots each feed P constant multipliers and 14-bit XOR trees,
  so it needs the M5 to M7 tracks above it for its own nets.
- South corridor: a 12 um band along the south edge under the Chien region carries the byte
  stream to the word-buffer writer (about ten nets) and the clock trunk, so that neither
  crosses the Chien region (review finding DR-11).
- East: the eight word-buffer banks in two rows of four, flush with the north and south
  core edges. Banks stand in R0 and MY pairs whose pin edges face a shared channel of 12 um,
  which holds their read registers and hold buffers. The writer sits beside the banks, so
  the 64-bit write bus never crosses the block. u_output sits between the two rows with
  u_errpos_ram0 and 1 next to it, and out_* and stat_* leave from the middle of the east
  edge.
- South edge: clk_core and rst_core_n where the corridor meets the bank rows, and the scan
  pins further west. Signal pins are on M4 on the east and west edges and on M5 on the
  south edge.

Power grid
----------

M1 and M2 carry the cell rails, M5 and M6 carry straps across the core, and M7 straps are
the block's supply pins. The macros' M4 supply pins meet the M5 straps that pass over
them.

=====  ========  ========
layer  width um  pitch um
=====  ========  ========
M7     0.544     21.6
M6     0.288     5.4
M5     0.120     2.7
M1/M2  0.018     0.54
=====  ========  ========

The small memories set the pitches. Sign-off adds each memory's Liberty power to the figure
that the limits give it, so a 64x28 error-position memory draws 4.05 mW (5.8 mA) on
14.6 x 6.0 um, while a 256x64 bank draws 3.24 mW over 42 um of pins. The small memory's
current enters through the few M5 straps that cross it, runs along them to the nearest M6
strap, and along that to an M7 strap.

The first grid had M5 at 5.4 um and M6 at 10.8 um. On the routed layout of 914be99 the
sign-off IR analysis found 42.2 mV (6.03%) on VDD at u_errpos_ram1. The same analysis,
rerun on that layout with the grid rebuilt in place (signal wires left as they were), gave:

==================  ==========  ====
grid                VDD drop    %
==================  ==========  ====
first grid          42.2 mV     6.03
M5 at 2.7 um        25.0 mV     3.58
M6 at 5.4 um        24.1 mV     3.45
M7 at 10.8 um       40.2 mV     5.74
M5 2.7, M6 5.4      15.8 mV     2.25
==================  ==========  ====

The last is the grid in use, and gave 15.0 mV (2.14%) on VSS. On its own routed layout
(2c62bc8) sign-off found 2.21% on VDD and 2.13% on VSS. These figures rest on the memories' typical-only models, so
they are estimates. Power takes about twice the M5 and M6 tracks that the first grid took
(7.1% and 6.8% of the core's tracks after routing at 914be99). The project's track-share
script records the real share after routing, for the whole core, the Chien region and the
corridor apart.

Clock tree
----------

clk_core and clk_ch get their own trees. Clock wires are estimated on M5 during tree
building, and the trunk nets (those that drive no register or macro) are routed at double
spacing on M4 to M7. The leaves keep the default rule. The wires keep the default width,
because every routing layer of the kit takes rectangles only, and a double-width wire
left rect-only marks wherever it met a via or a narrow pin. The macro clock pins
are taken off before the register tree is built and joined to it afterwards, each through
a buffer of its own, so that the heavy macro pins do not slow the registers' leaves.

A clock gate with more than 250 registers is cloned before the tree is built. Its
registers are halved along the longer side of their bounding box until each group holds
250 or fewer, and each group gets its own copy of the gate at its centre, on the same
clock, enable and test enable. On one gate the Chien unit's 1,375 flops sat five buffer
levels below it, and the tree builder padded every other branch to that depth.

A register more than 40 um from its leaf buffer is moved to the nearest leaf below the
same clock gate or port, or, where none is that near, gets a buffer of its own beside it. The
tree builder had hung one clk_ch register, placed by the west edge beside the core logic it
feeds, on a leaf whose other sinks sat 119 um east, and its clock pin saw 88 ps of slew at TT.

After the tree is built, it is balanced at SS on the arrival midway between the early and
the late arrival, which is the reference that the port budgets count from, with the clock
wires estimated at 0.0140 kohm and 0.1285 fF per micron. Those two figures were fitted to the
routed tree of release 1.2 and its SPEF by the project's clock-wire fit, which read that
tree within 0.5 ps on average. M5's own figures, which the tree builder uses, read it 31 ps
late, so a balance made with them leaves the registers well earlier than it aims.

The balance takes four steps. A clock gate whose registers come after 280 ps is hung one
level higher, and a leaf whose registers arrive before 258 ps on average gets a buffer
stage of its own. A stage at the clk_core port then raises the whole core tree, in the
slowest buffer size that keeps every other core sink under 336 ps. Then the leaves of
the core port registers get stages of their own, each a fast SLVT BUFx12, while their
group's mean is under 340 ps, and a stage that takes the late arrival of one of the group's
registers past 364 ps is taken out again. Last, each group's own stage buffer is tried in
every size from BUFx12 to BUFx2, SLVT and LVT, and keeps the one that puts the group's mean
latest with every late arrival at most 364 ps. That ceiling is on the late arrival because
the port registers are the latest sinks and the late arrival runs 7 to 8% above the
midway.
Raising only the port branches would have stretched the spread between the earliest
sinks (about 235 ps after the tree builder) and the port registers (340 ps) past the
80 ps limit. Raising the root first moves everything together and leaves the port stages a
short step.

The core port registers are the registers that drive an output or take an input through
logic alone, on clk_core, together with the first and last flop of each scan chain. The
balance step writes their list (port_registers.txt), and the clock check at the end of
the flow reads the same list.

The 350 ps contract is the core clock's. The neighbours balance their clk_core trees to
350 ps, so the core port registers must see a mean arrival between 330 and 350 ps at SS,
with every core sink at most 350 ps and a skew of at most 80 ps at SS, TT and FF, across
the eight banks and the gated branches. All three are taken midway between the early and
the late arrival, on the same basis as the port reference. The late arrival, with the 5%
derate, runs about 7% above it, so a port mean of 330 ps on the late arrival alone would
leave the registers near 308 ps by the reference that the neighbours' budgets meet. A port register clocked earlier than the
neighbours' launches data into their hold window and takes setup from our own input
budgets. The port budgets count from the mean clock arrival at the registers. The channel
port registers (clk_ch) have no neighbour contract and are held only to sign-off's rule on
registers of port paths, which keeps each within 30 ps or 5% of their mean.

Timing closure
--------------

Sign-off times two modes, each from its own constraints. In func, scan_en is held at 0 by
case analysis, since it is static in operation, while its input delay stays for the port
budget. In shift, scan_mode is held at 1, both clocks run at 10 ns, and scan_en is free, so
its paths into the scan flops' SE pins and the clock gates' test enables are timed against
its 3.0 ns input budget in both of its states. The flow reads a third file, impl.sdc, which
takes the functional constraints and leaves scan_en free again, so that repair sees the
scan_en paths too, at the functional clock.

Timing is repaired after the tree, with the constraints read again so that the port
budgets count from the built tree, and again after global routing, at SS and FF together.
Both repairs aim 20 ps past zero for setup and hold and keep slews 10% under the 0.32 ns
limit, because sign-off extracts its own parasitics and adds 5% OCV. On the routed layout
of 914be99, repaired to 10 ps of setup and 15 ps of hold, sign-off still found one setup
path 8.3 ps short and one hold path 2.6 ps short.

An ECO step on the routed database then takes what is left. It extracts the wires with the
rules that sign-off uses, in a session of its own because extraction drops the router's
patches from the database in memory, and reads them at both corners. Setup is repaired to 10 ps of
slack by threshold-voltage swaps alone, and a pin over the slew limit gets the next faster
flavour of its driver. A hold path within 10 ps gets the next slower flavour of one cell on
it, where setup keeps 50 ps through that cell. Every flavour of a cell has the same layout,
so the routed wires stay as they are. New hold buffers are not added there: a detailed route
of the routed database with 19 new cells stood at 2.2 million violations 80% into its
first iteration, against 23,500 after the first iteration of a fresh route, and was
stopped. Its cause was not found. When nothing misses, the routed database passes
unchanged. Fill, the final report and the GDS follow the ECO.
