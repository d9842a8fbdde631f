// Simulation model of the kit macro fakeram7_64x28 for the project's own simulations
module fakeram7_64x28 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output logic [27:0] rd_out;
  input  logic [5:0]  addr_in;
  input  logic        we_in;
  input  logic [27:0] wd_in;
  input  logic        clk;
  input  logic        ce_in;

  logic [27:0] mem [64];

  // The kit's model ORs the write data into the row, which no memory does, so a write here
  // stores wd_in. A read gives the row as it was before the edge, and rd_out holds while
  // ce_in is low.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
