// 256 x 64 memory on the kit macro fakeram_256x64, read data registered at the macro
module sram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] macro_data;

  fakeram_256x64 u_macro (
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
