// Four-state run of bch_decoder from an all-X power-on state
`timescale 1ps / 1ps

module tb_xprop;

  localparam int GROUP_LINES = 4166;
  localparam int INPUT_BEATS = 2116;
  localparam int OUTPUT_BEATS = 512;
  localparam int CORE_PS = 1111;
  localparam int CH_PS = 2222;
  localparam int CH_PHASE_PS = 373;
  localparam int RESET_OFFSET_PS = 200;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CH_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 64;

  // The FIFO pointers are zeroed only after eight channel cycles with both resets seen, and
  // a power-on reset of 10 channel cycles leaves ch_ready low for good, so we hold 16.
  localparam int POWER_ON_CH_CYCLES = 16;
  localparam int READY_LIMIT_CH_CYCLES = 200;
  localparam int GROUP_LIMIT_CYCLES = 20000;
  localparam int REPORT_LIMIT = 20;

  // rst reaches the units two core edges after rst_core_n falls, and the gates open at the
  // edge after that.
  localparam int GATE_OPEN_EDGE = 3;

  // The cut waits for the beat after word 0's last byte and then for u_bm to run, so that
  // the reset finds one unit in mid-job and others gated off.
  localparam int CUT_AFTER_BEAT = 527;
  localparam string CUT_UNIT = "u_bm.";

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
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (9'd0),
    .scan_out   (scan_out)
  );

  // GATES, gate_clock and gate_name(), written by the driver from the elaborated design
  `include "gate_clocks.svh"

  logic [15:0] lines [GROUP_LINES];
  string       case_file;
  string       phase = "power-on";
  logic        armed = 1'b0;
  longint      core_cycle = 0;
  longint      checked_core_cycles = 0;
  longint      checked_ch_cycles = 0;
  longint      checked_reset_cycles = 0;
  int          unknown_errors = 0;
  int          gate_errors = 0;
  int          data_errors = 0;
  int          beats_checked = 0;
  int          records_checked = 0;
  int          records_expected = 0;
  int          out_beat = 0;
  int          core_reset_edges = -1;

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

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  // $isunknown of a concatenation is always 1 in Icarus 13, so unknown bits are found by
  // reduction instead.
  function automatic logic unknown(input logic [63:0] value);
    return ^value === 1'bx;
  endfunction

  task automatic summary();
    $display("checked %0d core cycles, %0d channel cycles, %0d core cycles in reset, %0d gated clocks, %0d beats, %0d records",
             checked_core_cycles, checked_ch_cycles, checked_reset_cycles, GATES, beats_checked,
             records_checked);
    $display("unknown values %0d, gates shut in reset %0d, data errors %0d", unknown_errors,
             gate_errors, data_errors);
    if (unknown_errors + gate_errors + data_errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
    end
    $finish;
  endtask

  task automatic report(input string kind, input string what);
    if (kind == "unknown") begin
      unknown_errors++;
    end else if (kind == "gate") begin
      gate_errors++;
    end else begin
      data_errors++;
    end
    $display("ERROR %s %s at %0t ps, core cycle %0d, phase %s", kind, what, $time, core_cycle,
             phase);
    if (unknown_errors + gate_errors + data_errors == REPORT_LIMIT) begin
      summary();
    end
  endtask

  // Channel sequencer. ch_data is X whenever no beat is offered.
  logic sending = 1'b0;
  int   send_beat = 0;

  assign ch_valid = sending && rst_ch_n;
  assign ch_data = ch_valid ? lines[send_beat] : 16'hxxxx;

  always @(posedge clk_ch) begin
    if (ch_valid && ch_ready) begin
      if (send_beat == INPUT_BEATS - 1) begin
        sending <= 1'b0;
        send_beat <= 0;
      end else begin
        send_beat <= send_beat + 1;
      end
    end
  end

  function automatic logic [63:0] expected_beat(input int beat);
    int base;
    base = INPUT_BEATS + 4 * beat;
    return {lines[base + 3], lines[base + 2], lines[base + 1], lines[base]};
  endfunction

  // core-side ports, every cycle
  always @(posedge clk_core) begin
    if (armed) begin
      checked_core_cycles++;
      if (unknown({out_valid, out_last, stat_valid, scan_out[7:0]})) begin
        report("unknown", $sformatf("out_valid=%b out_last=%b stat_valid=%b scan_out[7:0]=%b",
                                    out_valid, out_last, stat_valid, scan_out[7:0]));
      end
      if (out_valid === 1'b1 && unknown(out_data)) begin
        report("unknown", $sformatf("out_data=%h with out_valid", out_data));
      end
      if (stat_valid === 1'b1 && unknown(stat_data)) begin
        report("unknown", $sformatf("stat_data=%h with stat_valid", stat_data));
      end
    end

    if (out_valid === 1'b1 && out_ready) begin
      if (records_checked == records_expected || out_beat >= OUTPUT_BEATS) begin
        report("data", $sformatf("beat %h not expected", out_data));
      end else begin
        if (out_data !== expected_beat(out_beat)) begin
          report("data", $sformatf("beat %0d: got %h expected %h", out_beat, out_data,
                                   expected_beat(out_beat)));
        end
        if (out_last !== (out_beat == OUTPUT_BEATS - 1)) begin
          report("data", $sformatf("beat %0d: out_last=%b", out_beat, out_last));
        end
        beats_checked++;
      end
      out_beat <= out_beat + 1;
    end

    if (stat_valid === 1'b1 && stat_ready) begin
      if (records_checked == records_expected) begin
        report("data", $sformatf("record %h not expected", stat_data));
      end else begin
        if (stat_data !== {lines[GROUP_LINES - 1], lines[GROUP_LINES - 2]}) begin
          report("data", $sformatf("record: got %h expected %h", stat_data,
                                   {lines[GROUP_LINES - 1], lines[GROUP_LINES - 2]}));
        end
        if (out_beat != OUTPUT_BEATS) begin
          report("data", $sformatf("record after %0d beats", out_beat));
        end
        records_checked++;
      end
      out_beat <= 0;
    end
  end

  // channel-side ports, every cycle
  always @(posedge clk_ch) begin
    if (armed) begin
      checked_ch_cycles++;
      if (unknown({ch_ready, scan_out[8]})) begin
        report("unknown", $sformatf("ch_ready=%b scan_out[8]=%b", ch_ready, scan_out[8]));
      end
    end
  end

  // Between edges as well, since an asynchronous clear or a gated clock can go X mid-cycle.
  always @(ch_ready or out_valid or out_last or stat_valid or scan_out) begin
    if (armed && unknown({ch_ready, out_valid, out_last, stat_valid, scan_out})) begin
      report("unknown", $sformatf("ch_ready=%b out_valid=%b out_last=%b stat_valid=%b scan_out=%b",
                                  ch_ready, out_valid, out_last, stat_valid, scan_out));
    end
  end

  // A flop behind an X enable is clocked by 0-to-X edges in Icarus and can look reset, so
  // the gated clocks are checked themselves.
  always @(gate_clock) begin
    if (armed) begin
      for (int i = 0; i < GATES; i++) begin
        if (unknown(gate_clock[i])) begin
          report("unknown", $sformatf("gated clock of %s", gate_name(i)));
        end
      end
    end
  end

  // While rst_core_n is low every gate must be held open by the reset, from power-on too.
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n && core_reset_edges < 0) begin
      core_reset_edges = 0;
    end else if (!rst_core_n && clk_core) begin
      core_reset_edges++;
      if (core_reset_edges >= GATE_OPEN_EDGE) begin
        #1;
        checked_reset_cycles++;
        for (int i = 0; i < GATES; i++) begin
          if (gate_clock[i] !== 1'b1) begin
            report("gate", $sformatf("gated clock of %s is %b", gate_name(i), gate_clock[i]));
          end
        end
      end
    end else if (rst_core_n) begin
      core_reset_edges = -1;
    end
  end

  // Just after a rising edge a gated clock is high only where its gate is open.
  function automatic int gates_off();
    string names;
    int count;
    count = 0;
    names = "";
    for (int i = 0; i < GATES; i++) begin
      if (gate_clock[i] === 1'b0) begin
        count++;
        names = {names, " ", gate_name(i)};
      end
    end
    $display("%s: %0d of %0d clock gates off:%s", phase, count, GATES, names);
    return count;
  endfunction

  function automatic int gate_index(input string prefix);
    string name;
    for (int i = 0; i < GATES; i++) begin
      name = gate_name(i);
      if (name.substr(0, prefix.len() - 1) == prefix) begin
        return i;
      end
    end
    return -1;
  endfunction

  // A core reset loses every group in the block without a record.
  task automatic core_reset();
    @(posedge clk_core);
    #1;
    if (gates_off() == 0) begin
      report("data", "no unit is gated off at the core reset");
    end
    #(RESET_OFFSET_PS - 1);
    rst_core_n = 1'b0;
    records_expected = records_checked;
    out_beat = 0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #(RESET_OFFSET_PS);
    rst_core_n = 1'b1;
  endtask

  task automatic channel_reset();
    @(posedge clk_ch);
    #(RESET_OFFSET_PS);
    rst_ch_n = 1'b0;
    repeat (CH_RESET_CYCLES) @(posedge clk_ch);
    #(RESET_OFFSET_PS);
    rst_ch_n = 1'b1;
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (ch_ready !== 1'b1 && waited < READY_LIMIT_CH_CYCLES) begin
      @(posedge clk_ch);
      waited++;
    end
    if (ch_ready !== 1'b1) begin
      report("data", $sformatf("ch_ready still low %0d channel cycles after the reset", waited));
    end
  endtask

  task automatic idle(input string name);
    phase = name;
    repeat (IDLE_CYCLES) @(posedge clk_core);
  endtask

  task automatic start_group();
    @(posedge clk_ch);
    sending <= 1'b1;
    @(posedge clk_ch);
  endtask

  task automatic wait_input_end();
    while (sending) begin
      @(posedge clk_ch);
    end
  endtask

  task automatic wait_unit_running(input string prefix);
    int index;
    int waited;
    index = gate_index(prefix);
    if (index < 0) begin
      report("data", $sformatf("no clock gate under %s", prefix));
      return;
    end
    waited = 0;
    do begin
      @(posedge clk_core);
      #1;
      waited++;
    end while (gate_clock[index] !== 1'b1 && waited < GROUP_LIMIT_CYCLES);
    if (gate_clock[index] !== 1'b1) begin
      report("data", $sformatf("%s did not run", prefix));
    end
  endtask

  task automatic send_checked_group(input string name);
    phase = name;
    records_expected++;
    start_group();
    wait_input_end();
    for (int waited = 0; waited < GROUP_LIMIT_CYCLES && records_checked != records_expected;
         waited++) begin
      @(posedge clk_core);
    end
    if (records_checked != records_expected) begin
      report("data", $sformatf("no record %0d cycles after the last input beat",
                               GROUP_LIMIT_CYCLES));
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_file)) begin
      $display("ERROR no +case=FILE");
      $finish;
    end
    $readmemh(case_file, lines);
    if (unknown(lines[GROUP_LINES - 1]) || lines[0][15:12] != 4'h1) begin
      $display("ERROR %s does not hold a group block", case_file);
      $finish;
    end

    // power-on, checked from the release of both resets on
    repeat (POWER_ON_CH_CYCLES) @(posedge clk_ch);
    #(RESET_OFFSET_PS);
    rst_core_n = 1'b1;
    rst_ch_n = 1'b1;
    armed = 1'b1;
    idle("idle after power-on");
    wait_ready();

    phase = "core reset while idle";
    core_reset();
    wait_ready();
    idle("idle after core reset");

    phase = "channel reset while idle";
    channel_reset();
    wait_ready();
    idle("idle after channel reset");

    send_checked_group("first group");

    // The sequencer does not see a core reset and finishes the cut packet, which the
    // framer drops.
    phase = "core reset in mid-input";
    start_group();
    while (sending && send_beat < CUT_AFTER_BEAT) begin
      @(posedge clk_ch);
    end
    wait_unit_running(CUT_UNIT);
    core_reset();
    wait_input_end();

    send_checked_group("group after the core reset");
    idle("idle at the end");
    summary();
  end

endmodule
