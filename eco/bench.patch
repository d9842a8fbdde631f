--- a/tb/bch_decoder_tb.sv
+++ b/tb/bch_decoder_tb.sv
@@ -2,11 +2,13 @@
 module bch_decoder_tb;
 
   localparam int GROUP_LINES = 4166;
+  localparam int WRITE_LINES = 4;
   localparam int INPUT_BEATS = 2116;
   localparam int OUTPUT_BEATS = 512;
   localparam int EXPECT_LINE = 2116;
   localparam int STATUS_LINE = 4164;
-  localparam int FILE_GROUPS = 32;
+  localparam int FILE_LINES = 32 * GROUP_LINES;
+  localparam int FILE_BLOCKS = 128;
   localparam int FILE_SLOTS = 4;
   localparam int MAX_PACKETS = 256;
   localparam int CH_PHASE_PS = 373;
@@ -57,14 +59,22 @@
   );
 
   // case files
-  logic [16:0] case_mem [FILE_SLOTS * FILE_GROUPS * GROUP_LINES];
-  int          file_groups [FILE_SLOTS];
+  logic [16:0] case_mem [FILE_SLOTS * FILE_LINES];
+  int          file_blocks [FILE_SLOTS];
   string       file_names [FILE_SLOTS];
+  int          block_start [FILE_SLOTS * FILE_BLOCKS];
+  bit          block_is_group [FILE_SLOTS * FILE_BLOCKS];
+
+  // settings that the file's own writes leave at each block
+  logic [1:0]  block_ctrl [FILE_SLOTS * FILE_BLOCKS];
+  logic [6:0]  block_limit [FILE_SLOTS * FILE_BLOCKS];
+  logic [4:0]  block_word_limit [FILE_SLOTS * FILE_BLOCKS];
 
   // packets
   int          packet_count;
   bit          pkt_is_group [MAX_PACKETS];
   int          pkt_base [MAX_PACKETS];
+  int          pkt_block [MAX_PACKETS];
   logic [15:0] pkt_header [MAX_PACKETS];
   logic [15:0] pkt_data [MAX_PACKETS];
   int          pkt_beats_in [MAX_PACKETS];
@@ -75,6 +85,7 @@
   bit          pkt_pass_through [MAX_PACKETS];
   bit          pkt_nested_en [MAX_PACKETS];
   logic [6:0]  pkt_limit [MAX_PACKETS];
+  logic [4:0]  pkt_word_limit [MAX_PACKETS];
   logic [31:0] pkt_record [MAX_PACKETS];
   longint      pkt_in_end [MAX_PACKETS];
   longint      pkt_out_end [MAX_PACKETS];
@@ -86,6 +97,7 @@
   // register model
   logic [1:0] model_ctrl;
   logic [6:0] model_limit;
+  logic [4:0] model_word_limit;
 
   typedef enum int {HOST_READY, HOST_RANDOM, HOST_HELD} host_mode_t;
 
@@ -135,6 +147,7 @@
     packet_count = 0;
     model_ctrl = 2'b01;
     model_limit = 7'd40;
+    model_word_limit = 5'd0;
     core_cycle = 0;
     last_activity = 0;
     power_on_done = 1'b0;
@@ -158,7 +171,7 @@
     stat_stalled = 1'b0;
     stalled_record = '0;
     for (int i = 0; i < FILE_SLOTS; i++) begin
-      file_groups[i] = 0;
+      file_blocks[i] = 0;
       file_names[i] = "";
     end
   end
@@ -211,8 +224,12 @@
   endfunction
 
   // case file access
-  function automatic int case_base(input int file, input int group);
-    return (file * FILE_GROUPS + group) * GROUP_LINES;
+  function automatic int block_id(input int file, input int block);
+    return file * FILE_BLOCKS + block;
+  endfunction
+
+  function automatic int case_base(input int file, input int block);
+    return block_start[block_id(file, block)];
   endfunction
 
   function automatic logic [15:0] case_line(input int base, input int line);
@@ -268,44 +285,156 @@
     return status[17:14] | status[13:10];
   endfunction
 
+  // register writes
+  function automatic logic [31:0] short_record(input logic [15:0] header, input logic [15:0] data);
+    if (header[15:12] != 4'h2) begin
+      return {2'b01, 2'b10, header[11:0], data};
+    end
+    if (header[11:0] == 12'h001) begin
+      return {2'b01, 2'b00, header[11:0], 14'b0, data[1:0]};
+    end
+    if (header[11:0] == 12'h002) begin
+      return {2'b01, 2'b00, header[11:0], 3'b0, data[12:8], 1'b0, data[6:0]};
+    end
+    return {2'b01, 2'b01, header[11:0], data};
+  endfunction
+
+  function automatic void apply_write(input logic [15:0] header, input logic [15:0] data, inout logic [1:0] ctrl,
+                                      inout logic [6:0] limit, inout logic [4:0] word_limit);
+    if (header[15:12] != 4'h2) begin
+      return;
+    end
+    if (header[11:0] == 12'h001) begin
+      ctrl = data[1:0];
+    end
+    if (header[11:0] == 12'h002) begin
+      limit = data[6:0];
+      word_limit = data[12:8];
+    end
+  endfunction
+
+  // WORD_REFRESH where the data bits settle it, else -1. A decoded word's degree is at least
+  // its count of changed data bits, at most the count less the other words' changed bits, and
+  // at most the t of its pass. The largest degree is also at least the mean.
+  function automatic int word_refresh_bound(input int base, input logic [3:0] decoded, input logic [3:0] nested,
+                                            input int count, input int word_limit);
+    int changed [4];
+    int known;
+    int words;
+    int highest;
+    if (word_limit == 0) begin
+      return 0;
+    end
+    known = 0;
+    words = 0;
+    for (int word = 0; word < 4; word++) begin
+      changed[word] = decoded[word] ? data_errors(base, word) : 0;
+      known += changed[word];
+      words += int'(decoded[word]);
+    end
+    for (int word = 0; word < 4; word++) begin
+      if (decoded[word] && changed[word] >= word_limit) begin
+        return 1;
+      end
+    end
+    if ((word_limit - 1) * words < count) begin
+      return 1;
+    end
+    for (int word = 0; word < 4; word++) begin
+      highest = count - known + changed[word];
+      if (highest > (nested[word] ? 24 : 16)) begin
+        highest = nested[word] ? 24 : 16;
+      end
+      if (decoded[word] && highest >= word_limit) begin
+        return -1;
+      end
+    end
+    return 0;
+  endfunction
+
   // load and sanity check
   task automatic load_cases(input int file, input string name);
-    int base;
-    int lines;
-    logic [31:0] status;
+    int          base;
+    int          line;
+    int          block;
+    int          id;
+    int          bound;
+    logic [1:0]  ctrl;
+    logic [6:0]  limit;
+    logic [4:0]  word_limit;
     logic [15:0] header;
-    base = case_base(file, 0);
-    for (int i = 0; i < FILE_GROUPS * GROUP_LINES; i++) begin
+    logic [31:0] status;
+    int          groups;
+    base = file * FILE_LINES;
+    for (int i = 0; i < FILE_LINES; i++) begin
       case_mem[base + i] = 17'h1_0000;
     end
     $readmemh(name, case_mem, base);
-    lines = 0;
-    while (lines < FILE_GROUPS * GROUP_LINES && !case_mem[base + lines][16]) begin
-      lines++;
-    end
-    if (lines == 0 || lines % GROUP_LINES != 0 || lines == FILE_GROUPS * GROUP_LINES) begin
-      fail($sformatf("%s holds %0d lines, not whole groups of %0d", name, lines, GROUP_LINES));
-    end
-    file_groups[file] = lines / GROUP_LINES;
     file_names[file] = name;
-    for (int group = 0; group < file_groups[file]; group++) begin
-      base = case_base(file, group);
-      status = case_status(base);
-      header = case_line(base, 0);
-      if (header[15:12] != 4'h1) begin
-        fail($sformatf("%s group %0d: header %h is not a group header", name, group, header));
-      end
-      if (status[31:30] != 2'b00 || status[29:18] != header[11:0] || status[7]
-          || status[9] != (status[17:14] != 0) || status[8] != (status[6:0] >= 7'd40)) begin
-        fail($sformatf("%s group %0d: status %h does not fit its header and the reset settings", name, group, status));
+
+    // Blocks follow each other with no gap. A group block is 4166 lines and a register
+    // write 4 lines (header, data beat and the expected acknowledgment).
+    ctrl = 2'b01;
+    limit = 7'd40;
+    word_limit = 5'd0;
+    line = 0;
+    block = 0;
+    groups = 0;
+    while (line < FILE_LINES && !case_mem[base + line][16]) begin
+      if (block == FILE_BLOCKS) begin
+        fail($sformatf("%s holds more than %0d blocks", name, FILE_BLOCKS));
+      end
+      header = case_mem[base + line][15:0];
+      if (header[15:12] != 4'h1 && header[15:12] != 4'h2) begin
+        fail($sformatf("%s line %0d: header %h starts no block", name, line, header));
+      end
+      id = block_id(file, block);
+      block_start[id] = base + line;
+      block_is_group[id] = header[15:12] == 4'h1;
+      block_ctrl[id] = ctrl;
+      block_limit[id] = limit;
+      block_word_limit[id] = word_limit;
+      line += block_is_group[id] ? GROUP_LINES : WRITE_LINES;
+      if (line >= FILE_LINES || case_mem[base + line - 1][16]) begin
+        fail($sformatf("%s block %0d (header %h) is cut short or fills the buffer", name, block, header));
+      end
+
+      if (block_is_group[id]) begin
+        status = case_status(block_start[id]);
+        if (status[31:30] != 2'b00 || status[29:18] != header[11:0] || status[9] != (status[17:14] != 0)
+            || status[8] != (status[6:0] >= limit) || (word_limit == 0 && status[7])) begin
+          fail($sformatf("%s block %0d: status %h does not fit its header and the settings %h %h", name, block, status,
+                         ctrl, {3'b0, word_limit, 1'b0, limit}));
+        end
+        bound = word_refresh_bound(block_start[id], ~status[17:14], status[13:10], status[6:0], word_limit);
+        if (bound >= 0 && status[7] != bound[0]) begin
+          fail($sformatf("%s block %0d: status %h, but its data bits give WORD_REFRESH %0d at WORD_LIMIT %0d",
+                         name, block, status, bound, word_limit));
+        end
+        groups++;
+      end else begin
+        status = {case_line(block_start[id], 3), case_line(block_start[id], 2)};
+        if (status !== short_record(header, case_line(block_start[id], 1))) begin
+          fail($sformatf("%s block %0d: acknowledgment %h, the bench expects %h", name, block, status,
+                         short_record(header, case_line(block_start[id], 1))));
+        end
+        apply_write(header, case_line(block_start[id], 1), ctrl, limit, word_limit);
       end
+      block++;
+    end
+    if (block == 0) begin
+      fail($sformatf("%s holds no block", name));
     end
-    $display("%s: %0d groups", name, file_groups[file]);
+    file_blocks[file] = block;
+    $display("%s: %0d groups, %0d register writes", name, groups, block - groups);
   endtask
 
   function automatic int find_group(input int file, input int low, input int high, input bit nested);
     logic [31:0] status;
-    for (int group = 0; group < file_groups[file]; group++) begin
+    for (int group = 0; group < file_blocks[file]; group++) begin
+      if (!block_is_group[block_id(file, group)]) begin
+        continue;
+      end
       status = case_status(case_base(file, group));
       if (status[6:0] >= low && status[6:0] <= high && (status[13:10] != 0) == nested) begin
         return group;
@@ -321,7 +450,10 @@
     int base;
     int total;
     logic [31:0] status;
-    for (int group = 0; group < file_groups[file]; group++) begin
+    for (int group = 0; group < file_blocks[file]; group++) begin
+      if (!block_is_group[block_id(file, group)]) begin
+        continue;
+      end
       base = case_base(file, group);
       status = case_status(base);
       total = 0;
@@ -343,10 +475,19 @@
     logic [3:0]  nested;
     int          count;
     int          total;
+    int          id;
+    int          word_refresh;
+    id = pkt_block[pid];
     status = case_status(pkt_base[pid]);
     failed = status[17:14];
     nested = status[13:10];
     count = status[6:0];
+    if (block_ctrl[id][1] && !pkt_pass_through[pid]) begin
+      fail($sformatf("group %h was made with PASS_THROUGH set, so its corrected data is unknown", pkt_header[pid][11:0]));
+    end
+    if (!block_ctrl[id][0] && pkt_nested_en[pid] && failed != 0) begin
+      fail($sformatf("group %h was made with NESTED_EN = 0, so its nested outcome is unknown", pkt_header[pid][11:0]));
+    end
     if (!pkt_nested_en[pid] && nested != 0) begin
       total = 0;
       for (int word = 0; word < 4; word++) begin
@@ -361,20 +502,18 @@
       failed = failed | nested;
       nested = 4'b0;
     end
-    return {2'b00, pkt_header[pid][11:0], failed, nested, failed != 0, 7'(count) >= pkt_limit[pid], 1'b0, 7'(count)};
-  endfunction
 
-  function automatic logic [31:0] short_record(input logic [15:0] header, input logic [15:0] data);
-    if (header[15:12] != 4'h2) begin
-      return {2'b01, 2'b10, header[11:0], data};
-    end
-    if (header[11:0] == 12'h001) begin
-      return {2'b01, 2'b00, header[11:0], 14'b0, data[1:0]};
-    end
-    if (header[11:0] == 12'h002) begin
-      return {2'b01, 2'b00, header[11:0], 9'b0, data[6:0]};
+    // the file's own bit serves only where the data bits leave it open
+    word_refresh = word_refresh_bound(pkt_base[pid], ~failed, nested, count, pkt_word_limit[pid]);
+    if (word_refresh < 0) begin
+      if (pkt_word_limit[pid] != block_word_limit[id] || failed != status[17:14]) begin
+        fail($sformatf("group %h: WORD_REFRESH at WORD_LIMIT %0d is unknown, since the file decoded it at %0d",
+                       pkt_header[pid][11:0], pkt_word_limit[pid], block_word_limit[id]));
+      end
+      word_refresh = status[7];
     end
-    return {2'b01, 2'b01, header[11:0], data};
+    return {2'b00, pkt_header[pid][11:0], failed, nested, failed != 0, 7'(count) >= pkt_limit[pid], word_refresh[0],
+            7'(count)};
   endfunction
 
   function automatic logic [63:0] expected_beat(input int pid, input int beat);
@@ -402,6 +541,8 @@
     pkt_pass_through[pid] = 1'b0;
     pkt_nested_en[pid] = 1'b1;
     pkt_limit[pid] = 7'd40;
+    pkt_word_limit[pid] = 5'd0;
+    pkt_block[pid] = 0;
     pkt_record[pid] = '0;
     pkt_in_end[pid] = 0;
     pkt_out_end[pid] = 0;
@@ -411,11 +552,12 @@
 
   function automatic int send_group(input int file, input int group);
     int pid;
-    if (group >= file_groups[file]) begin
-      fail($sformatf("%s has no group %0d", file_names[file], group));
+    if (group >= file_blocks[file] || !block_is_group[block_id(file, group)]) begin
+      fail($sformatf("%s has no group block %0d", file_names[file], group));
     end
     pid = new_packet();
     pkt_is_group[pid] = 1'b1;
+    pkt_block[pid] = block_id(file, group);
     pkt_base[pid] = case_base(file, group);
     pkt_header[pid] = case_line(pkt_base[pid], 0);
     send_queue.push_back(pid);
@@ -433,6 +575,18 @@
     return pid;
   endfunction
 
+  function automatic int send_block(input int file, input int block);
+    int base;
+    if (block >= file_blocks[file]) begin
+      fail($sformatf("%s has no block %0d", file_names[file], block));
+    end
+    if (block_is_group[block_id(file, block)]) begin
+      return send_group(file, block);
+    end
+    base = case_base(file, block);
+    return send_short(case_line(base, 0), case_line(base, 1));
+  endfunction
+
   function automatic int packet_length(input int pid);
     return pkt_is_group[pid] ? INPUT_BEATS : 2;
   endfunction
@@ -454,6 +608,7 @@
       pkt_pass_through[pid] = model_ctrl[1];
       pkt_nested_en[pid] = model_ctrl[0];
       pkt_limit[pid] = model_limit;
+      pkt_word_limit[pid] = model_word_limit;
       pkt_record[pid] = group_record(pid);
       data_queue.push_back(pid);
     end else begin
@@ -464,15 +619,10 @@
 
   task automatic packet_taken(input int pid);
     pkt_in_end[pid] = core_cycle;
-    if (pkt_lost[pid] || pkt_is_group[pid] || pkt_header[pid][15:12] != 4'h2) begin
+    if (pkt_lost[pid] || pkt_is_group[pid]) begin
       return;
     end
-    if (pkt_header[pid][11:0] == 12'h001) begin
-      model_ctrl = pkt_data[pid][1:0];
-    end
-    if (pkt_header[pid][11:0] == 12'h002) begin
-      model_limit = pkt_data[pid][6:0];
-    end
+    apply_write(pkt_header[pid], pkt_data[pid], model_ctrl, model_limit, model_word_limit);
   endtask
 
   // the sequencer drops a cut packet and restarts at a packet boundary
@@ -524,6 +674,7 @@
     ch_edges_since_core_reset = 0;
     model_ctrl = 2'b01;
     model_limit = 7'd40;
+    model_word_limit = 5'd0;
     out_stalled = 1'b0;
     stat_stalled = 1'b0;
   end
@@ -792,8 +943,8 @@
   endtask
 
   function automatic void stream_file(input int file);
-    for (int group = 0; group < file_groups[file]; group++) begin
-      void'(send_group(file, group));
+    for (int block = 0; block < file_blocks[file]; block++) begin
+      void'(send_block(file, block));
     end
   endfunction
 
@@ -801,6 +952,10 @@
     return {4'h2, address};
   endfunction
 
+  function automatic void write_limits(input int word_limit, input int limit);
+    void'(send_short(register_header(12'h002), {3'b0, 5'(word_limit), 1'b0, 7'(limit)}));
+  endfunction
+
   // runs
   task automatic run_workload();
     int    groups;
@@ -808,8 +963,8 @@
     load_cases(0, "tests/cases/workload.hex");
     load_cases(1, "tests/cases/clean.hex");
     for (int file = 0; file < 2; file++) begin
-      for (int group = 0; group < file_groups[file]; group++) begin
-        if (first_pass_failures(case_base(file, group)) != 0) begin
+      for (int group = 0; group < file_blocks[file]; group++) begin
+        if (block_is_group[block_id(file, group)] && first_pass_failures(case_base(file, group)) != 0) begin
           fail($sformatf("%s group %0d needs a nested pass", file_names[file], group));
         end
       end
@@ -835,7 +990,7 @@
     load_cases(0, "tests/cases/nested.hex");
     load_cases(1, "tests/cases/nottried.hex");
     for (int file = 0; file < 2; file++) begin
-      for (int group = 0; group < file_groups[file]; group++) begin
+      for (int group = 0; group < file_blocks[file]; group++) begin
         pid = send_group(file, group);
         wait_idle();
         failures = $countones(first_pass_failures(pkt_base[pid]));
@@ -890,7 +1045,7 @@
     stream_file(0);
     wait_idle();
     for (int file = 1; file < 4; file++) begin
-      for (int group = 0; group < file_groups[file]; group++) begin
+      for (int group = 0; group < file_blocks[file]; group++) begin
         void'(send_group(file, group));
         wait_idle();
       end
@@ -955,6 +1110,59 @@
     void'(send_group(2, 1));
     wait_idle();
 
+    // WORD_LIMIT at the degree of a word and one above it, in the first pass (13 and 16) and
+    // in a nested pass (24 and 22). The bench takes each degree from the changed data bits.
+    load_cases(3, "tests/cases/uncorrectable.hex");
+    write_limits(13, 40);
+    void'(send_group(0, 1));
+    write_limits(14, 40);
+    void'(send_group(0, 1));
+    write_limits(16, 40);
+    void'(send_group(2, 2));
+    write_limits(17, 40);
+    void'(send_group(2, 2));
+    write_limits(24, 40);
+    void'(send_group(2, 1));
+    write_limits(25, 40);
+    void'(send_group(2, 0));
+    write_limits(22, 40);
+    void'(send_group(1, data_only));
+    write_limits(23, 40);
+    void'(send_group(1, data_only));
+
+    // failed words above the limit, nested words that fail with NESTED_EN = 0, and
+    // PASS_THROUGH, which leaves the flag as it is
+    write_limits(9, 40);
+    void'(send_group(3, 0));
+    void'(send_short(register_header(12'h001), 16'h0000));
+    write_limits(8, 40);
+    void'(send_group(1, data_only));
+    void'(send_short(register_header(12'h001), 16'h0003));
+    write_limits(24, 40);
+    void'(send_group(2, 1));
+
+    // three groups in flight, each with the WORD_LIMIT of its header
+    void'(send_short(register_header(12'h001), 16'h0001));
+    write_limits(1, 40);
+    void'(send_group(1, data_only));
+    write_limits(31, 40);
+    void'(send_group(2, 1));
+    write_limits(24, 40);
+    void'(send_group(2, 0));
+    write_limits(0, 40);
+    wait_idle();
+
+    // the word refresh sets, each from the reset settings and back to them
+    load_cases(3, "tests/cases/wordlimit.hex");
+    stream_file(3);
+    wait_idle();
+    load_cases(3, "tests/cases/wordnested.hex");
+    stream_file(3);
+    wait_idle();
+    load_cases(3, "tests/cases/wordorder.hex");
+    stream_file(3);
+    wait_idle();
+
     // a full order queue stops the parser
     stat_mode = HOST_HELD;
     void'(send_group(0, 1));
@@ -1074,6 +1282,24 @@
     void'(send_group(0, 5));
     wait_idle();
 
+    // REFRESH_LIMIT writes cut after their headers change neither field. The group after
+    // the first is decoded at WORD_LIMIT 2 (flag set), and after the second at 0. A group
+    // cut at WORD_LIMIT 2 still gets an abort record of zeros.
+    write_limits(2, 40);
+    pid = send_short(register_header(12'h002), 16'h1F00);
+    wait_beats_in(pid, 1);
+    channel_reset(800);
+    void'(send_group(0, 5));
+    pid = send_group(0, 3);
+    wait_beats_in(pid, 1500);
+    channel_reset(800);
+    write_limits(0, 40);
+    pid = send_short(register_header(12'h002), 16'h0101);
+    wait_beats_in(pid, 1);
+    channel_reset(30000);
+    void'(send_group(0, 1));
+    wait_idle();
+
     // a group cut while its header waits in a full FIFO behind three held groups
     out_mode = HOST_HELD;
     void'(send_group(0, 0));
@@ -1126,7 +1352,7 @@
     load_cases(3, "tests/cases/burst.hex");
 
     // mid-input, long pulse; the registers return to their reset values
-    void'(send_short(register_header(12'h002), 16'h000A));
+    void'(send_short(register_header(12'h002), 16'h010A));
     void'(send_short(register_header(12'h001), 16'h0003));
     void'(send_group(0, 0));
     pid = send_group(0, 1);
