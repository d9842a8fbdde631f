diff -ruN a/rtl/bch_decoder.sv b/rtl/bch_decoder.sv
--- a/rtl/bch_decoder.sv
+++ b/rtl/bch_decoder.sv
@@ -41,6 +41,7 @@
   logic            grp_nested_en;
   logic            grp_pass_through;
   logic [6:0]      grp_refresh_limit;
+  logic [4:0]      grp_word_limit;
   logic            grp_end;
   logic            grp_abort;
   logic            oq_push;
@@ -183,6 +184,7 @@
     .grp_nested_en     (grp_nested_en),
     .grp_pass_through  (grp_pass_through),
     .grp_refresh_limit (grp_refresh_limit),
+    .grp_word_limit    (grp_word_limit),
     .grp_end           (grp_end),
     .grp_abort         (grp_abort),
     .oq_push           (oq_push),
@@ -338,6 +340,7 @@
     .grp_nested_en     (grp_nested_en),
     .grp_pass_through  (grp_pass_through),
     .grp_refresh_limit (grp_refresh_limit),
+    .grp_word_limit    (grp_word_limit),
     .grp_end           (grp_end),
     .grp_abort         (grp_abort),
     .bs_slot           (bs_slot),
diff -ruN a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -9,7 +9,8 @@
   output logic [15:0] write_value,
   output logic        nested_en,
   output logic        pass_through,
-  output logic [6:0]  refresh_limit
+  output logic [6:0]  refresh_limit,
+  output logic [4:0]  word_limit
 );
 
   localparam logic [11:0] ADDR_DECODE_CTRL = 12'h001;
@@ -30,6 +31,7 @@
     end
     if (refresh_limit_hit) begin
       write_value[6:0] = write_data[6:0];
+      write_value[12:8] = write_data[12:8];
     end
   end
 
@@ -38,11 +40,13 @@
       nested_en <= 1'b1;
       pass_through <= 1'b0;
       refresh_limit <= 7'd40;
+      word_limit <= 5'd0;
     end else if (write_en && decode_ctrl_hit) begin
       nested_en <= write_data[0];
       pass_through <= write_data[1];
     end else if (write_en && refresh_limit_hit) begin
       refresh_limit <= write_data[6:0];
+      word_limit <= write_data[12:8];
     end
   end
 
diff -ruN a/rtl/core_parser.sv b/rtl/core_parser.sv
--- a/rtl/core_parser.sv
+++ b/rtl/core_parser.sv
@@ -24,6 +24,7 @@
   input  logic        cfg_nested_en,
   input  logic        cfg_pass_through,
   input  logic [6:0]  cfg_refresh_limit,
+  input  logic [4:0]  cfg_word_limit,
 
   // byte stream
   output logic        bs_valid,
@@ -42,6 +43,7 @@
   output logic        grp_nested_en,
   output logic        grp_pass_through,
   output logic [6:0]  grp_refresh_limit,
+  output logic [4:0]  grp_word_limit,
   output logic        grp_end,
   output logic        grp_abort,
 
@@ -190,6 +192,7 @@
   assign grp_nested_en = cfg_nested_en;
   assign grp_pass_through = cfg_pass_through;
   assign grp_refresh_limit = cfg_refresh_limit;
+  assign grp_word_limit = cfg_word_limit;
 
   // register write and acknowledgment
   assign cfg_write = short_data && short_header[15:12] == TYPE_WRITE;
diff -ruN a/rtl/ingest.sv b/rtl/ingest.sv
--- a/rtl/ingest.sv
+++ b/rtl/ingest.sv
@@ -33,6 +33,7 @@
   output logic        grp_nested_en,
   output logic        grp_pass_through,
   output logic [6:0]  grp_refresh_limit,
+  output logic [4:0]  grp_word_limit,
   output logic        grp_end,
   output logic        grp_abort,
 
@@ -71,6 +72,7 @@
   logic        cfg_nested_en;
   logic        cfg_pass_through;
   logic [6:0]  cfg_refresh_limit;
+  logic [4:0]  cfg_word_limit;
 
   reset_sync u_ch_reset (
     .clk       (clk_ch),
@@ -120,7 +122,8 @@
     .write_value   (cfg_value),
     .nested_en     (cfg_nested_en),
     .pass_through  (cfg_pass_through),
-    .refresh_limit (cfg_refresh_limit)
+    .refresh_limit (cfg_refresh_limit),
+    .word_limit    (cfg_word_limit)
   );
 
   core_parser u_parser (
@@ -140,6 +143,7 @@
     .cfg_nested_en     (cfg_nested_en),
     .cfg_pass_through  (cfg_pass_through),
     .cfg_refresh_limit (cfg_refresh_limit),
+    .cfg_word_limit    (cfg_word_limit),
     .bs_valid          (bs_valid),
     .bs_byte           (bs_byte),
     .bs_slot           (bs_slot),
@@ -154,6 +158,7 @@
     .grp_nested_en     (grp_nested_en),
     .grp_pass_through  (grp_pass_through),
     .grp_refresh_limit (grp_refresh_limit),
+    .grp_word_limit    (grp_word_limit),
     .grp_end           (grp_end),
     .grp_abort         (grp_abort),
     .oq_push           (oq_push),
diff -ruN a/rtl/sched.sv b/rtl/sched.sv
--- a/rtl/sched.sv
+++ b/rtl/sched.sv
@@ -18,6 +18,7 @@
   input  logic            grp_nested_en,
   input  logic            grp_pass_through,
   input  logic [6:0]      grp_refresh_limit,
+  input  logic [4:0]      grp_word_limit,
   input  logic            grp_end,
   input  logic            grp_abort,
   input  logic [1:0]      bs_slot,
@@ -156,6 +157,7 @@
   logic              slot_nested_en [3];
   logic              slot_pass_through [3];
   logic [6:0]        slot_limit [3];
+  logic [4:0]        slot_word_limit [3];
   logic              slot_seq [3];
   logic              slot_sums [3];
   logic [5:0]        slot_row [3];
@@ -304,6 +306,8 @@
   logic [6:0]        fin_count;
   logic [6:0]        slot_count [3];
   logic              slot_refresh [3];
+  logic              fin_word_refresh;
+  logic              slot_word_refresh [3];
 
   clock_gate u_gate (
     .clk_in  (clk),
@@ -693,6 +697,7 @@
         slot_nested_en[slot_next] <= grp_nested_en;
         slot_pass_through[slot_next] <= grp_pass_through;
         slot_limit[slot_next] <= grp_refresh_limit;
+        slot_word_limit[slot_next] <= grp_word_limit;
         slot_seq[slot_next] <= next_seq;
         slot_sums[slot_next] <= 1'b0;
         slot_row[slot_next] <= '0;
@@ -780,6 +785,7 @@
         slot_state[nest_slot] <= S_READY;
         slot_count[nest_slot] <= fin_count;
         slot_refresh[nest_slot] <= fin_count >= slot_limit[nest_slot];
+        slot_word_refresh[nest_slot] <= fin_word_refresh;
       end
 
       // a cut group keeps no pending work; jobs in flight end on their own
@@ -1075,12 +1081,16 @@
     end
   end
 
-  // corrected count of the group being closed
+  // corrected count and word flag of the group being closed
   always_comb begin
     fin_count = '0;
+    fin_word_refresh = 1'b0;
     for (int w = 0; w < 4; w++) begin
       if (word_state[nest_slot][w] == W_DECODED) begin
         fin_count = fin_count + {1'b0, word_deg[nest_slot][w]};
+        if (slot_word_limit[nest_slot] != 5'd0 && word_deg[nest_slot][w] >= {1'b0, slot_word_limit[nest_slot]}) begin
+          fin_word_refresh = 1'b1;
+        end
       end
     end
   end
@@ -1101,7 +1111,7 @@
       look_record = {2'b10, slot_tag[look_slot], 18'd0};
     end else begin
       look_record = {2'b00, slot_tag[look_slot], ~rec_decoded, rec_nested, ~&rec_decoded,
-                     slot_refresh[look_slot], 1'b0, slot_count[look_slot]};
+                     slot_refresh[look_slot], slot_word_refresh[look_slot], slot_count[look_slot]};
     end
   end
 
