// 256 x 32 memory on the kit macro fakeram7_256x32, read data registered at the macro
module sram_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] macro_data;

  fakeram7_256x32 u_macro (
    .rd_out  (macro_data),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

  // The macro has only a typical view and about 218 ps clock-to-output, so its data gets a
  // register of its own right here and a read in cycle c is seen in cycle c + 2.
  always_ff @(posedge clk) begin
    rd_out <= macro_data;
  end

endmodule
