Unit contracts
==============

This page fixes what the units of ``bch_decoder`` exchange: their ports, the handshakes and
the layout of every memory. Each unit can be written and tested against it alone. The
algorithm is in the specification (doc/specification.rst) and the outside view in
doc/interface.rst.

Conventions
-----------

- Every core unit has ``clk`` (clk_core) and ``rst``, the synchronous, active-high core
  reset. ``rst`` is asserted and released on clk_core edges (two flip-flops after the
  asynchronously asserted reset synchronizer). Only the port handshake flip-flops use the
  asynchronous copy.
- A job is started by a one-cycle ``*_start`` pulse while the unit's ``*_busy`` is low, with
  its arguments valid in that cycle only. The unit raises ``*_busy`` in the next cycle and
  ends the job with a one-cycle ``*_done`` pulse in the cycle in which ``*_busy`` falls.
  Results are valid with ``*_done`` and held until the next start.
- Field elements are 14 bits (``gf_t`` in bch_pkg). GF functions (multiply, square, power of
  alpha, inverse constants) are functions in bch_pkg; a product by a constant is written as
  ``gf_mul(x, ALPHA_POW[e])`` style calls that synthesis reduces to XOR trees.
- Each unit gates its own clock through ``clock_gate``. The gate's enable is the unit's
  activity ORed with ``rst``, and its test enable is scan_en.
- Memories are reached through their wrappers. A read issued (granted) in cycle c returns
  data in cycle c + 2. Words are written whole (no bit mask).

Memory ports
------------

A unit that shares the syndrome or the state memory has one client port on that memory's
arbiter (``ram_arb``), with these signals (prefix ``synd_`` or ``state_``):

================  ====  =======================================================================
signal            dir   meaning
================  ====  =======================================================================
req               out   access wanted; held with its arguments until gnt
we                out   write (else read)
addr              out   row (8 bits for synd, 7 for state)
wdata             out   row data (32 or 64 bits)
gnt               in    the access is made in this cycle (combinational from req)
rvalid            in    this client's access granted two cycles earlier, read or write
rdata             in    read data, shared by all clients; valid only with the own rvalid
================  ====  =======================================================================

A read-only client drives we and wdata to 0. The arbiter grants the lowest-numbered
requesting port. A client that both reads and writes (u_nested on the syndrome memory, u_bm
on the state memory) sees rvalid after its writes too, and takes read data only under its
own read tags. It drives its wrapper with mem_ce, mem_we, mem_addr and mem_wdata,
and hands the wrapper's read data to every client.

Group slots and word numbering
------------------------------

The block holds three groups, in slots 0, 1 and 2. A slot is taken at the group's header
and freed after its status record has left. Words are numbered 0 to 3 within a group.
Groups get a sequence number at their header (one bit is enough): the group's
error-position memory is that bit, so consecutive groups use the two memories in turn.

Memory layout
-------------

Word buffer (u_wbuf, eight fakeram_256x64 banks)
  Data word m (0..127) of word w in slot s is 64-bit buffer word a = 512 s + 128 w + m,
  held in bank a mod 8 = m mod 8 at row a / 8 = 64 s + 16 w + m / 8. Byte 8m + b of the
  word is bits 8b+7:8b.

Syndrome memory (u_synd_ram, fakeram7_256x32)
  Each row holds two field elements, the lower-numbered one in bits 13:0 and the other in
  bits 29:16. Bits 15:14 and 31:30 are 0. SB(s) = 80 s.

  ===================  ==========================================================
  rows                 content
  ===================  ==========================================================
  SB(s) + 12w + k      S_(4k+1), S_(4k+3) of received word w, k = 0..11
  SB(s) + 48 + 4w + m  E_(33+4m), E_(35+4m): contribution of word w from its t = 16
                       locator, m = 0..3
  SB(s) + 64 + m       D0_(33+4m), D0_(35+4m), m = 0..3
  SB(s) + 68 + m       D1_(33+4m), D1_(35+4m), m = 0..1
  240 + 4q + m         nested syndromes S_(33+4m), S_(35+4m) of failed word q, m = 0..3
                       (q = 0 for the lower-numbered failed word, 1 for the other)
  248 + m              X_(41+4m), X_(43+4m), m = 0..1, kept for the t = 24 step
  ===================  ==========================================================

  Ports in priority order: 0 u_nested (read and write), 1 u_bm (read), 2 u_syndrome
  (write).

State memory (u_state_ram, fakeram7_128x64)
  Each row holds four fields of 14 bits: field f of a block is row f / 4, bits
  14 (f mod 4) + 13 : 14 (f mod 4). Bits 63:56 are 0.

  The state after the t = 16 pass of word w in slot s is the block at
  SS(s, w) = 9 (4 s + w), 36 fields. Lambda_i is in field i for i = 0..L, B_j in field
  33 - j for j = 0..32 - L, gamma in field 34, and L in field 35 (bits 5:0). The degrees
  never overlap, because deg B <= 2r - L after r iterations. Coefficients of B above x^23
  are stored as 0 (see u_bm).

  A resumed locator of failed word q is the block at SR(q) = 108 + 7 q, 28 fields: Lambda_i
  in field i for i = 0..24 (0 above L) and L in field 27.

  Ports in priority order: 0 u_bm (read and write), 1 u_nested (read), 2 u_chien (read).

Error-position memories (u_errpos_ram 0 and 1, fakeram7_64x28)
  Row r holds two positions, the first in bits 13:0 and the second in bits 27:14. A word's
  positions start on a fresh row, in increasing order. With an odd count the last row's
  second field is 14'h3FFF. Only the Chien unit writes and only the output stage reads, and
  never the same memory in one cycle (doc/interface.rst).

Reset and clock wrappers
------------------------

==============  =====================================================================
module          job
==============  =====================================================================
reset_sync      two non-scan flip-flops with asynchronous assertion give ``arst_n``;
                two more non-scan flip-flops give ``srst``, synchronous at both edges.
                scan_mode selects the reset pin for both.
sync_2ff        two non-scan flip-flops for one bit of another domain
clock_gate      ICGx1_ASAP7_75t_R: ``clk_in``, ``en``, ``test_en``, ``clk_out``
sram_*          one fakeram each, read data registered at the macro
==============  =====================================================================

Units
-----

u_ingest
~~~~~~~~

Channel side: input register, framer, FIFO write side and the reset handshakes of
doc/interface.rst. Core side: FIFO read, parser, configuration registers, byte stream and
the word-buffer writer.

======================  ====  ==============================================================
signal                  dir   meaning
======================  ====  ==============================================================
bs_valid                out   a group byte this cycle (at most one byte per cycle)
bs_byte[7:0]            out   the byte
bs_slot[1:0]            out   slot of the group
bs_word[1:0]            out   word index
bs_first, bs_last       out   first and last byte of the word
bs_abort                out   one cycle: the group in bs_slot was cut; partial results are
                              dropped
slot_free               in    sched has a free slot
slot_next[1:0]          in    the free slot to take
grp_start               out   one cycle: a group header was taken into slot_next
grp_tag[11:0]           out   with grp_start
grp_nested_en           out   with grp_start: NESTED_EN at the header
grp_pass_through        out   with grp_start: PASS_THROUGH at the header
grp_refresh_limit[6:0]  out   with grp_start: REFRESH_LIMIT bits 6:0 at the header
grp_word_limit[4:0]     out   with grp_start: WORD_LIMIT (REFRESH_LIMIT bits 12:8) at the
                              header
grp_end                 out   one cycle: the last byte of the group in bs_slot was sent
grp_abort               out   one cycle: the group in bs_slot was cut (with bs_abort)
oq_push                 out   one cycle: push an entry on the order queue
oq_group                out   the entry is a group (slot in oq_slot), else a record
oq_slot[1:0]            out   with oq_push
oq_record[31:0]         out   with oq_push when oq_group is 0
oq_full                 in    the order queue cannot take an entry
wr_req                  out   word-buffer write request, held until wr_accept
wr_bank[2:0]            out   bank
wr_row[7:0]             out   row
wr_data[63:0]           out   data
wr_accept               in    the write is done this cycle
======================  ====  ==============================================================

The parser takes a group header only when slot_free and not oq_full, and a two-beat packet's
header only when not oq_full. It pushes the group's entry at the header and a record at the
end of a two-beat packet. The pad byte is not sent on bs.

The registers sit in ``cfg_regs``, whose outputs nested_en, pass_through,
refresh_limit[6:0] and word_limit[4:0] hold the current fields. core_parser passes them on
as the grp_* values with grp_start. Those values must include every write whose packet
came before the group's header and no later one, also when the header follows the write's
data beat directly. The acknowledgment of a REFRESH_LIMIT write carries word_limit in
bits 12:8 and refresh_limit in bits 6:0, with bits 15:13 and 7 at 0.

u_wbuf
~~~~~~

Eight ``sram_256x64`` banks. rd_req, rd_bank[2:0] and rd_row[7:0] from u_output return
rd_data[63:0] two cycles later. wr_accept is wr_req and not (rd_req and rd_bank = wr_bank).

u_syndrome
~~~~~~~~~~

Takes the bs stream (it never stalls it) and computes the 24 odd syndromes of each word by
Horner's rule at one byte per cycle. At a word's end the syndromes move to a write-out
buffer and are written to the syndrome memory (port 2) while the next word starts. It keeps
D0 and D1 of the group and writes them after word 3.

===================  ====  ==============================================================
synd_done            out   one cycle: word synd_word of slot synd_slot is in memory
synd_slot[1:0]       out
synd_word[1:0]       out
sums_done            out   one cycle: D0 and D1 of slot synd_slot are in memory (after
                           word 3's synd_done)
===================  ====  ==============================================================

u_bm
~~~~

=================  ====  ==================================================================
bm_start           in    start a job
bm_resume          in    0: first pass to 16 from scratch; 1: resume from the t = 16 state
bm_slot[1:0]       in
bm_word[1:0]       in
bm_t[4:0]          in    16 for a first pass, 20 or 24 for a resume
bm_q               in    resume: failed-word index q of the nested syndromes and of SR(q)
bm_busy            out
bm_done            out
bm_deg[5:0]        out   L after the pass
bm_fail            out   L > t
=================  ====  ==================================================================

A first pass reads S_1..S_31 of the word, runs iterations 0 to 15 and writes the state block
SS(slot, word). A resume reads SS(slot, word), S_1..S_31 and the nested syndromes of q,
runs iterations 16 to t-1 and writes the locator block SR(q). The registers hold Lambda_0
to Lambda_24 and B_0 to B_23. Dropping B above x^23 changes nothing when the final L is at
most 24, and with a larger L the word fails anyway.

u_nested
~~~~~~~~

=================  ====  ==================================================================
nx_start           in
nx_op[1:0]         in    0 EXT16, 1 SOLVE1, 2 SOLVE2, 3 EXT20
nx_slot[1:0]       in
nx_word[1:0]       in    EXT16: the word; SOLVE1 and SOLVE2: f; EXT20: the decoded word A
nx_word2[1:0]      in    SOLVE2: g
nx_dec_mask[3:0]   in    SOLVE1 and SOLVE2: the words that decoded in the first pass
nx_deg[5:0]        in    EXT16 and EXT20: L of the locator
nx_q               in    EXT20: q of A (the other word is 1 - q)
nx_busy            out
nx_done            out
=================  ====  ==================================================================

- EXT16 reads Lambda from SS(slot, word) and S_1..S_31 of the word, and writes
  E_33..E_47 to the contribution rows of the word.
- SOLVE1 forms X_j = D0_j + sum of E_i,j over dec_mask for j = 33..47 and writes it as the
  nested syndromes of q = 0.
- SOLVE2 forms X_j and Y_j, solves the two layers for j = 33..39, writes the nested
  syndromes of q = 0 (f) and q = 1 (g) for j = 33..39, and writes X_41..X_47 to rows 248
  and 249.
- EXT20 reads Lambda from SR(q), S_1..S_31 of A and its nested syndromes S_33..S_39,
  extends to E_41..E_47, and writes X_j + E_j as the nested syndromes j = 41..47 of 1 - q.

u_chien
~~~~~~~

A loader fills a shadow bank while a pass runs on the active bank.

=====================  ====  ==============================================================
ck_load_start          in    load a locator into the shadow bank
ck_load_base[6:0]      in    state-memory row of field 0: SS(s, w) or SR(q)
ck_load_deg[5:0]       in    L (at most 24); fields above L are taken as 0
ck_load_word[1:0]      in    word index, giving n
ck_load_busy           out
ck_load_done           out
ck_pass_start          in    move the shadow bank to the active bank and search it
ck_pass_buf            in    error-position memory to write
ck_pass_row[5:0]       in    first row to write
ck_pass_busy           out
ck_pass_done           out
ck_pass_ok             out   the number of roots equals L
ck_pass_npos[6:0]      out   data positions written
ck_pass_rows[5:0]      out   rows written
ep_we                  out   error-position write
ep_buf                 out
ep_row[5:0]            out
ep_wdata[27:0]         out
=====================  ====  ==============================================================

The loader writes R_0 = Lambda_0 and R_i = Lambda_i alpha^(-i(n-1)) for i = 1..24, so
position p is a root when sum_i R_i alpha^(i p) = 0. A pass takes ceil(n / P) evaluation
cycles plus the drain of the root FIFO.

u_sched
~~~~~~~

The scheduler holds the slot table and starts every job of u_bm, u_nested and u_chien. It
follows each unit's job from its own start pulse to the unit's done pulse, so the units'
busy outputs are not used. Its start pulses and job arguments are registered.

First passes run in arrival order, oldest group first and then by word. After synd_done a
word gets a BM first pass. L > 16 fails the word, and L = 0 decodes it without a search.
Any other word gets a Chien load of SS(s, w) and a pass. With NESTED_EN set, every word
that reached L <= 16 also gets EXT16, which overlaps its search.

The nested sequence of the specification runs for one group at a time, the oldest group
that is still decoding, and uses the global rows (nested syndromes, SR(q), X rows) alone.
It starts when every word's first pass has ended, all decoded words have their EXT16 and
sums_done has come. When words 0 to 2 have ended and word 3 is still waiting for or in its
search, it starts as if word 3 decodes, and waits for word 3 before its first nested Chien
pass and before it closes the group. With two failed words, a failure of word 3 makes three
and closes the group as uncorrectable. With one failed word f, the sequence runs SOLVE1,
the resume of f to 24 and its Chien load, and then also SOLVE2 and both resumes to 20 for
the pair f and 3, so it goes on at once whichever way word 3 ends. SR(0) can be overwritten
by then because f's locator at 24 is already in the shadow bank.

Priorities between groups:

- While a group is decoding, no younger group gets a Chien load or pass.
- While it has a failed word and NESTED_EN set, no younger group gets a BM or EXT16 job.
- Between the nested sequence and a first pass of its own group, the nested sequence is
  started first.

The Chien unit gets no load in the cycle in which a pass starts. A pass writes error
positions only while its group is the oldest or second oldest in the block, which means
that the group two places ahead has freed its slot. Rows are allocated per group from row 0.
A pass writes from the group's next row. A pass that succeeds moves the next row on by
ck_pass_rows, and a failed pass leaves it, so the next try reuses those rows.

The corrected count is at most 76 (two words at 16, one at 20 and one at 24), so it needs
no saturation in its 7 bits.

The scheduler keeps grp_refresh_limit and grp_word_limit per slot from grp_start, so a
later write never reaches a group already in a slot. When a group's decoding ends and its
corrected count is formed, the slot's WORD_REFRESH flag is formed with it: set when
grp_word_limit is not 0 and a word that decoded, in whichever pass, has a degree of at
least grp_word_limit. The degree is L of the pass that decoded the word (bm_deg of that
pass), the same value that enters the count. Words that failed are left out, and so is
word 3 while the nested sequence runs on the assumption that it decodes, until its own
search has succeeded. The flag is look_record[7] of a decoded slot and stays 0 in an abort
record. PASS_THROUGH does not enter it. The largest degree of a decoded word is 24, so a
limit of 25 to 31 never sets the flag, and no special case is needed for it.

=====================  ====  ==============================================================
signal                 dir   meaning
=====================  ====  ==============================================================
look_slot[1:0]         in    slot that u_output asks about
look_ready             out   the slot is decoded, or aborted with no job left in flight
look_aborted           out   the slot was aborted
look_seq               out   the slot's error-position memory
look_record[31:0]      out   group record (bit 7 from the slot's WORD_REFRESH flag), or
                              abort record when aborted
look_apply[3:0]        out   word i decoded and PASS_THROUGH was 0
look_row[3:0][5:0]     out   first row of word i's error list
look_count[3:0][6:0]   out   number of positions in word i's list
slot_release           in    one cycle: the slot's record has left, free it
release_slot[1:0]      in    with slot_release
=====================  ====  ==============================================================

u_output
~~~~~~~~

Pops the order queue (``status_queue``, eight entries) in order. A record entry leaves on
the status port. A group entry waits for look_ready on its slot. An aborted group gives its
abort record only. A decoded group leaves as 512 beats, and its record is offered in the
cycle after its last beat has been taken. The slot is released when its record is loaded
into the status port register.

Word-buffer reads are issued one a cycle, four beats ahead at most. The error positions of
the group's applied words are read ahead of the data, a row a cycle, into an eight-entry
position queue. Up to two positions a cycle are XORed into the beat at the head of the
data queue, and the beat leaves once the next position in the queue is known to belong to
a later beat. A beat with k errors holds the stream for at least ceil(k / 2) cycles, and
longer while its positions or the next one are still being read.
out_ready reaches only the port register and a skid register. The status port register is
loaded only while stat_valid is low, so back-to-back records take two cycles each.

=====================  ====  ==============================================================
signal                 dir   meaning
=====================  ====  ==============================================================
ep_rd_req              out   error-position read
ep_rd_buf              out   memory to read
ep_rd_row[5:0]         out   row
ep_rd_data0[27:0]      in    read data of memory 0, two cycles after the read
ep_rd_data1[27:0]      in    read data of memory 1
=====================  ====  ==============================================================

The error-position memories have one port each. The top level gives memory i to the Chien
unit when ep_we is high and ep_buf = i, and to u_output otherwise.
