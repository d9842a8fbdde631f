// Unit testbench of bm, with cases and expected blocks from bm_reference.py
`timescale 1ns / 1ps

module tb_bm;

  localparam int ORDER = 16383;
  localparam int TOKENS = 96;
  localparam int TIMEOUT = 5000;

  // field arithmetic of the bench, kept apart from the RTL package
  function automatic logic [13:0] field_mul(input logic [13:0] a, input logic [13:0] b);
    logic [27:0] wide;
    wide = '0;
    for (int i = 0; i < 14; i++) begin
      if (b[i]) begin
        wide = wide ^ (28'(a) << i);
      end
    end
    for (int i = 27; i >= 14; i--) begin
      if (wide[i]) begin
        wide = wide ^ (28'h4443 << (i - 14));
      end
    end
    return wide[13:0];
  endfunction

  function automatic logic [13:0] alpha_power(input int e);
    logic [13:0] result;
    logic [13:0] base;
    int k;
    k = e % ORDER;
    result = 14'd1;
    base = 14'd2;
    while (k != 0) begin
      if (k[0]) begin
        result = field_mul(result, base);
      end
      base = field_mul(base, base);
      k = k >> 1;
    end
    return result;
  endfunction

  function automatic int word_length(input int word);
    case (word)
      0: return 8416;
      1: return 8416;
      2: return 8472;
      default: return 8528;
    endcase
  endfunction

  // DUT
  logic        clk;
  logic        rst;
  logic        bm_start;
  logic        bm_resume;
  logic [1:0]  bm_slot;
  logic [1:0]  bm_word;
  logic [4:0]  bm_t;
  logic        bm_q;
  logic        bm_busy;
  logic        bm_done;
  logic [5:0]  bm_deg;
  logic        bm_fail;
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

  bm dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .bm_start     (bm_start),
    .bm_resume    (bm_resume),
    .bm_slot      (bm_slot),
    .bm_word      (bm_word),
    .bm_t         (bm_t),
    .bm_q         (bm_q),
    .bm_busy      (bm_busy),
    .bm_done      (bm_done),
    .bm_deg       (bm_deg),
    .bm_fail      (bm_fail),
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

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // Behavioural memories with 2-cycle reads and randomly withheld grants. Inputs to the
  // DUT change on the falling edge, because its flops run on a gated copy of clk.
  logic [31:0] synd_mem [256];
  logic [63:0] state_mem [128];
  int          grant_percent;
  logic        synd_allow;
  logic        state_allow;
  logic        synd_stage1_valid;
  logic        synd_stage2_valid;
  logic [31:0] synd_stage1_data;
  logic [31:0] synd_stage2_data;
  logic        state_stage1_valid;
  logic        state_stage2_valid;
  logic [63:0] state_stage1_data;
  logic [63:0] state_stage2_data;

  assign synd_gnt = synd_req && synd_allow;
  assign state_gnt = state_req && state_allow;

  always @(posedge clk) begin
    synd_stage1_valid <= synd_gnt && !synd_we;
    synd_stage1_data <= synd_mem[synd_addr];
    synd_stage2_valid <= synd_stage1_valid;
    synd_stage2_data <= synd_stage1_data;
    state_stage1_valid <= state_gnt && !state_we;
    state_stage1_data <= state_mem[state_addr];
    state_stage2_valid <= state_stage1_valid;
    state_stage2_data <= state_stage1_data;
    if (state_gnt && state_we) begin
      state_mem[state_addr] <= state_wdata;
    end
  end

  always @(negedge clk) begin
    synd_allow <= ($urandom_range(99) < grant_percent);
    state_allow <= ($urandom_range(99) < grant_percent);
    synd_rvalid <= synd_stage2_valid;
    synd_rdata <= synd_stage2_valid ? synd_stage2_data : $urandom;
    state_rvalid <= state_stage2_valid;
    state_rdata <= state_stage2_valid ? state_stage2_data : {$urandom, $urandom};
  end

  // access and handshake checks
  int   errors;
  int   checks;
  bit   synd_allowed [256];
  int   synd_reads [256];
  bit   state_read_allowed [128];
  int   state_reads [128];
  bit   state_write_allowed [128];
  int   state_writes [128];
  bit   watch;
  logic last_busy;
  logic held_synd;
  logic held_state;
  logic [7:0]  held_synd_addr;
  logic [6:0]  held_state_addr;
  logic        held_state_we;
  logic [63:0] held_state_wdata;
  logic start_seen;
  logic last_rst;
  logic [5:0]  held_deg;
  logic        held_fail;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  always @(posedge clk) begin
    if (watch && !rst && !last_rst) begin
      if (synd_we !== 1'b0 || synd_wdata !== '0) begin
        fail("syndrome port writes");
      end
      if (synd_req && synd_gnt) begin
        if (!synd_allowed[synd_addr]) begin
          fail($sformatf("syndrome row %0d read", synd_addr));
        end
        synd_reads[synd_addr]++;
      end
      if (state_req && state_gnt && !state_we) begin
        if (!state_read_allowed[state_addr]) begin
          fail($sformatf("state row %0d read", state_addr));
        end
        state_reads[state_addr]++;
      end
      if (state_req && state_gnt && state_we) begin
        if (!state_write_allowed[state_addr]) begin
          fail($sformatf("state row %0d written", state_addr));
        end
        state_writes[state_addr]++;
      end
      if (held_synd && (synd_req !== 1'b1 || synd_addr !== held_synd_addr)) begin
        fail("syndrome request dropped or changed before its grant");
      end
      if (held_state && (state_req !== 1'b1 || state_addr !== held_state_addr || state_we !== held_state_we
                         || (state_we && state_wdata !== held_state_wdata))) begin
        fail("state request dropped or changed before its grant");
      end
      if (bm_done !== (last_busy && !bm_busy)) begin
        fail("bm_done is not the cycle in which bm_busy falls");
      end
      if (start_seen && bm_busy !== 1'b1) begin
        fail("bm_busy did not rise after bm_start");
      end
      if (!bm_busy && !bm_done && !start_seen && (bm_deg !== held_deg || bm_fail !== held_fail)) begin
        fail("bm_deg or bm_fail changed after bm_done");
      end
    end
    held_synd <= synd_req && !synd_gnt;
    held_synd_addr <= synd_addr;
    held_state <= state_req && !state_gnt;
    held_state_addr <= state_addr;
    held_state_we <= state_we;
    held_state_wdata <= state_wdata;
    last_busy <= bm_busy;
    last_rst <= rst;
    held_deg <= bm_deg;
    held_fail <= bm_fail;
    start_seen <= bm_start && !bm_busy && !rst;
  end

  // one job, from the start pulse to bm_done
  task automatic run_job(input bit resume, input int slot, input int word, input int t, input int q,
                         input bit immediate, output int cycles);
    if (!immediate) begin
      @(negedge clk);
    end
    while (bm_busy) begin
      @(negedge clk);
    end
    bm_start = 1'b1;
    bm_resume = resume;
    bm_slot = 2'(slot);
    bm_word = 2'(word);
    bm_t = 5'(t);
    bm_q = q[0];
    @(negedge clk);
    bm_start = 1'b0;
    bm_resume = $urandom;
    bm_slot = $urandom;
    bm_word = $urandom;
    bm_t = $urandom;
    bm_q = $urandom;
    cycles = 1;
    while (!bm_done) begin
      @(negedge clk);
      cycles++;
      if (cycles > TIMEOUT) begin
        fail("job timed out");
        $fatal(1, "bm unit test: FAIL, a job did not finish");
      end
    end
  endtask

  function automatic int saved_row(input int slot, input int word);
    return 9 * (4 * slot + word);
  endfunction

  function automatic logic [13:0] field_of(input logic [63:0] row, input int lane);
    return row[14*lane +: 14];
  endfunction

  // a located pattern: L = v and Lambda(X^-1) = 0 at every error
  int positions [30];

  task automatic check_roots(input string name, input int base, input int length, input int n,
                             input int count);
    logic [13:0] lambda [33];
    for (int i = 0; i < 33; i++) begin
      lambda[i] = (i <= length) ? field_of(state_mem[base + i / 4], i % 4) : 14'd0;
    end
    checks++;
    if (length != count) begin
      fail($sformatf("%s: degree %0d for %0d errors", name, length, count));
      return;
    end
    for (int e = 0; e < count; e++) begin
      logic [13:0] x;
      logic [13:0] acc;
      x = alpha_power(ORDER - (n - 1 - positions[e]));
      acc = '0;
      for (int i = 32; i >= 0; i--) begin
        acc = field_mul(acc, x) ^ lambda[i];
      end
      if (acc !== '0) begin
        fail($sformatf("%s: position %0d is not a root", name, positions[e]));
      end
    end
  endtask

  task automatic clear_access();
    for (int i = 0; i < 256; i++) begin
      synd_allowed[i] = 1'b0;
      synd_reads[i] = 0;
    end
    for (int i = 0; i < 128; i++) begin
      state_read_allowed[i] = 1'b0;
      state_reads[i] = 0;
      state_write_allowed[i] = 1'b0;
      state_writes[i] = 0;
    end
  endtask

  task automatic check_access(input string name);
    for (int i = 0; i < 256; i++) begin
      if (synd_allowed[i] && synd_reads[i] != 1) begin
        fail($sformatf("%s: syndrome row %0d read %0d times", name, i, synd_reads[i]));
      end
    end
    for (int i = 0; i < 128; i++) begin
      if (state_read_allowed[i] && state_reads[i] != 1) begin
        fail($sformatf("%s: state row %0d read %0d times", name, i, state_reads[i]));
      end
      if (state_write_allowed[i] && state_writes[i] != 1) begin
        fail($sformatf("%s: state row %0d written %0d times", name, i, state_writes[i]));
      end
    end
  endtask

  // cycle counts per pass: first, to 20, to 24
  int cycles_min [3];
  int cycles_max [3];
  longint cycles_sum [3];
  int cycles_count [3];

  task automatic count_cycles(input int pass, input int cycles);
    if (cycles_count[pass] == 0 || cycles < cycles_min[pass]) begin
      cycles_min[pass] = cycles;
    end
    if (cycles > cycles_max[pass]) begin
      cycles_max[pass] = cycles;
    end
    cycles_sum[pass] += cycles;
    cycles_count[pass]++;
  endtask

  longint token [TOKENS];

  // A resume that ends with L = 47 on another word and the other q: all syndromes 0 up to
  // S_45 and S_47 = 1 from the t = 16 state Lambda = B = 1. The next resume then starts
  // with L above 31 left in the unit.
  task automatic run_long_resume(input int index, input int slot, input int word, input int q);
    int other_slot;
    int other_q;
    int base;
    int ss;
    int sr;
    int cycles;
    other_slot = (slot + 1) % 3;
    other_q = 1 - q;
    base = 80 * other_slot + 12 * word;
    ss = saved_row(other_slot, word);
    sr = 108 + 7 * other_q;
    for (int k = 0; k < 8; k++) begin
      synd_mem[base + k] = '0;
    end
    for (int m = 0; m < 4; m++) begin
      synd_mem[240 + 4 * other_q + m] = (m == 3) ? 32'h0001_0000 : 32'h0;
    end
    for (int r = 0; r < 9; r++) begin
      state_mem[ss + r] = '0;
    end
    state_mem[ss] = 64'd1;
    state_mem[ss + 8] = {8'h00, 14'd0, 14'd1, 14'd1, 14'd0};

    clear_access();
    for (int k = 0; k < 8; k++) begin
      synd_allowed[base + k] = 1'b1;
    end
    for (int m = 0; m < 4; m++) begin
      synd_allowed[240 + 4 * other_q + m] = 1'b1;
    end
    for (int r = 0; r < 9; r++) begin
      state_read_allowed[ss + r] = 1'b1;
    end
    for (int r = 0; r < 7; r++) begin
      state_write_allowed[sr + r] = 1'b1;
    end
    watch = 1'b1;
    run_job(1'b1, other_slot, word, 24, other_q, 1'b0, cycles);
    repeat (3) @(negedge clk);
    watch = 1'b0;
    check_access($sformatf("case %0d long resume", index));
    checks++;
    if (bm_deg !== 6'd47 || bm_fail !== 1'b1 || state_mem[sr + 6][55:42] !== 14'd47) begin
      fail($sformatf("case %0d long resume: degree %0d fail %0d", index, bm_deg, bm_fail));
    end
    state_mem[sr] = {$urandom, $urandom};
  endtask

  task automatic run_case(input int index, input bit cut);
    int word;
    int slot;
    int q;
    int kind;
    int count;
    int n;
    int synd_base;
    int ss;
    int sr;
    int cycles;
    int targets [3];
    int order [3];
    int cut_step;
    string name;

    word = int'(token[0]);
    slot = int'(token[1]);
    q = int'(token[2]);
    kind = int'(token[3]);
    count = int'(token[4]);
    n = word_length(word);
    for (int e = 0; e < 30; e++) begin
      positions[e] = int'(token[5 + e]);
    end
    synd_base = 80 * slot + 12 * word;
    ss = saved_row(slot, word);
    sr = 108 + 7 * q;
    targets = '{16, 20, 24};

    // word rows 0..7 true, 8..11 are the received word's own and not the pattern's
    for (int i = 0; i < 256; i++) begin
      synd_mem[i] = {$urandom} & 32'h3FFF_3FFF;
    end
    for (int k = 0; k < 8; k++) begin
      synd_mem[synd_base + k] = {2'b0, 14'(token[35 + 2 * k + 1]), 2'b0, 14'(token[35 + 2 * k])};
    end
    for (int k = 8; k < 12; k++) begin
      synd_mem[synd_base + k] = {2'b0, 14'(token[59 + 2 * (k - 8) + 1]), 2'b0, 14'(token[59 + 2 * (k - 8)])};
    end
    for (int m = 0; m < 4; m++) begin
      synd_mem[240 + 4 * q + m] = {2'b0, 14'(token[35 + 16 + 2 * m + 1]), 2'b0, 14'(token[35 + 16 + 2 * m])};
    end
    for (int i = 0; i < 128; i++) begin
      state_mem[i] = {$urandom, $urandom};
    end

    cut_step = $urandom_range(2, 0);

    // the resumes run in either order, so that one starts after a job that ended with any L
    order = '{0, 1, 2};
    if (index % 2 == 1) begin
      order = '{0, 2, 1};
    end
    for (int step = 0; step < 3; step++) begin
      int pass;
      int expected_length;
      int exact;
      int rows;
      int base;
      int first_token;

      pass = order[step];
      name = $sformatf("case %0d pass %0d", index, targets[pass]);
      if (step == 1 && index % 3 != 0) begin
        run_long_resume(index, slot, word, q);
      end

      // a reset in the middle of this job, which then starts in the first cycle after it
      if (cut && step == cut_step) begin
        int wait_cycles;
        clear_access();
        watch = 1'b0;
        @(negedge clk);
        bm_start = 1'b1;
        bm_resume = (pass > 0);
        bm_slot = 2'(slot);
        bm_word = 2'(word);
        bm_t = 5'(targets[pass]);
        bm_q = q[0];
        @(negedge clk);
        bm_start = 1'b0;
        wait_cycles = (pass > 0) ? $urandom_range(14, 1) : $urandom_range(80, 1);
        repeat (wait_cycles) @(negedge clk);
        rst = 1'b1;
        wait_cycles = $urandom_range(3, 1);
        repeat (wait_cycles) @(negedge clk);
        checks++;
        if (bm_busy !== 1'b0 || bm_done !== 1'b0 || synd_req !== 1'b0 || state_req !== 1'b0) begin
          fail("busy, done or a request survives the reset");
        end
        rst = 1'b0;
      end
      first_token = (pass == 0) ? 67 : (pass == 1) ? 78 : 87;
      expected_length = int'(token[first_token]);
      exact = int'(token[first_token + 1]);
      rows = (pass == 0) ? 9 : 7;
      base = (pass == 0) ? ss : sr;

      clear_access();
      for (int k = 0; k < 8; k++) begin
        synd_allowed[synd_base + k] = 1'b1;
      end
      for (int m = 0; m < (targets[pass] - 16) / 2; m++) begin
        synd_allowed[240 + 4 * q + m] = 1'b1;
      end
      for (int r = 0; r < rows; r++) begin
        state_write_allowed[base + r] = 1'b1;
      end
      if (pass > 0) begin
        for (int r = 0; r < 9; r++) begin
          state_read_allowed[ss + r] = 1'b1;
        end
      end
      watch = 1'b1;
      run_job(pass > 0, slot, word, targets[pass], q, cut && step == cut_step, cycles);
      repeat (3) @(negedge clk);
      watch = 1'b0;
      check_access(name);
      count_cycles(pass, cycles);

      checks++;
      if (bm_deg !== 6'(expected_length) || bm_fail !== (expected_length > targets[pass])) begin
        fail($sformatf("%s: degree %0d fail %0d, expected %0d", name, bm_deg, bm_fail, expected_length));
      end
      for (int r = 0; r < rows; r++) begin
        logic [63:0] expected;
        logic [63:0] mask;
        expected = token[first_token + 2 + r];
        mask = '1;
        if (!exact) begin
          // beyond L = 24 only L and gamma are defined
          mask = (pass == 0 && r == 8) ? {8'h00, 28'hFFF_FFFF, 28'h0} :
                 (pass > 0 && r == 6) ? {8'h00, 14'h3FFF, 42'h0} : 64'h0;
        end
        checks++;
        if ((state_mem[base + r] & mask) !== (expected & mask)) begin
          fail($sformatf("%s: row %0d is %016h, expected %016h", name, r, state_mem[base + r], expected));
        end
      end
      // kind 2 carries nested syndromes that do not belong to its pattern
      if ((kind == 0 || (kind == 2 && pass == 0)) && count <= targets[pass]) begin
        check_roots(name, base, expected_length, n, count);
      end
    end
  endtask

  initial begin
    string cases_file;
    int handle;
    int case_count;
    int status;
    int done_cases;

    errors = 0;
    checks = 0;
    watch = 1'b0;
    done_cases = 0;
    bm_start = 1'b0;
    bm_resume = 1'b0;
    bm_slot = '0;
    bm_word = '0;
    bm_t = '0;
    bm_q = 1'b0;
    synd_allow = 1'b0;
    state_allow = 1'b0;
    for (int pass = 0; pass < 3; pass++) begin
      cycles_min[pass] = 0;
      cycles_max[pass] = 0;
      cycles_sum[pass] = 0;
      cycles_count[pass] = 0;
    end
    if (!$value$plusargs("grant=%d", grant_percent)) begin
      grant_percent = 100;
    end
    if (!$value$plusargs("cases=%s", cases_file)) begin
      $fatal(1, "bm unit test: FAIL, no +cases file given");
    end
    handle = $fopen(cases_file, "r");
    if (handle == 0) begin
      $fatal(1, "bm unit test: FAIL, cannot open %s", cases_file);
    end
    status = $fscanf(handle, "%h", case_count);
    if (status != 1 || case_count == 0) begin
      $fatal(1, "bm unit test: FAIL, no case count in %s", cases_file);
    end

    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    checks++;
    // an unknown bit makes the parity unknown
    if ((^{bm_busy, bm_done, bm_deg, bm_fail, synd_req, synd_we, synd_addr, synd_wdata,
           state_req, state_we, state_addr}) === 1'bx) begin
      fail($sformatf("an output other than state_wdata is unknown after reset: %b %b %b %b %b %b %h %h %b %b %h", bm_busy, bm_done, bm_deg, bm_fail, synd_req, synd_we, synd_addr, synd_wdata, state_req, state_we, state_addr));
    end

    for (int c = 0; c < case_count; c++) begin
      for (int k = 0; k < TOKENS; k++) begin
        longint value;
        status = $fscanf(handle, "%h", value);
        if (status != 1) begin
          $fatal(1, "bm unit test: FAIL, case %0d of %s is cut short", c, cases_file);
        end
        token[k] = value;
      end
      run_case(c, c % 13 == 5);
      done_cases++;
    end
    $fclose(handle);

    $display("bm unit test: %0d cases, %0d checks, %0d errors, grant %0d%%", done_cases, checks, errors,
             grant_percent);
    for (int pass = 0; pass < 3; pass++) begin
      $display("  pass to %0d: cycles min %0d mean %0d max %0d over %0d jobs", 16 + 4 * pass,
               cycles_min[pass], int'(cycles_sum[pass] / cycles_count[pass]), cycles_max[pass],
               cycles_count[pass]);
    end
    if (errors != 0 || done_cases != case_count) begin
      $fatal(1, "bm unit test: FAIL");
    end
    $display("bm unit test: PASS");
    $finish;
  end

endmodule
