// Unit bench of async_fifo with transport delays on its synchronizer inputs
`timescale 1ps / 1ps

module tb_fifo;

  // link states of async_fifo
  localparam logic [2:0] LINK_FLUSH = 3'd1;
  localparam logic [2:0] LINK_RELEASE = 3'd2;
  localparam logic [2:0] LINK_REARM = 3'd3;
  localparam logic [2:0] LINK_RUN = 3'd4;

  // The closure after rst rises (the core reset itself, or the link register one core cycle
  // later) reaches a synchronizer input within one channel period at 2:1 and 3:1, so
  // wr_open can still be high at the first three channel edges after rst rises. An input
  // left unsettled at an edge can be taken one edge later, which adds one more.
  int reset_grace_edges = 3;

  localparam int PHASE_STEP = 53;
  localparam int WAIT_LIMIT = 400;

  // fault kinds
  localparam int CORE_OPEN = 0;
  localparam int CHANNEL_OPEN = 1;
  localparam int DATA = 2;
  localparam int STALL = 3;

  // clocks
  int    core_period = 1110;
  int    ch_period = 2222;
  int    ch_phase = 0;
  bit    ch_enable = 1'b0;
  logic  clk = 1'b0;
  logic  clk_ch = 1'b0;
  int    seed = 1;
  int    unsettled = 0;
  string set_name = "";

  initial begin
    void'($value$plusargs("ch_period=%d", ch_period));
    void'($value$plusargs("unsettled=%d", unsettled));
    if (unsettled > 0) begin
      reset_grace_edges++;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("set=%s", set_name));
  end

  always begin
    #(core_period / 2) clk = 1'b1;
    #(core_period - core_period / 2) clk = 1'b0;
  end

  always begin
    wait (ch_enable);
    #(ch_period / 2) clk_ch = 1'b1;
    #(ch_period - ch_period / 2) clk_ch = 1'b0;
  end

  // design under test
  logic        rst = 1'b1;
  logic        ch_srst = 1'b1;
  logic        wr_en;
  logic [15:0] wr_data;
  logic        wr_open;
  logic        wr_room;
  logic        rd_en = 1'b0;
  logic [15:0] rd_data;
  logic        rd_avail;
  logic        rd_empty;
  logic        drain;
  logic        drain_done;

  async_fifo dut (
    .clk_ch     (clk_ch),
    .ch_srst    (ch_srst),
    .wr_en      (wr_en),
    .wr_data    (wr_data),
    .wr_open    (wr_open),
    .wr_room    (wr_room),
    .clk        (clk),
    .rst        (rst),
    .rd_en      (rd_en),
    .rd_data    (rd_data),
    .rd_avail   (rd_avail),
    .rd_empty   (rd_empty),
    .drain      (drain),
    .drain_done (drain_done)
  );

  // run bookkeeping
  int run_index = 0;
  int run_offset = 0;
  int run_length = 0;
  int run_faults [4];
  int runs_with [4];
  int runs_failed = 0;
  int runs_rearm = 0;
  int runs_reopen = 0;
  bit run_rearm = 1'b0;
  bit run_reopen = 1'b0;
  int messages = 0;

  function automatic void fail(input int kind, input string what);
    run_faults[kind]++;
    if (messages < 12) begin
      messages++;
      $display("%0t run %0d (phase %0d ps, second reset %0d cycles into the release, %0d long): %s",
               $time, run_index, ch_phase, run_offset, run_length, what);
    end
  endfunction

  // beats written, and whether the core must read them
  int  write_serial = 0;
  int  read_serial = 0;
  bit  write_legal [65536];
  int  write_epoch [65536];
  int  core_epoch = 0;

  // core state seen by the checks
  bit  flushed = 1'b0;
  bit  down_ack_due = 1'b1;
  bit  grace_allowed = 1'b0;
  bit  grace_closed = 1'b0;
  time grace_start = 0;
  int  grace_edges = 0;

  // The checks read the state before the edge, as a flop would, so rst, ch_srst, core_epoch
  // and the flags that both clocks read change by non-blocking assignment.
  function automatic bit core_open();
    return !rst && flushed && (dut.link_state == LINK_RELEASE || dut.link_state == LINK_RUN);
  endfunction

  function automatic int fifo_level();
    return int'(dut.write_count - dut.read_count) & 31;
  endfunction

  // framer stand-in
  bit   writes_on = 1'b0;
  logic ready = 1'b0;
  logic ready_last = 1'b0;
  logic beat_valid = 1'b0;

  assign wr_en = beat_valid && wr_open;
  assign wr_data = 16'(write_serial);

  always @(posedge clk_ch) begin
    // wr_open against both resets
    if ($time > grace_start) begin
      grace_edges++;
    end
    if (wr_open && ch_srst) begin
      fail(CHANNEL_OPEN, "wr_open during the channel reset");
    end
    if (wr_open && !ch_srst && down_ack_due) begin
      fail(CHANNEL_OPEN, "wr_open before the core acknowledged the channel reset");
    end

    // A reset during the release can meet the channel's drop of stop_ack, so wr_open can
    // rise again before the closure arrives. That is allowed in the first edges and counted.
    if (wr_open && !core_open()) begin
      if (!(grace_allowed && grace_edges <= reset_grace_edges)) begin
        fail(CORE_OPEN, $sformatf("wr_open with rst %b, link state %0d, flushed %b", rst,
                                  dut.link_state, flushed));
      end else if (grace_closed) begin
        run_reopen = 1'b1;
      end
    end
    if (!wr_open) begin
      grace_closed = 1'b1;
    end

    // writes
    if (wr_en) begin
      if (fifo_level() >= 16) begin
        fail(DATA, "write to a full FIFO");
      end
      write_legal[write_serial] = core_open() && !ch_srst && !down_ack_due;
      write_epoch[write_serial] = core_epoch;
      write_serial <= write_serial + 1;
    end

    if (ch_srst) begin
      down_ack_due <= 1'b1;
    end

    // The framer registers ch_ready, and the first beat is offered in the first ready
    // cycle after every closure.
    ready <= wr_open && wr_room;
    ready_last <= ready;
    beat_valid <= !ch_srst && writes_on && ready && (!ready_last || $urandom_range(99) < 70);
  end

  // core parser stand-in
  assign drain_done = drain && rd_empty;

  // Beats left from before a core reset, or taken while the channel had to be closed, are
  // skipped, since the flush drops them.
  function automatic void skip_dropped();
    while (read_serial < write_serial
           && (!write_legal[read_serial] || write_epoch[read_serial] != core_epoch)) begin
      read_serial++;
    end
  endfunction

  function automatic void check_read(input logic [15:0] value);
    skip_dropped();
    if (read_serial >= write_serial) begin
      fail(DATA, $sformatf("read %h with no beat due", value));
    end else begin
      if (value !== 16'(read_serial)) begin
        fail(DATA, $sformatf("read %h, expected %h", value, 16'(read_serial)));
      end
      read_serial++;
    end
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      flushed <= 1'b0;
    end else if (dut.link_state == LINK_FLUSH && rd_empty) begin
      flushed <= 1'b1;
    end
    if (!ch_srst && dut.down_ack) begin
      down_ack_due <= 1'b0;
    end
    if (dut.link_state == LINK_REARM) begin
      run_rearm = 1'b1;
    end

    if (!rst && rd_en && rd_avail) begin
      check_read(rd_data);
    end
    rd_en <= $urandom_range(99) < 75;
  end

  // resets
  task automatic raise_core_reset();
    grace_allowed = core_open();
    grace_start = $time;
    grace_edges = 0;
    grace_closed = 1'b0;
    rst <= 1'b1;
    core_epoch <= core_epoch + 1;
  endtask

  task automatic core_reset(input int length);
    @(posedge clk);
    raise_core_reset();
    repeat (length) @(posedge clk);
    rst <= 1'b0;
  endtask

  task automatic channel_reset(input int length);
    @(posedge clk_ch);
    ch_srst <= 1'b1;
    repeat (length) @(posedge clk_ch);
    ch_srst <= 1'b0;
  endtask

  task automatic wait_open(input string after);
    int edges;
    edges = 0;
    do begin
      @(posedge clk_ch);
      edges++;
    end while (!(wr_open && core_open()) && edges <= WAIT_LIMIT);
    if (edges > WAIT_LIMIT) begin
      fail(STALL, {"channel still closed after ", after});
    end
  endtask

  task automatic wait_release(input string after);
    int cycles;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (dut.link_state != LINK_RELEASE && cycles <= WAIT_LIMIT);
    if (cycles > WAIT_LIMIT) begin
      fail(STALL, {"link never reached the release after ", after});
    end
  endtask

  // Both resets together, long enough for the pointers to be zeroed, with the channel clock
  // restarted at the new phase while it is stopped.
  task automatic power_on(input int phase);
    writes_on = 1'b0;
    @(posedge clk);
    raise_core_reset();
    ch_enable = 1'b0;
    #(2 * ch_period);
    ch_srst = 1'b1;
    write_serial = 0;
    read_serial = 0;

    @(posedge clk);
    ch_phase = phase;
    #(phase);
    ch_enable = 1'b1;
    repeat (24) @(posedge clk_ch);
    ch_srst <= 1'b0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    wait_open("power-on");
  endtask

  // final drain
  task automatic drain_all();
    int quiet;
    int cycles;
    writes_on = 1'b0;
    repeat (4) @(posedge clk_ch);
    quiet = 0;
    cycles = 0;
    while (quiet < 30 && cycles < WAIT_LIMIT) begin
      @(posedge clk);
      cycles++;
      if (rd_empty && dut.link_state == LINK_RUN) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    if (quiet < 30) begin
      fail(STALL, "FIFO not drained");
    end
    skip_dropped();
    if (read_serial != write_serial) begin
      fail(DATA, $sformatf("beats from %0d to %0d written while open were never read",
                           read_serial, write_serial - 1));
    end
  endtask

  task automatic run_one(input int phase, input int offset, input int length);
    bit failed;
    run_offset = offset;
    run_length = length;
    for (int k = 0; k < 4; k++) begin
      run_faults[k] = 0;
    end
    power_on(phase);
    run_rearm = 1'b0;
    run_reopen = 1'b0;

    // first core reset mid-traffic
    writes_on = 1'b1;
    repeat (20 + run_index % 7) @(posedge clk_ch);
    core_reset(2 + run_index % 5);

    // second core reset during the release
    wait_release("the first core reset");
    repeat (offset - 2) @(posedge clk);
    core_reset(length);
    wait_open("the second core reset");
    repeat (20) @(posedge clk_ch);

    // channel reset mid-traffic
    channel_reset(2 + run_index % 3);
    wait_open("the channel reset");
    repeat (15) @(posedge clk_ch);
    drain_all();

    failed = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (run_faults[k] != 0) begin
        runs_with[k]++;
        failed = 1'b1;
      end
    end
    if (failed) begin
      runs_failed++;
    end
    if (run_rearm) begin
      runs_rearm++;
    end
    if (run_reopen) begin
      runs_reopen++;
    end
    run_index++;
  endtask

  // delays taken by the synchronizer models
  function automatic string delay_list();
    string keys [9];
    string text;
    int    value;
    keys[0] = "core_rst";
    keys[1] = "stop_request";
    keys[2] = "rearm";
    keys[3] = "closed";
    keys[4] = "down_ack";
    keys[5] = "read";
    keys[6] = "channel_down";
    keys[7] = "stop_ack";
    keys[8] = "write";
    text = "";
    for (int i = 0; i < 9; i++) begin
      value = 0;
      void'($value$plusargs({"delay_", keys[i], "=%d"}, value));
      if (value != 0) begin
        text = {text, $sformatf(" %s %0d", keys[i], value)};
      end
    end
    for (int i = 0; i < 5; i++) begin
      value = 0;
      if ($value$plusargs($sformatf("delay_write_%0d=%%d", i), value)) begin
        text = {text, $sformatf(" write_%0d %0d", i, value)};
      end
      value = 0;
      if (i < 4 && $value$plusargs($sformatf("delay_read_%0d=%%d", i), value)) begin
        text = {text, $sformatf(" read_%0d %0d", i, value)};
      end
    end
    if (text == "") begin
      text = " none";
    end
    return text;
  endfunction

  // sweep
  initial begin
    int unused;
    int runs;
    unused = $urandom(seed);
    for (int k = 0; k < 4; k++) begin
      runs_with[k] = 0;
    end

    for (int phase = 0; phase < ch_period; phase += PHASE_STEP) begin
      for (int offset = 2; offset <= 8; offset++) begin
        for (int length = 2; length <= 3; length++) begin
          run_one(phase, offset, length);
        end
      end
    end

    runs = run_index;
    $display("set %s: channel %0d ps, core %0d ps, delays (ps)%s, unsettled %0d ps: %0d of %0d runs failed (wr_open in a core reset or before its flush %0d, wr_open in a channel reset %0d, data %0d, stalled %0d), %0d runs through LINK_REARM, %0d with wr_open rising in a reset's first edges",
             set_name, ch_period, core_period, delay_list(), unsettled, runs_failed, runs,
             runs_with[CORE_OPEN], runs_with[CHANNEL_OPEN], runs_with[DATA], runs_with[STALL],
             runs_rearm, runs_reopen);
    if (runs_failed != 0) begin
      $display("FAIL %0d of %0d runs", runs_failed, runs);
      $fatal(1, "FAIL");
    end
    if (runs_rearm == 0) begin
      $display("FAIL no run went through LINK_REARM");
      $fatal(1, "FAIL");
    end
    $display("PASS %0d runs", runs);
    $finish;
  end

endmodule
