// Chien search
//
// The loader scales a locator into the shadow bank while a pass searches the active bank.
// A pass copies the shadow bank in its first cycle and then evaluates CHIEN_PAR positions
// per cycle in sending order: each of the 24 slots steps its coefficient by
// alpha^(i CHIEN_PAR) and feeds one product per lane into that lane's XOR tree, whose sum is
// registered before the zero test. Roots are counted against the degree, and data roots go
// through the root FIFO into the error-position memory.
module chien
  import bch_pkg::*;
#(
  parameter int CHIEN_PAR = 10
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ck_load_start,
  input  logic [6:0]  ck_load_base,
  input  logic [5:0]  ck_load_deg,
  input  logic [1:0]  ck_load_word,
  output logic        ck_load_busy,
  output logic        ck_load_done,
  input  logic        ck_pass_start,
  input  logic        ck_pass_buf,
  input  logic [5:0]  ck_pass_row,
  output logic        ck_pass_busy,
  output logic        ck_pass_done,
  output logic        ck_pass_ok,
  output logic [6:0]  ck_pass_npos,
  output logic [5:0]  ck_pass_rows,
  output logic        state_req,
  output logic        state_we,
  output logic [6:0]  state_addr,
  output logic [63:0] state_wdata,
  input  logic        state_gnt,
  input  logic        state_rvalid,
  input  logic [63:0] state_rdata,
  output logic        ep_we,
  output logic        ep_buf,
  output logic [5:0]  ep_row,
  output logic [27:0] ep_wdata
);

  localparam int PAR = CHIEN_PAR;
  localparam int SLOTS = 25;

  logic gclk;

  logic       load_valid;
  logic [4:0] load_index;
  gf_t        load_value;
  logic [5:0] shadow_deg;
  logic [1:0] shadow_word;

  logic       pass_first;
  logic [5:0] pass_row;
  logic [5:0] active_deg;
  logic [1:0] active_word;

  logic [10:0] eval_cycle;
  logic [10:0] eval_last;
  logic        eval_run;

  logic [PAR-1:0][GF_M-1:0] product [SLOTS];
  logic [PAR-1:0][GF_M-1:0] lane_sum;

  logic [PAR-1:0][GF_M-1:0] zero_sum;
  logic [10:0]              zero_cycle;
  logic                     zero_valid;
  logic [13:0]              zero_base;
  logic [13:0]              word_length;
  logic [PAR-1:0]           zero_root;
  logic [PAR-1:0]           zero_data;

  logic [PAR-1:0] pack_root;
  logic [PAR-1:0] pack_data;
  logic [9:0]     pack_cycle;
  logic           pack_valid;

  logic       closed;
  logic       finish;
  logic [5:0] roots;
  logic [4:0] positions;
  logic [5:0] rows;
  logic       roots_empty;

  clock_gate u_gate (
    .clk_in  (clk),
    .en      (ck_pass_busy || ck_load_busy || rst),
    .test_en (scan_en),
    .clk_out (gclk)
  );

  chien_loader u_loader (
    .clk          (clk),
    .gclk         (gclk),
    .rst          (rst),
    .start        (ck_load_start),
    .base         (ck_load_base),
    .deg          (ck_load_deg),
    .word         (ck_load_word),
    .busy         (ck_load_busy),
    .done         (ck_load_done),
    .state_req    (state_req),
    .state_we     (state_we),
    .state_addr   (state_addr),
    .state_wdata  (state_wdata),
    .state_gnt    (state_gnt),
    .state_rvalid (state_rvalid),
    .state_rdata  (state_rdata),
    .load_valid   (load_valid),
    .load_index   (load_index),
    .load_value   (load_value),
    .shadow_deg   (shadow_deg),
    .shadow_word  (shadow_word)
  );

  // pass control
  always_ff @(posedge clk) begin
    if (rst) begin
      ck_pass_busy <= 1'b0;
      ck_pass_done <= 1'b0;
      ck_pass_ok <= 1'b0;
      ck_pass_npos <= '0;
      ck_pass_rows <= '0;
      pass_first <= 1'b0;
    end else begin
      ck_pass_done <= finish;
      pass_first <= ck_pass_start;
      if (ck_pass_start) begin
        ck_pass_busy <= 1'b1;
      end
      if (finish) begin
        ck_pass_busy <= 1'b0;
        ck_pass_ok <= roots == active_deg;
        ck_pass_npos <= 7'(positions);
        ck_pass_rows <= rows;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ck_pass_start) begin
      ep_buf <= ck_pass_buf;
      pass_row <= ck_pass_row;
    end
  end

  always_ff @(posedge gclk) begin
    if (pass_first) begin
      active_deg <= shadow_deg;
      active_word <= shadow_word;
    end
  end

  // evaluation cycles
  always_comb begin
    case (active_word)
      2'd2: eval_last = 11'((word_len(2) + PAR - 1) / PAR - 1);
      2'd3: eval_last = 11'((word_len(3) + PAR - 1) / PAR - 1);
      default: eval_last = 11'((word_len(0) + PAR - 1) / PAR - 1);
    endcase
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      eval_run <= 1'b0;
    end else if (pass_first) begin
      eval_run <= 1'b1;
    end else if (eval_run && eval_cycle == eval_last) begin
      eval_run <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (pass_first) begin
      eval_cycle <= '0;
    end else if (eval_run) begin
      eval_cycle <= eval_cycle + 11'd1;
    end
  end

  // coefficient slots
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    chien_slot #(
      .SLOT (slot),
      .PAR  (PAR)
    ) u_slot (
      .clk        (gclk),
      .load_valid (load_valid),
      .load_index (load_index),
      .load_value (load_value),
      .copy       (pass_first),
      .step       (eval_run),
      .product    (product[slot])
    );
  end

  // lane sums
  always_comb begin
    for (int lane = 0; lane < PAR; lane++) begin
      lane_sum[lane] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        lane_sum[lane] = lane_sum[lane] ^ product[slot][lane];
      end
    end
  end

  always_ff @(posedge gclk) begin
    zero_sum <= lane_sum;
    zero_cycle <= eval_cycle;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      zero_valid <= 1'b0;
    end else begin
      zero_valid <= eval_run;
    end
  end

  // zero test
  always_comb begin
    case (active_word)
      2'd2: word_length = 14'(word_len(2));
      2'd3: word_length = 14'(word_len(3));
      default: word_length = 14'(word_len(0));
    endcase
  end

  assign zero_base = 14'(zero_cycle * PAR);

  always_comb begin
    for (int lane = 0; lane < PAR; lane++) begin
      zero_root[lane] = zero_sum[lane] == '0 && zero_base + 14'(lane) < word_length;
      zero_data[lane] = zero_root[lane] && zero_base + 14'(lane) < 14'(DATA_BITS);
    end
  end

  always_ff @(posedge gclk) begin
    pack_root <= zero_root;
    pack_data <= zero_data;
    pack_cycle <= zero_cycle[9:0];
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      pack_valid <= 1'b0;
    end else begin
      pack_valid <= zero_valid;
    end
  end

  // roots and error positions
  assign closed = !(pass_first || eval_run || zero_valid || pack_valid);
  assign finish = ck_pass_busy && closed && roots_empty;

  chien_roots #(
    .PAR (PAR)
  ) u_roots (
    .clk       (gclk),
    .rst       (rst),
    .clear     (pass_first),
    .valid     (pack_valid),
    .root      (pack_root),
    .data      (pack_data),
    .cycle     (pack_cycle),
    .closed    (closed),
    .first_row (pass_row),
    .ep_we     (ep_we),
    .ep_row    (ep_row),
    .ep_wdata  (ep_wdata),
    .roots     (roots),
    .positions (positions),
    .rows      (rows),
    .empty     (roots_empty)
  );

endmodule
