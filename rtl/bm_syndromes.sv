// Odd syndromes of one BM job, and the operand S_k for any k by repeated squaring
module bm_syndromes
  import bch_pkg::*;
(
  input  logic        clk,

  input  logic        load_valid,
  input  logic [3:0]  load_row,
  input  logic [31:0] load_data,

  input  logic [5:0]  index,
  output gf_t         value
);

  // columns of the maps a -> a^2, a^4 and a^16
  function automatic gf_t frobenius_column(input int power, input int bit_index);
    gf_t column;
    column = 14'd1;
    for (int i = 0; i < bit_index; i++) begin
      column = gf_xtime(column);
    end
    for (int i = 0; i < power; i++) begin
      column = gf_mul(column, column);
    end
    return column;
  endfunction

  function automatic gf_t frobenius(input gf_t a, input int power);
    gf_t result;
    result = '0;
    for (int i = 0; i < GF_M; i++) begin
      if (a[i]) begin
        result = result ^ frobenius_column(power, i);
      end
    end
    return result;
  endfunction

  gf_t odd [24];

  // row k holds S_(4k+1) and S_(4k+3)
  always_ff @(posedge clk) begin
    for (int k = 0; k < 12; k++) begin
      if (load_valid && load_row == 4'(k)) begin
        odd[2*k] <= load_data[13:0];
        odd[2*k+1] <= load_data[29:16];
      end
    end
  end

  // index = 2^e m with m odd
  logic [5:0] odd_part;
  logic [2:0] exponent;

  always_comb begin
    if (index[0]) begin
      odd_part = index;
      exponent = 3'd0;
    end else if (index[1]) begin
      odd_part = {1'b0, index[5:1]};
      exponent = 3'd1;
    end else if (index[2]) begin
      odd_part = {2'b0, index[5:2]};
      exponent = 3'd2;
    end else if (index[3]) begin
      odd_part = {3'b0, index[5:3]};
      exponent = 3'd3;
    end else if (index[4]) begin
      odd_part = {4'b0, index[5:4]};
      exponent = 3'd4;
    end else begin
      odd_part = {5'b0, index[5]};
      exponent = 3'd5;
    end
  end

  // S_m, then squared e times
  gf_t base;
  gf_t squared;
  gf_t squared_twice;

  always_comb begin
    base = '0;
    for (int k = 0; k < 24; k++) begin
      if (odd_part[5:1] == 5'(k)) begin
        base = odd[k];
      end
    end
  end

  assign squared = exponent[0] ? frobenius(base, 1) : base;
  assign squared_twice = exponent[1] ? frobenius(squared, 2) : squared;
  assign value = exponent[2] ? frobenius(squared_twice, 4) : squared_twice;

endmodule
