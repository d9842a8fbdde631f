// One locator coefficient slot of the Chien search
module chien_slot
  import bch_pkg::*;
#(
  parameter int SLOT = 1,
  parameter int PAR = 10
) (
  input  logic                     clk,
  input  logic                     load_valid,
  input  logic [4:0]               load_index,
  input  gf_t                      load_value,
  input  logic                     copy,
  input  logic                     step,
  output logic [PAR-1:0][GF_M-1:0] product
);

  localparam gf_t STEP_FACTOR = alpha_pow(SLOT * PAR);

  gf_t shadow;
  gf_t active;

  always_ff @(posedge clk) begin
    if (load_valid && load_index == 5'(SLOT)) begin
      shadow <= load_value;
    end
  end

  always_ff @(posedge clk) begin
    if (copy) begin
      active <= shadow;
    end else if (step) begin
      active <= gf_mul(active, STEP_FACTOR);
    end
  end

  // lane products
  for (genvar lane = 0; lane < PAR; lane++) begin : g_lane
    localparam gf_t LANE_FACTOR = alpha_pow(SLOT * lane);
    assign product[lane] = gf_mul(active, LANE_FACTOR);
  end

endmodule
