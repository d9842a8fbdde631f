// Integrated clock gate; test_en keeps the clock running in scan shift
module clock_gate (
  input  logic clk_in,
  input  logic en,
  input  logic test_en,
  output logic clk_out
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk_in),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (clk_out)
  );

endmodule
