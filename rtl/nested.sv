// Nested-syndrome unit: syndrome extension of decoded words and the layer solves
//
// A job loads what it needs from the syndrome and state memories into two register files,
// the syndromes (S_1..S_47, odd) and the locator (Lambda_0..Lambda_20), runs its arithmetic
// on one GF multiplier, and writes its result rows back. An extension first inverts
// Lambda_0 by a Fermat chain while the loads run, then forms each odd S_j as
// Lambda_0^-1 sum_k Lambda_k S_(j-k), taking even S from the odd ones by repeated squaring.
// The solves sum the layer and contribution rows as they arrive and need at most four products.
module nested
  import bch_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        nx_start,
  input  logic [1:0]  nx_op,
  input  logic [1:0]  nx_slot,
  input  logic [1:0]  nx_word,
  input  logic [1:0]  nx_word2,
  input  logic [3:0]  nx_dec_mask,
  input  logic [5:0]  nx_deg,
  input  logic        nx_q,
  output logic        nx_busy,
  output logic        nx_done,

  output logic        synd_req,
  output logic        synd_we,
  output logic [7:0]  synd_addr,
  output logic [31:0] synd_wdata,
  input  logic        synd_gnt,
  input  logic        synd_rvalid,
  input  logic [31:0] synd_rdata,

  output logic        state_req,
  output logic        state_we,
  output logic [6:0]  state_addr,
  output logic [63:0] state_wdata,
  input  logic        state_gnt,
  input  logic        state_rvalid,
  input  logic [63:0] state_rdata
);

  localparam logic [1:0] OP_EXT16 = 2'd0;
  localparam logic [1:0] OP_SOLVE1 = 2'd1;
  localparam logic [1:0] OP_SOLVE2 = 2'd2;
  localparam logic [1:0] OP_EXT20 = 2'd3;

  localparam int NUM_SYND = 24;
  localparam int NUM_LAMBDA = 21;
  localparam int INV_STEPS = GF_M - 1;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    COMPUTE,
    XLOAD,
    WRITE
  } phase_t;

  typedef enum logic [1:0] {
    NONE,
    MAC,
    SCALE,
    SOLVE
  } kind_t;

  // where a returning syndrome row goes
  typedef struct packed {
    logic       valid;
    logic       to_synd;
    logic [3:0] synd_pair;
    logic       to_lambda;
    logic       lambda_pair;
    logic       accumulate;
    logic [1:0] weight;
  } target_t;

  function automatic gf_t times_alpha_pow(input gf_t value, input logic [1:0] exponent);
    case (exponent)
      2'd0: return value;
      2'd1: return gf_mul(value, alpha_pow(1));
      2'd2: return gf_mul(value, alpha_pow(2));
      default: return gf_mul(value, alpha_pow(3));
    endcase
  endfunction

  // S_index = (S_odd)^(2^exponent); returns {exponent, register of S_odd}
  function automatic logic [7:0] locate(input logic [5:0] index);
    logic [5:0] odd;
    logic [2:0] exponent;
    odd = index;
    exponent = '0;
    for (int i = 0; i < 5; i++) begin
      if (!odd[0]) begin
        odd = odd >> 1;
        exponent = exponent + 3'd1;
      end
    end
    return {exponent, odd[5:1]};
  endfunction

  function automatic logic [1:0] nth_word(input logic [3:0] mask, input logic [1:0] n);
    logic [2:0] seen;
    nth_word = '0;
    seen = '0;
    for (int i = 0; i < 4; i++) begin
      if (mask[i]) begin
        if (seen == {1'b0, n}) begin
          nth_word = 2'(i);
        end
        seen = seen + 3'd1;
      end
    end
  endfunction

  function automatic logic [2:0] count_words(input logic [3:0] mask);
    return 3'(mask[0]) + 3'(mask[1]) + 3'(mask[2]) + 3'(mask[3]);
  endfunction

  phase_t phase;
  logic [1:0] op;
  logic [1:0] word;
  logic [1:0] word2;
  logic [3:0] dec_mask;
  logic [4:0] deg;
  logic       q;
  logic       swap_last;
  logic [7:0] slot_base;
  logic [7:0] word_base;
  logic [6:0] state_base;
  logic [2:0] state_rows;
  logic [4:0] read_rows;

  logic [4:0] step;
  logic [2:0] state_step;
  logic       load_idle;
  logic       last_write;
  logic [4:0] phase_reads;

  target_t    read_target;
  target_t    synd_pipe1;
  target_t    synd_pipe2;
  logic [3:0] state_pipe1;
  logic [3:0] state_pipe2;

  logic [3:0] write_pair;
  logic       write_synd;
  logic       write_lambda;
  logic       write_lambda_pair;
  logic [7:0] write_addr;

  gf_t [NUM_SYND-1:0]   synd;
  gf_t [NUM_LAMBDA-1:0] lambda;

  logic [3:0] inv_count;
  logic       inv_wait;
  gf_t        inv_base;
  gf_t        inv_value;

  logic       seq_run;
  logic [5:0] seq_j;
  logic [4:0] seq_k;
  logic [4:0] term_k;
  logic [5:0] term_index;
  kind_t      seq_kind;
  logic [4:0] seq_lambda;
  logic [7:0] seq_place;
  logic [4:0] seq_dest;

  kind_t      fetch_kind;
  logic [4:0] fetch_lambda;
  logic [4:0] fetch_synd;
  logic [2:0] fetch_exp;
  logic [4:0] fetch_dest;

  gf_t        fetched;
  gf_t [5:0]  fetched_pow;
  gf_t [GF_M-1:0] square_terms;
  gf_t        inv_square;
  gf_t [15:0] solve_inverse;

  kind_t      mul_kind;
  gf_t        operand_a;
  gf_t        operand_b;
  logic [4:0] mul_dest;

  gf_t        mul_in_a;
  gf_t        mul_in_b;
  gf_t        product;
  gf_t        acc;

  logic gate_en;
  logic gclk;

  // clock gate
  assign gate_en = rst | nx_start | nx_busy | nx_done;

  clock_gate u_gate (
    .clk_in  (clk),
    .en      (gate_en),
    .test_en (scan_en),
    .clk_out (gclk)
  );

  // job control
  assign nx_busy = (phase != IDLE);
  assign load_idle = !synd_pipe1.valid && !synd_pipe2.valid && !state_pipe1[3] && !state_pipe2[3];
  assign phase_reads = (phase == XLOAD) ? 5'd2 : read_rows;

  always_comb begin
    case (op)
      OP_EXT16: last_write = (step == 5'd3);
      OP_SOLVE1: last_write = (step == 5'd3);
      OP_SOLVE2: last_write = (step == 5'd5);
      default: last_write = (step == 5'd1);
    endcase
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      phase <= IDLE;
      nx_done <= 1'b0;
      step <= '0;
      state_step <= '0;
    end else begin
      nx_done <= 1'b0;

      case (phase)
        IDLE: begin
          if (nx_start) begin
            phase <= LOAD;
            step <= '0;
            state_step <= '0;
          end
        end

        LOAD: begin
          if (synd_req && synd_gnt) begin
            step <= step + 5'd1;
          end
          if (state_req && state_gnt) begin
            state_step <= state_step + 3'd1;
          end
          if (step == read_rows && state_step == state_rows && load_idle && !inv_wait) begin
            step <= '0;
            if (op == OP_SOLVE1) begin
              phase <= WRITE;
            end else begin
              phase <= COMPUTE;
            end
          end
        end

        COMPUTE: begin
          if (!seq_run && fetch_kind == NONE && mul_kind == NONE) begin
            if (op == OP_EXT20) begin
              phase <= XLOAD;
            end else begin
              phase <= WRITE;
            end
          end
        end

        XLOAD: begin
          if (synd_req && synd_gnt) begin
            step <= step + 5'd1;
          end
          if (step == 5'd2 && load_idle) begin
            step <= '0;
            phase <= WRITE;
          end
        end

        // Port 0 of the syndrome arbiter is granted in the cycle of its request, so a row
        // is written every cycle.
        WRITE: begin
          step <= step + 5'd1;
          if (last_write) begin
            phase <= IDLE;
            nx_done <= 1'b1;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // job arguments
  always_ff @(posedge gclk) begin
    if (phase == IDLE && nx_start) begin
      op <= nx_op;
      word <= nx_word;
      word2 <= nx_word2;
      dec_mask <= nx_dec_mask;
      deg <= nx_deg[4:0];
      q <= nx_q;
      swap_last <= (nx_deg >= 6'd2);
      slot_base <= 8'd80 * 8'(nx_slot);
      word_base <= 8'd80 * 8'(nx_slot) + 8'd12 * 8'(nx_word);
      if (nx_op == OP_EXT20) begin
        state_base <= 7'd108 + 7'd7 * 7'(nx_q);
      end else begin
        state_base <= 7'd36 * 7'(nx_slot) + 7'd9 * 7'(nx_word);
      end
      if (nx_op == OP_EXT16 || nx_op == OP_EXT20) begin
        state_rows <= 3'(nx_deg[5:2]) + 3'd1;
      end else begin
        state_rows <= '0;
      end
      case (nx_op)
        OP_EXT16: read_rows <= 5'd8;
        OP_EXT20: read_rows <= 5'd10;
        OP_SOLVE1: read_rows <= 5'd4 + {count_words(nx_dec_mask), 2'b00};
        default: read_rows <= 5'd6 + {count_words(nx_dec_mask), 2'b00};
      endcase
    end
  end

  // syndrome memory reads
  always_comb begin
    logic [3:0] entry;
    logic [1:0] source;

    read_target = '0;
    read_target.valid = 1'b1;
    read_target.to_synd = 1'b1;
    entry = 4'(step - ((op == OP_SOLVE2) ? 5'd6 : 5'd4));
    source = nth_word(dec_mask, entry[3:2]);

    if (phase == XLOAD) begin
      synd_addr = 8'd248 + 8'(step);
      read_target.synd_pair = 4'd10 + 4'(step);
      read_target.accumulate = 1'b1;
    end else if (op == OP_EXT16 || op == OP_EXT20) begin
      if (step < 5'd8) begin
        synd_addr = word_base + 8'(step);
      end else begin
        synd_addr = 8'd240 + {5'd0, q, 2'd0} + 8'(step) - 8'd8;
      end
      read_target.synd_pair = 4'(step);
    end else if (step < 5'd4) begin
      synd_addr = slot_base + 8'd64 + 8'(step);
      read_target.synd_pair = 4'd8 + 4'(step);
    end else if (op == OP_SOLVE2 && step < 5'd6) begin
      synd_addr = slot_base + 8'd64 + 8'(step);
      read_target.to_synd = 1'b0;
      read_target.to_lambda = 1'b1;
      read_target.lambda_pair = step[0];
    end else begin
      synd_addr = slot_base + 8'd48 + {4'd0, source, 2'd0} + 8'(entry[1:0]);
      read_target.synd_pair = 4'd8 + 4'(entry[1:0]);
      read_target.accumulate = 1'b1;
      read_target.to_lambda = (op == OP_SOLVE2) && !entry[1];
      read_target.lambda_pair = entry[0];
      read_target.weight = source;
    end

    if (phase == WRITE) begin
      synd_addr = write_addr;
    end
  end

  // syndrome memory writes
  always_comb begin
    write_synd = 1'b1;
    write_lambda = 1'b0;
    write_lambda_pair = step[0];
    write_pair = 4'd8 + 4'(step[1:0]);
    case (op)
      OP_EXT16: begin
        write_addr = slot_base + 8'd48 + {4'd0, word, 2'd0} + 8'(step);
      end
      OP_SOLVE1: begin
        write_addr = 8'd240 + 8'(step);
      end
      OP_EXT20: begin
        write_addr = 8'd242 + {5'd0, ~q, 2'd0} + 8'(step);
        write_pair = 4'd10 + 4'(step[0]);
      end
      default: begin
        if (step < 5'd2) begin
          write_addr = 8'd240 + 8'(step);
          write_synd = 1'b0;
          write_lambda = 1'b1;
        end else if (step < 5'd4) begin
          write_addr = 8'd242 + 8'(step);
          write_lambda = 1'b1;
          write_pair = 4'd6 + 4'(step);
        end else begin
          write_addr = 8'd244 + 8'(step);
          write_pair = 4'd6 + 4'(step);
        end
      end
    endcase
  end

  always_comb begin
    gf_t low;
    gf_t high;
    low = '0;
    high = '0;
    if (write_synd) begin
      low = synd[2 * write_pair];
      high = synd[2 * write_pair + 1];
    end
    if (write_lambda) begin
      low = low ^ lambda[2 * write_lambda_pair];
      high = high ^ lambda[2 * write_lambda_pair + 1];
    end
    synd_wdata = {2'b00, high, 2'b00, low};
  end

  assign synd_req = ((phase == LOAD || phase == XLOAD) && step != phase_reads) || (phase == WRITE);
  assign synd_we = (phase == WRITE);

  // state memory reads, extensions only
  assign state_req = (phase == LOAD) && (state_step != state_rows);
  assign state_we = 1'b0;
  assign state_addr = state_base + 7'(state_step);
  assign state_wdata = '0;

  // returning reads
  always_ff @(posedge gclk) begin
    if (rst) begin
      synd_pipe1 <= '0;
      synd_pipe2 <= '0;
      state_pipe1 <= '0;
      state_pipe2 <= '0;
    end else begin
      synd_pipe1 <= (synd_req && synd_gnt && !synd_we) ? read_target : '0;
      synd_pipe2 <= synd_pipe1;
      state_pipe1 <= {state_req && state_gnt, state_step};
      state_pipe2 <= state_pipe1;
    end
  end

  // Lambda_0 inversion, a^(2^14 - 2) as the product of a^2, a^4, ..., a^(2^13)
  always_ff @(posedge gclk) begin
    if (rst) begin
      inv_count <= '0;
      inv_wait <= 1'b0;
    end else if (phase == IDLE && nx_start) begin
      inv_count <= '0;
      inv_wait <= (nx_op == OP_EXT16 || nx_op == OP_EXT20);
    end else if (state_rvalid && state_pipe2[3] && state_pipe2[2:0] == 3'd0) begin
      inv_count <= 4'(INV_STEPS);
    end else if (inv_count != '0) begin
      inv_count <= inv_count - 4'd1;
      if (inv_count == 4'd1) begin
        inv_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (state_rvalid && state_pipe2[3] && state_pipe2[2:0] == 3'd0) begin
      inv_base <= state_rdata[GF_M-1:0];
      inv_value <= 14'd1;
    end else if (inv_count != '0) begin
      inv_base <= inv_square;
      inv_value <= product;
    end
  end

  // extension and solve sequence

  // The terms of S_j run k = L..3, then k = 1, then k = 2. S_(j-2) is the previous
  // result, which lands in the register file one cycle after its product, so its term goes
  // last. For L >= 2 that is at least L - 1 cycles after the S_j sequence starts, which is late
  // enough.
  assign term_k = (swap_last && seq_k == 5'd2) ? 5'd1 : (swap_last && seq_k == 5'd1) ? 5'd2 : seq_k;
  assign term_index = seq_j - 6'(term_k);
  assign seq_place = locate(term_index);

  always_comb begin
    seq_kind = NONE;
    seq_lambda = term_k;
    seq_dest = 5'(seq_j[5:1]);
    if (seq_run) begin
      if (op == OP_SOLVE2) begin
        seq_kind = SOLVE;
        seq_lambda = 5'(seq_j[1:0]);
        seq_dest = 5'(seq_j[1:0]);
      end else if (seq_k != '0) begin
        seq_kind = MAC;
      end else begin
        seq_kind = SCALE;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      seq_run <= 1'b0;
    end else if (phase == LOAD && step == read_rows && state_step == state_rows && load_idle && !inv_wait) begin
      seq_run <= (op != OP_SOLVE1);
      seq_j <= (op == OP_EXT16) ? 6'd33 : (op == OP_EXT20) ? 6'd41 : 6'd0;
      seq_k <= deg;
    end else if (seq_run) begin
      if (op == OP_SOLVE2) begin
        seq_j <= seq_j + 6'd1;
        seq_run <= (seq_j != 6'd3);
      end else if (seq_k != '0) begin
        seq_k <= seq_k - 5'd1;
      end else begin
        seq_j <= seq_j + 6'd2;
        seq_k <= deg;
        seq_run <= (seq_j != 6'd47);
      end
    end
  end

  // constant maps: x^(2^e) of the fetched syndrome, the square in the inversion, and
  // 1 / (a^f + a^g) for the two-word solve
  assign fetched = synd[fetch_synd];
  assign fetched_pow[0] = fetched;

  for (genvar e = 1; e < 6; e++) begin : g_frobenius
    gf_t [GF_M-1:0] terms;
    gf_t image;

    for (genvar i = 0; i < GF_M; i++) begin : g_column
      localparam gf_t COLUMN = alpha_pow(i * (1 << e));
      assign terms[i] = fetched[i] ? COLUMN : '0;
    end

    always_comb begin
      image = '0;
      for (int i = 0; i < GF_M; i++) begin
        image = image ^ terms[i];
      end
    end

    assign fetched_pow[e] = image;
  end

  for (genvar i = 0; i < GF_M; i++) begin : g_square
    localparam gf_t COLUMN = alpha_pow(2 * i);
    assign square_terms[i] = inv_base[i] ? COLUMN : '0;
  end

  always_comb begin
    inv_square = '0;
    for (int i = 0; i < GF_M; i++) begin
      inv_square = inv_square ^ square_terms[i];
    end
  end

  for (genvar f = 0; f < 4; f++) begin : g_solve_f
    for (genvar g = 0; g < 4; g++) begin : g_solve_g
      localparam gf_t INVERSE = gf_inv_const(alpha_pow(f) ^ alpha_pow(g));
      assign solve_inverse[4 * f + g] = INVERSE;
    end
  end

  // operand fetch
  always_ff @(posedge gclk) begin
    if (rst) begin
      fetch_kind <= NONE;
      mul_kind <= NONE;
    end else begin
      fetch_kind <= seq_kind;
      mul_kind <= fetch_kind;
    end
  end

  always_ff @(posedge gclk) begin
    fetch_lambda <= seq_lambda;
    fetch_synd <= (seq_kind == SOLVE) ? 5'd16 + seq_dest : seq_place[4:0];
    fetch_exp <= seq_place[7:5];
    fetch_dest <= seq_dest;

    if (fetch_kind == SOLVE) begin
      operand_a <= lambda[fetch_lambda] ^ times_alpha_pow(fetched, word2);
      operand_b <= solve_inverse[{word, word2}];
    end else begin
      operand_a <= lambda[fetch_lambda];
      operand_b <= fetched_pow[fetch_exp];
    end
    mul_dest <= fetch_dest;
  end

  // the one multiplier
  always_comb begin
    if (inv_count != '0) begin
      mul_in_a = inv_value;
      mul_in_b = inv_square;
    end else if (mul_kind == SCALE) begin
      mul_in_a = inv_value;
      mul_in_b = acc;
    end else begin
      mul_in_a = operand_a;
      mul_in_b = operand_b;
    end
    product = gf_mul(mul_in_a, mul_in_b);
  end

  always_ff @(posedge gclk) begin
    if (phase == IDLE || mul_kind == SCALE) begin
      acc <= '0;
    end else if (mul_kind == MAC) begin
      acc <= acc ^ product;
    end
  end

  // register files
  always_ff @(posedge gclk) begin
    for (int e = 0; e < NUM_SYND; e++) begin
      if (synd_rvalid && synd_pipe2.to_synd && synd_pipe2.synd_pair == 4'(e / 2)) begin
        synd[e] <= (synd_pipe2.accumulate ? synd[e] : '0) ^ synd_rdata[16 * (e % 2) +: GF_M];
      end else if (mul_kind == SCALE && mul_dest == 5'(e)) begin
        synd[e] <= product;
      end
    end

    for (int e = 0; e < NUM_LAMBDA; e++) begin
      if (state_rvalid && state_pipe2[3] && state_pipe2[2:0] == 3'(e / 4)) begin
        lambda[e] <= state_rdata[GF_M * (e % 4) +: GF_M];
      end else if (e < 4 && synd_rvalid && synd_pipe2.to_lambda && synd_pipe2.lambda_pair == 1'(e / 2)) begin
        lambda[e] <= (synd_pipe2.accumulate ? lambda[e] : '0)
                   ^ times_alpha_pow(synd_rdata[16 * (e % 2) +: GF_M], synd_pipe2.weight);
      end else if (mul_kind == SOLVE && mul_dest == 5'(e)) begin
        lambda[e] <= product;
      end
    end
  end

endmodule
