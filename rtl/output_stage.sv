// Output stage. Entries leave the order queue in packet order: a record goes straight to
// the status port, a group waits until the scheduler has decoded or aborted its slot. A
// decoded group is read from the word buffer one beat per cycle while its error positions
// are read two per row ahead of the data. Each position is XORed into the beat at the head
// of the data queue, which stays there until no position of that beat is left, and then
// the group's record follows its last beat.
module output_stage (
  input  logic            clk,
  input  logic            rst,
  input  logic            arst_n,
  input  logic            scan_en,

  // order queue
  input  logic            oq_push,
  input  logic            oq_group,
  input  logic [1:0]      oq_slot,
  input  logic [31:0]     oq_record,
  output logic            oq_full,

  // slot table
  output logic [1:0]      look_slot,
  input  logic            look_ready,
  input  logic            look_aborted,
  input  logic            look_seq,
  input  logic [31:0]     look_record,
  input  logic [3:0]      look_apply,
  input  logic [3:0][5:0] look_row,
  input  logic [3:0][6:0] look_count,
  output logic            slot_release,
  output logic [1:0]      release_slot,

  // word buffer
  output logic            rd_req,
  output logic [2:0]      rd_bank,
  output logic [7:0]      rd_row,
  input  logic [63:0]     rd_data,

  // error positions
  output logic            ep_rd_req,
  output logic            ep_rd_buf,
  output logic [5:0]      ep_rd_row,
  input  logic [27:0]     ep_rd_data0,
  input  logic [27:0]     ep_rd_data1,

  // host
  output logic [63:0]     out_data,
  output logic            out_valid,
  output logic            out_last,
  input  logic            out_ready,
  output logic [31:0]     stat_data,
  output logic            stat_valid,
  input  logic            stat_ready
);

  localparam int DATA_DEPTH = 4;
  localparam int POS_DEPTH = 8;

  typedef enum logic [1:0] {
    IDLE,
    STREAM,
    RECORD
  } state_t;

  logic                   gclk;
  state_t                 state;
  logic                   head_valid;
  logic                   head_group;
  logic [1:0]             head_slot;
  logic [31:0]            head_record;
  logic                   pop;
  logic                   stat_load;
  logic [31:0]            stat_next;
  logic                   group_begin;

  logic [1:0]             group_slot;
  logic                   group_seq;
  logic [31:0]            group_record;
  logic [3:0]             list_apply;
  logic [3:0][5:0]        list_row;
  logic [3:0][6:0]        list_count;

  logic [9:0]             read_beat;
  logic                   read_issue;
  logic [2:0]             read_credit;
  logic                   read_stage1;
  logic                   read_stage2;
  logic [DATA_DEPTH-1:0][63:0] data_entry;
  logic [1:0]             data_write;
  logic [1:0]             data_read;
  logic [2:0]             data_count;
  logic                   data_head;

  logic [2:0]             fetch_word;
  logic [1:0]             fetch_next;
  logic [6:0]             fetch_left;
  logic [5:0]             fetch_row;
  logic                   fetch_issue;
  logic                   fetch_stage1;
  logic                   fetch_stage2;
  logic [1:0]             fetch_word1;
  logic [1:0]             fetch_word2;
  logic                   fetch_pair1;
  logic                   fetch_pair2;
  logic                   fetch_end;
  logic [27:0]            fetch_data;
  logic [POS_DEPTH-1:0][14:0] pos_entry;
  logic [2:0]             pos_write;
  logic [2:0]             pos_read;
  logic [3:0]             pos_count;
  logic [3:0]             pos_credit;
  logic [3:0]             pos_added;

  logic [9:0]             apply_beat;
  logic [14:0]            cand0;
  logic [14:0]            cand1;
  logic [14:0]            cand2;
  logic                   in0;
  logic                   in1;
  logic                   in2;
  logic                   hit0;
  logic                   hit1;
  logic                   next_known;
  logic                   next_in;
  logic                   beat_done;
  logic [63:0]            beat_mask;
  logic [63:0]            beat_data;
  logic                   beat_last;

  logic                   skid_valid;
  logic [63:0]            skid_data;
  logic                   skid_last;
  logic                   out_take;
  logic                   out_free;

  // clock gate, held open by reset
  clock_gate u_gate (
    .clk_in  (clk),
    .en      (rst | oq_push | head_valid | (state != IDLE) | stat_valid),
    .test_en (scan_en),
    .clk_out (gclk)
  );

  status_queue #(
    .DEPTH (8)
  ) u_queue (
    .clk         (gclk),
    .rst         (rst),
    .push        (oq_push),
    .push_group  (oq_group),
    .push_slot   (oq_slot),
    .push_record (oq_record),
    .full        (oq_full),
    .pop         (pop),
    .head_valid  (head_valid),
    .head_group  (head_group),
    .head_slot   (head_slot),
    .head_record (head_record)
  );

  assign look_slot = head_slot;

  // queue head
  always_comb begin
    pop = 1'b0;
    stat_load = 1'b0;
    stat_next = head_record;
    group_begin = 1'b0;
    slot_release = 1'b0;
    release_slot = head_slot;
    if (state == IDLE && head_valid) begin
      if (!head_group) begin
        stat_load = !stat_valid;
        pop = !stat_valid;
      end else if (look_ready && look_aborted) begin
        stat_next = look_record;
        stat_load = !stat_valid;
        pop = !stat_valid;
        slot_release = !stat_valid;
      end else if (look_ready) begin
        group_begin = 1'b1;
      end
    end
    if (state == RECORD) begin
      stat_next = group_record;
      stat_load = !stat_valid;
      pop = !stat_valid;
      slot_release = !stat_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (group_begin) begin
            state <= STREAM;
          end
        end
        STREAM: begin
          if (out_take && out_last) begin
            state <= RECORD;
          end
        end
        default: begin
          if (!stat_valid) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (group_begin) begin
      group_slot <= head_slot;
      group_seq <= look_seq;
      group_record <= look_record;
      list_apply <= look_apply;
      list_row <= look_row;
      list_count <= look_count;
    end
  end

  // word-buffer reads
  assign read_credit = data_count + {2'b00, read_stage1} + {2'b00, read_stage2};
  assign read_issue = state == STREAM && !read_beat[9] && read_credit < 3'(DATA_DEPTH);
  assign rd_req = read_issue;
  assign rd_bank = read_beat[2:0];
  assign rd_row = {group_slot, read_beat[8:3]};

  always_ff @(posedge gclk) begin
    if (rst) begin
      read_beat <= '0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else begin
      if (group_begin) begin
        read_beat <= '0;
      end else if (read_issue) begin
        read_beat <= read_beat + 1'b1;
      end
      read_stage1 <= read_issue;
      read_stage2 <= read_stage1;
    end
  end

  // error-position reads
  assign fetch_issue = state == STREAM && fetch_left != '0 && pos_credit <= 4'(POS_DEPTH - 2);
  assign pos_credit = pos_count + {2'b00, fetch_stage1, 1'b0} + {2'b00, fetch_stage2, 1'b0};
  assign ep_rd_req = fetch_issue;
  assign ep_rd_buf = group_seq;
  assign ep_rd_row = fetch_row;
  assign fetch_end = fetch_word[2] && !fetch_stage1 && !fetch_stage2;
  assign fetch_next = fetch_word[1:0] + 2'd1;

  always_ff @(posedge gclk) begin
    if (rst) begin
      fetch_word <= 3'd4;
      fetch_left <= '0;
      fetch_row <= '0;
      fetch_stage1 <= 1'b0;
      fetch_stage2 <= 1'b0;
    end else begin
      if (group_begin) begin
        fetch_word <= '0;
        fetch_left <= look_apply[0] ? look_count[0] : 7'd0;
        fetch_row <= look_row[0];
      end else if (fetch_issue) begin
        fetch_row <= fetch_row + 1'b1;
        fetch_left <= fetch_left > 7'd1 ? fetch_left - 7'd2 : 7'd0;
      end else if (state == STREAM && fetch_left == '0 && !fetch_word[2]) begin
        fetch_word <= fetch_word + 1'b1;
        if (fetch_word != 3'd3) begin
          fetch_left <= list_apply[fetch_next] ? list_count[fetch_next] : 7'd0;
          fetch_row <= list_row[fetch_next];
        end
      end
      fetch_stage1 <= fetch_issue;
      fetch_stage2 <= fetch_stage1;
      fetch_word1 <= fetch_word[1:0];
      fetch_word2 <= fetch_word1;
      fetch_pair1 <= fetch_left > 7'd1;
      fetch_pair2 <= fetch_pair1;
    end
  end

  // position queue: each entry is a beat number and the bit within the beat
  assign fetch_data = group_seq ? ep_rd_data1 : ep_rd_data0;
  assign pos_added = fetch_stage2 ? (fetch_pair2 ? 4'd2 : 4'd1) : 4'd0;
  assign cand0 = pos_entry[pos_read];
  assign cand1 = pos_entry[pos_read + 3'd1];
  assign cand2 = pos_entry[pos_read + 3'd2];

  always_ff @(posedge gclk) begin
    if (fetch_stage2) begin
      pos_entry[pos_write] <= {fetch_word2, fetch_data[12:6], fetch_data[5:3],
                               ~fetch_data[2:0]};
      if (fetch_pair2) begin
        pos_entry[pos_write + 3'd1] <= {fetch_word2, fetch_data[26:20], fetch_data[19:17],
                                        ~fetch_data[16:14]};
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      pos_write <= '0;
      pos_read <= '0;
      pos_count <= '0;
    end else begin
      if (fetch_stage2) begin
        pos_write <= pos_write + (fetch_pair2 ? 3'd2 : 3'd1);
      end
      pos_read <= pos_read + {2'b00, hit0} + {2'b00, hit1};
      pos_count <= pos_count + pos_added - {3'b000, hit0} - {3'b000, hit1};
    end
  end

  // correction of the head beat
  assign data_head = data_count != '0;
  assign in0 = pos_count > 4'd0 && cand0[14:6] == apply_beat[8:0];
  assign in1 = pos_count > 4'd1 && cand1[14:6] == apply_beat[8:0];
  assign in2 = pos_count > 4'd2 && cand2[14:6] == apply_beat[8:0];
  assign hit0 = data_head && in0;
  assign hit1 = hit0 && in1;

  // A beat is finished only when the position after the ones applied now is known to
  // belong to a later beat, so a beat with many errors stays at the head.
  always_comb begin
    if (hit1) begin
      next_known = pos_count > 4'd2 || fetch_end;
      next_in = in2;
    end else if (hit0) begin
      next_known = pos_count > 4'd1 || fetch_end;
      next_in = in1;
    end else begin
      next_known = pos_count > 4'd0 || fetch_end;
      next_in = in0;
    end
  end

  assign beat_done = data_head && next_known && !next_in;
  assign beat_mask = (hit0 ? 64'd1 << cand0[5:0] : 64'd0) ^ (hit1 ? 64'd1 << cand1[5:0] : 64'd0);
  assign beat_data = data_entry[data_read] ^ beat_mask;
  assign beat_last = apply_beat[8:0] == 9'd511;

  always_ff @(posedge gclk) begin
    for (int i = 0; i < DATA_DEPTH; i++) begin
      if (read_stage2 && data_write == 2'(i)) begin
        data_entry[i] <= rd_data;
      end else if (data_head && data_read == 2'(i)) begin
        data_entry[i] <= beat_data;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      data_write <= '0;
      data_read <= '0;
      data_count <= '0;
      apply_beat <= '0;
    end else begin
      if (read_stage2) begin
        data_write <= data_write + 1'b1;
      end
      if (beat_done && !skid_valid) begin
        data_read <= data_read + 1'b1;
      end
      if (read_stage2 && !(beat_done && !skid_valid)) begin
        data_count <= data_count + 1'b1;
      end else if (!read_stage2 && beat_done && !skid_valid) begin
        data_count <= data_count - 1'b1;
      end
      if (group_begin) begin
        apply_beat <= '0;
      end else if (beat_done && !skid_valid) begin
        apply_beat <= apply_beat + 1'b1;
      end
    end
  end

  // skid register and port register; the port's ready reaches no further than these
  assign out_take = out_valid && out_ready;
  assign out_free = !out_valid || out_ready;

  always_ff @(posedge gclk) begin
    if (out_free) begin
      if (skid_valid) begin
        out_data <= skid_data;
        out_last <= skid_last;
      end else begin
        out_data <= beat_data;
        out_last <= beat_last;
      end
    end
    if (!skid_valid && !out_free) begin
      skid_data <= beat_data;
      skid_last <= beat_last;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (out_free) begin
      skid_valid <= 1'b0;
    end else if (beat_done) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge gclk or negedge arst_n) begin
    if (!arst_n) begin
      out_valid <= 1'b0;
    end else if (rst) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid || beat_done;
    end
  end

  // status port
  always_ff @(posedge gclk) begin
    if (stat_load) begin
      stat_data <= stat_next;
    end
  end

  always_ff @(posedge gclk or negedge arst_n) begin
    if (!arst_n) begin
      stat_valid <= 1'b0;
    end else if (rst) begin
      stat_valid <= 1'b0;
    end else if (stat_load) begin
      stat_valid <= 1'b1;
    end else if (stat_ready) begin
      stat_valid <= 1'b0;
    end
  end

endmodule
