Moldavite-BCH interface
=======================

The block has one channel-side input stream on the west edge, a corrected-data stream and a
status stream on the east edge, two clocks with their resets, and the scan ports. Every
port is registered at the boundary. A transfer takes place on a rising edge of the port's
clock where valid and ready are both high.

Ports
-----

=================  =====  =====  ========  ===================================================
port               dir    width  clock     meaning
=================  =====  =====  ========  ===================================================
clk_core           in     1      (clock)   core clock, 900 MHz (10 ns in scan shift)
rst_core_n         in     1      async     core reset, active low
clk_ch             in     1      (clock)   channel clock, 450 MHz, asynchronous to clk_core
rst_ch_n           in     1      async     channel reset, active low
ch_data            in     16     clk_ch    channel beat
ch_valid           in     1      clk_ch    ch_data holds a beat
ch_ready           out    1      clk_ch    the block takes the beat
out_data           out    64     clk_core  corrected data beat
out_valid          out    1      clk_core  out_data holds a beat
out_last           out    1      clk_core  the beat is the last of its group
out_ready          in     1      clk_core  the host buffer takes the beat
stat_data          out    32     clk_core  status record
stat_valid         out    1      clk_core  stat_data holds a record
stat_ready         in     1      clk_core  the host takes the record
scan_en            in     1      static    scan shift enable
scan_mode          in     1      static    test mode: bypasses the reset synchronizers
scan_in            in     9      own       scan inputs, bit 8 for the channel chain
scan_out           out    9      own       scan outputs, bit 8 for the channel chain
=================  =====  =====  ========  ===================================================

clk_ch may have any phase and a period of one to four clk_core periods. Below two, ch_ready
throttles the stream.

scan_en and scan_mode are 0 in functional operation. The chains are stitched by the layout
flow. In the RTL, scan_out is driven low and scan_in is not read.

Packets
-------

The channel stream carries packets. The first beat of a packet is its header.

==========  ===========================================================================
header      meaning
bits
==========  ===========================================================================
15:12       packet type: 4'h1 group, 4'h2 register write, any other value unknown
11:0        group tag (group) or register address (register write)
==========  ===========================================================================

A group packet is the header and 2115 data beats, 2116 beats in all. Its 4230 bytes are the
four words in order (1052, 1052, 1059 and 1066 bytes, 4229 in all) and one pad byte, which
is ignored. Byte 2k of the data is ch_data[7:0] of data beat k, and byte 2k + 1 is
ch_data[15:8]. Within a byte, bit 7 is the first bit of the word in sending order.

Every other packet is exactly two beats, the header and one data beat. A register write
with a known address writes the data beat to the register. A register write with an unknown
address, and a packet of unknown type, are consumed whole and change nothing. Every packet
gets exactly one status record.

A register write takes effect for the groups whose headers follow it. Groups whose headers
came earlier keep the settings they started with, wherever they are in the block.

Registers
---------

=======  ==============  =====  ======  ==============================================================
address  name            bits   reset   meaning
=======  ==============  =====  ======  ==============================================================
12'h001  DECODE_CTRL     0      1       NESTED_EN: failed words get the nested pass
                         1      0       PASS_THROUGH: data leaves as received; decoding and the
                                        status record are unchanged
                         15:2   0       reserved, written as given and read as 0
12'h002  REFRESH_LIMIT   6:0    40      the group's REFRESH flag is set when its corrected count
                                        is at least this value
                         7      0       reserved, read as 0
                         12:8   0       WORD_LIMIT: the group's WORD_REFRESH flag is set when a word
                                        that decoded has a locator degree of at least this value,
                                        and 0 turns the flag off
                         15:13  0       reserved, read as 0
=======  ==============  =====  ======  ==============================================================

The registers are reset by rst_core_n only. A write sets every field of its register, so
a write of REFRESH_LIMIT with bits 12:8 at 0 also turns WORD_REFRESH off. Release 1.0 read
REFRESH_LIMIT bits 12:8 as 0 and always sent bit 7 of the group record as 0, which is what
release 1.1 does while WORD_LIMIT is 0.

Corrected data
--------------

Each group that is not aborted leaves as 512 beats of 64 bits, the data bits of words 0 to
3 in order, 128 beats a word, with out_last on the last beat. Parity and nested bits do not
leave the block. Beat m of word w carries data bytes 8m to 8m + 7 of that word, byte 8m + b
in out_data[8b+7:8b]. A data bit at position p of word w is therefore beat 128w + p / 64,
bit 8 ((p / 8) mod 8) + 7 - (p mod 8).

A word is corrected when it decoded in any pass and PASS_THROUGH was 0 at the group's
header. Every other word leaves as received.

A group's output starts only after its last input beat has been accepted, and after the
previous group's last beat. out_valid stays high, and out_data and out_last stay unchanged,
until the beat is taken.

Status records
--------------

Every packet gives one record, and the records leave in the order of the packets' headers.
A group's record follows its last data beat. stat_valid rises on the core edge after the one
that takes the group's last beat, when the status port is free. stat_valid stays high, and
stat_data stays unchanged, until the record is taken.

Group record (bits 31:30 = 2'b00):

=======  ===============================================================================
bits     field
=======  ===============================================================================
29:18    group tag from the header
17:14    FAIL mask: bit i set when word i did not decode and left as received
13:10    NESTED mask: bit i set when word i decoded in a nested pass (t = 20 or 24)
9        UNCORRECTABLE: the FAIL mask is not zero
8        REFRESH: the corrected count is at least REFRESH_LIMIT
7        WORD_REFRESH: a word that decoded has a locator degree of at least WORD_LIMIT,
         and WORD_LIMIT is not 0
6:0      corrected count: the sum of the locator degrees of the words that decoded
=======  ===============================================================================

A word's locator degree is L of the pass in which it decoded (at most 16 in the first
pass, 20 or 24 in a nested pass), which is the number of errors corrected in it. A word
that failed does not count toward either flag, whatever the degree of its passes.
WORD_REFRESH therefore compares the largest degree among the decoded words with
WORD_LIMIT. It is 0 when WORD_LIMIT is 0, and since no word decodes above 24, WORD_LIMIT
values of 25 to 31 never set it. PASS_THROUGH changes neither flag.

The two flags mark different pages. With the reset REFRESH_LIMIT of 40, a group whose
only errors are 15 in one word has a count of 15 and no REFRESH, yet that word was one
error short of needing the nested pass. With WORD_LIMIT at 12, WORD_REFRESH is set for it.
A group with 12 errors in every word has REFRESH set (count 48) and, with WORD_LIMIT at
13, no WORD_REFRESH.

Acknowledgment record (bits 31:30 = 2'b01), for a register write or an unknown packet:

=======  ===============================================================================
bits     field
=======  ===============================================================================
29:28    result: 2'b00 written, 2'b01 unknown address, 2'b10 unknown type,
         2'b11 cut by a channel reset before its data beat
27:16    header bits 11:0
15:0     the register's value after the write (result 2'b00), else the data beat, or 0
         when the packet was cut
=======  ===============================================================================

The value after a write reads reserved bits as 0. For REFRESH_LIMIT it holds WORD_LIMIT in
bits 12:8 and the group limit in bits 6:0, so a write of 16'hFFFF returns 16'h1F7F and a
write of 16'h1028 returns 16'h1028 (WORD_LIMIT 16, REFRESH_LIMIT 40).

Abort record (bits 31:30 = 2'b10), for a group cut by a channel reset:

=======  ===============================================================================
bits     field
=======  ===============================================================================
29:18    group tag from the header
17:0     0
=======  ===============================================================================

Bits 31:30 = 2'b11 are never sent.

Flow control and ordering
-------------------------

ch_ready is low while the 16-entry FIFO could be full, while rst_ch_n is asserted, while
rst_core_n is asserted beyond the window given under Resets, and until the handshakes
after a reset are done. A beat offered while ch_ready is low is not taken, and the sequencer holds
it.

The block holds three groups. A group header is taken from the FIFO only when a group slot
is free, so a slow host holds the channel stream back through the FIFO. Acknowledgment and
abort records wait in an eight-entry order queue behind the groups ahead of them. When that
queue is full, the parser stops taking packets.

Where requests meet on one resource inside the block, the outcome is fixed:

- Word-buffer bank: a read and a write to one bank in one cycle. The read (output) goes
  first and the write (from the channel stream) waits one cycle. Neither is lost and no
  port sees the difference.
- Syndrome and state memories: each has one port shared by fixed priority, given in
  doc/units.rst. A requester waits for its grant. The order between requesters is free and
  no port sees it.
- Error-position memories: each group uses one of the two memories, alternately. The Chien
  unit does not start a group's search until the group two places ahead has left the output
  stage, so writes and reads never meet on one memory.
- BM and Chien units between groups: the oldest group that needs a nested pass has the
  Chien unit until its sequence ends and the BM unit first. First passes of younger groups
  then wait. Groups still complete in arrival order.
- Configuration against groups in flight: the settings are taken at each group's header.
  A register write never changes a group whose header came before it.
- Status against acknowledgment order: records follow packet order exactly, so an
  acknowledgment leaves after the records of all earlier groups, however long their
  decoding takes.

Resets
------

Each reset is asserted asynchronously and released synchronously in every domain it
reaches, through two non-scan flip-flops. scan_mode bypasses the synchronizers. A reset in
operation may be of any length, and each acts as a full reset of its domain.

Power-on: both resets are asserted together for at least 16 channel cycles, with both
clocks running. Both FIFO pointers are zeroed only while both resets are asserted, and the
zeroing waits for a settled window of several cycles in each domain, so a shorter
power-on reset can leave them unknown. After both are released, ch_ready rises once both
domains have completed their handshakes. In simulation at 2:1 it rises 12 to 14 channel
cycles after the later release when both are released within one channel cycle (14 when
the clock edges coincide), and as soon as 9 when one domain was released earlier.

Channel reset alone (rst_ch_n low, rst_core_n high):

- ch_ready falls at once, asynchronously, and stays low until the reset has been released,
  the core has acknowledged it, and the handshake has completed.
- Every beat taken before the reset is processed by the core, which drains the FIFO first.
  That includes a beat still in the input register when rst_ch_n falls: the register
  writes it to the FIFO on the next clk_ch edge, before the synchronous reset arrives.
  Packets that were complete at the port are handled normally.
- The packet that was cut, if any, is closed by the core: a cut group is dropped, its slot
  freed, and an abort record is issued in packet order; a cut two-beat packet gets an
  acknowledgment with result 2'b11. A group whose output had started is never cut, since
  output starts only after the last input beat.
- The write pointer keeps its value. The sequencer shares rst_ch_n and restarts at a packet
  boundary, so the first beat after the reset is a header.
- In the first cycle in which ch_ready is high after the reset, a beat offered is taken as a
  header.

Core reset alone (rst_core_n low, rst_ch_n high):

- out_valid and stat_valid fall at once, asynchronously. Every group in the block is lost
  without a record, and the configuration registers return to their reset values. The host
  buffer interface shares rst_core_n.
- ch_ready falls on a clk_ch edge through a synchronizer of the core's state. The
  framer, which is not in reset, keeps counting packet lengths: beats taken before ch_ready
  falls are written to the FIFO and flushed, and once ch_ready rises again the framer
  discards the rest of a packet that was cut and forwards from the next header.
- In the first six channel cycles after rst_core_n falls (eight when the clk_ch period is
  below two clk_core periods), ch_ready may be high or rise, and every beat taken then is
  flushed. After them it is low until the core has left reset and flushed the FIFO.
- The read pointer keeps its value during the reset, and the flush moves it to the
  synchronized write pointer.
- No record is issued for a packet that was lost. The first record after the reset belongs
  to the first packet whose header is forwarded after the flush.
- In the first cycle after the reset ends, out_valid and stat_valid are low, and out_ready
  and stat_ready are ignored until a beat or record is offered.

In operation the two resets may overlap by any amount. Each then acts as it does alone, in
the order in which they are asserted, so a core reset also loses the record of a packet cut
by an earlier channel reset if that record has not left.

No port takes a transfer while the logic behind it is in reset.
