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

To look for mutants in the new logic we also drew seeds 3 and 4 on a scratch copy that
equals build/eco/src in RTL and bench. Neither draw placed a mutant in the new logic
either. Seed 3 caught 28 of 30 and 19 of 20 control mutants, and seed 4 27 of 30 and 16
of 20, both above the bars. Their ten survivors all lie in logic that release 1.0 already
had and were not analyzed:

- seed 3: 1 (reset constant of ``busy`` in chien_loader), 19 (``rst`` inverted in bank 2's
  gate enable), 97 (``!bm_cand_now`` in the scheduler)
- seed 4: 8 (``row_full`` in chien_loader), 9 (error-position memory 0 chip enable), 10
  (bank 3's gate enable), 100 (``mul_kind == SCALE`` for the nested syndromes), 101 (reset
  constant of ``sums_done``), 102 (``state_rows`` start in u_nested), 105 (``state ==
  W_PASS`` in the extension candidate)

Not checked
-----------

- The ten survivors of the extra draws have no test and no written reason yet.
- The hand-planted faults and the extra draws ran on a scratch copy. Gate-level simulation
  of the release 1.1 netlists and the clock-gate check were not run for this record.
- The bench's prediction of bit 7 rests on bounds read from the data bits. For groups with
  errors outside the data bits it falls back to the file, so only the model checks those
  records.
- Everything that the release 1.0 record lists as not checked still applies.
