// Syndrome unit: odd syndromes of each received word and the group's layer sums
//
// Each of the 24 odd syndromes S_j takes one Horner step per byte,
// S_j = S_j alpha^(8j) + sum_b byte[b] alpha^(jb), since bit 7 of a byte holds the highest
// coefficient. At a word's last byte the results move to a write-out buffer and are written
// to the syndrome memory, two per row, while the next word runs. The layer sums D0 and D1
// are folded in from the buffer and written after the 12 rows of word 3.
module syndrome
  import bch_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        bs_valid,
  input  logic [7:0]  bs_byte,
  input  logic [1:0]  bs_slot,
  input  logic [1:0]  bs_word,
  input  logic        bs_first,
  input  logic        bs_last,
  input  logic        bs_abort,

  output logic        synd_req,
  output logic        synd_we,
  output logic [7:0]  synd_addr,
  output logic [31:0] synd_wdata,
  input  logic        synd_gnt,

  output logic        synd_done,
  output logic [1:0]  synd_slot,
  output logic [1:0]  synd_word,
  output logic        sums_done
);

  localparam int NUM_SYND = 24;
  localparam int NUM_D0 = 8;
  localparam int NUM_D1 = 4;
  localparam int WORD_ROWS = 12;
  localparam int SUM_ROWS = 6;

  // row gap from word 3's last syndrome row (SB + 47) to the first sum row (SB + 64)
  localparam int SUM_ROW_SKIP = 16;

  function automatic gf_t times_alpha_pow(input gf_t value, input logic [1:0] exponent);
    case (exponent)
      2'd0: return value;
      2'd1: return gf_mul(value, alpha_pow(1));
      2'd2: return gf_mul(value, alpha_pow(2));
      default: return gf_mul(value, alpha_pow(3));
    endcase
  endfunction

  logic word_end;
  logic abort_own;

  gf_t [NUM_SYND-1:0] horner;
  gf_t [NUM_SYND-1:0] horner_next;
  gf_t [NUM_SYND-1:0] held;
  gf_t [NUM_D0-1:0] sum0;
  gf_t [NUM_D1-1:0] sum1;

  logic       out_busy;
  logic       fold_pending;
  logic [1:0] out_slot;
  logic [1:0] out_word;
  logic [7:0] out_base;
  logic [4:0] out_row;
  logic [4:0] out_last_row;
  logic [WORD_ROWS+SUM_ROWS-1:0][31:0] row_data;

  logic gate_en;
  logic gclk;

  // clock gate
  assign gate_en = rst | bs_valid | out_busy | synd_done | sums_done;

  clock_gate u_gate (
    .clk_in  (clk),
    .en      (gate_en),
    .test_en (scan_en),
    .clk_out (gclk)
  );

  // Horner steps
  assign word_end = bs_valid & bs_last;

  for (genvar i = 0; i < NUM_SYND; i++) begin : g_horner
    localparam int J = 2 * i + 1;
    localparam gf_t STEP = alpha_pow(8 * J);

    gf_t [7:0] bit_terms;
    gf_t byte_term;

    for (genvar b = 0; b < 8; b++) begin : g_bit
      localparam gf_t POWER = alpha_pow(J * b);
      assign bit_terms[b] = bs_byte[b] ? POWER : '0;
    end

    always_comb begin
      byte_term = '0;
      for (int b = 0; b < 8; b++) begin
        byte_term = byte_term ^ bit_terms[b];
      end
    end

    assign horner_next[i] = bs_first ? byte_term : gf_mul(horner[i], STEP) ^ byte_term;
  end

  always_ff @(posedge gclk) begin
    if (bs_valid) begin
      horner <= horner_next;
    end
    if (word_end) begin
      held <= horner_next;
    end
  end

  // write-out control
  assign abort_own = bs_abort & (bs_slot == out_slot);
  assign out_last_row = (out_word == 2'd3) ? 5'(WORD_ROWS + SUM_ROWS - 1) : 5'(WORD_ROWS - 1);

  always_ff @(posedge gclk) begin
    if (rst) begin
      out_busy <= 1'b0;
      fold_pending <= 1'b0;
      synd_done <= 1'b0;
      sums_done <= 1'b0;
      out_slot <= '0;
      out_word <= '0;
      out_base <= '0;
      out_row <= '0;
    end else begin
      synd_done <= 1'b0;
      sums_done <= 1'b0;
      fold_pending <= word_end;

      if (word_end) begin
        out_busy <= 1'b1;
        out_slot <= bs_slot;
        out_word <= bs_word;
        out_base <= 8'd80 * 8'(bs_slot) + 8'd12 * 8'(bs_word);
        out_row <= '0;
      end else if (abort_own) begin
        out_busy <= 1'b0;
      end else if (out_busy && synd_gnt) begin
        out_row <= out_row + 5'd1;
        if (out_row == 5'(WORD_ROWS - 1)) begin
          synd_done <= 1'b1;
        end
        if (out_row == out_last_row) begin
          out_busy <= 1'b0;
          sums_done <= (out_word == 2'd3);
        end
      end
    end
  end

  // Layer sums, folded in the cycle after the word ends. A cut group may leave partial sums
  // behind, which is harmless because word 0 of the next group starts them afresh.
  always_ff @(posedge gclk) begin
    if (fold_pending) begin
      for (int m = 0; m < NUM_D0; m++) begin
        sum0[m] <= ((out_word == 2'd0) ? '0 : sum0[m]) ^ held[16 + m];
      end
      for (int m = 0; m < NUM_D1; m++) begin
        sum1[m] <= ((out_word == 2'd0) ? '0 : sum1[m]) ^ times_alpha_pow(held[16 + m], out_word);
      end
    end
  end

  // memory rows
  always_comb begin
    for (int k = 0; k < WORD_ROWS; k++) begin
      row_data[k] = {2'b00, held[2 * k + 1], 2'b00, held[2 * k]};
    end
    for (int m = 0; m < NUM_D0 / 2; m++) begin
      row_data[WORD_ROWS + m] = {2'b00, sum0[2 * m + 1], 2'b00, sum0[2 * m]};
    end
    for (int m = 0; m < NUM_D1 / 2; m++) begin
      row_data[WORD_ROWS + NUM_D0 / 2 + m] = {2'b00, sum1[2 * m + 1], 2'b00, sum1[2 * m]};
    end
  end

  assign synd_req = out_busy;
  assign synd_we = 1'b1;
  assign synd_addr = out_base + 8'(out_row) + ((out_row >= 5'(WORD_ROWS)) ? 8'(SUM_ROW_SKIP) : 8'd0);
  assign synd_wdata = row_data[out_row];
  assign synd_slot = out_slot;
  assign synd_word = out_word;

endmodule
