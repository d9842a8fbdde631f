// Unit bench of u_ingest and u_wbuf on two asynchronous clocks
`timescale 1ps / 1ps

module tb_ingest;

  // clocks and resets
  int ch_period = 2222;
  int ch_phase = 377;
  int seed = 1;

  logic clk = 1'b0;
  logic clk_ch = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ch_n = 1'b0;
  logic rst;

  initial begin
    void'($value$plusargs("ch_period=%d", ch_period));
    void'($value$plusargs("ch_phase=%d", ch_phase));
    void'($value$plusargs("seed=%d", seed));
  end

  always begin
    #555 clk = 1'b1;
    #556 clk = 1'b0;
  end

  initial begin
    #(ch_phase);
    forever begin
      #(ch_period / 2) clk_ch = 1'b1;
      #(ch_period - ch_period / 2) clk_ch = 1'b0;
    end
  end

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_core_n),
    .scan_mode (1'b0),
    .arst_n    (),
    .srst      (rst)
  );

  // design under test
  logic [15:0] ch_data = '0;
  logic        ch_valid = 1'b0;
  logic        ch_ready;
  logic        bs_valid;
  logic [7:0]  bs_byte;
  logic [1:0]  bs_slot;
  logic [1:0]  bs_word;
  logic        bs_first;
  logic        bs_last;
  logic        bs_abort;
  logic        slot_free = 1'b0;
  logic [1:0]  slot_next = 2'd0;
  logic        grp_start;
  logic [11:0] grp_tag;
  logic        grp_nested_en;
  logic        grp_pass_through;
  logic [6:0]  grp_refresh_limit;
  logic [4:0]  grp_word_limit;
  logic        grp_end;
  logic        grp_abort;
  logic        oq_push;
  logic        oq_group;
  logic [1:0]  oq_slot;
  logic [31:0] oq_record;
  logic        oq_full = 1'b0;
  logic        wr_req;
  logic [2:0]  wr_bank;
  logic [7:0]  wr_row;
  logic [63:0] wr_data;
  logic        wr_accept;
  logic        rd_req = 1'b0;
  logic [2:0]  rd_bank = '0;
  logic [7:0]  rd_row = '0;
  logic [63:0] rd_data;

  ingest u_ingest (
    .clk_ch            (clk_ch),
    .rst_ch_n          (rst_ch_n),
    .ch_data           (ch_data),
    .ch_valid          (ch_valid),
    .ch_ready          (ch_ready),
    .clk               (clk),
    .rst               (rst),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .bs_valid          (bs_valid),
    .bs_byte           (bs_byte),
    .bs_slot           (bs_slot),
    .bs_word           (bs_word),
    .bs_first          (bs_first),
    .bs_last           (bs_last),
    .bs_abort          (bs_abort),
    .slot_free         (slot_free),
    .slot_next         (slot_next),
    .grp_start         (grp_start),
    .grp_tag           (grp_tag),
    .grp_nested_en     (grp_nested_en),
    .grp_pass_through  (grp_pass_through),
    .grp_refresh_limit (grp_refresh_limit),
    .grp_word_limit    (grp_word_limit),
    .grp_end           (grp_end),
    .grp_abort         (grp_abort),
    .oq_push           (oq_push),
    .oq_group          (oq_group),
    .oq_slot           (oq_slot),
    .oq_record         (oq_record),
    .oq_full           (oq_full),
    .wr_req            (wr_req),
    .wr_bank           (wr_bank),
    .wr_row            (wr_row),
    .wr_data           (wr_data),
    .wr_accept         (wr_accept)
  );

  wbuf u_wbuf (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .rd_req    (rd_req),
    .rd_bank   (rd_bank),
    .rd_row    (rd_row),
    .rd_data   (rd_data),
    .wr_req    (wr_req),
    .wr_bank   (wr_bank),
    .wr_row    (wr_row),
    .wr_data   (wr_data),
    .wr_accept (wr_accept)
  );

  // error count and named checks
  int errors = 0;
  int checks_bytes = 0;
  int checks_records = 0;
  int checks_groups = 0;
  int checks_aborts = 0;
  int checks_writes = 0;
  int checks_reads = 0;

  function automatic void fail(input string what);
    errors++;
    $display("%0t ERROR %s", $time, what);
    if (errors >= 20) begin
      $fatal(1, "too many errors");
    end
  endfunction

  // reference model: expectations built from the beats taken at the port

  typedef enum {E_GROUP, E_RECORD, E_ABORT} event_t;

  typedef struct {
    event_t      kind;
    int          seq;
    logic [11:0] tag;
    logic        nested_en;
    logic        pass_through;
    logic [6:0]  refresh_limit;
    logic [4:0]  word_limit;
    logic [31:0] record;
  } control_t;

  typedef struct {
    int         seq;
    logic [7:0] value;
    logic [1:0] word;
    logic       first;
    logic       last;
    logic       group_last;
  } byte_t;

  typedef struct {
    int          seq;
    logic [1:0]  word;
    int          index;
    logic [63:0] data;
  } write_t;

  control_t exp_control[$];
  byte_t    exp_bytes[$];
  write_t   exp_writes[$];
  int       slot_of_seq[int];

  // model registers
  logic       model_nested_en = 1'b1;
  logic       model_pass_through = 1'b0;
  logic [6:0] model_refresh_limit = 7'd40;
  logic [4:0] model_word_limit = 5'd0;

  function automatic int word_bytes(input int word);
    return word == 0 ? 1052 : word == 1 ? 1052 : word == 2 ? 1059 : 1066;
  endfunction

  // packet at the port
  logic [15:0] packet[$];
  int          packet_index = 0;
  int          packet_seq = 0;
  bit          packet_lost = 1'b0;
  int          next_seq = 0;
  int          next_tag = 12'h100;

  // group byte state of the packet in progress
  int          model_word;
  int          model_word_byte;
  logic [63:0] model_assembly;

  // core reset seen at the port: packets taken until ch_ready returns are lost
  bit core_cut = 1'b0;

  function automatic void model_group_byte(input logic [7:0] value);
    byte_t entry;
    entry.seq = packet_seq;
    entry.value = value;
    entry.word = 2'(model_word);
    entry.first = model_word_byte == 0;
    entry.last = model_word_byte == word_bytes(model_word) - 1;
    entry.group_last = entry.last && model_word == 3;
    exp_bytes.push_back(entry);
    if (model_word_byte < 1024) begin
      model_assembly[8 * (model_word_byte % 8) +: 8] = value;
      if (model_word_byte % 8 == 7) begin
        write_t write;
        write.seq = packet_seq;
        write.word = 2'(model_word);
        write.index = model_word_byte / 8;
        write.data = model_assembly;
        exp_writes.push_back(write);
      end
    end
    if (entry.last) begin
      model_word++;
      model_word_byte = 0;
    end else begin
      model_word_byte++;
    end
  endfunction

  function automatic void model_beat(input logic [15:0] beat, input int index);
    logic [3:0] kind;
    kind = packet[0][15:12];
    if (index == 0) begin
      packet_seq = next_seq;
      next_seq++;
      packet_lost = core_cut;
      model_word = 0;
      model_word_byte = 0;
      if (!packet_lost && kind == 4'h1) begin
        control_t entry;
        entry.kind = E_GROUP;
        entry.seq = packet_seq;
        entry.tag = beat[11:0];
        entry.nested_en = model_nested_en;
        entry.pass_through = model_pass_through;
        entry.refresh_limit = model_refresh_limit;
        entry.word_limit = model_word_limit;
        exp_control.push_back(entry);
      end
      return;
    end
    if (packet_lost) begin
      return;
    end
    if (kind == 4'h1) begin
      model_group_byte(beat[7:0]);
      if (index != 2115) begin
        model_group_byte(beat[15:8]);
      end
    end else begin
      control_t entry;
      entry.kind = E_RECORD;
      entry.seq = packet_seq;
      if (kind != 4'h2) begin
        entry.record = {2'b01, 2'b10, packet[0][11:0], beat};
      end else if (packet[0][11:0] == 12'h001) begin
        model_nested_en = beat[0];
        model_pass_through = beat[1];
        entry.record = {2'b01, 2'b00, packet[0][11:0], 14'd0, beat[1:0]};
      end else if (packet[0][11:0] == 12'h002) begin
        model_refresh_limit = beat[6:0];
        model_word_limit = beat[12:8];
        entry.record = {2'b01, 2'b00, packet[0][11:0], 3'd0, beat[12:8], 1'b0, beat[6:0]};
      end else begin
        entry.record = {2'b01, 2'b01, packet[0][11:0], beat};
      end
      exp_control.push_back(entry);
    end
  endfunction

  // a channel reset closes the packet that was cut
  function automatic void model_channel_cut();
    control_t entry;
    if (packet_index == 0 || packet_index == packet.size() || packet_lost) begin
      return;
    end
    entry.seq = packet_seq;
    if (packet[0][15:12] == 4'h1) begin
      entry.kind = E_ABORT;
    end else begin
      entry.kind = E_RECORD;
      entry.record = {2'b01, 2'b11, packet[0][11:0], 16'h0000};
    end
    exp_control.push_back(entry);
  endfunction

  function automatic void model_core_reset();
    exp_control.delete();
    exp_bytes.delete();
    exp_writes.delete();
    model_nested_en = 1'b1;
    model_pass_through = 1'b0;
    model_refresh_limit = 7'd40;
    model_word_limit = 5'd0;
  endfunction

  // channel sequencer

  // traffic controls set by the scenario
  int  gap_percent = 0;
  int  group_percent = 70;
  bit  hold_after_short_header = 1'b0;
  bit  held = 1'b0;
  bit  paused = 1'b0;
  bit  regenerate = 1'b0;
  int  packets_sent = 0;

  function automatic void new_packet();
    int choice;
    packet.delete();
    packet_index = 0;
    choice = $urandom_range(99);
    if (choice < group_percent) begin
      packet.push_back({4'h1, 12'(next_tag)});
      next_tag++;
      for (int k = 0; k < 2115; k++) begin
        packet.push_back(16'($urandom));
      end
    end else begin
      int pick;
      pick = $urandom_range(5);
      case (pick)
        0: packet.push_back({4'h2, 12'h001});
        1: packet.push_back({4'h2, 12'h001});
        2: packet.push_back({4'h2, 12'h002});
        3: packet.push_back({4'h2, 12'(12'h003 + $urandom_range(100))});
        4: packet.push_back({4'h0, 12'($urandom)});
        default: packet.push_back({4'(4'h3 + $urandom_range(12)), 12'($urandom)});
      endcase
      packet.push_back(16'($urandom));
    end
  endfunction

  // port checks
  int  core_fall_edges = 0;
  bit  core_window = 1'b0;
  bit  core_seen_high = 1'b0;
  bit  core_seen_low = 1'b0;
  bit  ready_low_after = 1'b0;
  bit  wait_first_ch = 1'b0;
  bit  wait_first_core = 1'b0;
  int  first_access_ch = 0;
  int  first_access_core = 0;
  int  stall_edges = 0;
  bit  count_stalls = 1'b0;
  bit  ch_in_reset = 1'b1;
  bit  ch_reset_seen = 1'b0;

  // The core's synchronous reset rises within two core cycles of rst_core_n, and ch_ready
  // falls on the third channel edge after that: four channel cycles at 2.222 ns.
  int  ready_fall_edges;
  initial begin
    #1;
    ready_fall_edges = 3 + (2222 + ch_period - 1) / ch_period;
  end

  always @(posedge clk_ch) begin
    if (u_ingest.u_fifo.wr_open && fifo_level() > 16) begin
      fail("FIFO holds more than 16 beats");
    end

    // transfer at this edge
    if (ch_valid && ch_ready) begin
      if (!rst_ch_n) begin
        fail("channel transfer while rst_ch_n is low");
      end
      if (core_window && !ready_low_after && core_fall_edges >= ready_fall_edges) begin
        fail($sformatf("channel transfer %0d channel cycles into a core reset", core_fall_edges));
      end
      if (core_window && ready_low_after && !core_seen_low) begin
        fail("channel transfer before the core left its reset");
      end
    end
    if (core_window) begin
      if (!ch_ready && core_fall_edges >= ready_fall_edges) begin
        ready_low_after = 1'b1;
      end
      core_fall_edges++;
    end

    if (!rst_ch_n || ch_reset_seen) begin
      ch_reset_seen = 1'b0;
      if (!ch_in_reset) begin
        model_channel_cut();
      end
      ch_in_reset = 1'b1;
      packet.delete();
      packet_index = 0;
      ch_valid <= 1'b0;
      wait_first_ch = 1'b1;
    end else begin
      ch_in_reset = 1'b0;

      // end of a core cut: the first edge with ch_ready after the core left reset
      if (core_cut && core_seen_low && ready_low_after && ch_ready) begin
        core_cut = 1'b0;
        core_window = 1'b0;
        if (wait_first_core) begin
          wait_first_core = 1'b0;
          if (ch_valid) begin
            first_access_core++;
          end else begin
            fail("no beat offered in the first ready cycle after a core reset");
          end
        end
      end
      if (wait_first_ch && ch_ready) begin
        wait_first_ch = 1'b0;
        if (ch_valid && packet_index == 0) begin
          first_access_ch++;
        end else begin
          fail("first beat after a channel reset is not a header offered at once");
        end
      end
      if (count_stalls && ch_valid && !ch_ready) begin
        stall_edges++;
      end

      if (ch_valid && ch_ready) begin
        model_beat(packet[packet_index], packet_index);
        if (packet_index == 0 && packet.size() == 2 && hold_after_short_header) begin
          held = 1'b1;
        end
        packet_index++;
        if (packet_index == packet.size()) begin
          packets_sent++;
          new_packet();
        end
      end
      if (packet.size() == 0 || (regenerate && packet_index == 0)) begin
        new_packet();
      end
      regenerate = 1'b0;

      // a beat is always offered while the first ready cycle after a reset is awaited
      if (held || (!wait_first_ch && !wait_first_core
                   && ((paused && packet_index == 0)
                       || (gap_percent > 0 && $urandom_range(99) < gap_percent)))) begin
        ch_valid <= 1'b0;
      end else begin
        ch_valid <= 1'b1;
        ch_data <= packet[packet_index];
      end
    end
  end

  // The sequencer shares rst_ch_n, so even a pulse between two edges resets it.
  always @(negedge rst_ch_n) begin
    ch_reset_seen = 1'b1;
    ch_valid = 1'b0;
    #1;
    if (ch_ready) begin
      fail("ch_ready still high after rst_ch_n fell");
    end
  end

  always @(negedge rst_core_n) begin
    core_cut = 1'b1;
    core_window = 1'b1;
    core_fall_edges = 0;
    core_seen_high = 1'b0;
    core_seen_low = 1'b0;
    ready_low_after = 1'b0;
    wait_first_core = 1'b1;
    if (packet_index != 0) begin
      packet_lost = 1'b1;
    end
  end

  // scheduler, order queue and output reads

  bit  slot_busy[3];
  int  slot_release_at[3];
  bit  slot_hold = 1'b0;
  int  release_delay = 1;
  int  oq_count = 0;
  int  oq_pop_percent = 100;
  int  read_percent = 30;
  int  cycle = 0;
  bit  rst_last = 1'b1;

  logic [63:0] shadow[8][256];
  bit          shadow_valid[8][256];
  bit          read_pipe_valid[2];
  logic [63:0] read_pipe_data[2];

  // throughput figures
  bit  count_bubbles = 1'b0;
  int  bubbles = 0;
  bit  in_group_stream = 1'b0;
  int  last_group_start = -1;
  int  group_period_max = 0;
  int  group_period_min = 1 << 30;
  int  groups_started = 0;
  int  groups_ended = 0;
  int  aborts_seen = 0;
  int  records_seen = 0;

  function automatic void check_outputs();
    if (bs_valid) begin
      byte_t entry;
      if (exp_bytes.size() == 0) begin
        fail("unexpected byte");
      end else begin
        entry = exp_bytes.pop_front();
        checks_bytes++;
        if (bs_byte != entry.value || bs_word != entry.word || bs_first != entry.first
            || bs_last != entry.last || grp_end != entry.group_last) begin
          fail($sformatf("byte %h w%0d f%b l%b e%b, expected %h w%0d f%b l%b e%b", bs_byte,
                         bs_word, bs_first, bs_last, grp_end, entry.value, entry.word,
                         entry.first, entry.last, entry.group_last));
        end
        if (!slot_of_seq.exists(entry.seq) || bs_slot != 2'(slot_of_seq[entry.seq])) begin
          fail("byte in the wrong slot");
        end
        in_group_stream = !entry.group_last;
      end
    end else if (count_bubbles && in_group_stream) begin
      bubbles++;
    end
    if (grp_start) begin
      control_t entry;
      if (exp_control.size() == 0 || exp_control[0].kind != E_GROUP) begin
        fail("unexpected grp_start");
      end else begin
        entry = exp_control.pop_front();
        checks_groups++;
        if (grp_tag != entry.tag || grp_nested_en != entry.nested_en
            || grp_pass_through != entry.pass_through
            || grp_refresh_limit != entry.refresh_limit || grp_word_limit != entry.word_limit) begin
          fail($sformatf("group start fields: tag %h/%h settings %b%b%0d,%0d/%b%b%0d,%0d", grp_tag,
                         entry.tag, grp_nested_en, grp_pass_through, grp_refresh_limit,
                         grp_word_limit, entry.nested_en, entry.pass_through, entry.refresh_limit,
                         entry.word_limit));
        end
        if (!slot_free || slot_busy[slot_next]) begin
          fail("grp_start without a free slot");
        end
        if (!oq_push || !oq_group || oq_slot != slot_next) begin
          fail("group header without its order-queue entry");
        end
        if (exp_bytes.size() != 0 && exp_bytes[0].seq < entry.seq) begin
          fail("group started before the bytes of an earlier group");
        end
        slot_of_seq[entry.seq] = int'(slot_next);
        if (count_bubbles && last_group_start >= 0) begin
          int period;
          period = cycle - last_group_start;
          if (period > group_period_max) begin
            group_period_max = period;
          end
          if (period < group_period_min) begin
            group_period_min = period;
          end
        end
        last_group_start = cycle;
        groups_started++;
      end
    end else if (oq_push) begin
      control_t entry;
      if (oq_group) begin
        fail("group entry pushed without grp_start");
      end else if (exp_control.size() == 0 || exp_control[0].kind != E_RECORD) begin
        fail($sformatf("unexpected record %h", oq_record));
      end else begin
        entry = exp_control.pop_front();
        checks_records++;
        records_seen++;
        if (oq_record != entry.record) begin
          fail($sformatf("record %h, expected %h", oq_record, entry.record));
        end
        if (exp_bytes.size() != 0 && exp_bytes[0].seq < entry.seq) begin
          fail("record pushed before the bytes of an earlier group");
        end
      end
    end
    if (oq_push && oq_full) begin
      fail("order-queue push while full");
    end

    if (grp_end && !bs_valid) begin
      fail("grp_end without the last byte");
    end
    if (grp_end) begin
      groups_ended++;
      slot_release_at[bs_slot] = cycle + release_delay;
    end

    if (bs_abort != grp_abort) begin
      fail("bs_abort and grp_abort differ");
    end
    if (bs_abort) begin
      control_t entry;
      if (exp_control.size() == 0 || exp_control[0].kind != E_ABORT) begin
        fail("unexpected abort");
      end else begin
        entry = exp_control.pop_front();
        checks_aborts++;
        aborts_seen++;
        if (!slot_of_seq.exists(entry.seq) || bs_slot != 2'(slot_of_seq[entry.seq])) begin
          fail("abort in the wrong slot");
        end
        if (exp_bytes.size() != 0 && exp_bytes[0].seq <= entry.seq) begin
          fail("abort before the last byte taken");
        end
        slot_release_at[bs_slot] = cycle + release_delay;
      end
      in_group_stream = 1'b0;
    end

    if (wr_accept) begin
      write_t entry;
      if (exp_writes.size() == 0) begin
        fail("unexpected word-buffer write");
      end else begin
        int slot;
        entry = exp_writes.pop_front();
        checks_writes++;
        slot = slot_of_seq.exists(entry.seq) ? slot_of_seq[entry.seq] : -1;
        if (wr_data != entry.data || int'(wr_bank) != entry.index % 8
            || int'(wr_row) != 64 * slot + 16 * int'(entry.word) + entry.index / 8) begin
          fail($sformatf("write bank %0d row %0d data %h, expected %0d %0d %h", wr_bank,
                         wr_row, wr_data, entry.index % 8,
                         64 * slot + 16 * int'(entry.word) + entry.index / 8, entry.data));
        end
      end
    end
    if (wr_accept != (wr_req && !(rd_req && rd_bank == wr_bank))) begin
      fail("wr_accept against the bank priority rule");
    end
  endfunction

  always @(posedge clk) begin
    cycle++;

    // read data issued two cycles earlier
    if (read_pipe_valid[1]) begin
      checks_reads++;
      if (rd_data !== read_pipe_data[1]) begin
        fail($sformatf("word-buffer read %h, expected %h", rd_data, read_pipe_data[1]));
      end
    end
    read_pipe_valid[1] = read_pipe_valid[0];
    read_pipe_data[1] = read_pipe_data[0];
    read_pipe_valid[0] = rd_req && shadow_valid[rd_bank][rd_row];
    read_pipe_data[0] = shadow[rd_bank][rd_row];
    if (wr_accept) begin
      shadow[wr_bank][wr_row] = wr_data;
      shadow_valid[wr_bank][wr_row] = 1'b1;
    end

    if (rst) begin
      if (!rst_last) begin
        model_core_reset();
        core_seen_high = 1'b1;
        for (int s = 0; s < 3; s++) begin
          slot_busy[s] = 1'b0;
        end
        oq_count = 0;
        in_group_stream = 1'b0;
      end
      if (rst_last && (bs_valid || bs_abort || grp_end || grp_abort || wr_req || grp_start
                       || oq_push)) begin
        fail("ingest output active during the core reset");
      end
    end else begin
      if (core_seen_high) begin
        core_seen_low = 1'b1;
      end
      check_outputs();
      if (grp_start) begin
        slot_busy[slot_next] = 1'b1;
        slot_release_at[slot_next] = 1 << 30;
      end
      if (oq_push) begin
        oq_count++;
      end
      for (int s = 0; s < 3; s++) begin
        if (slot_busy[s] && !slot_hold && cycle >= slot_release_at[s]) begin
          slot_busy[s] = 1'b0;
        end
      end
      if (oq_count > 0 && $urandom_range(99) < oq_pop_percent) begin
        oq_count--;
      end
    end
    rst_last = rst;

    // next cycle's inputs
    slot_free <= !slot_busy[0] || !slot_busy[1] || !slot_busy[2];
    slot_next <= !slot_busy[0] ? 2'd0 : !slot_busy[1] ? 2'd1 : 2'd2;
    oq_full <= oq_count >= 8;
    if (!rst && $urandom_range(99) < read_percent) begin
      rd_req <= 1'b1;
      rd_bank <= 3'($urandom);
      rd_row <= 8'($urandom_range(191));
    end else begin
      rd_req <= 1'b0;
    end
  end

  // scenario

  // the mix applies from the next packet that has not started
  task automatic set_mix(input int percent);
    group_percent = percent;
    regenerate = 1'b1;
    while (regenerate) begin
      @(posedge clk_ch);
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_packets(input int count);
    int target;
    target = packets_sent + count;
    while (packets_sent < target) begin
      @(posedge clk_ch);
    end
  endtask

  // wait until the block is idle and every expectation has been met
  task automatic settle();
    int quiet;
    quiet = 0;
    paused = 1'b1;
    while (quiet < 200) begin
      @(posedge clk);
      if (exp_control.size() == 0 && exp_bytes.size() == 0 && exp_writes.size() == 0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    paused = 1'b0;
  endtask

  // resets change away from the clock edges, as a reset meeting its recovery time would
  task automatic pulse_channel_reset(input int length);
    #137;
    rst_ch_n = 1'b0;
    #(length);
    rst_ch_n = 1'b1;
  endtask

  task automatic pulse_core_reset(input int length);
    #137;
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
  endtask

  function automatic int fifo_level();
    return int'(u_ingest.u_fifo.write_count - u_ingest.u_fifo.read_count) & 31;
  endfunction

  // wait for a FIFO level while the parser holds a group header
  task automatic fill_behind_group_header(input int level);
    slot_hold = 1'b1;
    for (int s = 0; s < 3; s++) begin
      slot_busy[s] = 1'b1;
    end
    set_mix(100);
    while (fifo_level() < level) begin
      @(posedge clk);
    end
  endtask

  task automatic release_slots();
    slot_hold = 1'b0;
    for (int s = 0; s < 3; s++) begin
      slot_release_at[s] = cycle + 5;
    end
  endtask

  // cut a two-beat packet after its header
  task automatic cut_short_packet(input bit channel, input int length);
    set_mix(0);
    hold_after_short_header = 1'b1;
    while (!held) begin
      @(posedge clk_ch);
    end
    core_cycles(3);
    if (channel) begin
      pulse_channel_reset(length);
    end else begin
      pulse_core_reset(length);
    end
    hold_after_short_header = 1'b0;
    held = 1'b0;
  endtask

  int ready_after_power_on = 0;
  int resets_ch = 0;
  int resets_core = 0;

  initial begin
    int unused;
    unused = $urandom(seed);
    new_packet();

    // power-on: both resets
    #50000;
    rst_ch_n = 1'b1;
    #3000;
    rst_core_n = 1'b1;
    begin
      int edges;
      edges = 0;
      while (!ch_ready) begin
        @(posedge clk_ch);
        edges++;
      end
      ready_after_power_on = edges;
    end

    $display("%0t phase: full rate, back-to-back groups with a few short packets", $time);
    count_bubbles = 1'b1;
    count_stalls = 1'b1;
    set_mix(85);
    wait_packets(12);
    count_bubbles = 1'b0;
    count_stalls = 1'b0;
    $display("full rate: %0d groups started, group period %0d..%0d core cycles, %0d byte bubbles, %0d channel stall edges",
             groups_started, group_period_min, group_period_max, bubbles, stall_edges);

    $display("%0t phase: random gaps and back-pressure", $time);
    gap_percent = 30;
    set_mix(50);
    oq_pop_percent = 20;
    release_delay = 300;
    wait_packets(16);
    gap_percent = 0;
    oq_pop_percent = 100;
    release_delay = 1;
    settle();

    $display("%0t phase: channel reset mid-group with the FIFO nearly full behind a waiting header", $time);
    fill_behind_group_header(12);
    pulse_channel_reset(20000);
    resets_ch++;
    core_cycles(40);
    release_slots();
    set_mix(60);
    wait_packets(3);
    settle();

    $display("%0t phase: channel reset with complete two-beat packets and a cut group in the FIFO", $time);
    oq_pop_percent = 0;
    set_mix(0);
    oq_count = 8;
    wait_packets(3);
    set_mix(100);
    while (fifo_level() < 14) begin
      @(posedge clk);
    end
    pulse_channel_reset(5000);
    resets_ch++;
    core_cycles(50);
    oq_pop_percent = 100;
    set_mix(60);
    wait_packets(3);
    settle();

    $display("%0t phase: channel reset after the header of a register write", $time);
    cut_short_packet(1'b1, 8000);
    resets_ch++;
    set_mix(60);
    wait_packets(3);
    settle();

    $display("%0t phase: full FIFO held behind a waiting header", $time);
    fill_behind_group_header(15);
    core_cycles(300);
    release_slots();
    set_mix(60);
    wait_packets(3);
    settle();

    $display("%0t phase: FIFO full of two-beat packets released at once", $time);
    oq_pop_percent = 0;
    set_mix(0);
    oq_count = 8;
    while (fifo_level() < 15) begin
      @(posedge clk);
    end
    core_cycles(100);
    oq_pop_percent = 100;
    set_mix(50);
    wait_packets(4);
    settle();

    $display("%0t phase: channel reset right after the one before", $time);
    set_mix(50);
    for (int delay = 0; delay < 6; delay++) begin
      wait_packets(1);
      core_cycles($urandom_range(300, 20));
      pulse_channel_reset(3000);
      resets_ch++;
      while (!ch_ready) begin
        @(posedge clk_ch);
      end
      repeat (delay) @(posedge clk_ch);
      pulse_channel_reset(3000);
      resets_ch++;
      core_cycles(100);
    end
    wait_packets(4);
    settle();

    $display("%0t phase: short channel pulse mid-group", $time);
    set_mix(100);
    wait_packets(1);
    core_cycles(700);
    pulse_channel_reset(400);
    resets_ch++;
    wait_packets(2);
    settle();

    $display("%0t phase: core reset mid-group at full rate", $time);
    set_mix(100);
    wait_packets(1);
    core_cycles(1500);
    pulse_core_reset(10000);
    resets_core++;
    wait_packets(3);
    settle();

    $display("%0t phase: core reset with the FIFO nearly full behind a waiting header", $time);
    fill_behind_group_header(13);
    pulse_core_reset(6000);
    resets_core++;
    core_cycles(30);
    release_slots();
    set_mix(60);
    wait_packets(3);
    settle();

    $display("%0t phase: core reset after the header of a register write", $time);
    cut_short_packet(1'b0, 7000);
    resets_core++;
    set_mix(60);
    wait_packets(3);
    settle();

    $display("%0t phase: core reset with complete two-beat packets filling the FIFO", $time);
    oq_pop_percent = 0;
    set_mix(0);
    oq_count = 8;
    while (fifo_level() < 15) begin
      @(posedge clk);
    end
    pulse_core_reset(20000);
    resets_core++;
    oq_pop_percent = 100;
    set_mix(30);
    wait_packets(8);
    settle();

    $display("%0t phase: core reset during the release of the one before", $time);
    set_mix(30);
    for (int delay = 0; delay < 4; delay++) begin
      pulse_core_reset(5000);
      resets_core++;
      while (u_ingest.u_fifo.link_state != 3'd2) begin
        @(posedge clk);
      end
      core_cycles(delay);
      pulse_core_reset(300);
      resets_core++;
      wait_packets(3);
    end
    settle();

    $display("%0t phase: channel reset near the end of a core reset", $time);
    set_mix(50);
    for (int offset = -12; offset <= 12; offset++) begin
      wait_packets(1);
      core_cycles($urandom_range(400, 20));
      // every other round with the FIFO empty, so that a flush ends at once
      if (offset % 2 == 0) begin
        settle();
        paused = 1'b1;
      end
      fork
        pulse_core_reset(20000);
        begin
          #(20000 + offset * 1111);
          pulse_channel_reset(4000 + $urandom_range(3000));
        end
      join
      resets_core++;
      resets_ch++;
      paused = 1'b0;
      core_cycles(200);
    end
    wait_packets(4);
    settle();

    $display("%0t phase: core reset just after the core acknowledged a channel reset", $time);
    set_mix(50);
    for (int delay = 0; delay < 8; delay++) begin
      wait_packets(1);
      core_cycles($urandom_range(300, 20));
      pulse_channel_reset(3000);
      resets_ch++;
      while (!u_ingest.u_fifo.down_ack) begin
        @(posedge clk);
      end
      core_cycles(delay);
      pulse_core_reset(2000);
      resets_core++;
      core_cycles(100);
    end
    wait_packets(4);
    settle();

    $display("%0t phase: short core pulse mid-group", $time);
    set_mix(100);
    wait_packets(1);
    core_cycles(900);
    pulse_core_reset(300);
    resets_core++;
    wait_packets(2);
    settle();

    $display("%0t phase: random resets of one domain in random traffic", $time);
    gap_percent = 20;
    set_mix(40);
    release_delay = 50;
    for (int round = 0; round < 24; round++) begin
      int pick;
      core_cycles($urandom_range(5000, 200));
      pick = $urandom_range(99);
      if (pick < 50) begin
        pulse_channel_reset($urandom_range(30000, 300));
        resets_ch++;
      end else begin
        pulse_core_reset($urandom_range(30000, 300));
        resets_core++;
      end
    end
    core_cycles(2000);

    $display("%0t phase: correct groups after the last reset", $time);
    gap_percent = 0;
    release_delay = 1;
    set_mix(70);
    wait_packets(4);
    settle();

    $display("power-on: ch_ready after %0d channel cycles", ready_after_power_on);
    $display("resets: %0d channel, %0d core; first access in the first ready cycle after %0d channel and %0d core reset sequences",
             resets_ch, resets_core, first_access_ch, first_access_core);
    $display("checked: %0d bytes, %0d group starts, %0d records, %0d aborts, %0d writes, %0d reads",
             checks_bytes, checks_groups, checks_records, checks_aborts, checks_writes,
             checks_reads);
    if (wait_first_ch || wait_first_core) begin
      fail("no access after the last reset");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #2000000000;
    $display("state: ch_ready %b fifo %0d link %0d parser %0d beat %b slots %b%b%b oq %0d expected %0d/%0d/%0d",
             ch_ready, fifo_level(), u_ingest.u_fifo.link_state, u_ingest.u_parser.state,
             u_ingest.u_parser.beat_valid, slot_busy[0], slot_busy[1], slot_busy[2], oq_count,
             exp_control.size(), exp_bytes.size(), exp_writes.size());
    $fatal(1, "FAIL time-out");
  end

endmodule
