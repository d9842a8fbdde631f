// Locator loader of the Chien search
//
// We read the seven state-memory rows of a locator block, one row every four cycles, and
// scale field i by beta^i with beta = alpha^-(n-1), so the search can start at position 0
// with plain constant steps. Fields above the degree are written as 0. The next row is
// requested only once the field in work is past the first of its row, so that its data,
// two cycles after the grant, never lands on a row that still has fields to scale.
module chien_loader
  import bch_pkg::*;
(
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst,
  input  logic        start,
  input  logic [6:0]  base,
  input  logic [5:0]  deg,
  input  logic [1:0]  word,
  output logic        busy,
  output logic        done,
  output logic        state_req,
  output logic        state_we,
  output logic [6:0]  state_addr,
  output logic [63:0] state_wdata,
  input  logic        state_gnt,
  input  logic        state_rvalid,
  input  logic [63:0] state_rdata,
  output logic        load_valid,
  output logic [4:0]  load_index,
  output gf_t         load_value,
  output logic [5:0]  shadow_deg,
  output logic [1:0]  shadow_word
);

  localparam int ROWS = 7;
  localparam int LAST_FIELD = 24;

  // scale step per word
  localparam gf_t BETA_SHORT = alpha_pow(1 - word_len(0));
  localparam gf_t BETA_WORD2 = alpha_pow(1 - word_len(2));
  localparam gf_t BETA_WORD3 = alpha_pow(1 - word_len(3));

  logic [6:0]  base_q;
  logic [5:0]  deg_q;
  logic [1:0]  word_q;
  logic [2:0]  issued;
  logic        waiting;
  logic        row_full;
  logic [4:0]  index;
  gf_t         power;
  logic [55:0] row;

  gf_t         field;
  gf_t         coefficient;
  gf_t         power_next;
  logic        finish;

  // row requests
  assign state_req = busy && issued != 3'(ROWS) && !waiting && !(row_full && index[1:0] == 2'd0);
  assign state_we = 1'b0;
  assign state_addr = base_q + 7'(issued);
  assign state_wdata = '0;

  // field in work
  assign field = row[14 * index[1:0] +: 14];
  assign coefficient = (6'(index) <= deg_q) ? field : '0;

  always_comb begin
    case (word_q)
      2'd2: power_next = gf_mul(power, BETA_WORD2);
      2'd3: power_next = gf_mul(power, BETA_WORD3);
      default: power_next = gf_mul(power, BETA_SHORT);
    endcase
  end

  assign finish = load_valid && load_index == 5'(LAST_FIELD);

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      load_valid <= 1'b0;
      waiting <= 1'b0;
      row_full <= 1'b0;
      shadow_deg <= '0;
      shadow_word <= '0;
    end else begin
      done <= finish;
      load_valid <= 1'b0;

      if (start) begin
        busy <= 1'b1;
        base_q <= base;
        deg_q <= deg;
        word_q <= word;
        issued <= '0;
        index <= '0;
        power <= 14'd1;
      end

      if (state_req && state_gnt) begin
        issued <= issued + 3'd1;
        waiting <= 1'b1;
      end

      if (row_full) begin
        load_valid <= 1'b1;
        index <= index + 5'd1;
        power <= power_next;
        if (index[1:0] == 2'd3 || index == 5'(LAST_FIELD)) begin
          row_full <= 1'b0;
        end
      end

      if (state_rvalid) begin
        waiting <= 1'b0;
        row_full <= 1'b1;
      end

      if (finish) begin
        busy <= 1'b0;
        shadow_deg <= deg_q;
        shadow_word <= word_q;
      end
    end
  end

  // datapath
  always_ff @(posedge gclk) begin
    if (state_rvalid) begin
      row <= state_rdata[55:0];
    end
    if (row_full) begin
      load_index <= index;
      load_value <= gf_mul(coefficient, power);
    end
  end

endmodule
