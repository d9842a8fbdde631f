// Field arithmetic and code constants shared by the units
package bch_pkg;

  localparam int GF_M = 14;
  localparam int GF_ORDER = 16383;
  localparam logic [GF_M:0] GF_POLY = 15'b100_0100_0100_0011;

  typedef logic [GF_M-1:0] gf_t;

  // code geometry
  localparam int DATA_BITS = 8192;
  localparam int DATA_BYTES = 1024;
  localparam int NUM_WORDS = 4;
  localparam int NUM_SLOTS = 3;

  function automatic int word_len(input int word);
    case (word)
      0: return 8416;
      1: return 8416;
      2: return 8472;
      default: return 8528;
    endcase
  endfunction

  function automatic int word_bytes(input int word);
    return word_len(word) / 8;
  endfunction

  // multiply by x, reduced
  function automatic gf_t gf_xtime(input gf_t a);
    logic [GF_M:0] wide;
    wide = {a, 1'b0};
    if (wide[GF_M]) begin
      wide = wide ^ GF_POLY;
    end
    return wide[GF_M-1:0];
  endfunction

  function automatic gf_t gf_mul(input gf_t a, input gf_t b);
    gf_t acc;
    gf_t shifted;
    acc = '0;
    shifted = a;
    for (int i = 0; i < GF_M; i++) begin
      if (b[i]) begin
        acc = acc ^ shifted;
      end
      shifted = gf_xtime(shifted);
    end
    return acc;
  endfunction

  function automatic gf_t gf_sq(input gf_t a);
    return gf_mul(a, a);
  endfunction

  // alpha^e for any integer e, reduced mod 2^14 - 1
  function automatic gf_t alpha_pow(input int e);
    gf_t acc;
    gf_t base;
    int k;
    k = e % GF_ORDER;
    if (k < 0) begin
      k = k + GF_ORDER;
    end
    acc = 14'd1;
    base = 14'd2;
    for (int i = 0; i < GF_M; i++) begin
      if (k[i]) begin
        acc = gf_mul(acc, base);
      end
      base = gf_sq(base);
    end
    return acc;
  endfunction

  // inverse by Fermat, a^(2^14 - 2); for constants only
  function automatic gf_t gf_inv_const(input gf_t a);
    gf_t result;
    gf_t base;
    result = 14'd1;
    base = a;
    for (int i = 1; i < GF_M; i++) begin
      base = gf_sq(base);
      result = gf_mul(result, base);
    end
    return result;
  endfunction

endpackage
