// Unit testbench of the Chien search against the brute-force search in chien_ref

module tb_chien;

  import chien_ref::*;

  parameter int CHIEN_PAR = 10;
  parameter int JOBS = 160;

  localparam int PASS_OVERHEAD_MAX = 10;
  localparam int LOAD_CYCLES_MAX = 40;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        ck_load_start = 1'b0;
  logic [6:0]  ck_load_base = '0;
  logic [5:0]  ck_load_deg = '0;
  logic [1:0]  ck_load_word = '0;
  logic        ck_load_busy;
  logic        ck_load_done;
  logic        ck_pass_start = 1'b0;
  logic        ck_pass_buf = 1'b0;
  logic [5:0]  ck_pass_row = '0;
  logic        ck_pass_busy;
  logic        ck_pass_done;
  logic        ck_pass_ok;
  logic [6:0]  ck_pass_npos;
  logic [5:0]  ck_pass_rows;
  logic        state_req;
  logic        state_we;
  logic [6:0]  state_addr;
  logic [63:0] state_wdata;
  logic        state_gnt;
  logic        state_rvalid;
  logic [63:0] state_rdata;
  logic        ep_we;
  logic        ep_buf;
  logic [5:0]  ep_row;
  logic [27:0] ep_wdata;

  chien #(
    .CHIEN_PAR (CHIEN_PAR)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .ck_load_start (ck_load_start),
    .ck_load_base  (ck_load_base),
    .ck_load_deg   (ck_load_deg),
    .ck_load_word  (ck_load_word),
    .ck_load_busy  (ck_load_busy),
    .ck_load_done  (ck_load_done),
    .ck_pass_start (ck_pass_start),
    .ck_pass_buf   (ck_pass_buf),
    .ck_pass_row   (ck_pass_row),
    .ck_pass_busy  (ck_pass_busy),
    .ck_pass_done  (ck_pass_done),
    .ck_pass_ok    (ck_pass_ok),
    .ck_pass_npos  (ck_pass_npos),
    .ck_pass_rows  (ck_pass_rows),
    .state_req     (state_req),
    .state_we      (state_we),
    .state_addr    (state_addr),
    .state_wdata   (state_wdata),
    .state_gnt     (state_gnt),
    .state_rvalid  (state_rvalid),
    .state_rdata   (state_rdata),
    .ep_we         (ep_we),
    .ep_buf        (ep_buf),
    .ep_row        (ep_row),
    .ep_wdata      (ep_wdata)
  );

  always #1 clk = ~clk;

  // random numbers
  int unsigned seed = 1;

  function automatic int unsigned random32();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  function automatic int below(int limit);
    return int'(random32() % int'(limit));
  endfunction

  int errors = 0;
  int cycle = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $fatal(1, "FAIL too many errors");
    end
  endfunction

  // state memory with withheld grants
  logic [63:0] state_mem [128];
  int          withhold_pct = 0;
  logic        grant_allow = 1'b1;
  logic        read1_valid = 1'b0;
  logic [6:0]  read1_addr;
  logic        read2_valid = 1'b0;
  logic [6:0]  read2_addr;
  logic [63:0] garbage;
  logic        held_req = 1'b0;
  logic [6:0]  held_addr;

  assign state_gnt = state_req && grant_allow;

  always @(negedge clk) begin
    grant_allow <= below(100) >= withhold_pct;
  end

  // the read pipeline is cleared by the reset, as in the arbiter
  always @(posedge clk) begin
    read1_valid <= state_req && state_gnt && !rst;
    read1_addr <= state_addr;
    read2_valid <= read1_valid && !rst;
    read2_addr <= read1_addr;
    garbage <= {random32(), random32()};
  end

  assign state_rvalid = read2_valid;
  assign state_rdata = read2_valid ? state_mem[read2_addr] : garbage;

  // read data arrives in the second cycle after the grant
  always @(posedge clk) begin
    if (!rst) begin
      if (state_we || state_wdata != '0) begin
        fail("state port write from a read-only client");
      end
      if (held_req && (!state_req || state_addr != held_addr)) begin
        fail("state request dropped or changed before its grant");
      end
    end
    held_req <= state_req && !state_gnt && !rst;
    held_addr <= state_addr;
  end

  // error-position write log
  int          write_count = 0;
  logic        write_buf [64];
  int          write_row [64];
  logic [27:0] write_data [64];

  // outputs are only defined from the first reset edge on
  bit reset_edge_seen = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      reset_edge_seen <= 1'b1;
    end
    if (ep_we && reset_edge_seen) begin
      if (!ck_pass_busy) begin
        fail("error-position write outside a pass");
      end
      if (write_count < 64) begin
        write_buf[write_count] = ep_buf;
        write_row[write_count] = int'(ep_row);
        write_data[write_count] = ep_wdata;
      end
      write_count++;
    end
  end

  // no unknown control output after reset, in the four-state run
  function automatic bit unknown(logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  always @(posedge clk) begin
    if (!rst) begin
      if (unknown({ck_load_busy, ck_load_done, ck_pass_busy, ck_pass_done, ep_we, state_req,
                      state_we})) begin
        fail($sformatf("unknown control output %b", {ck_load_busy, ck_load_done, ck_pass_busy,
                       ck_pass_done, ep_we, state_req, state_we}));
      end
      if (state_req && unknown(state_addr)) begin
        fail("unknown state address");
      end
      if (ep_we && unknown({ep_buf, ep_row, ep_wdata})) begin
        fail("unknown error-position write");
      end
      if (ck_pass_done && unknown({ck_pass_ok, ck_pass_npos, ck_pass_rows})) begin
        fail("unknown pass result");
      end
    end
  end

  // handshake checks
  logic last_pass_done = 1'b0;
  logic last_load_done = 1'b0;

  always @(posedge clk) begin
    if (!rst) begin
      if (ck_pass_done && (ck_pass_busy || last_pass_done)) begin
        fail("ck_pass_done is not a pulse at the fall of ck_pass_busy");
      end
      if (ck_load_done && (ck_load_busy || last_load_done)) begin
        fail("ck_load_done is not a pulse at the fall of ck_load_busy");
      end
    end
    last_pass_done <= ck_pass_done;
    last_load_done <= ck_load_done;
  end

  // jobs, two in flight
  int   job_kind [2];
  int   job_word [2];
  int   job_n [2];
  int   job_base [2];
  int   job_deg [2];
  logic job_buffer [2];
  int   job_row [2];
  int   job_field [2][28];
  int   job_roots [2];
  int   job_data_count [2];
  int   job_positions [2][FIFO_DEPTH];

  int kind_count [10];
  int total_roots = 0;
  int total_data = 0;
  int passes = 0;
  int ok_passes = 0;
  int max_pass_overhead = 0;
  int max_load_cycles = 0;
  int loads_timed = 0;
  int overlap_same = 0;
  int overlap_inside = 0;
  int overlap_after = 0;
  int odd_rows = 0;

  // results of the last pass, held until the next start
  bit         results_held = 1'b0;
  logic       held_ok;
  logic [6:0] held_npos;
  logic [5:0] held_rows;

  function automatic int word_length(int word);
    case (word)
      0: return 8416;
      1: return 8416;
      2: return 8472;
      default: return 8528;
    endcase
  endfunction

  function automatic int eval_cycles(int n);
    return (n + CHIEN_PAR - 1) / CHIEN_PAR;
  endfunction

  // root positions and extra factors of the locator being built
  int built_positions [48];
  int built_count;
  int factor_exponents [48];
  int factor_count;

  function automatic bit built(int p);
    for (int k = 0; k < built_count; k++) begin
      if (built_positions[k] == p) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit factored(int e);
    for (int k = 0; k < factor_count; k++) begin
      if (factor_exponents[k] == e) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // distinct positions in [low, high) up to count in all
  function automatic void pick_positions(int count, int low, int high);
    int p;
    while (built_count < count) begin
      p = low + below(high - low);
      if (!built(p)) begin
        built_positions[built_count] = p;
        built_count++;
      end
    end
  endfunction

  function automatic void add_burst(int start, int count);
    for (int k = 0; k < count; k++) begin
      built_positions[built_count] = start + k;
      built_count++;
    end
  endfunction

  // lambda = scale * product of (1 + X x) over the roots and the extra factors
  function automatic void build_locator(int n, int scale);
    int x;
    for (int i = 0; i < 25; i++) begin
      lambda[i] = 0;
    end
    lambda[0] = scale;
    for (int k = 0; k < built_count + factor_count; k++) begin
      x = k < built_count ? alpha(n - 1 - built_positions[k])
                          : alpha(factor_exponents[k - built_count]);
      for (int i = 24; i >= 1; i--) begin
        lambda[i] = lambda[i] ^ mul(lambda[i - 1], x);
      end
    end
  endfunction

  function automatic void make_job(int j, int kind, int word);
    int n;
    int extra;
    int count;
    int start;
    int e;
    int data_expected;

    job_kind[j] = kind;
    job_word[j] = word;
    n = word_length(job_word[j]);
    job_n[j] = n;
    job_base[j] = below(7) == 0 ? 108 + 7 * below(2) : 9 * below(12);
    job_buffer[j] = 1'(below(2));
    job_row[j] = below(64);
    built_count = 0;
    factor_count = 0;
    extra = 0;

    case (kind)
      // no roots
      0: begin
      end
      // roots anywhere
      1: pick_positions(1 + below(24), 0, n);
      // roots in the nested and parity bits only
      2: pick_positions(1 + below(24), DATA_BITS, n);
      // 24 adjacent data bits
      3: begin
        case (below(4))
          0: start = 0;
          1: start = DATA_BITS - 24;
          2: start = CHIEN_PAR * below(DATA_BITS / CHIEN_PAR - 3);
          default: start = below(DATA_BITS - 24);
        endcase
        add_burst(start, 24);
      end
      // a shorter burst across the end of the data, at the end of the word or anywhere
      4: begin
        count = 2 + below(23);
        case (below(3))
          0: start = DATA_BITS - below(count + 1);
          1: start = n - count;
          default: start = below(n - count);
        endcase
        add_burst(start, count);
      end
      // fewer roots than the degree: factors whose root lies past either end of the word,
      // the first of them in the lanes past position n - 1, and often only that one
      5: begin
        pick_positions(below(23), 0, n);
        extra = below(2) == 0 ? 1 : 1 + below(24 - built_count);
        while (factor_count < extra) begin
          case (factor_count)
            0: e = below(2) == 0 ? ORDER - 1 : ORDER - 1 - below(CHIEN_PAR);
            1: e = n;
            2: e = ORDER - 1 - below(CHIEN_PAR);
            default: e = n + below(ORDER - n);
          endcase
          if (!factored(e)) begin
            factor_exponents[factor_count] = e;
            factor_count++;
          end
        end
      end
      // degree above the true degree
      6: begin
        pick_positions(below(24), 0, n);
        extra = 1 + below(24 - built_count);
      end
      // the first and last positions and those around the end of the data
      7: begin
        built_positions[0] = 0;
        built_positions[1] = n - 1;
        built_positions[2] = DATA_BITS - 1;
        built_positions[3] = DATA_BITS;
        built_count = 4;
        pick_positions(4 + below(21), 0, n);
      end
      default: begin
      end
    endcase

    build_locator(n, 1 + below(ORDER));
    job_deg[j] = built_count + factor_count;
    if (kind == 6) begin
      job_deg[j] = built_count + extra;
    end

    // random coefficients
    if (kind == 8) begin
      job_deg[j] = 1 + below(24);
      lambda[0] = 1 + below(ORDER);
      for (int i = 1; i <= job_deg[j]; i++) begin
        lambda[i] = below(ORDER + 1);
      end
    end

    // zero locator, every position is a root
    if (kind == 9) begin
      job_deg[j] = below(25);
      for (int i = 0; i < 25; i++) begin
        lambda[i] = 0;
      end
    end

    // the memory block, with unrelated values above the degree
    for (int f = 0; f < 28; f++) begin
      job_field[j][f] = (f <= job_deg[j] && f < 25) ? lambda[f] : below(ORDER + 1);
    end

    search(job_deg[j], n);
    job_roots[j] = roots;
    job_data_count[j] = data_count;
    for (int k = 0; k < FIFO_DEPTH; k++) begin
      job_positions[j][k] = data_positions[k];
    end

    // a built locator must have exactly the roots it was built from
    if (kind <= 7) begin
      data_expected = 0;
      for (int k = 0; k < built_count; k++) begin
        if (built_positions[k] < DATA_BITS) begin
          data_expected++;
        end
      end
      if (roots != built_count || data_count != data_expected) begin
        fail($sformatf("testbench locator of kind %0d has %0d roots, built with %0d", kind,
                       roots, built_count));
      end
      for (int k = 0; k < data_count; k++) begin
        if (!built(data_positions[k])) begin
          fail($sformatf("testbench locator of kind %0d has a root at %0d", kind,
                         data_positions[k]));
        end
      end
    end
  endfunction

  task automatic write_block(int j);
    logic [63:0] row;
    for (int r = 0; r < 7; r++) begin
      row = '0;
      for (int f = 0; f < 4; f++) begin
        row[14 * f +: 14] = 14'(job_field[j][4 * r + f]);
      end
      state_mem[job_base[j] + r] = row;
    end
  endtask

  // commands, driven on the falling edge
  task automatic start_load(int j);
    ck_load_start = 1'b1;
    ck_load_base = 7'(job_base[j]);
    ck_load_deg = 6'(job_deg[j]);
    ck_load_word = 2'(job_word[j]);
  endtask

  task automatic start_pass(int j);
    if (results_held && (ck_pass_ok !== held_ok || ck_pass_npos !== held_npos
                         || ck_pass_rows !== held_rows)) begin
      fail("pass results not held until the next start");
    end
    ck_pass_start = 1'b1;
    ck_pass_buf = job_buffer[j];
    ck_pass_row = 6'(job_row[j]);
  endtask

  task automatic end_commands();
    ck_load_start = 1'b0;
    ck_load_base = 7'(below(128));
    ck_load_deg = 6'(below(64));
    ck_load_word = 2'(below(4));
    ck_pass_start = 1'b0;
    ck_pass_buf = 1'(below(2));
    ck_pass_row = 6'(below(64));
  endtask

  task automatic check_pass(int j, int cycles);
    int rows;
    int overhead;
    logic [27:0] expected;

    passes++;
    total_roots += job_roots[j];
    total_data += job_data_count[j];
    kind_count[job_kind[j]]++;
    rows = (job_data_count[j] + 1) / 2;
    if (job_data_count[j] % 2 == 1) begin
      odd_rows++;
    end
    if (ck_pass_ok !== (job_roots[j] == job_deg[j])) begin
      fail($sformatf("kind %0d word %0d: ok %0d, %0d roots for degree %0d", job_kind[j],
                     job_word[j], ck_pass_ok, job_roots[j], job_deg[j]));
    end
    if (job_roots[j] == job_deg[j]) begin
      ok_passes++;
    end
    if (ck_pass_npos !== 7'(job_data_count[j]) || ck_pass_rows !== 6'(rows)) begin
      fail($sformatf("kind %0d: npos %0d rows %0d, expected %0d and %0d", job_kind[j],
                     ck_pass_npos, ck_pass_rows, job_data_count[j], rows));
    end
    if (write_count != rows) begin
      fail($sformatf("kind %0d: %0d rows written, expected %0d", job_kind[j], write_count, rows));
    end
    for (int r = 0; r < rows && r < write_count; r++) begin
      expected[13:0] = 14'(job_positions[j][2 * r]);
      expected[27:14] = 14'(job_positions[j][2 * r + 1]);
      if (write_buf[r] !== job_buffer[j] || write_row[r] != (job_row[j] + r) % 64
          || write_data[r] !== expected) begin
        fail($sformatf("kind %0d row %0d: wrote %0d/%0d %h, expected %0d/%0d %h", job_kind[j],
                       r, write_buf[r], write_row[r], write_data[r], job_buffer[j],
                       (job_row[j] + r) % 64, expected));
      end
    end
    results_held = 1'b1;
    held_ok = ck_pass_ok;
    held_npos = ck_pass_npos;
    held_rows = ck_pass_rows;
    overhead = cycles - eval_cycles(job_n[j]);
    if (overhead > max_pass_overhead) begin
      max_pass_overhead = overhead;
    end
    if (overhead > PASS_OVERHEAD_MAX) begin
      fail($sformatf("pass took %0d cycles, %0d over the evaluation", cycles, overhead));
    end
  endtask

  task automatic wait_load(int started, bit timed);
    int waited;
    waited = 0;
    while (!ck_load_done) begin
      @(negedge clk);
      waited++;
      if (waited > 1000) begin
        $fatal(1, "FAIL load does not end, cycle %0d", cycle);
      end
    end
    if (timed) begin
      loads_timed++;
      if (cycle - started > max_load_cycles) begin
        max_load_cycles = cycle - started;
      end
      if (cycle - started > LOAD_CYCLES_MAX) begin
        fail($sformatf("load took %0d cycles", cycle - started));
      end
    end
  endtask

  task automatic load_alone(int j);
    int started;
    bit timed;
    write_block(j);
    timed = withhold_pct == 0;
    start_load(j);
    started = cycle;
    @(negedge clk);
    end_commands();
    wait_load(started, timed);
  endtask

  // pass of job `current` with the load of job `next` in the same cycle, during or after it
  task automatic pass_with_load(int current, int next, int mode);
    int pass_started;
    int load_started;
    int delay;
    bit load_timed;

    write_block(next);
    write_count = 0;
    load_timed = withhold_pct == 0;
    delay = mode == 1 ? 1 + below(eval_cycles(job_n[current]) + 3) : 0;

    start_pass(current);
    if (mode == 0) begin
      start_load(next);
      load_started = cycle;
    end
    pass_started = cycle;
    @(negedge clk);
    end_commands();

    fork
      begin
        while (!ck_pass_done) begin
          @(negedge clk);
          if (cycle - pass_started > 2000) begin
            $fatal(1, "FAIL pass does not end, cycle %0d", cycle);
          end
        end
        check_pass(current, cycle - pass_started);
      end
      begin
        if (mode == 1) begin
          repeat (delay - 1) @(negedge clk);
          if (!ck_pass_busy) begin
            fail("pass ended before the overlapping load");
          end
          start_load(next);
          load_started = cycle;
          @(negedge clk);
          end_commands();
        end
        if (mode != 2) begin
          wait_load(load_started, load_timed);
        end
      end
    join

    if (mode == 2) begin
      start_load(next);
      load_started = cycle;
      @(negedge clk);
      end_commands();
      wait_load(load_started, load_timed);
    end
  endtask

  // reset while the root FIFO drains a burst and a load runs, then a load in the first cycle
  // after it
  task automatic reset_during_pass(int current, int next);
    write_block(next);
    start_pass(current);
    start_load(next);
    @(negedge clk);
    end_commands();
    while (!ep_we) begin
      @(negedge clk);
    end
    repeat (below(4)) @(negedge clk);
    rst = 1'b1;
    results_held = 1'b0;
    repeat (1 + below(3)) begin
      @(negedge clk);
      if (ck_pass_busy || ck_load_busy || ck_pass_done || ck_load_done || ep_we || state_req) begin
        fail("unit active during reset");
      end
    end
    rst = 1'b0;
    write_count = 0;
    start_load(next);
    @(negedge clk);
    end_commands();
    if (ck_pass_busy || ep_we) begin
      fail("pass active after reset");
    end
    wait_load(0, 1'b0);
  endtask

  initial begin
    int current;
    int mode;

    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    if (seed == 0) begin
      seed = 1;
    end
    build();
    for (int a = 0; a < 128; a++) begin
      state_mem[a] = {random32(), random32()};
    end
    end_commands();

    repeat (3) @(negedge clk);
    rst = 1'b0;

    current = 0;
    make_job(current, 1, 0);
    load_alone(current);

    for (int k = 0; k < JOBS; k++) begin
      int kind;
      int word;
      kind = k < 40 ? k % 10 : below(9);
      word = k < 40 ? (k % 10 + k / 10) % 4 : below(4);
      if (k == JOBS / 2) begin
        kind = 9;
      end
      if (k % 40 == 38) begin
        kind = 3;
      end
      make_job(1 - current, kind, word);
      withhold_pct = below(3) == 0 ? 0 : 10 + below(60);
      repeat (below(4)) @(negedge clk);
      if (k % 40 == 39) begin
        reset_during_pass(current, 1 - current);
      end else begin
        mode = below(3);
        case (mode)
          0: overlap_same++;
          1: overlap_inside++;
          default: overlap_after++;
        endcase
        pass_with_load(current, 1 - current, mode);
      end
      current = 1 - current;
    end

    $display("par %0d: %0d passes (%0d ok), %0d roots, %0d data positions, %0d odd counts",
             CHIEN_PAR, passes, ok_passes, total_roots, total_data, odd_rows);
    $display("par %0d: loads same cycle %0d, inside %0d, after %0d", CHIEN_PAR, overlap_same,
             overlap_inside, overlap_after);
    for (int kind = 0; kind < 10; kind++) begin
      $display("par %0d: kind %0d checked %0d times", CHIEN_PAR, kind, kind_count[kind]);
    end
    $display("par %0d: max pass overhead %0d cycles, max load %0d cycles over %0d timed loads",
             CHIEN_PAR, max_pass_overhead, max_load_cycles, loads_timed);
    if (errors != 0) begin
      $fatal(1, "FAIL par %0d: %0d errors", CHIEN_PAR, errors);
    end
    $display("PASS par %0d", CHIEN_PAR);
    $finish;
  end

  // time-out
  initial begin
    #(2 * (JOBS + 4) * 1300);
    $fatal(1, "FAIL time-out at cycle %0d", cycle);
  end

endmodule
