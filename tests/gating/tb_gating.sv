// Clock-gate activity of bch_decoder against the work of each gated unit
module tb_gating;

  localparam int GROUP_LINES = 4166;
  localparam int INPUT_BEATS = 2116;
  localparam int OUTPUT_BEATS = 512;
  localparam int MAX_GROUPS = 8;
  localparam int CORE_PS = 1111;
  localparam int CH_PS = 2222;
  localparam int CH_PHASE_PS = 373;
  localparam int POWER_ON_CH_CYCLES = 16;
  localparam int IDLE_CYCLES = 200;
  localparam int SHIFT_CYCLES = 32;
  localparam int GROUP_LIMIT_CYCLES = 20000;
  localparam int REPORT_LIMIT = 3;
  localparam int GATES = 15;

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
  logic        scan_en = 1'b0;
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
    .scan_mode  (1'b0),
    .scan_in    (9'd0),
    .scan_out   (scan_out)
  );

  // 1111 ps from half periods of 555 and 556 ps
  initial begin
    forever begin
      #(CORE_PS / 2) clk_core = 1'b1;
      #(CORE_PS - CORE_PS / 2) clk_core = 1'b0;
    end
  end

  // offset so that no edges of the two clocks meet
  initial begin
    #(CH_PHASE_PS);
    forever #(CH_PS / 2) clk_ch = !clk_ch;
  end

  longint core_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  // gate signals
  string       gate_name [GATES];
  logic [GATES-1:0] gate_clock;
  logic [GATES-1:0] gate_enable;
  logic [GATES-1:0] gate_test;
  logic [GATES-1:0] unit_reset;
  logic [GATES-1:0] work;

  initial begin
    gate_name[0] = "u_ingest.u_writer.u_gate";
    for (int b = 0; b < 8; b++) begin
      gate_name[1 + b] = $sformatf("u_wbuf.u_gate%0d", b);
    end
    gate_name[9] = "u_syndrome.u_gate";
    gate_name[10] = "u_bm.u_clock_gate";
    gate_name[11] = "u_nested.u_gate";
    gate_name[12] = "u_chien.u_gate";
    gate_name[13] = "u_sched.u_gate";
    gate_name[14] = "u_output.u_gate";
  end

  assign gate_clock[0] = dut.u_ingest.u_writer.u_gate.clk_out;
  assign gate_enable[0] = dut.u_ingest.u_writer.u_gate.en;
  assign gate_test[0] = dut.u_ingest.u_writer.u_gate.test_en;
  assign unit_reset[0] = dut.u_ingest.u_writer.rst;

  assign gate_clock[1] = dut.u_wbuf.u_gate0.clk_out;
  assign gate_enable[1] = dut.u_wbuf.u_gate0.en;
  assign gate_test[1] = dut.u_wbuf.u_gate0.test_en;
  assign gate_clock[2] = dut.u_wbuf.u_gate1.clk_out;
  assign gate_enable[2] = dut.u_wbuf.u_gate1.en;
  assign gate_test[2] = dut.u_wbuf.u_gate1.test_en;
  assign gate_clock[3] = dut.u_wbuf.u_gate2.clk_out;
  assign gate_enable[3] = dut.u_wbuf.u_gate2.en;
  assign gate_test[3] = dut.u_wbuf.u_gate2.test_en;
  assign gate_clock[4] = dut.u_wbuf.u_gate3.clk_out;
  assign gate_enable[4] = dut.u_wbuf.u_gate3.en;
  assign gate_test[4] = dut.u_wbuf.u_gate3.test_en;
  assign gate_clock[5] = dut.u_wbuf.u_gate4.clk_out;
  assign gate_enable[5] = dut.u_wbuf.u_gate4.en;
  assign gate_test[5] = dut.u_wbuf.u_gate4.test_en;
  assign gate_clock[6] = dut.u_wbuf.u_gate5.clk_out;
  assign gate_enable[6] = dut.u_wbuf.u_gate5.en;
  assign gate_test[6] = dut.u_wbuf.u_gate5.test_en;
  assign gate_clock[7] = dut.u_wbuf.u_gate6.clk_out;
  assign gate_enable[7] = dut.u_wbuf.u_gate6.en;
  assign gate_test[7] = dut.u_wbuf.u_gate6.test_en;
  assign gate_clock[8] = dut.u_wbuf.u_gate7.clk_out;
  assign gate_enable[8] = dut.u_wbuf.u_gate7.en;
  assign gate_test[8] = dut.u_wbuf.u_gate7.test_en;
  assign unit_reset[8:1] = {8{dut.u_wbuf.rst}};

  assign gate_clock[9] = dut.u_syndrome.u_gate.clk_out;
  assign gate_enable[9] = dut.u_syndrome.u_gate.en;
  assign gate_test[9] = dut.u_syndrome.u_gate.test_en;
  assign unit_reset[9] = dut.u_syndrome.rst;

  assign gate_clock[10] = dut.u_bm.u_clock_gate.clk_out;
  assign gate_enable[10] = dut.u_bm.u_clock_gate.en;
  assign gate_test[10] = dut.u_bm.u_clock_gate.test_en;
  assign unit_reset[10] = dut.u_bm.rst;

  assign gate_clock[11] = dut.u_nested.u_gate.clk_out;
  assign gate_enable[11] = dut.u_nested.u_gate.en;
  assign gate_test[11] = dut.u_nested.u_gate.test_en;
  assign unit_reset[11] = dut.u_nested.rst;

  assign gate_clock[12] = dut.u_chien.u_gate.clk_out;
  assign gate_enable[12] = dut.u_chien.u_gate.en;
  assign gate_test[12] = dut.u_chien.u_gate.test_en;
  assign unit_reset[12] = dut.u_chien.rst;

  assign gate_clock[13] = dut.u_sched.u_gate.clk_out;
  assign gate_enable[13] = dut.u_sched.u_gate.en;
  assign gate_test[13] = dut.u_sched.u_gate.test_en;
  assign unit_reset[13] = dut.u_sched.rst;

  assign gate_clock[14] = dut.u_output.u_gate.clk_out;
  assign gate_enable[14] = dut.u_output.u_gate.en;
  assign gate_test[14] = dut.u_output.u_gate.test_en;
  assign unit_reset[14] = dut.u_output.rst;

  // Work of each unit, from its own ports and state rather than from the gate's en pin, so
  // that a wrong enable shows as a clock in an idle cycle or a stopped clock in a busy one.

  // writer: a byte of the stream arrives
  assign work[0] = dut.u_ingest.u_writer.bs_valid;

  // Bank b: a read from the output stage or an accepted write addresses it, or it was read
  // in the cycle before, when the wrapper register still has to take the macro's data.
  logic [7:0] bank_access;
  logic [7:0] bank_read;
  logic [7:0] bank_read_before = '0;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_read[b] = dut.u_wbuf.rd_req && dut.u_wbuf.rd_bank == 3'(b);
      bank_access[b] = bank_read[b] || (dut.u_wbuf.wr_accept && dut.u_wbuf.wr_bank == 3'(b));
    end
  end

  assign work[8:1] = bank_access | bank_read_before;

  // syndrome unit: a byte arrives, the write-out of a word's syndromes or layer sums runs, or
  // a word or the sums are reported done
  assign work[9] = dut.u_syndrome.bs_valid || dut.u_syndrome.out_busy || dut.u_syndrome.synd_done
                   || dut.u_syndrome.sums_done;

  // BM unit: a job starts, runs, or reports done
  assign work[10] = dut.u_bm.bm_start || dut.u_bm.bm_busy || dut.u_bm.bm_done;

  // nested unit: a job starts, runs, or reports done
  assign work[11] = dut.u_nested.nx_start || dut.u_nested.nx_busy || dut.u_nested.nx_done;

  // Chien unit: a locator load or a search pass is busy
  assign work[12] = dut.u_chien.ck_load_busy || dut.u_chien.ck_pass_busy;

  // scheduler: a group starts, or any of the three slots holds a group
  assign work[13] = dut.u_sched.grp_start || dut.u_sched.occupied[0] || dut.u_sched.occupied[1]
                    || dut.u_sched.occupied[2];

  // output stage: a record is queued, a queued group waits, its data or record is being
  // sent, or a record is held at the port
  assign work[14] = dut.u_output.oq_push || dut.u_output.head_valid || dut.u_output.state.name() != "IDLE"
                    || dut.u_output.stat_valid;

  // Cycle bookkeeping. The inputs of every unit change only after a core edge, so the
  // values at the falling edge are those that the gate's latch holds at the next rising edge.
  bit         armed = 1'b0;
  bit         sampled = 1'b0;
  logic [GATES-1:0] work_sampled;
  logic [GATES-1:0] reset_sampled;
  logic [GATES-1:0] enable_sampled;
  logic [GATES-1:0] test_sampled;
  logic       scan_sampled;
  int         rises [GATES];
  longint     work_cycles [GATES];
  longint     idle_cycles [GATES];
  longint     reset_cycles [GATES];
  longint     shift_cycles [GATES];
  int         idle_errors [GATES];
  int         work_errors [GATES];
  int         test_errors [GATES];
  int         errors = 0;

  for (genvar g = 0; g < GATES; g++) begin : count_rises
    always @(posedge gate_clock[g]) begin
      rises[g]++;
    end
  end

  function automatic bit report_now(input int count);
    return count <= REPORT_LIMIT;
  endfunction

  always @(negedge clk_core) begin
    if (armed && sampled) begin
      for (int g = 0; g < GATES; g++) begin
        if (scan_sampled) begin
          shift_cycles[g]++;
          if (rises[g] != 1) begin
            work_errors[g]++;
            if (report_now(work_errors[g])) begin
              $display("ERROR %s work: gated clock rose %0d times in shift cycle %0d (en %b, test_en %b)", gate_name[g],
                       rises[g], core_cycle, enable_sampled[g], test_sampled[g]);
            end
          end
        end else if (reset_sampled[g] || work_sampled[g]) begin
          if (reset_sampled[g]) begin
            reset_cycles[g]++;
          end else begin
            work_cycles[g]++;
          end
          if (rises[g] != 1) begin
            work_errors[g]++;
            if (report_now(work_errors[g])) begin
              $display("ERROR %s work: gated clock rose %0d times in busy cycle %0d (en %b, test_en %b)", gate_name[g],
                       rises[g], core_cycle, enable_sampled[g], test_sampled[g]);
            end
          end
        end else begin
          idle_cycles[g]++;
          if (rises[g] != 0) begin
            idle_errors[g]++;
            if (report_now(idle_errors[g])) begin
              $display("ERROR %s idle: gated clock ran in idle cycle %0d (en %b, test_en %b)", gate_name[g], core_cycle,
                       enable_sampled[g], test_sampled[g]);
            end
          end
        end
      end
    end

    // sample for the next rising edge
    for (int g = 0; g < GATES; g++) begin
      rises[g] = 0;
      if (armed && gate_test[g] !== scan_en) begin
        test_errors[g]++;
        if (report_now(test_errors[g])) begin
          $display("ERROR %s test_en: test_en %b with scan_en %b in cycle %0d", gate_name[g], gate_test[g], scan_en,
                   core_cycle);
        end
      end
    end
    work_sampled = work;
    reset_sampled = unit_reset;
    enable_sampled = gate_enable;
    test_sampled = gate_test;
    scan_sampled = scan_en;
    sampled = armed;
  end

  always @(posedge clk_core) begin
    bank_read_before <= dut.u_wbuf.rst ? '0 : bank_read;
  end

  // case file
  logic [15:0] lines [MAX_GROUPS * GROUP_LINES];
  string       case_file;
  int          groups;

  // channel stream, with a pause after the first group until its record has left
  int   in_group = 0;
  int   in_beat = 0;
  bit   hold_input = 1'b0;

  always @(posedge clk_ch) begin
    if (ch_valid && ch_ready) begin
      if (in_beat == INPUT_BEATS - 1) begin
        in_group <= in_group + 1;
        in_beat <= 0;
      end else begin
        in_beat <= in_beat + 1;
      end
    end
  end

  always_comb begin
    ch_valid = rst_ch_n && !hold_input && in_group < groups;
    ch_data = lines[in_group * GROUP_LINES + in_beat];
  end

  // output beats and records against the case file
  int out_group = 0;
  int out_beat = 0;
  int stat_group = 0;
  int data_errors = 0;

  always @(posedge clk_core) begin
    logic [63:0] expected;
    logic [31:0] record;
    int base;
    if (out_valid && out_ready) begin
      base = out_group * GROUP_LINES + INPUT_BEATS + 4 * out_beat;
      expected = {lines[base + 3], lines[base + 2], lines[base + 1], lines[base]};
      if (out_data !== expected || out_last !== (out_beat == OUTPUT_BEATS - 1)) begin
        data_errors++;
        if (report_now(data_errors)) begin
          $display("ERROR data: group %0d beat %0d is %016h last %b, expected %016h", out_group, out_beat, out_data,
                   out_last, expected);
        end
      end
      if (out_beat == OUTPUT_BEATS - 1) begin
        out_group <= out_group + 1;
        out_beat <= 0;
      end else begin
        out_beat <= out_beat + 1;
      end
    end
    if (stat_valid && stat_ready) begin
      base = stat_group * GROUP_LINES + GROUP_LINES - 2;
      record = {lines[base + 1], lines[base]};
      if (stat_data !== record) begin
        data_errors++;
        if (report_now(data_errors)) begin
          $display("ERROR data: group %0d record %08h, expected %08h", stat_group, stat_data, record);
        end
      end
      stat_group <= stat_group + 1;
    end
  end

  task automatic wait_records(input int count);
    int waited;
    waited = 0;
    while (stat_group < count && waited < GROUP_LIMIT_CYCLES * groups) begin
      @(posedge clk_core);
      waited++;
    end
  endtask

  task automatic summary();
    longint total;
    int unseen;
    unseen = 0;
    for (int g = 0; g < GATES; g++) begin
      $display("gate %s: work %0d, idle %0d, reset %0d, shift %0d cycles; clock in idle %0d, stopped in work %0d, test_en wrong %0d",
               gate_name[g], work_cycles[g], idle_cycles[g], reset_cycles[g], shift_cycles[g], idle_errors[g],
               work_errors[g], test_errors[g]);
      if (work_cycles[g] == 0 || idle_cycles[g] == 0 || reset_cycles[g] == 0 || shift_cycles[g] == 0) begin
        unseen++;
        $display("ERROR %s unseen: a kind of cycle was never observed", gate_name[g]);
      end
      errors += idle_errors[g] + work_errors[g] + test_errors[g];
    end
    if (stat_group != groups || out_group != groups) begin
      data_errors++;
      $display("ERROR data: %0d of %0d groups in, %0d out, %0d records", in_group, groups, out_group, stat_group);
    end
    errors += unseen + data_errors;
    total = 0;
    for (int g = 0; g < GATES; g++) begin
      total += work_cycles[g] + idle_cycles[g] + reset_cycles[g] + shift_cycles[g];
    end
    $display("checked %0d core cycles, %0d gates, %0d gate cycles, %0d groups, %0d errors", core_cycle, GATES,
             total, stat_group, errors);
    if (errors == 0) begin
      $display("GATING PASS");
    end else begin
      $display("GATING FAIL");
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_file)) begin
      $fatal(1, "no +case=FILE");
    end
    if (!$value$plusargs("groups=%d", groups) || groups < 2 || groups > MAX_GROUPS) begin
      $fatal(1, "+groups=N must give 2 to %0d groups", MAX_GROUPS);
    end
    $readmemh(case_file, lines, 0, groups * GROUP_LINES - 1);
    hold_input = 1'b1;

    // power-on, checked from the third core edge of the reset
    repeat (3) @(posedge clk_core);
    armed = 1'b1;
    repeat (POWER_ON_CH_CYCLES) @(posedge clk_ch);
    rst_ch_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk_core);

    // first group alone, so that every unit is seen idle between groups
    hold_input = 1'b0;
    wait (in_group == 1);
    hold_input = 1'b1;
    wait_records(1);
    repeat (IDLE_CYCLES) @(posedge clk_core);

    // the rest back to back
    hold_input = 1'b0;
    wait_records(groups);
    repeat (IDLE_CYCLES) @(posedge clk_core);

    // scan shift with the block idle: every gate must pass the clock
    @(posedge clk_core);
    #100;
    scan_en = 1'b1;
    repeat (SHIFT_CYCLES) @(posedge clk_core);
    #100;
    scan_en = 1'b0;
    repeat (4) @(posedge clk_core);
    summary();
  end

endmodule
