// Scan shift of the placed bch_decoder netlist: every chain at once, both clocks at 10 ns
`timescale 1ps / 1ps

module tb_scan;

  localparam int PERIOD_PS = 10000;
  localparam int MAX_SHIFTS = 8192;

  logic       clk = 1'b0;
  logic [8:0] scan_in = 'x;
  wire  [8:0] scan_out;

  bch_decoder dut (
    .clk_core   (clk),
    .rst_core_n (1'b1),
    .clk_ch     (clk),
    .rst_ch_n   (1'b1),
    .ch_data    (16'd0),
    .ch_valid   (1'b0),
    .ch_ready   (),
    .out_data   (),
    .out_valid  (),
    .out_last   (),
    .out_ready  (1'b0),
    .stat_data  (),
    .stat_valid (),
    .stat_ready (1'b0),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  logic [8:0] stimulus [MAX_SHIFTS];
  string      stimulus_file;
  string      response_file;
  int         shifts;
  int         response;

  // Line t of the stimulus goes in with shift t + 1, and line t of the response holds
  // scan_out after t shifts, taken in the low phase.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("shifts=%d", shifts) || shifts < 1 || shifts > MAX_SHIFTS) begin
      $display("ERROR needs +stimulus=FILE +response=FILE +shifts=N (1 to %0d)", MAX_SHIFTS);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, shifts - 1);
    response = $fopen(response_file, "w");

    for (int t = 0; t <= shifts; t++) begin
      #(PERIOD_PS / 4);
      $fdisplay(response, "%b", scan_out);
      if (t < shifts) begin
        scan_in = stimulus[t];
        #(PERIOD_PS / 4);
        clk = 1'b1;
        #(PERIOD_PS / 2);
        clk = 1'b0;
      end
    end

    $fclose(response);
    $display("SCAN DONE %0d shifts", shifts);
    $finish;
  end

endmodule
