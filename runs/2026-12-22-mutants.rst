Mutants and coverage of the release 1.1 bench
=============================================

Release 1.1 adds WORD_LIMIT in REFRESH_LIMIT bits 12:8 and the WORD_REFRESH flag in bit 7
of the group record. We ran the sign-off bench, coverage and both mutant draws again on the
patched RTL and bench that ``make eco-src`` builds in build/eco/src, with the seeds of the
release 1.0 record (Mutant survivors after the unused logic was removed). Both draws give
the figures and the nine survivors of that record. Neither draw places a mutant in the
logic that release 1.1 adds, so we planted seven faults in it by hand in a scratch copy,
and the bench catches each of them.

Bench change
------------

The case reader now takes register-write blocks of 4 lines (packet type 4'h2) between the
group blocks. It compares each block's expected acknowledgment with its own, and it follows
the settings that the file's writes leave for each group.

Bit 7 of every group record is compared. The bench predicts it from the changed data bits
of each decoded word: a word's degree is at least its changed data bits, at most the count
less the other decoded words' changed bits, and at most 16 in the first pass or 24 in a
nested pass, and the largest degree is at least the mean. Where these bounds leave the bit
open, the bench takes the file's bit, and only for a group sent at the file's own
WORD_LIMIT and outcome. When a file is read, its bit 7 is held to the same bounds, so the
model and the bench check each other. Of the 21 groups of the new sets, three (d01, e01
and e02) rest on the file's bit.

The new tests are these:

- config run: WORD_LIMIT at the degree of a word and one above it (13 and 14, 16 and 17,
  22 and 23, 24 and 25), past failed words, with NESTED_EN off and with PASS_THROUGH on,
  then three groups in flight with limits 1, 31 and 24, then the wordlimit, wordnested
  and wordorder sets sent back to back.
- reset_ch run: two REFRESH_LIMIT writes cut after their headers, by a 0.8 ns and a 30 ns
  pulse, each acknowledged as 0x70020000. The group after the first keeps WORD_LIMIT 2
  (flag set) and the group after the second keeps 0, both with the limit 40. A group cut at
  WORD_LIMIT 2 gives an abort record of zeros.
- reset_core run: WORD_LIMIT 1 is written before the first core reset, so the groups after
  it show the return to 0.

Runs
----

All runs were made at 6cf651c on the build/eco/src of ``make eco-src``, at four threads::

    signoff run signoff/bch_decoder.toml --only design,bench -j 4
    signoff run signoff/bch_decoder.toml --only mutants -j 4
    signoff run signoff/bch_decoder.toml --only mutants -j 4 --seed 2
    signoff run signoff/bch_decoder.toml --only bench,coverage -j 4

They reported::

    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        16 of 16 items passed, 88 s
    PASS  mutants      2 of 2 items passed, 501 s
    96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
    PASS  mutants      2 of 2 items passed, 467 s
    93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    PASS  coverage     3 of 3 items passed, 248 s

========================  ==========================  ==========================
figure                    release 1.0 (3aa3cdc)       release 1.1 (6cf651c)
========================  ==========================  ==========================
lines covered             99.67% (1791 of 1797)       99.67% (1799 of 1805)
branches covered          98.61% (854 of 866)         98.62% (856 of 868)
mutants, first draw       29 of 30, 16 of 20 control  29 of 30, 16 of 20 control
mutants, second draw      28 of 30, 18 of 20 control  28 of 30, 18 of 20 control
bench runs                12 of 12 pass               12 of 12 pass
simulated time, 12 runs   1,154 us                    1,366 us
simulation, 12 runs       22.6 s                      26.7 s
========================  ==========================  ==========================

The figures before come from the release 1.0 record, except the two time rows, which come
from a design and bench run of release 1.0 as committed, made on the same day at four
threads (that record gave 20.5 s at three threads). The config run grew from 90 to 284 us
of simulated time and 2.1 to 5.2 s, and each reset_ch run from 138 to 153 us. The other
runs are unchanged. The six lines and twelve branches not reached are those of release
1.0, the defaults of u_bm, u_nested and the scheduler and nine wait branches of the
nested sequence. The eight lines and two branches that release 1.1 adds are all reached.

Survivors
---------

The survivors are the nine of the release 1.0 record, at the same sites: 28, 90, 96, 99
and 108 of the first draw, and 20, 22, 97 and 107 of the second. The RTL change adds a
WORD_LIMIT field to cfg_regs, a port to the parser, and in the scheduler a limit per slot
taken at the header, a flag per slot written when the group closes, and that flag in bit 7
of the record. None of this reads or drives result_seen, word_nested, fail_x, or the
signals of u_syndrome, u_bm, u_chien.u_loader and u_wbuf that the survivors change. The
reasons of that record therefore still hold. We did not apply the survivors by hand again.
The clock-gate check outside sign-off caught 20 and 22 on release 1.0, and we did not run
it on the release 1.1 RTL.

No mutant of either draw lies in the new logic (no change in mutants.csv names
word_limit, word_refresh, slot_word_limit or slot_word_refresh), so we planted seven faults in it by hand, in a
scratch copy of build/eco/src, and ran all 12 runs on each:

=====================================================  ====================================
fault                                                  runs that fail
=====================================================  ====================================
bit 7 of the record held at 0                          config, both reset_ch, reset_core
degree compared with ``>`` instead of ``>=``           config
failed words counted                                   config
WORD_LIMIT reset to 1                                  all 12
limit read from the register when the group closes     config
acknowledgment with bits 12:8 at 0                     config, both reset_ch, reset_core
WORD_LIMIT = 0 no longer turns the flag off            all 12
=====================================================  ====================================

Without a fault all 12 runs pass on that copy. The comparison and header faults fail at
group 202 sent at WORD_LIMIT 13, whose word 2 has degree 13, and the counted failed words
at group 501 sent at WORD_LIMIT 9::

    72415.536 ns config: packet 29 (header 1202): record 0808001b, expected 0808009b, bits 00000080 differ
    115123.487 ns config: packet 45 (header 1501): record 1406c288, expected 1406c208, bits 00000080 differ

On the release 1.0 RTL the release 1.1 bench passes 8 of its 12 runs. The config, both
reset_ch and the reset_core runs fail at their first REFRESH_LIMIT acknowledgment with
bits 12:8 set, since release 1.0 reads them as 0::

    6552.123 ns config: packet 1 (header 2002): record 40020005, expected 40021f05, bits 00001f00 differ

The reader was also shown failing on altered copies of wordlimit.hex and wordorder.hex: a
wrong acknowledgment, a bit 7 that the data bits contradict, a block header of type 4'h3,
a file one line short, and, in e01, a flipped bit 7 that only the RTL's record can show.

Extra draws
-----------

To look for mutants in the new logic we also drew seeds 3 and 4, first on a scratch copy
and then again on the sign-off configuration at 10bc6f2, whose RTL and bench are those of
6cf651c::

    signoff run signoff/bch_decoder.toml --only mutants --seed 3 -j 4
    signoff run signoff/bch_decoder.toml --only mutants --seed 4 -j 4

They reported::

    PASS  mutants      2 of 2 items passed, 419 s
    93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    PASS  mutants      2 of 2 items passed, 461 s
    90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

These are the figures and survivors of the scratch draws. Neither draw places a mutant in
the new logic. The ten survivors lie in logic that release 1.0 already had. We traced the
site of each in the draw's mutated netlist, because a change in an unrolled loop or a
register file hits one instance only. We ran the draw's own mutated bench with each of
them on the nested, single24, uncorrectable and workload runs, and scratch builds with a
survivor applied by hand where the RTL alone left the question open. The reasons below
come from reading the RTL and from those runs. No tool proved any of them.

Six survivors change no port in any cycle, and two more (97 and 105) could at most delay a
job. Mutant 1 is visible only through a reset in a window that we did not reach, and
mutant 102 may give a wrong nested solve when a state-memory read is held back. We found
no input that shows either of them in the time we had, so the bench is unchanged and both
stay open.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - mutant
     - why no port shows it
     - seen in the scratch runs
   * - 1 (seed 3), reset value of ``busy`` in chien_loader set to 1
     - After a core reset the loader goes on with the load that the reset cut, since its
       row count and field index are not reset. A row that was in flight at the reset is
       lost, so the field index stops short of 24, no done pulse comes, and busy only keeps
       the Chien clock running until the next start. Only a reset before the first row is
       granted lets the load finish, about 30 cycles after the release. Its done pulse then
       marks word 0 of slot 0 as loaded if a group already holds that slot, and the search
       that follows ends about 200 ns before that word's syndromes are written. The word's
       own BM result then sets its state, degree and count again. Only a search that ended
       in the two cycles between the syndromes and the BM start would skip the BM and show
       at the port. Open.
     - 136 core resets inside the load of word 3 of a burst group, each followed 0 to 16
       cycles after the release by a clean group, with the mutant applied by hand, and
       three resets inside loads of word 0 on the draw's own mutated netlist. No load
       finished after a release, except 17 whose last field came in the release cycle
       itself, and every beat and record matched. No reset landed before the first grant.
   * - 19 (seed 3), ``rst`` inverted in bank 2's gate enable
     - Bank 2's clock then runs in every cycle out of reset, and in reset only while the
       bank is accessed. That clock drives only the macro, which acts on its chip enable,
       and the wrapper register, which u_output reads two cycles after its own read. Power
       only, as for mutant 20 of release 1.0.
     - same beats and records
   * - 97 (seed 3), ``!bm_cand_now`` stuck at 0
     - The site is the term for word 2 of the third slot in age order. Word 2 of the
       youngest of three live groups then gets no BM job until an older group leaves the
       block, which it does without any help from the younger group. A later BM start is
       all that changes, and the bench checks no cycle counts beyond its figures.
     - same beats, records and cycle counts
   * - 8 (seed 4), ``index == LAST_FIELD`` stuck at 0 for ``row_full``
     - The loader goes on past field 24 to fields 25 to 27 with load_valid set. The Chien
       unit has 25 slots, 0 to 24, so no slot takes those values. The done pulse, busy and
       the shadow degree still follow field 24.
     - same beats and records
   * - 9 (seed 4), write term of error-position memory 0's chip enable stuck at 1
     - Memory 0 then reads at the output stage's row in every cycle without a write. The
       output stage takes the data exactly two cycles after its own read, which the extra
       reads do not change. Power only.
     - same beats and records
   * - 10 (seed 4), ``bank_ce[3]`` stuck at 1 in bank 3's gate enable
     - Bank 3's clock runs in every cycle. Power only, as for mutant 19.
     - same beats and records
   * - 100 (seed 4), ``mul_kind == SCALE`` stuck at 0 for a nested syndrome register
     - The site is the write of register 7. Scaled products go only to the extension's
       syndromes S_33 to S_47, held in registers 16 to 23, so register 7 never takes one.
       The mutant is equivalent.
     - same beats and records
   * - 101 (seed 4), reset value of ``sums_done`` set to 1
     - The extra pulse lasts through the reset and one cycle after it. The scheduler shares
       that reset and has no live slot then, so it drops the pulse.
     - same beats and records
   * - 102 (seed 4), condition of the ``state_rows`` load inverted
     - state_rows then takes the job's row count one cycle after the start, so the first
       load cycle sees the previous job's count. Where that count is 0 the reads start one
       cycle late. Where a solve follows an extension, the solve reads all eight state rows
       into Lambda. Lambda_4 to Lambda_20 are loaded again before any use, and SOLVE2
       loads Lambda_0 to Lambda_3 afresh from its syndrome rows 4 and 5. If a held-back
       state grant lands row 0 after those, SOLVE2 would use a wrong Lambda. Open.
     - 24 solves after an extension in the nested run, 7 in single24 and 12 in
       uncorrectable read the eight rows, and every beat and record matched. The nested
       run took 8 more cycles in all.
   * - 105 (seed 4), ``state == W_PASS`` stuck at 0 in the extension candidate
     - A word in its Chien search is then no extension candidate until it has decoded.
       A failed word needs no extension. Only the start of the extension job moves.
     - same beats, records and cycle counts

The state-row counts and event times in the rows for 1 and 102 come from probes in scratch
builds of the bench on hand-applied versions of those mutants. They read the design's
internals, so they are not part of the sign-off bench.

Not checked
-----------

- Mutants 1 and 102 of the extra draws have no test and may be visible in the cases named
  above. The other eight have the reasons above.
- The hand-planted faults ran on a scratch copy. Gate-level simulation
  of the release 1.1 netlists and the clock-gate check were not run for this record.
- The bench's prediction of bit 7 rests on bounds read from the data bits. For groups with
  errors outside the data bits it falls back to the file, so only the model checks those
  records.
- Everything that the release 1.0 record lists as not checked still applies.
