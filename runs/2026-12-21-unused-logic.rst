Logic that never acts, removed after RTL freeze
===============================================

The RTL frozen at 51850ed held four pieces of logic that no input can make act. The
mutant and coverage record of the top-level bench (2026-12-20-mutants.rst, under the
survivors and the coverage not reached) names them, and the coverage report of the frozen
RTL shows their branches unreached::

    rtl/bm.sv:342           bm           else       if (state_gnt) begin
    rtl/chien_roots.sv:115  chien_roots  cond_then  positions <= positions_sum > 6'(DEPTH) ? ...
    rtl/chien_roots.sv:129  chien_roots  cond_then  roots <= roots_sum > 7'd63 ? 6'd63 : ...
    rtl/nested.sv:276       nested       else       if (synd_gnt) begin

Every cell has to serve the function, so we took them out (037694d). No port list changed,
and the top level is untouched. No case was added, because no input reaches any of them.

Cause and fix
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - logic
     - why it never acts
     - change
   * - ``~we`` in the read tag of ``ram_arb``
     - Only u_nested (syndrome port 0) and u_bm (state port 0) both write and read.
       u_nested takes read data only under its own tag (synd_pipe2), which a write never
       sets. u_bm takes it only while it has more reads granted than received, and the two
       counts are equal through its save writes and the two cycles after them. The other
       ports never write or never read rvalid. Mutant 12 of the first draw survived on this
       term.
     - rvalid follows every grant by two cycles
   * - refused grant in u_bm (SAVE)
     - u_bm is port 0 of the state arbiter, which grants the lowest requesting port in the
       same cycle, and state_req is high all through SAVE.
     - SAVE writes a row every cycle
   * - refused grant in u_nested (WRITE)
     - u_nested is port 0 of the syndrome arbiter, and synd_req is high all through WRITE.
     - WRITE writes a row every cycle
   * - saturation of the root and position counts in ``chien_roots``
     - R_0 = Lambda_0 is a product of nonzero scales and the locator has degree 24 at most.
       The n positions of a pass (8,528 at most) are distinct field elements, so a pass
       finds at most 24 roots, and the data roots are among them.
     - both counts add without a guard

The request-and-grant conditions of the load phases stay as they are, since their other
arm is taken whenever the request is low. Each reason above comes from reading the RTL
and the arbiter's priority. The comparison below proves the new netlist against the new
RTL, not the old RTL against the new.

Runs
----

Function checks: ``signoff run signoff/bch_decoder.toml --only lock,design,bench,coverage
-j 6`` on the RTL of the head before the change (3705464, RTL as at 51850ed) and after it.
Synthesis: ``make synth NUM_CORES=4`` in a scratch work folder for each, from a clean
export of 3705464 for the figures before. Equivalence: ``--only rtl,equiv`` on each work
folder, with the size check alongside after the change. The size figure before is the one
in runs/signoff.csv, from the same RTL.

==========================  ===========================  ===========================
figure                      before (3705464)             after
==========================  ===========================  ===========================
bench runs                  16 of 16 pass                16 of 16 pass
group, nested latency       4,231, 4,204 cycles          4,231, 4,204 cycles
lines covered               99.666% (1,793 of 1,799)     99.666% (1,791 of 1,797)
branches covered            98.169% (858 of 874)         98.614% (854 of 866)
cells, Yosys statistics     59,667                       59,506
cell area, Yosys (um2)      14,222.6                     14,227.5
cells, sign-off size check  59,655 (f74dfd2 sign-off)    59,494
flip-flops                  7,250                        7,250
rtl check                   not finished                 not finished
equiv check                 pass                         pass
==========================  ===========================  ===========================

The Yosys area includes the 6,506 um2 of the 12 macros. ABC mapped the smaller logic to
161 fewer cells but 4.9 um2 more area, so the area change is within the mapping's own
scatter. Line coverage stays at 99.666%, because the removed lines were covered and the
six lines not reached (three state-machine defaults) are the same. The branches not
reached fall from 16 to 12: the scheduler's nine nested wait branches and its default,
and the defaults of u_bm and u_nested.

The rtl and equiv checks need a final database, and this change has none yet. They were
run on each work folder's synthesized database with the scan flops' SE and SI pins joined
to scan_en, which sign-off holds at 0. On the database as synthesized, with those pins
open, both checks failed on nearly every register (7,211 of 7,319 in rtl). With the pins
joined, equiv passed on both sides. The rtl check had finished its register matching but
not its proof on either side after 15 minutes, when this record was written, so it is
unconfirmed for this change.

Not checked
-----------

- The mutant draws were not run. Mutant 12 of the first draw had its site removed, so the
  draw will differ there.
- The layout was not rebuilt. The signed layout of f74dfd2 is of the frozen RTL, so the rtl
  check of that layout will fail against this RTL until ``make signoff`` runs again.
- The memory-port table of the unit contracts still says that rvalid marks reads only; it
  now follows writes too.
