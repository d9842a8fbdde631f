Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the
plan, and a second set of cases came later from the same kind of reading. Each row gives the
failing case, its severity, what the design does about it and the test or run that shows
it. Rows RC-1 to RC-4 are the later cases. Which of these tests and runs pass on the design
as it stands is in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The inversion-free BM leaves Lambda_0 unequal to 1. With one error at X the pass to
       16 ends with Lambda = X^15 + X^16 x, so extending the syndromes without dividing by
       Lambda_0 gives X^48 where X^33 is right, and every nested correction breaks.
     - serious
     - u_nested inverts Lambda_0 once per decoded word and scales the recurrence by it.
     - model test of the extension against directly computed syndromes, including the
       single-error example; nested bench runs with errors in the decoded words
   * - DR-2
     - A packet type without a known length cannot be skipped. One flipped header bit turns a
       group's data into a stream of false headers until a reset.
     - serious
     - Every packet but a group is two beats. Unknown types and addresses are consumed and
       acknowledged with an error code.
     - bench run ``config`` with unknown types and addresses between groups
   * - DR-3
     - A core reset alone leaves both edges out of step (output cut without out_last, a beat
       after the reset taken as a header). A channel reset could cut a group whose output had
       started.
     - serious
     - A core reset loses every group without a record and the host interface shares
       rst_core_n. The framer counts packet lengths and forwards from the next header. A
       group's output starts only after its last input beat.
     - bench runs ``reset_core`` and ``reset_ch``, each with an access in the first cycle
       after the reset and correct groups after it
   * - DR-4
     - Resets that act only on clock edges arrive late: ch_ready stays high for several beats
       into a FIFO that is being cleared, and a short pulse can be missed.
     - serious
     - Resets assert asynchronously and release synchronously. The port handshake flops are
       cleared at once by the reset that applies.
     - bench assertions in every run that no transfer completes while the logic behind the
       port is in reset, with short and long pulses in the reset runs; the FIFO unit bench
       (tests/unit/fifo), which delays each synchronizer input by up to 1,100 ps and misses
       any channel edge with wr_open high from a core reset until its flush has ended
   * - DR-5
     - A clock-gated flop misses a synchronous reset when its gate is held off by a unit in
       reset, so out_valid can wake up as X or 1.
     - serious
     - The synchronous reset is ORed into every clock-gate enable.
     - four-state Icarus simulation with no control output unknown after reset; bench core
       reset while units are gated
   * - DR-6
     - A reset of one domain zeroes its Gray pointer in one step (1101 to 0000), and the other
       domain can capture a mixture and read a stale entry as data or a header.
     - serious
     - A reset of one domain keeps both pointers. Both are zeroed only while both resets are
       asserted, and a core reset flushes by moving the read pointer to the synchronized write
       pointer.
     - RTL assertion in the FIFO that each synchronized pointer moves by at most one bit per
       cycle, active in every bench run; reset runs with the FIFO partly full
   * - DR-7
     - The uncorrectable rule contradicted the pass sequence, which tries the second word at
       20 when the first try fails.
     - moderate
     - Uncorrectable when three or more words fail, when neither of two decodes at 20, or when
       the word resumed to 24 fails. Ties go to the lower word index.
     - bench runs ``nested`` ((20, 24), (24, 20), (22, 20), (20, 22) in both orders, word 0
       among them) and ``uncorrectable``; model tests of the same cases
   * - DR-8
     - In a stream, the next group's first pass can take the Chien unit between the nested
       steps of the oldest group and stretch its latency to about 5,070 cycles.
     - moderate
     - The Chien unit stays with the oldest group until its nested sequence ends, and the
       extension and resume to 24 run during the second t = 20 pass.
     - ``FIGURE nested_latency_cycles`` from the ``nested`` run; nested groups in the
       ``backpressure`` stream
   * - DR-9
     - The Chien unit finds up to P roots a cycle while the error-position memory takes two,
       and a beat with many errors stalls the output. Neither was in the budget.
     - moderate
     - A 24-entry root FIFO drains two positions a cycle, the output reads positions ahead,
       and both are counted in the latency budget.
     - bench run ``burst`` (24 adjacent bits, inside one beat and across a beat boundary)
   * - DR-10
     - A 200 x 134 um core gives 50.4% utilization on the plan's own estimate, not 52%.
     - moderate
     - The core is derived from the synthesized scan netlist's area plus the macros, divided
       by 0.52, at 1.5:1.
     - the floorplan check in CI
   * - DR-11
     - M5 to M7 above the Chien region also carried the 64-bit write bus from the west and the
       clock trunk from a south-centre pin.
     - moderate
     - Words are assembled beside the banks, the byte stream and clock trunk use a south
       corridor, and the track-share script reports the region and the corridor apart.
     - flow/checks/track_share.py after routing and its record (Track share of power and
       signals on M5 to M7, run at a12fe0b): signals take 16.0% and 23.8% of the Chien
       region's M5 and M6 tracks, and the south corridor carries only clock wire (0.10% of
       its M5 tracks), so the byte stream does not take the corridor as planned
   * - RC-1
     - A core reset alone cleared ch_ready asynchronously, just before a clk_ch edge. The
       sequencer still saw ready and moved on while the framer did not count the beat, so
       every later packet was misframed.
     - serious
     - Only rst_ch_n clears ch_ready asynchronously. A core reset lowers it on a clk_ch edge
       through a synchronizer, and the framer, which stays out of reset, counts every beat it
       takes.
     - bench run ``reset_core`` (mid-input, then correct groups); crossings check of the
       netlist
   * - RC-2
     - The asynchronously asserted copy of rst_ch_n reached running core logic. Falling
       inside a setup window, it could reach the parser but not the abort logic, so a slot
       was never freed; three such events hang the block.
     - serious
     - Only port flops see an asynchronously asserted reset. Every synchronous use passes
       two more flops, and the core learns of a channel reset only through a synchronized
       handshake flag.
     - structure of reset_sync and the ingest handshakes; bench run ``reset_ch`` with
       repeated channel resets followed by correct groups; crossings check of the netlist
   * - RC-3
     - The port budgets count from our own mean clock arrival, but the neighbours are
       balanced to 350 ps. A tree that closes at 250 ps leaves an output hold miss and an
       input setup shortfall of about 100 ps that sign-off does not see.
     - serious
     - After the tree is built, a stage at the clock port raises the whole core tree and the
       core port registers' leaves get stages of their own, until the port registers' mean
       arrival at SS (midway between early and late, as the port reference is) is between
       330 and 350 ps with every core sink at most 350 ps. The balance step writes the list
       of port registers that the check reads.
     - flow/checks/clock_tree.py on the routed database with the flow's SPEF, which misses a
       port mean outside 330 to 350 ps at SS, any core sink above 350 ps, or a skew above
       80 ps at SS, TT or FF; its bad case must miss
   * - RC-4
     - The FIFO flush after a channel reset skipped complete packets already taken at the
       port, so a group complete at the port was aborted and a register write vanished
       without an acknowledgment.
     - serious
     - No flush on a channel reset. The core drains every beat written before the reset and
       closes only the unfinished packet, with an abort record for a group and a result
       2'b11 acknowledgment for a two-beat packet.
     - bench run ``reset_ch`` with a complete group and a register write in the FIFO at the
       reset
