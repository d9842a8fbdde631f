Mutant survivors after the unused logic was removed
===================================================

We drew both mutant sets again on the RTL without the logic that never acts (037694d) and
with the nested groups for the B fields of the saved state (b37704a), and went through each
survivor to see whether a bench input can show it. Every survivor but one changes no port in
any cycle, and the one that does (28) only moves the cycle in which a group leaves. The
bench and the case files are therefore unchanged.

Runs
----

All runs were made on a clean export of 3aa3cdc, with the seven-layer platform derived in
it (``make platform``), because the mutant check reads the extraction rules of the corners::

    signoff run signoff/bch_decoder.toml --only mutants -j 3
    signoff run signoff/bch_decoder.toml --only mutants -j 3 --seed 2
    signoff run signoff/bch_decoder.toml --only bench,coverage -j 3

The first draw took 616 s, the second 568 s. The first draw reported::

    PASS  mutants      2 of 2 items passed, 614 s
    96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

and the second::

    PASS  mutants      2 of 2 items passed, 565 s
    93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

=======================  ==========================  ==========================
figure                   before (fd80c0d)            after (3aa3cdc)
=======================  ==========================  ==========================
lines covered            99.67% (1788 of 1794)       99.67% (1791 of 1797)
branches covered         98.17% (857 of 873)         98.61% (854 of 866)
mutants, first draw      27 of 30, 16 of 20 control  29 of 30, 16 of 20 control
mutants, second draw     28 of 30, 19 of 20 control  28 of 30, 18 of 20 control
bench runs               12 of 12 pass               12 of 12 pass
=======================  ==========================  ==========================

The figures before are those of the earlier record (Mutants and coverage of the top-level
bench). The bars are 26 of 30 and 14 of 20. The six lines and twelve branches not reached
are the same as after the logic that never acts was removed. They are the defaults of u_bm,
u_nested and the scheduler, and nine wait branches of the scheduler's nested sequence. The
bench check took 66 s at three cores in a run of its own at 3aa3cdc (20.5 s of simulation
over the 12 runs), and the bench is the same before and after.

The first draw lost two survivors. Mutant 12 (the ``~we`` term of ``ram_arb``) had its
site removed, and that slot now holds a mutant of the word-buffer writer, which the burst
run catches. No B-field mutant survives now. This draw's mutant 16 is a B-field select in
``bm_locator`` (``b_pick`` of lane 3), and the nested run fails on it at group 309, one of
the two groups added in b37704a for the earlier survivor 17::

    79558.155 ns nested: group 309 (packet 8) beat 131: out_data 43a3bba3b2807d5b
    out_last 0, expected 63a3fba3b2806d5b 0, bits 2000400000001000 differ

With the nested set as it was before b37704a, the same mutated build passes the nested
run, and no other run of the bench catches this mutant. The removed logic also changed the
set from which the control mutants are drawn, so the second draw now holds a loader enable
(107) that survives. That is why its control figure fell from 19 to 18.

Survivors
---------

Each survivor was also applied by hand to a scratch copy of the RTL outside the
repository and run through all 12 runs. Every one of them passed, as in the draws. Probes
in the scratch copy of the bench counted the internal events that the reasons below rely on.
The reasons come from reading the RTL. No tool proved any of them.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - mutant
     - why no port shows it
     - seen in the scratch runs
   * - 28 (first), ``!result_seen`` stuck at 1 in ``go_bm_first``
     - A first-pass BM job may start in the cycle after a BM or Chien result, on a candidate
       from before that result. In the bench this only starts an eligible job one cycle
       early. It would break the priority of the unit contracts (u_sched) only when the
       result is the failure of an older group's last first pass while a younger group's
       word waits for the BM unit, with three groups in the block, and even then the ports
       would see only a later finish of the older group.
     - 67 jobs started a cycle early, none of a younger group while an older one held a
       failed word; in the nested run the last eight groups left 3 cycles earlier, with the
       same beats and records
   * - 90 (first), ``word_end`` stuck at 0 for ``synd_done``
     - It differs only when a word ends while the write-out of the previous word is still at
       its last syndrome row. A word is at least 1,052 bytes at one byte a cycle, and ports 0
       and 1 of the syndrome arbiter request only while u_nested loads (16 rows at most)
       or writes (6 rows) and while u_bm loads (12 rows at most). No input can keep port 2
       waiting for 1,040 cycles, so no case or run was written for it.
     - longest wait of the write-out for a grant 16 cycles, longest write-out 30 cycles; no
       word ended during a write-out
   * - 96 (first), reset constant of ``word_nested``
     - The reset writes entries that are cleared for all four words of a slot when a group
       takes the slot, before any read. The extension candidate reads only live slots, and
       the record look-up only slots of groups in the order queue.
     - a version that sets every entry at reset gave the same beats and records
   * - 99 (first), ``!bm_resume`` stuck at 1 in the locator clear
     - A resume then also clears Lambda and B, but its load phase writes every Lambda_0 to
       Lambda_24 and B_0 to B_23 register from rows 8 and 0 to 7 of the saved block before
       the first step, and nothing reads them in between.
     - same beats and records
   * - 108 (first), ``finish`` inverted for ``shadow_deg``
     - shadow_deg takes the new degree from the cycle after the load starts instead of at
       its end. It is read only in the cycle after a pass starts, and a load never starts
       before that cycle, because first-pass loads wait for the shadow bank to be taken and
       the nested sequence loads B only after A's pass has started.
     - no pass took the shadow bank while a load was running
   * - 20 (second), bank 1 gate enable stuck at 1
     - Bank 1 gets a clock every cycle. The macro acts only on ce_in, and the wrapper
       register reloads the macro's held output, which u_output reads only two cycles after
       its own read. Power only.
     - same beats and records
   * - 22 (second), test enable of bank 2's gate inverted
     - In operation bank 2 gets a clock every cycle, as for mutant 20. In scan shift the
       gate would stop bank 2's wrapper registers, which only the chains of the scan netlist
       could show, and the RTL has no chains.
     - same beats and records
   * - 97 (second), ``bm_done`` stuck at 1 for ``fail_x``
     - fail_x follows bm_fail through the wait for the resume to 24 and takes its final
       value at bm_done, as before. It is read only after that wait. This is the fail_x
       survivor that the earlier record lists as 99 of the second draw.
     - same beats and records
   * - 107 (second), ``start`` inverted for the loader's ``deg_q``
     - deg_q follows ck_load_deg in every cycle but the start. The scheduler holds its job
       arguments from the grant until ck_load_done, and the loader uses deg_q no earlier
       than four cycles after the start.
     - ck_load_deg never differed from deg_q during a load

Mutants 20 and 22 are now seen by the clock-gate check of the project (``make gating``),
which runs beside the sign-off bench and not in it. It simulates bch_decoder from the RTL in
Verilator on the clean and single24 cases and holds each of the 15 gated clocks to the work
of its unit, read from that unit's own ports and state. Its bad case (``make gating-bad``)
applies each of the two mutants to a scratch copy of the RTL. The sign-off mutant check
simulates only the sign-off bench, so its draws above still count 20 and 22 as survivors.
The runs were made at d131421, whose RTL is that of this record:

=================  =====================  ==================================================
RTL                result                 figures for the mutated bank
=================  =====================  ==================================================
as it is           pass, 15 of 15 gates   banks 1 and 2 each 764 busy and 19,958 idle cycles
mutant 20          fail on bank 1 only    clock in 19,958 of 19,958 idle cycles
mutant 22          fail on bank 2 only    test_en at 1 in 20,789 cycles with scan_en at 0,
                                          clock in 19,958 idle cycles, none in 32 shift cycles
=================  =====================  ==================================================

Each run covered 20,791 core cycles with four groups. The check took 56 s and its bad case
110 s, both at three threads. The bad runs reported::

    ERROR u_wbuf.u_gate1 idle: gated clock ran in idle cycle 38 (en 1, test_en 0)
    gating: failed on u_wbuf.u_gate1 with 19958 cycles of idle errors, as it must
    ERROR u_wbuf.u_gate2 test_en: test_en 1 with scan_en 0 in cycle 3
    gating: failed on u_wbuf.u_gate2 with 20789 cycles of test_en errors, as it must

Not checked
-----------

- The order of BM jobs between groups (u_sched in the unit contracts) is checked by no
  bench, and the bench sees it only through records and data. A probe of it in the sign-off
  bench would have to read the design's internals. The sign-off design check refuses that
  (``fail bench/inside: 1 places where the bench reaches inside the design``, tried on a
  scratch copy), and the mutant check simulates a flattened mutated netlist in which such a
  path does not exist.
- Whether each gated clock stays stopped while its unit has no work is checked only by the
  clock-gate check above, outside sign-off. Its idea of work follows the terms of each
  unit's own enable, so it shows that every gate is wired and behaves as the unit contracts
  state, but not that a unit never needs its clock in a cycle that those terms call idle.
  It holds scan_mode at 0 in its shift cycles, and it has no reset in mid-traffic.
- No run starves the syndrome port, since no input can.
- The three-group case in which mutant 28 breaks the stated priority was not built. The
  bench could see it only as timing, and it checks no cycle counts beyond its figures.
- The hand-built version of mutant 90 changed the output timing of the backpressure run at
  2,223 ps, although its condition never arose there. In a traced scratch build the first
  difference was a random host stall drawn at 407,182 ps, where clk_core and clk_ch rise
  together, and a further rebuild of that copy made the difference vanish. The random
  stalls of the 2,221 and 2,223 ps runs therefore depend on the simulator's event order at
  such edges and can move with any rebuild. Each run still checks every beat and record,
  but a mutant that only those runs catch or miss may change its verdict between builds.
- The scratch probes were run on the RTL only. No gate-level simulation, rtl check or layout
  was part of this record.
