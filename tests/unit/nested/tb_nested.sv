// Unit bench for the nested-syndrome unit against the cases of reference.py
module tb_nested;

  localparam int MAX_JOBS = 8;
  localparam int TIMEOUT_CYCLES = 5000;

  logic        clk = 1'b0;
  logic        rst = 1'b1;

  logic        nx_start = 1'b0;
  logic [1:0]  nx_op = '0;
  logic [1:0]  nx_slot = '0;
  logic [1:0]  nx_word = '0;
  logic [1:0]  nx_word2 = '0;
  logic [3:0]  nx_dec_mask = '0;
  logic [5:0]  nx_deg = '0;
  logic        nx_q = 1'b0;
  logic        nx_busy;
  logic        nx_done;

  logic        synd_req;
  logic        synd_we;
  logic [7:0]  synd_addr;
  logic [31:0] synd_wdata;
  logic        synd_gnt;
  logic        synd_rvalid;
  logic [31:0] synd_rdata;

  logic        state_req;
  logic        state_we;
  logic [6:0]  state_addr;
  logic [63:0] state_wdata;
  logic        state_gnt;
  logic        state_rvalid;
  logic [63:0] state_rdata;

  nested dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .nx_start     (nx_start),
    .nx_op        (nx_op),
    .nx_slot      (nx_slot),
    .nx_word      (nx_word),
    .nx_word2     (nx_word2),
    .nx_dec_mask  (nx_dec_mask),
    .nx_deg       (nx_deg),
    .nx_q         (nx_q),
    .nx_busy      (nx_busy),
    .nx_done      (nx_done),
    .synd_req     (synd_req),
    .synd_we      (synd_we),
    .synd_addr    (synd_addr),
    .synd_wdata   (synd_wdata),
    .synd_gnt     (synd_gnt),
    .synd_rvalid  (synd_rvalid),
    .synd_rdata   (synd_rdata),
    .state_req    (state_req),
    .state_we     (state_we),
    .state_addr   (state_addr),
    .state_wdata  (state_wdata),
    .state_gnt    (state_gnt),
    .state_rvalid (state_rvalid),
    .state_rdata  (state_rdata)
  );

  always #1 clk = ~clk;

  int hold_pct = 0;
  int errors = 0;
  int cycle = 0;

  task automatic fail(input string what);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, what);
  endtask

  // the reduction is x when any bit is x or z; the simulator's $isunknown is not used
  // because it misreads concatenations
  function automatic logic unknown(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  // Behavioural memories: a granted read returns two cycles later, and the shared read
  // data carries noise whenever this client's rvalid is low.
  logic [31:0] synd_mem [256];
  logic [63:0] state_mem [128];
  logic        synd_roll = 1'b1;
  logic        state_roll = 1'b1;
  logic        synd_read1 = 1'b0;
  logic        synd_read2 = 1'b0;
  logic [7:0]  synd_raddr1;
  logic [31:0] synd_data2;
  logic        state_read1 = 1'b0;
  logic        state_read2 = 1'b0;
  logic [6:0]  state_raddr1;
  logic [63:0] state_data2;
  logic [31:0] synd_noise;
  logic [63:0] state_noise;

  assign synd_gnt = synd_req & synd_roll;
  assign state_gnt = state_req & state_roll;
  assign synd_rvalid = synd_read2;
  assign state_rvalid = state_read2;
  assign synd_rdata = synd_read2 ? synd_data2 : synd_noise;
  assign state_rdata = state_read2 ? state_data2 : state_noise;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    synd_roll <= ($urandom_range(99) >= hold_pct);
    state_roll <= ($urandom_range(99) >= hold_pct);
    synd_noise <= $urandom();
    state_noise <= {$urandom(), $urandom()};

    synd_read1 <= synd_gnt && !synd_we;
    synd_raddr1 <= synd_addr;
    synd_read2 <= synd_read1;
    synd_data2 <= synd_mem[synd_raddr1];
    if (synd_gnt && synd_we) begin
      synd_mem[synd_addr] <= synd_wdata;
    end

    state_read1 <= state_gnt;
    state_raddr1 <= state_addr;
    state_read2 <= state_read1;
    state_data2 <= state_mem[state_raddr1];
  end

  // port rules
  logic        synd_held = 1'b0;
  logic        state_held = 1'b0;
  logic [40:0] synd_last;
  logic [71:0] state_last;
  logic        busy_last = 1'b0;

  always @(posedge clk) begin
    if (!rst) begin
      if (unknown({nx_busy, nx_done, synd_req, state_req})) begin
        fail("unknown control output");
      end
      if (synd_req && unknown({synd_we, synd_addr})) begin
        fail("unknown syndrome request");
      end
      if (synd_req && synd_we && unknown(synd_wdata)) begin
        fail("unknown syndrome write data");
      end
      if (state_req && unknown({state_we, state_addr, state_wdata})) begin
        fail("unknown state request");
      end
      // the write data of a read is free
      if (synd_held && {synd_we, synd_addr, synd_we ? synd_wdata : 32'd0} != synd_last) begin
        fail($sformatf("synd request changed before its grant: %h -> %h", synd_last, {synd_we, synd_addr, synd_wdata}));
      end
      if (state_held && {state_we, state_addr, state_wdata} != state_last) begin
        fail("state request changed before its grant");
      end
      if (state_req && (state_we || state_wdata != '0)) begin
        fail("write request on the state port");
      end
      if ((synd_req || state_req) && !nx_busy) begin
        fail("memory request while not busy");
      end
      if (nx_done && (nx_busy || !busy_last)) begin
        fail("nx_done not in the cycle in which nx_busy falls");
      end
      synd_held <= synd_req && !synd_gnt;
      state_held <= state_req && !state_gnt;
      synd_last <= {synd_we, synd_addr, synd_we ? synd_wdata : 32'd0};
      state_last <= {state_we, state_addr, state_wdata};
      busy_last <= nx_busy;
    end
  end

  // cases
  int          fd;
  int          num_cases;
  int          num_jobs;
  int          job [MAX_JOBS][7];
  logic [31:0] expect_mem [256];
  logic [63:0] state_init [128];

  int cycles_min [4];
  int cycles_max [4];
  int jobs_run [4];
  int rows_checked = 0;
  int cases_run = 0;

  function automatic int read_hex(input string what);
    int value;
    if ($fscanf(fd, "%h", value) != 1) begin
      $fatal(1, "FAIL case file ends early (%s)", what);
    end
    return value;
  endfunction

  task automatic load_case();
    logic [63:0] wide;
    num_jobs = read_hex("job count");
    if (num_jobs < 1 || num_jobs > MAX_JOBS) begin
      $fatal(1, "FAIL bad job count %0d", num_jobs);
    end
    for (int j = 0; j < num_jobs; j++) begin
      for (int f = 0; f < 7; f++) begin
        job[j][f] = read_hex("job");
      end
    end
    for (int r = 0; r < 256; r++) begin
      synd_mem[r] = 32'(read_hex("syndrome rows"));
    end
    for (int r = 0; r < 128; r++) begin
      if ($fscanf(fd, "%h", wide) != 1) begin
        $fatal(1, "FAIL case file ends early (state rows)");
      end
      state_mem[r] = wide;
      state_init[r] = wide;
    end
    for (int r = 0; r < 256; r++) begin
      expect_mem[r] = 32'(read_hex("expected rows"));
    end
  endtask

  task automatic run_job(input int j);
    int started;
    int op;
    op = job[j][0];
    repeat ($urandom_range(3)) @(negedge clk);
    nx_start <= 1'b1;
    nx_op <= 2'(op);
    nx_slot <= 2'(job[j][1]);
    nx_word <= 2'(job[j][2]);
    nx_word2 <= 2'(job[j][3]);
    nx_dec_mask <= 4'(job[j][4]);
    nx_deg <= 6'(job[j][5]);
    nx_q <= 1'(job[j][6]);
    started = cycle;
    @(negedge clk);
    nx_start <= 1'b0;
    nx_op <= 2'($urandom());
    nx_slot <= 2'($urandom());
    nx_word <= 2'($urandom());
    nx_word2 <= 2'($urandom());
    nx_dec_mask <= 4'($urandom());
    nx_deg <= 6'($urandom());
    nx_q <= 1'($urandom());
    if (!nx_busy) begin
      fail("nx_busy not raised after nx_start");
    end
    while (!nx_done) begin
      @(negedge clk);
    end
    jobs_run[op]++;
    if (cycle - started < cycles_min[op]) begin
      cycles_min[op] = cycle - started;
    end
    if (cycle - started > cycles_max[op]) begin
      cycles_max[op] = cycle - started;
    end
  endtask

  function automatic string op_name(input int op);
    case (op)
      0: return "EXT16";
      1: return "SOLVE1";
      2: return "SOLVE2";
      default: return "EXT20";
    endcase
  endfunction

  string path;

  initial begin
    for (int op = 0; op < 4; op++) begin
      cycles_min[op] = 1_000_000;
      cycles_max[op] = 0;
      jobs_run[op] = 0;
    end
    void'($value$plusargs("hold=%d", hold_pct));
    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "FAIL no +cases= file given");
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "FAIL cannot open %s", path);
    end
    num_cases = read_hex("case count");

    repeat (4) @(negedge clk);
    rst <= 1'b0;
    @(negedge clk);

    for (int c = 0; c < num_cases; c++) begin
      load_case();
      for (int j = 0; j < num_jobs; j++) begin
        run_job(j);
      end
      repeat (3) @(negedge clk);
      for (int r = 0; r < 256; r++) begin
        if (synd_mem[r] != expect_mem[r]) begin
          fail($sformatf("case %0d: syndrome row %0d is %h, expected %h", c, r, synd_mem[r], expect_mem[r]));
        end else begin
          rows_checked++;
        end
      end
      for (int r = 0; r < 128; r++) begin
        if (state_mem[r] != state_init[r]) begin
          fail($sformatf("case %0d: state row %0d changed", c, r));
        end
      end
      cases_run++;
    end
    $fclose(fd);

    for (int op = 0; op < 4; op++) begin
      if (jobs_run[op] == 0) begin
        fail($sformatf("no %s job was run", op_name(op)));
      end else begin
        $display("%-6s %4d jobs, %4d to %4d cycles from start to done", op_name(op), jobs_run[op],
                 cycles_min[op], cycles_max[op]);
      end
    end
    $display("nested bench: %0d cases, %0d syndrome rows compared, grants withheld %0d%%", cases_run,
             rows_checked, hold_pct);
    if (errors != 0) begin
      $fatal(1, "FAIL nested bench: %0d errors", errors);
    end
    $display("PASS nested bench");
    $finish;
  end

  // watchdog per job
  int idle_cycles = 0;
  always @(posedge clk) begin
    idle_cycles <= (nx_done || rst) ? 0 : idle_cycles + 1;
    if (idle_cycles > TIMEOUT_CYCLES) begin
      $fatal(1, "FAIL nested bench: no nx_done for %0d cycles", TIMEOUT_CYCLES);
    end
  end

endmodule
