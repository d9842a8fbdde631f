// Reset synchronizer: asynchronous assertion, synchronous release, and a fully synchronous copy
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic arst_n,
  output logic srst
);

  logic arst_stage1;
  logic arst_stage2;
  logic srst_stage1;
  logic srst_stage2;

  // asserted at once, released on the second edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      arst_stage1 <= 1'b0;
      arst_stage2 <= 1'b0;
    end else begin
      arst_stage1 <= 1'b1;
      arst_stage2 <= arst_stage1;
    end
  end

  // two more flops, so both edges of srst are synchronous
  always_ff @(posedge clk) begin
    srst_stage1 <= !arst_stage2;
    srst_stage2 <= srst_stage1;
  end

  // test mode
  assign arst_n = scan_mode ? rst_n_in : arst_stage2;
  assign srst = scan_mode ? !rst_n_in : srst_stage2;

endmodule
