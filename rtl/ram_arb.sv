// Fixed-priority arbiter for one single-port memory; port 0 wins
module ram_arb #(
  parameter int N  = 3,
  parameter int AW = 8,
  parameter int DW = 32
) (
  input  logic                  clk,
  input  logic                  rst,

  // clients
  input  logic [N-1:0]          req,
  input  logic [N-1:0]          we,
  input  logic [N-1:0][AW-1:0]  addr,
  input  logic [N-1:0][DW-1:0]  wdata,
  output logic [N-1:0]          gnt,
  output logic [N-1:0]          rvalid,
  output logic [DW-1:0]         rdata,

  // memory wrapper
  output logic                  mem_ce,
  output logic                  mem_we,
  output logic [AW-1:0]         mem_addr,
  output logic [DW-1:0]         mem_wdata,
  input  logic [DW-1:0]         mem_rdata
);

  logic [N-1:0] read_stage1;
  logic [N-1:0] read_stage2;

  // lowest requesting port
  always_comb begin
    gnt = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (req[i]) begin
        gnt = '0;
        gnt[i] = 1'b1;
      end
    end
  end

  always_comb begin
    mem_we = 1'b0;
    mem_addr = '0;
    mem_wdata = '0;
    for (int i = 0; i < N; i++) begin
      if (gnt[i]) begin
        mem_we = we[i];
        mem_addr = addr[i];
        mem_wdata = wdata[i];
      end
    end
  end

  assign mem_ce = |req;

  // rvalid follows every grant by two cycles, writes included. The clients that also
  // write (u_nested on the syndrome memory, u_bm on the state memory) tell their own reads
  // apart with their own tags.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_stage1 <= '0;
      read_stage2 <= '0;
    end else begin
      read_stage1 <= gnt;
      read_stage2 <= read_stage1;
    end
  end

  assign rvalid = read_stage2;
  assign rdata = mem_rdata;

endmodule
