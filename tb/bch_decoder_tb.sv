// Self-checking top-level testbench of bch_decoder
module bch_decoder_tb;

  localparam int GROUP_LINES = 4166;
  localparam int WRITE_LINES = 4;
  localparam int INPUT_BEATS = 2116;
  localparam int OUTPUT_BEATS = 512;
  localparam int EXPECT_LINE = 2116;
  localparam int STATUS_LINE = 4164;
  localparam int FILE_LINES = 32 * GROUP_LINES;
  localparam int FILE_BLOCKS = 128;
  localparam int FILE_SLOTS = 4;
  localparam int MAX_PACKETS = 256;
  localparam int CH_PHASE_PS = 373;
  localparam int PROGRESS_CYCLES = 60000;
  localparam int RUN_CYCLES = 400000;
  // both resets together for 18 channel cycles, above the 16 that power-on needs
  localparam int BOTH_RESETS_NS = 40;

  // ports
  logic        clk_core;
  logic        rst_core_n;
  logic        clk_ch;
  logic        rst_ch_n;
  logic [15:0] ch_data;
  logic        ch_valid;
  wire         ch_ready;
  wire  [63:0] out_data;
  wire         out_valid;
  wire         out_last;
  logic        out_ready;
  wire  [31:0] stat_data;
  wire         stat_valid;
  logic        stat_ready;
  logic        scan_en;
  logic        scan_mode;
  logic [8:0]  scan_in;
  wire  [8:0]  scan_out;

  bch_decoder dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_ch     (clk_ch),
    .rst_ch_n   (rst_ch_n),
    .ch_data    (ch_data),
    .ch_valid   (ch_valid),
    .ch_ready   (ch_ready),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_last   (out_last),
    .out_ready  (out_ready),
    .stat_data  (stat_data),
    .stat_valid (stat_valid),
    .stat_ready (stat_ready),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // case files
  logic [16:0] case_mem [FILE_SLOTS * FILE_LINES];
  int          file_blocks [FILE_SLOTS];
  string       file_names [FILE_SLOTS];
  int          block_start [FILE_SLOTS * FILE_BLOCKS];
  bit          block_is_group [FILE_SLOTS * FILE_BLOCKS];

  // settings that the file's own writes leave at each block
  logic [1:0]  block_ctrl [FILE_SLOTS * FILE_BLOCKS];
  logic [6:0]  block_limit [FILE_SLOTS * FILE_BLOCKS];
  logic [4:0]  block_word_limit [FILE_SLOTS * FILE_BLOCKS];

  // packets
  int          packet_count;
  bit          pkt_is_group [MAX_PACKETS];
  int          pkt_base [MAX_PACKETS];
  int          pkt_block [MAX_PACKETS];
  logic [15:0] pkt_header [MAX_PACKETS];
  logic [15:0] pkt_data [MAX_PACKETS];
  int          pkt_beats_in [MAX_PACKETS];
  int          pkt_beats_out [MAX_PACKETS];
  bit          pkt_cut [MAX_PACKETS];
  bit          pkt_lost [MAX_PACKETS];
  bit          pkt_done [MAX_PACKETS];
  bit          pkt_pass_through [MAX_PACKETS];
  bit          pkt_nested_en [MAX_PACKETS];
  logic [6:0]  pkt_limit [MAX_PACKETS];
  logic [4:0]  pkt_word_limit [MAX_PACKETS];
  logic [31:0] pkt_record [MAX_PACKETS];
  longint      pkt_in_end [MAX_PACKETS];
  longint      pkt_out_end [MAX_PACKETS];

  int send_queue [$];
  int record_queue [$];
  int data_queue [$];

  // register model
  logic [1:0] model_ctrl;
  logic [6:0] model_limit;
  logic [4:0] model_word_limit;

  typedef enum int {HOST_READY, HOST_RANDOM, HOST_HELD} host_mode_t;

  // run state
  string  test_name;
  real    core_period_ns;
  longint core_cycle;
  longint last_activity;
  bit     power_on_done;
  int     gap_percent;
  host_mode_t out_mode;
  int     out_percent;
  host_mode_t stat_mode;
  int     stat_percent;
  longint channel_beats;
  longint out_last_cycles [$];

  // reset tracking
  bit core_lost_window;
  int ch_edges_after_ch_release;
  int ch_edges_since_core_reset;
  int ch_edges_after_core_release;
  int core_edges_after_release;

  // channel driver
  int current;
  int beat_index;
  bit channel_in_reset;

  // stall tracking
  bit          out_stalled;
  logic [63:0] stalled_data;
  logic        stalled_last;
  bit          stat_stalled;
  logic [31:0] stalled_record;

  initial begin
    ch_data = '0;
    ch_valid = 1'b0;
    out_ready = 1'b0;
    stat_ready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    rst_core_n = 1'b0;
    rst_ch_n = 1'b0;
    packet_count = 0;
    model_ctrl = 2'b01;
    model_limit = 7'd40;
    model_word_limit = 5'd0;
    core_cycle = 0;
    last_activity = 0;
    power_on_done = 1'b0;
    gap_percent = 0;
    out_mode = HOST_READY;
    out_percent = 100;
    stat_mode = HOST_READY;
    stat_percent = 100;
    channel_beats = 0;
    core_lost_window = 1'b0;
    ch_edges_after_ch_release = 0;
    ch_edges_since_core_reset = 0;
    ch_edges_after_core_release = 0;
    core_edges_after_release = 0;
    current = -1;
    beat_index = 0;
    channel_in_reset = 1'b0;
    out_stalled = 1'b0;
    stalled_data = '0;
    stalled_last = 1'b0;
    stat_stalled = 1'b0;
    stalled_record = '0;
    for (int i = 0; i < FILE_SLOTS; i++) begin
      file_blocks[i] = 0;
      file_names[i] = "";
    end
  end

  // clocks
  initial begin
    real high_ns;
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.111;
    end
    high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    forever begin
      #(core_period_ns - high_ns);
      clk_core = 1'b1;
      #(high_ns);
      clk_core = 1'b0;
    end
  end

  // A period other than 2222 ps (+ch_period_ps) lets the channel phase drift against the
  // core clock, so the crossings see every alignment during a group.
  initial begin
    int period_ps;
    int high_ps;
    clk_ch = 1'b0;
    if (!$value$plusargs("ch_period_ps=%d", period_ps)) begin
      period_ps = 2222;
    end
    high_ps = period_ps / 2;
    #(CH_PHASE_PS * 1ps);
    forever begin
      clk_ch = 1'b1;
      #(high_ps * 1ps);
      clk_ch = 1'b0;
      #((period_ps - high_ps) * 1ps);
    end
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  // failure report
  function automatic void fail(input string message);
    $display("%0.3f ns %s: %s", $realtime, test_name, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endfunction

  // case file access
  function automatic int block_id(input int file, input int block);
    return file * FILE_BLOCKS + block;
  endfunction

  function automatic int case_base(input int file, input int block);
    return block_start[block_id(file, block)];
  endfunction

  function automatic logic [15:0] case_line(input int base, input int line);
    return case_mem[base + line][15:0];
  endfunction

  function automatic logic [63:0] case_beat(input int base, input int beat);
    logic [63:0] value;
    for (int q = 0; q < 4; q++) begin
      value[16*q +: 16] = case_line(base, EXPECT_LINE + 4 * beat + q);
    end
    return value;
  endfunction

  function automatic logic [31:0] case_status(input int base);
    return {case_line(base, STATUS_LINE + 1), case_line(base, STATUS_LINE)};
  endfunction

  function automatic int word_start(input int word);
    case (word)
      0: return 0;
      1: return 1052;
      2: return 2104;
      default: return 3163;
    endcase
  endfunction

  // beat of the group's data as it was sent
  function automatic logic [63:0] received_beat(input int base, input int beat);
    logic [63:0] value;
    int          byte_index;
    logic [15:0] line;
    for (int i = 0; i < 8; i++) begin
      byte_index = word_start(beat / 128) + 8 * (beat % 128) + i;
      line = case_line(base, 1 + byte_index / 2);
      value[8*i +: 8] = byte_index % 2 ? line[15:8] : line[7:0];
    end
    return value;
  endfunction

  function automatic int data_errors(input int base, input int word);
    int count;
    count = 0;
    for (int beat = 128 * word; beat < 128 * word + 128; beat++) begin
      count += $countones(case_beat(base, beat) ^ received_beat(base, beat));
    end
    return count;
  endfunction

  function automatic logic [3:0] first_pass_failures(input int base);
    logic [31:0] status;
    status = case_status(base);
    return status[17:14] | status[13:10];
  endfunction

  // register writes
  function automatic logic [31:0] short_record(input logic [15:0] header, input logic [15:0] data);
    if (header[15:12] != 4'h2) begin
      return {2'b01, 2'b10, header[11:0], data};
    end
    if (header[11:0] == 12'h001) begin
      return {2'b01, 2'b00, header[11:0], 14'b0, data[1:0]};
    end
    if (header[11:0] == 12'h002) begin
      return {2'b01, 2'b00, header[11:0], 3'b0, data[12:8], 1'b0, data[6:0]};
    end
    return {2'b01, 2'b01, header[11:0], data};
  endfunction

  function automatic void apply_write(input logic [15:0] header, input logic [15:0] data, inout logic [1:0] ctrl,
                                      inout logic [6:0] limit, inout logic [4:0] word_limit);
    if (header[15:12] != 4'h2) begin
      return;
    end
    if (header[11:0] == 12'h001) begin
      ctrl = data[1:0];
    end
    if (header[11:0] == 12'h002) begin
      limit = data[6:0];
      word_limit = data[12:8];
    end
  endfunction

  // WORD_REFRESH where the data bits settle it, else -1. A decoded word's degree is at least
  // its count of changed data bits, at most the count less the other words' changed bits, and
  // at most the t of its pass. The largest degree is also at least the mean.
  function automatic int word_refresh_bound(input int base, input logic [3:0] decoded, input logic [3:0] nested,
                                            input int count, input int word_limit);
    int changed [4];
    int known;
    int words;
    int highest;
    if (word_limit == 0) begin
      return 0;
    end
    known = 0;
    words = 0;
    for (int word = 0; word < 4; word++) begin
      changed[word] = decoded[word] ? data_errors(base, word) : 0;
      known += changed[word];
      words += int'(decoded[word]);
    end
    for (int word = 0; word < 4; word++) begin
      if (decoded[word] && changed[word] >= word_limit) begin
        return 1;
      end
    end
    if ((word_limit - 1) * words < count) begin
      return 1;
    end
    for (int word = 0; word < 4; word++) begin
      highest = count - known + changed[word];
      if (highest > (nested[word] ? 24 : 16)) begin
        highest = nested[word] ? 24 : 16;
      end
      if (decoded[word] && highest >= word_limit) begin
        return -1;
      end
    end
    return 0;
  endfunction

  // load and sanity check
  task automatic load_cases(input int file, input string name);
    int          base;
    int          line;
    int          block;
    int          id;
    int          bound;
    logic [1:0]  ctrl;
    logic [6:0]  limit;
    logic [4:0]  word_limit;
    logic [15:0] header;
    logic [31:0] status;
    int          groups;
    base = file * FILE_LINES;
    for (int i = 0; i < FILE_LINES; i++) begin
      case_mem[base + i] = 17'h1_0000;
    end
    $readmemh(name, case_mem, base);
    file_names[file] = name;

    // Blocks follow each other with no gap. A group block is 4166 lines and a register
    // write 4 lines (header, data beat and the expected acknowledgment).
    ctrl = 2'b01;
    limit = 7'd40;
    word_limit = 5'd0;
    line = 0;
    block = 0;
    groups = 0;
    while (line < FILE_LINES && !case_mem[base + line][16]) begin
      if (block == FILE_BLOCKS) begin
        fail($sformatf("%s holds more than %0d blocks", name, FILE_BLOCKS));
      end
      header = case_mem[base + line][15:0];
      if (header[15:12] != 4'h1 && header[15:12] != 4'h2) begin
        fail($sformatf("%s line %0d: header %h starts no block", name, line, header));
      end
      id = block_id(file, block);
      block_start[id] = base + line;
      block_is_group[id] = header[15:12] == 4'h1;
      block_ctrl[id] = ctrl;
      block_limit[id] = limit;
      block_word_limit[id] = word_limit;
      line += block_is_group[id] ? GROUP_LINES : WRITE_LINES;
      if (line >= FILE_LINES || case_mem[base + line - 1][16]) begin
        fail($sformatf("%s block %0d (header %h) is cut short or fills the buffer", name, block, header));
      end

      if (block_is_group[id]) begin
        status = case_status(block_start[id]);
        if (status[31:30] != 2'b00 || status[29:18] != header[11:0] || status[9] != (status[17:14] != 0)
            || status[8] != (status[6:0] >= limit) || (word_limit == 0 && status[7])) begin
          fail($sformatf("%s block %0d: status %h does not fit its header and the settings %h %h", name, block, status,
                         ctrl, {3'b0, word_limit, 1'b0, limit}));
        end
        bound = word_refresh_bound(block_start[id], ~status[17:14], status[13:10], status[6:0], word_limit);
        if (bound >= 0 && status[7] != bound[0]) begin
          fail($sformatf("%s block %0d: status %h, but its data bits give WORD_REFRESH %0d at WORD_LIMIT %0d",
                         name, block, status, bound, word_limit));
        end
        groups++;
      end else begin
        status = {case_line(block_start[id], 3), case_line(block_start[id], 2)};
        if (status !== short_record(header, case_line(block_start[id], 1))) begin
          fail($sformatf("%s block %0d: acknowledgment %h, the bench expects %h", name, block, status,
                         short_record(header, case_line(block_start[id], 1))));
        end
        apply_write(header, case_line(block_start[id], 1), ctrl, limit, word_limit);
      end
      block++;
    end
    if (block == 0) begin
      fail($sformatf("%s holds no block", name));
    end
    file_blocks[file] = block;
    $display("%s: %0d groups, %0d register writes", name, groups, block - groups);
  endtask

  function automatic int find_group(input int file, input int low, input int high, input bit nested);
    logic [31:0] status;
    for (int group = 0; group < file_blocks[file]; group++) begin
      if (!block_is_group[block_id(file, group)]) begin
        continue;
      end
      status = case_status(case_base(file, group));
      if (status[6:0] >= low && status[6:0] <= high && (status[13:10] != 0) == nested) begin
        return group;
      end
    end
    fail($sformatf("%s has no group with a count of %0d to %0d and nested %0d", file_names[file], low, high, nested));
    return 0;
  endfunction

  // A group whose errors all lie in data bits, so the degree of each word is its count of
  // changed data bits. Only such a group lets the bench predict the record with NESTED_EN = 0.
  function automatic int find_data_only_group(input int file);
    int base;
    int total;
    logic [31:0] status;
    for (int group = 0; group < file_blocks[file]; group++) begin
      if (!block_is_group[block_id(file, group)]) begin
        continue;
      end
      base = case_base(file, group);
      status = case_status(base);
      total = 0;
      for (int word = 0; word < 4; word++) begin
        total += data_errors(base, word);
      end
      if (status[13:10] != 0 && total == int'(status[6:0])) begin
        return group;
      end
    end
    fail($sformatf("%s has no nested group with every error in data bits", file_names[file]));
    return 0;
  endfunction

  // expected records and beats
  function automatic logic [31:0] group_record(input int pid);
    logic [31:0] status;
    logic [3:0]  failed;
    logic [3:0]  nested;
    int          count;
    int          total;
    int          id;
    int          word_refresh;
    id = pkt_block[pid];
    status = case_status(pkt_base[pid]);
    failed = status[17:14];
    nested = status[13:10];
    count = status[6:0];
    if (block_ctrl[id][1] && !pkt_pass_through[pid]) begin
      fail($sformatf("group %h was made with PASS_THROUGH set, so its corrected data is unknown", pkt_header[pid][11:0]));
    end
    if (!block_ctrl[id][0] && pkt_nested_en[pid] && failed != 0) begin
      fail($sformatf("group %h was made with NESTED_EN = 0, so its nested outcome is unknown", pkt_header[pid][11:0]));
    end
    if (!pkt_nested_en[pid] && nested != 0) begin
      total = 0;
      for (int word = 0; word < 4; word++) begin
        total += data_errors(pkt_base[pid], word);
        if (nested[word]) begin
          count -= data_errors(pkt_base[pid], word);
        end
      end
      if (total != int'(status[6:0])) begin
        fail($sformatf("group %h has errors outside its data bits, so its record with NESTED_EN = 0 is unknown", pkt_header[pid][11:0]));
      end
      failed = failed | nested;
      nested = 4'b0;
    end

    // the file's own bit serves only where the data bits leave it open
    word_refresh = word_refresh_bound(pkt_base[pid], ~failed, nested, count, pkt_word_limit[pid]);
    if (word_refresh < 0) begin
      if (pkt_word_limit[pid] != block_word_limit[id] || failed != status[17:14]) begin
        fail($sformatf("group %h: WORD_REFRESH at WORD_LIMIT %0d is unknown, since the file decoded it at %0d",
                       pkt_header[pid][11:0], pkt_word_limit[pid], block_word_limit[id]));
      end
      word_refresh = status[7];
    end
    return {2'b00, pkt_header[pid][11:0], failed, nested, failed != 0, 7'(count) >= pkt_limit[pid], word_refresh[0],
            7'(count)};
  endfunction

  function automatic logic [63:0] expected_beat(input int pid, input int beat);
    logic [31:0] status;
    status = case_status(pkt_base[pid]);
    if (pkt_pass_through[pid] || (!pkt_nested_en[pid] && status[10 + beat / 128])) begin
      return received_beat(pkt_base[pid], beat);
    end
    return case_beat(pkt_base[pid], beat);
  endfunction

  // packet queue
  function automatic int new_packet();
    int pid;
    pid = packet_count;
    if (pid >= MAX_PACKETS) begin
      fail("too many packets in one run");
    end
    packet_count++;
    pkt_beats_in[pid] = 0;
    pkt_beats_out[pid] = 0;
    pkt_cut[pid] = 1'b0;
    pkt_lost[pid] = 1'b0;
    pkt_done[pid] = 1'b0;
    pkt_pass_through[pid] = 1'b0;
    pkt_nested_en[pid] = 1'b1;
    pkt_limit[pid] = 7'd40;
    pkt_word_limit[pid] = 5'd0;
    pkt_block[pid] = 0;
    pkt_record[pid] = '0;
    pkt_in_end[pid] = 0;
    pkt_out_end[pid] = 0;
    pkt_data[pid] = '0;
    return pid;
  endfunction

  function automatic int send_group(input int file, input int group);
    int pid;
    if (group >= file_blocks[file] || !block_is_group[block_id(file, group)]) begin
      fail($sformatf("%s has no group block %0d", file_names[file], group));
    end
    pid = new_packet();
    pkt_is_group[pid] = 1'b1;
    pkt_block[pid] = block_id(file, group);
    pkt_base[pid] = case_base(file, group);
    pkt_header[pid] = case_line(pkt_base[pid], 0);
    send_queue.push_back(pid);
    return pid;
  endfunction

  function automatic int send_short(input logic [15:0] header, input logic [15:0] data);
    int pid;
    pid = new_packet();
    pkt_is_group[pid] = 1'b0;
    pkt_base[pid] = 0;
    pkt_header[pid] = header;
    pkt_data[pid] = data;
    send_queue.push_back(pid);
    return pid;
  endfunction

  function automatic int send_block(input int file, input int block);
    int base;
    if (block >= file_blocks[file]) begin
      fail($sformatf("%s has no block %0d", file_names[file], block));
    end
    if (block_is_group[block_id(file, block)]) begin
      return send_group(file, block);
    end
    base = case_base(file, block);
    return send_short(case_line(base, 0), case_line(base, 1));
  endfunction

  function automatic int packet_length(input int pid);
    return pkt_is_group[pid] ? INPUT_BEATS : 2;
  endfunction

  function automatic logic [15:0] packet_beat(input int pid, input int beat);
    if (beat == 0) begin
      return pkt_header[pid];
    end
    return pkt_is_group[pid] ? case_line(pkt_base[pid], beat) : pkt_data[pid];
  endfunction

  // header and last beat taken at the port
  task automatic header_taken(input int pid);
    if (core_lost_window) begin
      pkt_lost[pid] = 1'b1;
      return;
    end
    if (pkt_is_group[pid]) begin
      pkt_pass_through[pid] = model_ctrl[1];
      pkt_nested_en[pid] = model_ctrl[0];
      pkt_limit[pid] = model_limit;
      pkt_word_limit[pid] = model_word_limit;
      pkt_record[pid] = group_record(pid);
      data_queue.push_back(pid);
    end else begin
      pkt_record[pid] = short_record(pkt_header[pid], pkt_data[pid]);
    end
    record_queue.push_back(pid);
  endtask

  task automatic packet_taken(input int pid);
    pkt_in_end[pid] = core_cycle;
    if (pkt_lost[pid] || pkt_is_group[pid]) begin
      return;
    end
    apply_write(pkt_header[pid], pkt_data[pid], model_ctrl, model_limit, model_word_limit);
  endtask

  // the sequencer drops a cut packet and restarts at a packet boundary
  task automatic channel_cut();
    int pid;
    int place;
    pid = current;
    current = -1;
    if (pid < 0) begin
      return;
    end
    if (pkt_beats_in[pid] == 0) begin
      send_queue.push_front(pid);
      return;
    end
    pkt_cut[pid] = 1'b1;
    if (pkt_lost[pid]) begin
      return;
    end
    if (pkt_is_group[pid]) begin
      pkt_record[pid] = {2'b10, pkt_header[pid][11:0], 18'b0};
      place = -1;
      foreach (data_queue[i]) begin
        if (data_queue[i] == pid) begin
          place = i;
        end
      end
      if (place >= 0) begin
        data_queue.delete(place);
      end
    end else begin
      pkt_record[pid] = {2'b01, 2'b11, pkt_header[pid][11:0], 16'b0};
    end
    $display("%0.3f ns packet %0d (header %h) cut after %0d beats", $realtime, pid, pkt_header[pid], pkt_beats_in[pid]);
  endtask

  // a core reset loses every packet whose record has not left
  always @(negedge rst_core_n) begin
    if (power_on_done) begin
      for (int pid = 0; pid < packet_count; pid++) begin
        if (pkt_beats_in[pid] > 0 && !pkt_done[pid]) begin
          pkt_lost[pid] = 1'b1;
        end
      end
      record_queue.delete();
      data_queue.delete();
      core_lost_window = 1'b1;
    end
    ch_edges_since_core_reset = 0;
    model_ctrl = 2'b01;
    model_limit = 7'd40;
    model_word_limit = 5'd0;
    out_stalled = 1'b0;
    stat_stalled = 1'b0;
  end

  // channel driver
  always @(posedge clk_ch or negedge rst_ch_n) begin
    if (!rst_ch_n) begin
      if (!channel_in_reset) begin
        channel_cut();
      end
      channel_in_reset = 1'b1;
      ch_valid <= 1'b0;
    end else begin
      channel_in_reset = 1'b0;
      if (ch_valid && ch_ready) begin
        if (beat_index == 0) begin
          header_taken(current);
        end
        pkt_beats_in[current]++;
        beat_index++;
        channel_beats++;
        last_activity = core_cycle;
        if (beat_index == packet_length(current)) begin
          packet_taken(current);
          current = -1;
        end
      end
      if (current < 0 && send_queue.size() > 0) begin
        current = send_queue.pop_front();
        beat_index = 0;
      end
      if (current >= 0 && ((ch_valid && !ch_ready) || $urandom_range(99) >= gap_percent)) begin
        ch_valid <= 1'b1;
        ch_data <= packet_beat(current, beat_index);
      end else begin
        ch_valid <= 1'b0;
      end
    end
  end

  // channel port in reset
  always @(posedge clk_ch) begin
    if (!rst_ch_n) begin
      ch_edges_after_ch_release = 0;
    end else if (ch_edges_after_ch_release < 1000) begin
      ch_edges_after_ch_release++;
    end
    if (ch_edges_since_core_reset < 1000) begin
      ch_edges_since_core_reset++;
    end
    if (!rst_core_n) begin
      ch_edges_after_core_release = 0;
    end else if (ch_edges_after_core_release < 1000) begin
      ch_edges_after_core_release++;
    end
    if (power_on_done) begin
      if (ch_ready && !rst_ch_n) begin
        fail("ch_ready is high at a clk_ch edge during the channel reset");
      end
      if (ch_ready && rst_ch_n && ch_edges_after_ch_release <= 2) begin
        fail($sformatf("ch_ready is high %0d clk_ch edges after the channel reset, before its synchronizer releases", ch_edges_after_ch_release));
      end
      // The channel learns of a core reset through a synchronizer, so ch_ready may still be
      // high at the first clk_ch edges after rst_core_n falls, even after a short pulse and
      // even if it has just risen at the end of an earlier reset. The interface allows six
      // channel cycles (eight below a 2:1 clock ratio) for synchronizers that resolve late;
      // with this bench's zero-delay synchronizers ch_ready is low after the fifth edge.
      if (ch_ready && !rst_core_n && ch_edges_since_core_reset > 5) begin
        fail($sformatf("ch_ready is still high %0d clk_ch edges into the core reset", ch_edges_since_core_reset));
      end
      if (ch_ready && rst_core_n && ch_edges_since_core_reset > 5
          && (ch_edges_after_core_release <= 2 || ch_edges_since_core_reset == 6)) begin
        fail($sformatf("ch_ready is high %0d clk_ch edges after the core reset fell and %0d after it rose, before the flush",
                       ch_edges_since_core_reset, ch_edges_after_core_release));
      end
      if ($isunknown(ch_ready)) begin
        fail("ch_ready is unknown");
      end
    end
    if (core_lost_window && !ch_ready && ch_edges_since_core_reset >= 6) begin
      core_lost_window = 1'b0;
    end
  end

  always @(negedge rst_ch_n) begin
    #(50ps);
    if (power_on_done && ch_ready) begin
      fail("ch_ready did not fall at once with rst_ch_n");
    end
  end

  always @(negedge rst_core_n) begin
    #(50ps);
    if (power_on_done && (out_valid || stat_valid)) begin
      fail("out_valid or stat_valid did not fall at once with rst_core_n");
    end
  end

  // host ready
  function automatic logic host_ready(input host_mode_t mode, input int percent);
    if (mode == HOST_RANDOM) begin
      return $urandom_range(99) < percent;
    end
    return mode == HOST_READY;
  endfunction

  always @(posedge clk_core) begin
    out_ready <= host_ready(out_mode, out_percent);
    stat_ready <= host_ready(stat_mode, stat_percent);
  end

  // output checks
  task automatic check_beat();
    int pid;
    int beat;
    logic [63:0] expected;
    if (data_queue.size() == 0) begin
      fail($sformatf("output beat %h with no group expected", out_data));
    end
    pid = data_queue[0];
    beat = pkt_beats_out[pid];
    if (beat == 0 && pkt_beats_in[pid] != INPUT_BEATS) begin
      fail($sformatf("group %h: output starts after %0d of %0d input beats", pkt_header[pid][11:0], pkt_beats_in[pid], INPUT_BEATS));
    end
    expected = expected_beat(pid, beat);
    if (out_data !== expected || out_last !== (beat == OUTPUT_BEATS - 1)) begin
      fail($sformatf("group %h (packet %0d) beat %0d: out_data %h out_last %b, expected %h %b, bits %h differ",
                     pkt_header[pid][11:0], pid, beat, out_data, out_last, expected, beat == OUTPUT_BEATS - 1, out_data ^ expected));
    end
    pkt_beats_out[pid]++;
    if (beat == OUTPUT_BEATS - 1) begin
      pkt_out_end[pid] = core_cycle;
      out_last_cycles.push_back(core_cycle);
      void'(data_queue.pop_front());
    end
  endtask

  task automatic check_record();
    int pid;
    if (record_queue.size() == 0) begin
      fail($sformatf("status record %h with no packet expecting one", stat_data));
    end
    pid = record_queue.pop_front();
    if (pkt_is_group[pid] && !pkt_cut[pid] && pkt_beats_out[pid] != OUTPUT_BEATS) begin
      fail($sformatf("group %h: record %h after %0d of %0d beats", pkt_header[pid][11:0], stat_data, pkt_beats_out[pid], OUTPUT_BEATS));
    end
    if (stat_data !== pkt_record[pid]) begin
      fail($sformatf("packet %0d (header %h): record %h, expected %h, bits %h differ",
                     pid, pkt_header[pid], stat_data, pkt_record[pid], stat_data ^ pkt_record[pid]));
    end
    pkt_done[pid] = 1'b1;
  endtask

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_edges_after_release = 0;
      if (power_on_done && (out_valid || stat_valid)) begin
        fail("out_valid or stat_valid is high at a clk_core edge during the core reset");
      end
    end else begin
      if (core_edges_after_release < 1000) begin
        core_edges_after_release++;
      end
      if (power_on_done && core_edges_after_release <= 2 && (out_valid || stat_valid)) begin
        fail($sformatf("out_valid or stat_valid is high %0d clk_core edges after the core reset", core_edges_after_release));
      end
      if (power_on_done && ($isunknown({out_valid, stat_valid}) || (out_valid && $isunknown({out_data, out_last}))
                            || (stat_valid && $isunknown(stat_data)))) begin
        fail("an output is unknown after reset");
      end

      // stalled outputs hold
      if (out_stalled && (!out_valid || out_data !== stalled_data || out_last !== stalled_last)) begin
        fail($sformatf("out_valid, out_data or out_last changed while stalled (%b %h %b, held %h %b)",
                       out_valid, out_data, out_last, stalled_data, stalled_last));
      end
      if (stat_stalled && (!stat_valid || stat_data !== stalled_record)) begin
        fail($sformatf("stat_valid or stat_data changed while stalled (%b %h, held %h)", stat_valid, stat_data, stalled_record));
      end
      out_stalled = out_valid && !out_ready;
      stalled_data = out_data;
      stalled_last = out_last;
      stat_stalled = stat_valid && !stat_ready;
      stalled_record = stat_data;

      if (out_valid && out_ready) begin
        check_beat();
        last_activity = core_cycle;
      end
      if (stat_valid && stat_ready) begin
        check_record();
        last_activity = core_cycle;
      end
    end
  end

  // watchdog
  function automatic bit idle();
    return send_queue.size() == 0 && current < 0 && record_queue.size() == 0 && data_queue.size() == 0;
  endfunction

  always @(posedge clk_core) begin
    if (core_cycle > RUN_CYCLES) begin
      fail($sformatf("run not finished after %0d core cycles", RUN_CYCLES));
    end
    if (idle() || out_mode == HOST_HELD || stat_mode == HOST_HELD) begin
      last_activity = core_cycle;
    end
    if (core_cycle - last_activity > PROGRESS_CYCLES) begin
      fail($sformatf("no transfer for %0d core cycles with %0d packets to send, %0d records and %0d groups of data awaited",
                     PROGRESS_CYCLES, send_queue.size() + (current >= 0), record_queue.size(), data_queue.size()));
    end
  end

  // run helpers
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_idle();
    do begin
      @(posedge clk_core);
    end while (!idle());
  endtask

  // returns just after the clk_ch edge that took the beat
  task automatic wait_beats_in(input int pid, input int beats);
    do begin
      @(posedge clk_ch);
      #(100ps);
    end while (pkt_beats_in[pid] < beats);
  endtask

  task automatic wait_beats_out(input int pid, input int beats);
    do begin
      @(posedge clk_core);
      #(100ps);
    end while (pkt_beats_out[pid] < beats);
  endtask

  // Called just after an edge from wait_beats_in or wait_beats_out, a pulse starts 0.3 ns
  // after the edge, so a short one sees no edge of its own clock.
  task automatic channel_reset(input int width_ps);
    #(200ps);
    rst_ch_n = 1'b0;
    #(width_ps * 1ps);
    rst_ch_n = 1'b1;
    $display("%0.3f ns channel reset released after %0d ps", $realtime, width_ps);
  endtask

  task automatic core_reset(input int width_ps);
    #(200ps);
    rst_core_n = 1'b0;
    #(width_ps * 1ps);
    rst_core_n = 1'b1;
    $display("%0.3f ns core reset released after %0d ps", $realtime, width_ps);
  endtask

  task automatic power_on();
    #(BOTH_RESETS_NS * 1ns);
    @(posedge clk_core);
    #(300ps);
    rst_core_n = 1'b1;
    power_on_done = 1'b1;
    #(7ns);
    rst_ch_n = 1'b1;
    wait_core(10);
  endtask

  function automatic void stream_file(input int file);
    for (int block = 0; block < file_blocks[file]; block++) begin
      void'(send_block(file, block));
    end
  endfunction

  function automatic logic [15:0] register_header(input logic [11:0] address);
    return {4'h2, address};
  endfunction

  function automatic void write_limits(input int word_limit, input int limit);
    void'(send_short(register_header(12'h002), {3'b0, 5'(word_limit), 1'b0, 7'(limit)}));
  endfunction

  // runs
  task automatic run_workload();
    int    groups;
    real   mean;
    load_cases(0, "tests/cases/workload.hex");
    load_cases(1, "tests/cases/clean.hex");
    for (int file = 0; file < 2; file++) begin
      for (int group = 0; group < file_blocks[file]; group++) begin
        if (block_is_group[block_id(file, group)] && first_pass_failures(case_base(file, group)) != 0) begin
          fail($sformatf("%s group %0d needs a nested pass", file_names[file], group));
        end
      end
    end
    stream_file(0);
    stream_file(0);
    stream_file(1);
    wait_idle();
    groups = out_last_cycles.size();
    if (groups < 3) begin
      fail("too few groups for the throughput figure");
    end
    mean = real'(out_last_cycles[groups - 1] - out_last_cycles[0]) / real'(groups - 1);
    $display("FIGURE group_cycles %0d", longint'(mean + 0.5));
  endtask

  task automatic run_nested();
    int pid;
    int failures;
    int latency;
    int largest;
    largest = -1;
    load_cases(0, "tests/cases/nested.hex");
    load_cases(1, "tests/cases/nottried.hex");
    for (int file = 0; file < 2; file++) begin
      for (int group = 0; group < file_blocks[file]; group++) begin
        pid = send_group(file, group);
        wait_idle();
        failures = $countones(first_pass_failures(pkt_base[pid]));
        latency = int'(pkt_out_end[pid] - pkt_in_end[pid]);
        $display("group %h: %0d words failed the first pass, %0d core cycles from the last input beat to the last output beat",
                 pkt_header[pid][11:0], failures, latency);
        if (failures >= 1 && failures <= 2 && latency > largest) begin
          largest = latency;
        end
      end
    end
    if (largest < 0) begin
      fail("no nested group was decoded");
    end
    $display("FIGURE nested_latency_cycles %0d", largest);

    // the same groups back to back, so each nested sequence runs while younger groups arrive
    stream_file(0);
    stream_file(1);
    wait_idle();
  endtask

  task automatic run_stream(input string name);
    load_cases(0, name);
    stream_file(0);
    wait_idle();
  endtask

  // The mix after the single24 set makes the nested sequence of one group wait for the
  // nested unit and the BM unit while they finish jobs of a younger group.
  task automatic run_single24();
    load_cases(0, "tests/cases/single24.hex");
    load_cases(1, "tests/cases/nested.hex");
    load_cases(2, "tests/cases/overload.hex");
    stream_file(0);
    wait_idle();
    void'(send_group(1, 1));
    void'(send_group(2, 1));
    void'(send_group(1, 3));
    void'(send_group(0, 0));
    void'(send_group(1, 1));
    wait_idle();
  endtask

  // Groups of the three extra sets go one at a time, so word 3 is still searched when the
  // nested sequence of the other words starts.
  task automatic run_uncorrectable();
    load_cases(0, "tests/cases/uncorrectable.hex");
    load_cases(1, "tests/cases/beyond.hex");
    load_cases(2, "tests/cases/overload.hex");
    load_cases(3, "tests/cases/pairs.hex");
    stream_file(0);
    wait_idle();
    for (int file = 1; file < 4; file++) begin
      for (int group = 0; group < file_blocks[file]; group++) begin
        void'(send_group(file, group));
        wait_idle();
      end
    end
  endtask

  task automatic run_parity();
    load_cases(0, "tests/cases/parity.hex");
    load_cases(1, "tests/cases/clean.hex");
    stream_file(0);
    stream_file(1);
    wait_idle();
  endtask

  task automatic run_config();
    int low;
    int data_only;
    load_cases(0, "tests/cases/workload.hex");
    load_cases(1, "tests/cases/nested.hex");
    load_cases(2, "tests/cases/burst.hex");
    data_only = find_data_only_group(1);

    // the group ahead of a write keeps the old limit
    low = find_group(0, 5, 39, 1'b0);
    void'(send_group(0, low));
    void'(send_short(register_header(12'h002), 16'hFF85));
    void'(send_group(0, low));

    // unknown addresses and types change nothing
    void'(send_short(register_header(12'h123), 16'hBEEF));
    void'(send_short(16'h7ABC, 16'h1234));
    void'(send_short(16'h0000, 16'h5555));
    void'(send_short(16'hF001, 16'hA5A5));
    void'(send_short(register_header(12'h000), 16'h0003));
    void'(send_short(16'h3001, 16'h0002));
    void'(send_short(register_header(12'hFFF), 16'hFFFF));
    void'(send_group(0, find_group(0, 1, 127, 1'b0)));

    // pass-through, reserved bits written
    void'(send_short(register_header(12'h001), 16'hFFFF));
    void'(send_group(1, 0));
    void'(send_short(register_header(12'h002), 16'h0040));
    void'(send_group(0, low));

    // nested decoding off, then off with pass-through
    void'(send_short(register_header(12'h001), 16'h0000));
    void'(send_group(1, data_only));
    void'(send_group(0, 0));
    void'(send_short(register_header(12'h001), 16'h0002));
    void'(send_group(1, data_only));

    // back to the reset settings
    void'(send_short(register_header(12'h001), 16'h0001));
    void'(send_short(register_header(12'h002), 16'h0028));
    void'(send_group(1, 1));
    void'(send_group(2, 0));

    // a write behind a nested group in flight leaves it alone
    void'(send_group(1, 2));
    void'(send_short(register_header(12'h001), 16'h0002));
    void'(send_short(register_header(12'h001), 16'h0001));
    void'(send_group(2, 1));
    wait_idle();

    // WORD_LIMIT at the degree of a word and one above it, in the first pass (13 and 16) and
    // in a nested pass (24 and 22). The bench takes each degree from the changed data bits.
    load_cases(3, "tests/cases/uncorrectable.hex");
    write_limits(13, 40);
    void'(send_group(0, 1));
    write_limits(14, 40);
    void'(send_group(0, 1));
    write_limits(16, 40);
    void'(send_group(2, 2));
    write_limits(17, 40);
    void'(send_group(2, 2));
    write_limits(24, 40);
    void'(send_group(2, 1));
    write_limits(25, 40);
    void'(send_group(2, 0));
    write_limits(22, 40);
    void'(send_group(1, data_only));
    write_limits(23, 40);
    void'(send_group(1, data_only));

    // failed words above the limit, nested words that fail with NESTED_EN = 0, and
    // PASS_THROUGH, which leaves the flag as it is
    write_limits(9, 40);
    void'(send_group(3, 0));
    void'(send_short(register_header(12'h001), 16'h0000));
    write_limits(8, 40);
    void'(send_group(1, data_only));
    void'(send_short(register_header(12'h001), 16'h0003));
    write_limits(24, 40);
    void'(send_group(2, 1));

    // three groups in flight, each with the WORD_LIMIT of its header
    void'(send_short(register_header(12'h001), 16'h0001));
    write_limits(1, 40);
    void'(send_group(1, data_only));
    write_limits(31, 40);
    void'(send_group(2, 1));
    write_limits(24, 40);
    void'(send_group(2, 0));
    write_limits(0, 40);
    wait_idle();

    // the word refresh sets, each from the reset settings and back to them
    load_cases(3, "tests/cases/wordlimit.hex");
    stream_file(3);
    wait_idle();
    load_cases(3, "tests/cases/wordnested.hex");
    stream_file(3);
    wait_idle();
    load_cases(3, "tests/cases/wordorder.hex");
    stream_file(3);
    wait_idle();

    // a full order queue stops the parser
    stat_mode = HOST_HELD;
    void'(send_group(0, 1));
    for (int i = 0; i < 12; i++) begin
      void'(send_short({4'h4 + 4'(i % 8), 12'h0A0 + 12'(i)}, 16'(i * 257)));
    end
    void'(send_short(register_header(12'h002), 16'h0010));
    wait_core(12000);
    stat_mode = HOST_READY;
    void'(send_group(0, 2));
    void'(send_group(0, 3));
    wait_idle();
  endtask

  task automatic run_backpressure();
    longint start_beats;
    longint held;
    load_cases(0, "tests/cases/workload.hex");
    load_cases(1, "tests/cases/nested.hex");
    load_cases(2, "tests/cases/single24.hex");

    // random stalls on both host ports and gaps on the channel
    out_mode = HOST_RANDOM;
    out_percent = 40;
    stat_mode = HOST_RANDOM;
    stat_percent = 50;
    gap_percent = 10;
    void'(send_group(0, 0));
    void'(send_group(1, 0));
    void'(send_short(register_header(12'h002), 16'h0020));
    void'(send_group(2, 0));
    void'(send_short(16'h5123, 16'h0F0F));
    void'(send_group(0, 1));
    void'(send_group(1, 4));
    void'(send_short(register_header(12'h002), 16'h0028));
    wait_idle();

    // long data stall: three slots fill, then the FIFO, then the channel stops
    gap_percent = 0;
    out_mode = HOST_HELD;
    start_beats = channel_beats;
    void'(send_group(0, 2));
    void'(send_group(1, 5));
    void'(send_group(0, 3));
    void'(send_group(1, 6));
    void'(send_group(0, 4));
    wait_core(22000);
    held = channel_beats - start_beats;
    $display("host held: %0d channel beats taken", held);
    if (held <= 3 * INPUT_BEATS || held > 3 * INPUT_BEATS + 18) begin
      fail($sformatf("with the host stalled the block took %0d beats; three groups and the FIFO hold %0d to %0d",
                     held, 3 * INPUT_BEATS + 1, 3 * INPUT_BEATS + 18));
    end
    out_mode = HOST_RANDOM;
    out_percent = 30;
    wait_core(4000);
    out_mode = HOST_READY;
    wait_idle();

    // long record stall with the order queue full, where the second group ends its data while
    // the first group's record is still held
    stat_mode = HOST_HELD;
    void'(send_group(0, 0));
    void'(send_group(2, 1));
    for (int i = 0; i < 10; i++) begin
      void'(send_short({4'h9, 12'h200 + 12'(i)}, 16'h1000 + 16'(i)));
    end
    void'(send_group(1, 7));
    void'(send_group(0, 5));
    wait_core(16000);
    stat_mode = HOST_RANDOM;
    stat_percent = 20;
    wait_core(3000);
    stat_mode = HOST_READY;
    wait_idle();
  endtask

  task automatic run_reset_ch();
    int pid;
    load_cases(0, "tests/cases/workload.hex");
    load_cases(1, "tests/cases/clean.hex");
    load_cases(2, "tests/cases/nested.hex");

    // short pulse mid-group, FIFO near empty
    void'(send_group(0, 0));
    pid = send_group(0, 1);
    void'(send_group(0, 2));
    wait_beats_in(pid, 1000);
    channel_reset(800);
    wait_idle();

    // a group complete at the port, its tail still in the FIFO
    pid = send_group(0, 3);
    wait_beats_in(pid, INPUT_BEATS);
    channel_reset(30000);
    wait_idle();

    // a complete register write in the FIFO
    pid = send_short(register_header(12'h002), 16'h0014);
    wait_beats_in(pid, 2);
    channel_reset(800);
    void'(send_group(0, 1));
    wait_idle();

    // a write cut after its header, with complete packets held in the FIFO behind a full
    // order queue
    stat_mode = HOST_HELD;
    void'(send_group(0, 4));
    for (int i = 0; i < 10; i++) begin
      void'(send_short({4'h0, 12'h300 + 12'(i)}, 16'h2000 + 16'(i)));
    end
    pid = send_short(register_header(12'h001), 16'h0003);
    wait_beats_in(pid, 1);
    channel_reset(30000);
    wait_core(3000);
    stat_mode = HOST_READY;
    void'(send_group(0, 5));
    wait_idle();

    // REFRESH_LIMIT writes cut after their headers change neither field. The group after
    // the first is decoded at WORD_LIMIT 2 (flag set), and after the second at 0. A group
    // cut at WORD_LIMIT 2 still gets an abort record of zeros.
    write_limits(2, 40);
    pid = send_short(register_header(12'h002), 16'h1F00);
    wait_beats_in(pid, 1);
    channel_reset(800);
    void'(send_group(0, 5));
    pid = send_group(0, 3);
    wait_beats_in(pid, 1500);
    channel_reset(800);
    write_limits(0, 40);
    pid = send_short(register_header(12'h002), 16'h0101);
    wait_beats_in(pid, 1);
    channel_reset(30000);
    void'(send_group(0, 1));
    wait_idle();

    // a group cut while its header waits in a full FIFO behind three held groups
    out_mode = HOST_HELD;
    void'(send_group(0, 0));
    void'(send_group(1, 1));
    void'(send_group(0, 2));
    pid = send_group(0, 3);
    wait_beats_in(pid, 1);
    wait_core(3000);
    channel_reset(30000);
    wait_core(500);
    out_mode = HOST_READY;
    wait_idle();

    // repeated resets, then correct groups
    for (int i = 0; i < 4; i++) begin
      pid = send_group(0, i);
      wait_beats_in(pid, 200 + 500 * i);
      channel_reset(i % 2 ? 800 : 20000);
    end
    wait_idle();

    // cuts while word 0 (16 errors) is in its BM pass, in its Chien load and in its search
    for (int beats = 530; beats <= 720; beats += 10) begin
      pid = send_group(1, 1);
      wait_beats_in(pid, beats);
      channel_reset(800);
      wait_idle();
    end

    // cuts while word 0 waits for the BM unit and for the Chien unit behind an older group
    void'(send_group(2, 0));
    pid = send_group(1, 1);
    wait_beats_in(pid, 700);
    channel_reset(800);
    void'(send_group(0, 5));
    pid = send_group(1, 1);
    wait_beats_in(pid, 700);
    channel_reset(800);
    void'(send_group(1, 0));
    void'(send_group(1, 1));
    void'(send_group(0, 4));
    wait_idle();
  endtask

  task automatic run_reset_core();
    int pid;
    load_cases(0, "tests/cases/workload.hex");
    load_cases(1, "tests/cases/clean.hex");
    load_cases(2, "tests/cases/nested.hex");
    load_cases(3, "tests/cases/burst.hex");

    // mid-input, long pulse; the registers return to their reset values
    void'(send_short(register_header(12'h002), 16'h010A));
    void'(send_short(register_header(12'h001), 16'h0003));
    void'(send_group(0, 0));
    pid = send_group(0, 1);
    wait_beats_in(pid, 800);
    core_reset(50000);
    void'(send_group(0, 2));
    void'(send_group(1, 1));
    wait_idle();

    // mid-output, short pulse
    pid = send_group(0, 4);
    void'(send_group(0, 5));
    wait_beats_out(pid, 100);
    core_reset(400);
    void'(send_group(0, 3));
    wait_idle();

    // record held by the host
    stat_mode = HOST_HELD;
    pid = send_group(1, 0);
    void'(send_short(16'h6ABC, 16'h0001));
    wait_beats_out(pid, OUTPUT_BEATS);
    wait_core(200);
    core_reset(400);
    stat_mode = HOST_READY;
    void'(send_group(0, 0));
    wait_idle();

    // in the middle of a nested sequence, then groups in the same slot
    pid = send_group(2, 1);
    wait_beats_in(pid, INPUT_BEATS);
    wait_core(2000);
    core_reset(50000);
    void'(send_group(1, 0));
    void'(send_group(0, 5));
    wait_idle();

    // idle, with the units gated off
    wait_core(3000);
    core_reset(20000);
    void'(send_group(1, 0));
    void'(send_group(0, 1));
    wait_idle();

    // both resets together mid-input, as at power-on
    void'(send_group(0, 2));
    pid = send_group(0, 3);
    wait_beats_in(pid, 1500);
    rst_ch_n = 1'b0;
    #(1ns);
    rst_core_n = 1'b0;
    #(BOTH_RESETS_NS * 1ns);
    rst_core_n = 1'b1;
    #(3ns);
    rst_ch_n = 1'b1;
    void'(send_group(0, 4));
    void'(send_group(1, 1));
    wait_idle();

    // Core resets that stop the Chien search of word 0 inside its 16 cycles in a row with a
    // root each (data positions 2000 to 2150, searched 432 to 447 core cycles after input
    // beat 526 at P = 10). The sweep is wider than that window, and the next group checks
    // that its own search starts clean.
    for (int offset = 412; offset <= 468; offset += 8) begin
      pid = send_group(3, 2);
      wait_beats_in(pid, 526);
      wait_core(offset);
      core_reset(3000);
      void'(send_group(3, 2));
      wait_idle();
    end

    // a second core reset while the FIFO link is still leaving the first, at each cycle of
    // the release
    for (int gap = 2; gap <= 24; gap++) begin
      core_reset(20000);
      wait_core(gap);
      core_reset(3000);
      wait_core(60);
    end
    void'(send_group(0, 2));
    wait_idle();

    // scan_mode bypasses both reset synchronizers, and a group decodes in that mode and after it
    scan_mode = 1'b1;
    wait_core(4);
    #(300ps);
    rst_ch_n = 1'b0;
    rst_core_n = 1'b0;
    #(BOTH_RESETS_NS * 1ns);
    @(posedge clk_core);
    #(300ps);
    rst_core_n = 1'b1;
    @(posedge clk_ch);
    #(500ps);
    rst_ch_n = 1'b1;
    void'(send_group(0, 5));
    wait_idle();
    scan_mode = 1'b0;
    void'(send_group(1, 0));
    wait_idle();
  endtask

  // main
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    power_on();
    case (test_name)
      "workload": run_workload();
      "nested": run_nested();
      "single24": run_single24();
      "uncorrectable": run_uncorrectable();
      "burst": run_stream("tests/cases/burst.hex");
      "parity": run_parity();
      "config": run_config();
      "backpressure": run_backpressure();
      "reset_ch": run_reset_ch();
      "reset_core": run_reset_core();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    out_mode = HOST_READY;
    stat_mode = HOST_READY;
    wait_core(500);
    if (!idle()) begin
      fail("packets left over at the end of the run");
    end
    $display("%s: %0d packets, %0d channel beats, %0d core cycles", test_name, packet_count, channel_beats, core_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
