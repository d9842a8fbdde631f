// Unit bench for the syndrome unit against the reference groups of reference.py
module tb_syndrome;

  localparam int MAX_GROUPS = 64;
  localparam int MAX_BYTES = 1066;
  localparam int ROWS = 18;
  localparam int TIMEOUT_CYCLES = 2_000_000;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        bs_valid = 1'b0;
  logic [7:0]  bs_byte = '0;
  logic [1:0]  bs_slot = '0;
  logic [1:0]  bs_word = '0;
  logic        bs_first = 1'b0;
  logic        bs_last = 1'b0;
  logic        bs_abort = 1'b0;
  logic        synd_req;
  logic        synd_we;
  logic [7:0]  synd_addr;
  logic [31:0] synd_wdata;
  logic        synd_gnt;
  logic        synd_done;
  logic [1:0]  synd_slot;
  logic [1:0]  synd_word;
  logic        sums_done;

  syndrome dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .bs_valid   (bs_valid),
    .bs_byte    (bs_byte),
    .bs_slot    (bs_slot),
    .bs_word    (bs_word),
    .bs_first   (bs_first),
    .bs_last    (bs_last),
    .bs_abort   (bs_abort),
    .synd_req   (synd_req),
    .synd_we    (synd_we),
    .synd_addr  (synd_addr),
    .synd_wdata (synd_wdata),
    .synd_gnt   (synd_gnt),
    .synd_done  (synd_done),
    .synd_slot  (synd_slot),
    .synd_word  (synd_word),
    .sums_done  (sums_done)
  );

  always #1 clk = ~clk;

  // reference data
  int          num_groups;
  int          word_bytes [MAX_GROUPS][4];
  logic [7:0]  data [MAX_GROUPS][4][MAX_BYTES];
  logic [13:0] synd [MAX_GROUPS][4][24];
  logic [13:0] sums [MAX_GROUPS][12];

  // run settings
  int hold_pct = 0;
  int gap_pct = 0;
  int abort_pct = 0;

  // expected write-out
  logic        exp_active = 1'b0;
  logic        exp_words_done = 1'b0;
  logic        exp_sums_seen = 1'b0;
  logic [1:0]  exp_slot;
  logic [1:0]  exp_word;
  logic [7:0]  exp_addr [ROWS];
  logic [31:0] exp_data [ROWS];
  logic [ROWS-1:0] exp_written;
  int          exp_rows;

  int errors = 0;
  int checked_rows = 0;
  int done_seen = 0;
  int done_expected = 0;
  int sums_seen = 0;
  int sums_expected = 0;
  int cycle = 0;
  int max_write_cycles = 0;
  int write_start;

  task automatic fail(input string what);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, what);
  endtask

  // the reduction is x when any bit is x or z; the simulator's $isunknown is not used
  // because it misreads concatenations
  function automatic logic unknown(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic load_cases();
    string path;
    int fd;
    int count;
    int value;
    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "FAIL no +cases= file given");
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "FAIL cannot open %s", path);
    end
    count = $fscanf(fd, "%h", num_groups);
    if (count != 1 || num_groups < 1 || num_groups > MAX_GROUPS) begin
      $fatal(1, "FAIL bad group count in %s", path);
    end
    for (int g = 0; g < num_groups; g++) begin
      for (int w = 0; w < 4; w++) begin
        count = $fscanf(fd, "%h", value);
        word_bytes[g][w] = value;
        if (count != 1 || value != 1052 + (w == 2 ? 7 : 0) + (w == 3 ? 14 : 0)) begin
          $fatal(1, "FAIL bad byte count, group %0d word %0d", g, w);
        end
        for (int b = 0; b < word_bytes[g][w]; b++) begin
          count = $fscanf(fd, "%h", value);
          if (count != 1) begin
            $fatal(1, "FAIL short data, group %0d word %0d", g, w);
          end
          data[g][w][b] = value[7:0];
        end
        for (int s = 0; s < 24; s++) begin
          count = $fscanf(fd, "%h", value);
          if (count != 1) begin
            $fatal(1, "FAIL short syndromes, group %0d word %0d", g, w);
          end
          synd[g][w][s] = value[13:0];
        end
      end
      for (int s = 0; s < 12; s++) begin
        count = $fscanf(fd, "%h", value);
        if (count != 1) begin
          $fatal(1, "FAIL short sums, group %0d", g);
        end
        sums[g][s] = value[13:0];
      end
    end
    $fclose(fd);
  endtask

  // A finished word sets up the rows that the unit must write next.
  task automatic expect_word(input int g, input int w, input logic [1:0] slot);
    if (exp_active && !(exp_words_done && (exp_word != 2'd3 || exp_written == '1))) begin
      fail("write-out of the previous word not finished at the next word's end");
    end
    exp_active = 1'b1;
    exp_words_done = 1'b0;
    exp_sums_seen = 1'b0;
    exp_slot = slot;
    exp_word = 2'(w);
    exp_written = '0;
    exp_rows = (w == 3) ? 18 : 12;
    for (int k = 0; k < 12; k++) begin
      exp_addr[k] = 8'(80 * slot + 12 * w + k);
      exp_data[k] = {2'b00, synd[g][w][2 * k + 1], 2'b00, synd[g][w][2 * k]};
    end
    for (int m = 0; m < 6; m++) begin
      exp_addr[12 + m] = 8'(80 * slot + 64 + m);
      exp_data[12 + m] = {2'b00, sums[g][2 * m + 1], 2'b00, sums[g][2 * m]};
    end
    for (int k = exp_rows; k < ROWS; k++) begin
      exp_written[k] = 1'b1;
    end
    done_expected++;
    if (w == 3) begin
      sums_expected++;
    end
    write_start = cycle;
  endtask

  // Stimulus changes at the falling edge and checks sample at the rising edge, because a
  // process resumed at a rising edge races the flops on that edge in this simulator.
  logic        gnt_roll = 1'b1;
  logic        hold_req = 1'b0;
  logic        abort_last = 1'b0;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;

  int          row;

  assign synd_gnt = synd_req & gnt_roll;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    gnt_roll <= ($urandom_range(99) >= hold_pct);
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (unknown({synd_req, synd_done, sums_done})) begin
        fail("unknown control output");
      end
      if (synd_req && unknown({synd_we, synd_addr, synd_wdata})) begin
        fail("unknown write request");
      end
      if ((synd_done || sums_done) && unknown({synd_slot, synd_word})) begin
        fail("unknown slot or word with a done pulse");
      end
      if (hold_req && !abort_last && (synd_addr != hold_addr || synd_wdata != hold_wdata || !synd_req)) begin
        fail("request changed before its grant");
      end
      hold_req = synd_req && !synd_gnt;
      abort_last = bs_abort;
      hold_addr = synd_addr;
      hold_wdata = synd_wdata;

      if (synd_req && synd_gnt) begin
        if (!synd_we) begin
          fail("read request from a write-only client");
        end
        if (!exp_active) begin
          fail($sformatf("write to row %0d with no word pending", synd_addr));
        end else begin
          row = -1;
          for (int k = 0; k < exp_rows; k++) begin
            if (exp_addr[k] == synd_addr) begin
              row = k;
            end
          end
          if (row < 0) begin
            fail($sformatf("write to row %0d outside slot %0d word %0d", synd_addr, exp_slot, exp_word));
          end else if (exp_data[row] != synd_wdata) begin
            fail($sformatf("row %0d written %h, expected %h", synd_addr, synd_wdata, exp_data[row]));
          end else if (exp_written[row]) begin
            fail($sformatf("row %0d written twice", synd_addr));
          end else begin
            exp_written[row] = 1'b1;
            checked_rows++;
          end
        end
      end

      if (synd_done) begin
        done_seen++;
        if (!exp_active || exp_words_done) begin
          fail("synd_done with no word pending");
        end else if (synd_slot != exp_slot || synd_word != exp_word) begin
          fail($sformatf("synd_done for slot %0d word %0d, expected slot %0d word %0d",
                         synd_slot, synd_word, exp_slot, exp_word));
        end else if (exp_written[11:0] != '1) begin
          fail("synd_done before all 12 rows were written");
        end else begin
          exp_words_done = 1'b1;
          if (cycle - write_start > max_write_cycles) begin
            max_write_cycles = cycle - write_start;
          end
        end
      end

      if (sums_done) begin
        sums_seen++;
        if (!exp_active || !exp_words_done || exp_word != 2'd3) begin
          fail("sums_done without word 3 in memory");
        end else if (synd_slot != exp_slot) begin
          fail("sums_done for the wrong slot");
        end else if (exp_written != '1) begin
          fail("sums_done before all sum rows were written");
        end else begin
          exp_sums_seen = 1'b1;
        end
      end
    end
  end

  // byte stream
  task automatic send_byte(input int g, input int w, input int b, input logic [1:0] slot);
    while ($urandom_range(99) < gap_pct) begin
      bs_valid <= 1'b0;
      @(negedge clk);
    end
    bs_valid <= 1'b1;
    bs_byte <= data[g][w][b];
    bs_slot <= slot;
    bs_word <= 2'(w);
    bs_first <= (b == 0);
    bs_last <= (b == word_bytes[g][w] - 1);
    @(negedge clk);
    bs_valid <= 1'b0;
    bs_first <= 1'b0;
    bs_last <= 1'b0;
    if (b == word_bytes[g][w] - 1) begin
      expect_word(g, w, slot);
    end
  endtask

  // The parser never sends a byte in the cycle of an abort.
  task automatic cut_group(input logic [1:0] slot);
    bs_abort <= 1'b1;
    bs_slot <= slot;
    @(negedge clk);
    bs_abort <= 1'b0;
    if (exp_active && exp_slot == slot) begin
      if (!exp_words_done) begin
        done_expected--;
      end
      if (exp_word == 2'd3 && !exp_sums_seen) begin
        sums_expected--;
      end
      exp_active = 1'b0;
    end
  endtask

  int cut_at;
  logic [1:0] slot;
  int sent;
  int groups_cut = 0;

  initial begin
    load_cases();
    void'($value$plusargs("hold=%d", hold_pct));
    void'($value$plusargs("gap=%d", gap_pct));
    void'($value$plusargs("abort=%d", abort_pct));

    repeat (4) @(negedge clk);
    rst <= 1'b0;
    repeat (2) @(negedge clk);

    for (int g = 0; g < num_groups; g++) begin
      slot = 2'(g % 3);
      // a slot is taken again only after the rows of its last group are written
      while (exp_active && exp_slot == slot && !(exp_words_done && exp_written == '1)) begin
        @(negedge clk);
      end
      cut_at = -1;
      if ($urandom_range(99) < abort_pct) begin
        case (groups_cut % 3)
          // right after a word's last byte, while its rows are being written
          0: cut_at = 1052 * (1 + $urandom_range(1));
          // early in word 0, while the previous group's rows may still be written
          1: cut_at = $urandom_range(12);
          default: cut_at = $urandom_range(4228);
        endcase
      end
      sent = 0;
      for (int w = 0; w < 4 && sent != cut_at; w++) begin
        for (int b = 0; b < word_bytes[g][w] && sent != cut_at; b++) begin
          send_byte(g, w, b, slot);
          sent++;
        end
      end
      if (sent == cut_at) begin
        groups_cut++;
        cut_group(slot);
      end
    end

    repeat (60) @(posedge clk);
    if (exp_active && !(exp_words_done && exp_written == '1)) begin
      fail("last write-out not finished");
    end
    if (done_seen != done_expected) begin
      fail($sformatf("%0d synd_done pulses, expected %0d", done_seen, done_expected));
    end
    if (sums_seen != sums_expected) begin
      fail($sformatf("%0d sums_done pulses, expected %0d", sums_seen, sums_expected));
    end
    if (checked_rows == 0 || done_seen == 0 || sums_seen == 0) begin
      fail("nothing was checked");
    end
    $display("syndrome bench: %0d groups (%0d cut), %0d rows checked, %0d words, %0d sum sets, longest write-out %0d cycles",
             num_groups, groups_cut, checked_rows, done_seen, sums_seen, max_write_cycles);
    if (errors != 0) begin
      $fatal(1, "FAIL syndrome bench: %0d errors", errors);
    end
    $display("PASS syndrome bench");
    $finish;
  end

  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    $fatal(1, "FAIL syndrome bench timed out");
  end

endmodule
