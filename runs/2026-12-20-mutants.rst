Mutants and coverage of the top-level bench
===========================================

Runs: ``signoff run signoff/bch_decoder.toml --only mutants`` with the default draw and
with ``--seed 2``, and ``--only coverage``, on clean copies of commits 0234e26 (before) and
fd80c0d (after the bench was extended).

=======================  ==========================  ==========================
figure                   before (0234e26)            after (fd80c0d)
=======================  ==========================  ==========================
lines covered            98.06% (1715 of 1749)       99.67% (1788 of 1794)
branches covered         95.74% (832 of 869)         98.17% (857 of 873)
mutants, first draw      27 of 30, 16 of 20 control  27 of 30, 16 of 20 control
mutants, second draw     28 of 30, 16 of 20 control  28 of 30, 19 of 20 control
=======================  ==========================  ==========================

The bars are 26 of 30 and 14 of 20. The first draw moved between the two commits because
the scheduler was rewritten for timing, so its survivors are different mutants. The old
draw's Chien word-length survivor is caught by group 901 of the ``beyond`` set (a t = 16
locator with a root just past the word's length), and the second draw's survivors 91, 98
and 103 by the ``pairs`` groups and a sweep of core resets.

Survivors that remain, with the reason no bench input shows them. Each reason comes from
reading the RTL; none is a proof by the tool.

=============================  ===============================================================
mutant                         why no output changes
=============================  ===============================================================
12, ram_arb ``~we``            u_nested takes read data only with its own read tag, and a
                               write never sets one
17, bm_locator B index         matters only when a word that failed at t = 16 with L <= 10
                               decodes on resume; no error pattern found does that
28, sched ``!result_seen``     lets a younger group's BM job start one cycle early (timing
                               only)
90, syndrome ``word_end``      needs the lowest-priority syndrome port starved for about
                               1,040 cycles
96, ``word_nested`` reset      the extra zero is cleared again when the next group starts
99, bm ``!bm_resume``          a resume reloads every Lambda and B register anyway
108, chien_loader              nothing reads shadow_deg before the load finishes
``shadow_deg``
99 (second draw), ``fail_x``   the last write still happens at bm_done
20, 22 (second draw)           clock-gate enables: power only
=============================  ===============================================================

Coverage not reached, and not excluded: the grant-refused arms of u_bm and u_nested
(both sit on port 0 of their arbiters, which is always granted), three state-machine
defaults, the root-count saturation in chien_roots (at most 24 roots a pass), and nine
wait branches of the scheduler's nested sequence. No exclusion is configured, because the
tool matches exclusions by line text and each candidate line also matches reachable
code. Some of this is logic that never acts (the ``~we`` term, the two refused-grant
arms, the saturation), which is a weakness against the rule that every cell serves the
function; it stays listed here until the RTL is revised.

Three stimuli rest on the RTL's present timing at P = 10 (a core-reset sweep that stops a
Chien search on its roots, the contention mix of the single24 run, and the double core
reset sweep), so a latency change can quietly move them off their targets.
