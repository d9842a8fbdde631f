// Integration smoke test: case-file groups through bch_decoder at the full input rate
module tb_top #(
  parameter int CHIEN_PAR = 10
);

  localparam int GROUP_LINES = 4166;
  localparam int INPUT_BEATS = 2116;
  localparam int OUTPUT_BEATS = 512;
  localparam int MAX_GROUPS = 16;
  localparam int CORE_PS = 1111;
  localparam int CH_PS = 2222;
  localparam int CH_PHASE_PS = 373;
  localparam int TIMEOUT_CYCLES = 200000;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        clk_ch = 1'b0;
  logic        rst_ch_n = 1'b0;
  logic [15:0] ch_data;
  logic        ch_valid;
  wire         ch_ready;
  wire  [63:0] out_data;
  wire         out_valid;
  wire         out_last;
  logic        out_ready = 1'b1;
  wire  [31:0] stat_data;
  wire         stat_valid;
  logic        stat_ready = 1'b1;
  wire  [8:0]  scan_out;

  bch_decoder #(
    .CHIEN_PAR (CHIEN_PAR)
  ) dut (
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
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (9'd0),
    .scan_out   (scan_out)
  );

  logic [15:0] lines [MAX_GROUPS * GROUP_LINES];
  string       case_file;
  int          groups;
  int          stall_percent;
  int          gap_beats;
  int          gap_left = 0;
  int          pass_through;
  int          prefix_left = 0;
  logic        ack_seen = 1'b0;
  longint      cycle = 0;
  longint      last_in_cycle [MAX_GROUPS];
  longint      last_out_cycle [MAX_GROUPS];
  int          in_group = 0;
  int          in_beat = 0;
  int          out_group = 0;
  int          out_beat = 0;
  int          stat_group = 0;
  int          errors = 0;

  // 1111 ps from half periods of 555 and 556 ps
  initial begin
    forever begin
      #(CORE_PS / 2) clk_core = 1'b1;
      #(CORE_PS - CORE_PS / 2) clk_core = 1'b0;
    end
  end
  // the channel clock is offset so that no edge of the two clocks meets in one time step
  initial begin
    #(CH_PHASE_PS);
    forever #(CH_PS / 2) clk_ch = !clk_ch;
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // channel stream, one beat a channel cycle while the block is ready
  always @(posedge clk_ch) begin
    if (gap_left != 0) begin
      gap_left <= gap_left - 1;
    end
    if (ch_valid && ch_ready && prefix_left != 0) begin
      prefix_left <= prefix_left - 1;
    end else if (ch_valid && ch_ready) begin
      if (in_beat == INPUT_BEATS - 1) begin
        last_in_cycle[in_group] <= cycle;
        in_group <= in_group + 1;
        in_beat <= 0;
        gap_left <= gap_beats;
      end else begin
        in_beat <= in_beat + 1;
      end
    end
  end

  always_comb begin
    ch_valid = rst_ch_n && in_group < groups && gap_left == 0;
    ch_data = lines[in_group * GROUP_LINES + in_beat];
    if (prefix_left == 2) begin
      ch_data = 16'h2001;
    end else if (prefix_left == 1) begin
      ch_data = 16'h0003;
    end
  end

  // host side
  always @(posedge clk_core) begin
    if (stall_percent != 0) begin
      out_ready <= $urandom_range(99) >= stall_percent;
    end
  end

  // data byte of a group as received: word w starts at byte 0, 1052, 2104 or 3163
  function automatic logic [7:0] received_byte(int group, int word, int index);
    int offset;
    logic [15:0] beat;
    offset = word * 1052 + (word == 3 ? 7 : 0) + index;
    beat = lines[group * GROUP_LINES + 1 + offset / 2];
    return offset % 2 == 0 ? beat[7:0] : beat[15:8];
  endfunction

  always @(posedge clk_core) begin
    logic [63:0] expected;
    int base;
    if (out_valid && out_ready) begin
      base = out_group * GROUP_LINES + INPUT_BEATS + 4 * out_beat;
      expected = {lines[base + 3], lines[base + 2], lines[base + 1], lines[base]};
      if (pass_through != 0) begin
        for (int b = 0; b < 8; b++) begin
          expected[8 * b +: 8] = received_byte(out_group, out_beat / 128, 8 * (out_beat % 128) + b);
        end
      end
      if (out_data !== expected) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR group %0d beat %0d: got %016h expected %016h diff %016h",
                   out_group, out_beat, out_data, expected, out_data ^ expected);
        end
      end
      if (out_last !== (out_beat == OUTPUT_BEATS - 1)) begin
        errors++;
        $display("ERROR group %0d beat %0d: out_last %0b", out_group, out_beat, out_last);
      end
      if (out_beat == OUTPUT_BEATS - 1) begin
        last_out_cycle[out_group] <= cycle;
        out_group <= out_group + 1;
        out_beat <= 0;
      end else begin
        out_beat <= out_beat + 1;
      end
    end
  end

  always @(posedge clk_core) begin
    logic [31:0] expected;
    int base;
    if (stat_valid && stat_ready && pass_through != 0 && !ack_seen) begin
      ack_seen <= 1'b1;
      if (stat_data !== 32'h4001_0003) begin
        errors++;
        $display("ERROR register write acknowledgment: got %08h expected 40010003", stat_data);
      end else begin
        $display("acknowledgment %08h", stat_data);
      end
    end else if (stat_valid && stat_ready) begin
      base = stat_group * GROUP_LINES + GROUP_LINES - 2;
      expected = {lines[base + 1], lines[base]};
      if (stat_data !== expected) begin
        errors++;
        $display("ERROR group %0d record: got %08h expected %08h", stat_group, stat_data, expected);
      end else begin
        $display("group %0d record %08h", stat_group, stat_data);
      end
      if (stat_group >= out_group) begin
        errors++;
        $display("ERROR group %0d record before its last beat", stat_group);
      end
      stat_group <= stat_group + 1;
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", case_file)) begin
      $fatal(1, "no +case=FILE");
    end
    if (!$value$plusargs("groups=%d", groups)) begin
      $fatal(1, "no +groups=N");
    end
    if (groups < 1 || groups > MAX_GROUPS) begin
      $fatal(1, "groups %0d out of range", groups);
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("gap=%d", gap_beats)) begin
      gap_beats = 0;
    end

    // DECODE_CTRL write ahead of the groups: NESTED_EN and PASS_THROUGH
    if (!$value$plusargs("passthrough=%d", pass_through)) begin
      pass_through = 0;
    end
    if (pass_through != 0) begin
      prefix_left = 2;
    end
    $readmemh(case_file, lines, 0, groups * GROUP_LINES - 1);
    // power-on: both resets long enough for the pointers to be zeroed
    repeat (12) @(posedge clk_ch);
    rst_ch_n = 1'b1;
    rst_core_n = 1'b1;
  end

  // the Chien unit and the output stage never meet on one error-position memory
  always @(posedge clk_core) begin
    if (dut.ep_we && dut.ep_rd_req && dut.ep_buf == dut.ep_rd_buf) begin
      errors++;
      $display("ERROR cycle %0d: write and read of error-position memory %0d", cycle, dut.ep_buf);
    end
  end

  // end of run and figures
  always @(posedge clk_core) begin
    longint latency;
    longint worst;
    longint interval;
    if (stat_group == groups || cycle == longint'(TIMEOUT_CYCLES)) begin
      if (stat_group != groups) begin
        $display("ERROR time-out: %0d of %0d groups in, %0d out, %0d records", in_group, groups,
                 out_group, stat_group);
        errors++;
      end
      worst = 0;
      for (int g = 0; g < stat_group; g++) begin
        latency = last_out_cycle[g] - last_in_cycle[g];
        if (latency > worst) begin
          worst = latency;
        end
        if (g > 0) begin
          interval = last_out_cycle[g] - last_out_cycle[g - 1];
          $display("group %0d latency %0d cycles, interval %0d cycles", g, latency, interval);
        end else begin
          $display("group %0d latency %0d cycles", g, latency);
        end
      end
      $display("worst latency %0d cycles over %0d groups", worst, stat_group);
      if (stat_group > 1) begin
        $display("mean interval %0d cycles", (last_out_cycle[stat_group - 1] - last_out_cycle[0])
                 / longint'(stat_group - 1));
      end
      if (errors != 0) begin
        $display("FAIL %s: %0d errors", case_file, errors);
        $fatal(1, "smoke test failed");
      end
      $display("PASS %s", case_file);
      $finish;
    end
  end

endmodule
