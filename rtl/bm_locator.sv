// Locator Lambda_0..24 and correction polynomial B_0..23 of the BM unit, with their coefficient step
module bm_locator
  import bch_pkg::*;
(
  input  logic        clk,

  // first-pass start: Lambda = B = 1
  input  logic        clear,

  // state block rows of a resume; row 8 comes first and gives L
  input  logic        load_valid,
  input  logic [3:0]  load_row,
  input  logic [63:0] load_data,
  input  logic [5:0]  length,

  // one coefficient step, on the one-hot index i
  input  logic [24:0] step,
  input  gf_t         gamma,
  input  gf_t         delta,
  input  logic        write_lambda,
  input  logic        copy_lambda,
  output gf_t         lambda_read,
  output gf_t         lambda_next,

  // end of an iteration: B = x Lambda_old or x^2 B. A copy leaves B_j above N + 1 as it
  // is, because deg B <= 2r - L before iteration r and so those are already 0.
  input  logic        finish_iteration,
  input  logic        finish_copy,

  // state block rows to write
  input  logic        save_result,
  input  logic [3:0]  save_row,
  input  gf_t         save_gamma,
  output logic [63:0] save_data
);

  gf_t lambda [25];
  gf_t b [24];
  gf_t lambda_zero_old;

  // operands of step i: Lambda_i and B_(i-1)
  gf_t b_read;

  always_comb begin
    lambda_read = '0;
    b_read = '0;
    for (int i = 0; i < 25; i++) begin
      lambda_read = lambda_read | (lambda[i] & {GF_M{step[i]}});
    end
    for (int i = 1; i < 25; i++) begin
      b_read = b_read | (b[i-1] & {GF_M{step[i]}});
    end
  end

  assign lambda_next = gf_mul(gamma, lambda_read) ^ gf_mul(delta, b_read);

  always_ff @(posedge clk) begin
    if (write_lambda && step[0]) begin
      lambda_zero_old <= lambda[0];
    end
  end

  // Lambda
  always_ff @(posedge clk) begin
    for (int i = 0; i < 25; i++) begin
      if (clear) begin
        lambda[i] <= (i == 0) ? 14'd1 : 14'd0;
      end else if (load_valid && load_row == 4'(i / 4)) begin
        lambda[i] <= (6'(i) <= length) ? load_data[14*(i%4) +: 14] : 14'd0;
      end else if (write_lambda && step[i]) begin
        lambda[i] <= lambda_next;
      end
    end
  end

  // B, field 33 - j of the block. Steps run from the top down, so B_(i+1) takes
  // Lambda_i only after B_(i+1) itself was read at step i + 2. B_1 and B_0 arrive in
  // row 8 together with L, and fields 32 and 33 are always B since L <= 31 at t = 16.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 24; j++) begin
      if (clear) begin
        b[j] <= (j == 0) ? 14'd1 : 14'd0;
      end else if (load_valid && load_row == 4'((33 - j) / 4)) begin
        b[j] <= (j <= 1 || 6'(33 - j) > length) ? load_data[14*((33-j)%4) +: 14] : 14'd0;
      end else if (copy_lambda && j >= 2 && step[(j >= 2) ? j - 1 : 0]) begin
        b[j] <= lambda_read;
      end else if (finish_iteration && finish_copy) begin
        if (j == 0) begin
          b[j] <= '0;
        end else if (j == 1) begin
          b[j] <= lambda_zero_old;
        end
      end else if (finish_iteration) begin
        b[j] <= (j >= 2) ? b[(j >= 2) ? j - 2 : 0] : 14'd0;
      end
    end
  end

  // SS(s, w): Lambda_i in field i up to L, B_j in field 33 - j, gamma in 34, L in 35.
  // SR(q): Lambda_0..24, L in field 27. Lambda above L is already 0 in the registers.
  assign save_data[63:56] = '0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [5:0] field_index;
    gf_t lambda_pick;
    gf_t b_pick;
    gf_t field_value;

    assign field_index = {save_row, 2'(lane)};

    always_comb begin
      lambda_pick = '0;
      for (int row = 0; row < 7; row++) begin
        if (save_row == 4'(row) && 4 * row + lane <= 24) begin
          lambda_pick = lambda[(4 * row + lane <= 24) ? 4 * row + lane : 0];
        end
      end
    end

    always_comb begin
      b_pick = '0;
      for (int row = 2; row < 9; row++) begin
        if (save_row == 4'(row) && 33 - 4 * row - lane >= 0 && 33 - 4 * row - lane <= 23) begin
          b_pick = b[(33 - 4 * row - lane >= 0 && 33 - 4 * row - lane <= 23) ? 33 - 4 * row - lane : 0];
        end
      end
    end

    always_comb begin
      if (save_result) begin
        if (field_index == 6'd27) begin
          field_value = {8'b0, length};
        end else if (field_index <= 6'd24) begin
          field_value = lambda_pick;
        end else begin
          field_value = '0;
        end
      end else begin
        if (field_index == 6'd35) begin
          field_value = {8'b0, length};
        end else if (field_index == 6'd34) begin
          field_value = save_gamma;
        end else if (field_index <= length) begin
          field_value = lambda_pick;
        end else begin
          field_value = b_pick;
        end
      end
    end

    assign save_data[14*lane +: 14] = field_value;
  end

endmodule
