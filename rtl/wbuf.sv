// Word buffer: eight 256 x 64 banks holding the data bytes of three groups
module wbuf (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // reads from the output stage
  input  logic        rd_req,
  input  logic [2:0]  rd_bank,
  input  logic [7:0]  rd_row,
  output logic [63:0] rd_data,

  // writes from the word assembler
  input  logic        wr_req,
  input  logic [2:0]  wr_bank,
  input  logic [7:0]  wr_row,
  input  logic [63:0] wr_data,
  output logic        wr_accept
);

  logic [7:0]       bank_read;
  logic [7:0]       bank_write;
  logic [7:0]       bank_ce;
  logic [7:0][7:0]  bank_addr;
  logic [7:0]       read_pending;
  logic [7:0]       bank_clk;
  logic [7:0][63:0] bank_data;
  logic [2:0]       select_stage1;
  logic [2:0]       select_stage2;

  // a read and a write on one bank: the read goes first
  assign wr_accept = wr_req && !(rd_req && rd_bank == wr_bank);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_read[b] = rd_req && rd_bank == 3'(b);
      bank_write[b] = wr_accept && wr_bank == 3'(b);
      bank_ce[b] = bank_read[b] || bank_write[b];
      bank_addr[b] = bank_read[b] ? rd_row : wr_row;
    end
  end

  // A bank's clock runs in the cycle of its access and in the next one, in which the
  // wrapper's output register takes the macro's data.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= '0;
    end else begin
      read_pending <= bank_read;
    end
  end

  clock_gate u_gate0 (
    .clk_in  (clk),
    .en      (bank_ce[0] | read_pending[0] | rst),
    .test_en (scan_en),
    .clk_out (bank_clk[0])
  );

  sram_256x64 u_bank0 (
    .clk     (bank_clk[0]),
    .ce_in   (bank_ce[0]),
    .we_in   (bank_write[0]),
    .addr_in (bank_addr[0]),
    .wd_in   (wr_data),
    .rd_out  (bank_data[0])
  );

  clock_gate u_gate1 (
    .clk_in  (clk),
    .en      (bank_ce[1] | read_pending[1] | rst),
    .test_en (scan_en),
    .clk_out (bank_clk[1])
  );

  sram_256x64 u_bank1 (
    .clk     (bank_clk[1]),
    .ce_in   (bank_ce[1]),
    .we_in   (bank_write[1]),
    .addr_in (bank_addr[1]),
    .wd_in   (wr_data),
    .rd_out  (bank_data[1])
  );

  clock_gate u_gate2 (
    .clk_in  (clk),
    .en      (bank_ce[2] | read_pending[2] | rst),
    .test_en (scan_en),
    .clk_out (bank_clk[2])
  );

  sram_256x64 u_bank2 (
    .clk     (bank_clk[2]),
    .ce_in   (bank_ce[2]),
    .we_in   (bank_write[2]),
    .addr_in (bank_addr[2]),
    .wd_in   (wr_data),
    .rd_out  (bank_data[2])
  );

  clock_gate u_gate3 (
    .clk_in  (clk),
    .en      (bank_ce[3] | read_pending[3] | rst),
    .test_en (scan_en),
    .clk_out (bank_clk[3])
  );

  sram_256x64 u_bank3 (
    .clk     (bank_clk[3]),
    .ce_in   (bank_ce[3]),
    .we_in   (bank_write[3]),
    .addr_in (bank_addr[3]),
    .wd_in   (wr_data),
    .rd_out  (bank_data[3])
  );

  clock_gate u_gate4 (
    .clk_in  (clk),
    .en      (bank_ce[4] | read_pending[4] | rst),
    .test_en (scan_en),
    .clk_out (bank_clk[4])
  );

  sram_256x64 u_bank4 (
    .clk     (bank_clk[4]),
    .ce_in   (bank_ce[4]),
    .we_in   (bank_write[4]),
    .addr_in (bank_addr[4]),
    .wd_in   (wr_data),
    .rd_out  (bank_data[4])
  );

  clock_gate u_gate5 (
    .clk_in  (clk),
    .en      (bank_ce[5] | read_pending[5] | rst),
    .test_en (scan_en),
    .clk_out (bank_clk[5])
  );

  sram_256x64 u_bank5 (
    .clk     (bank_clk[5]),
    .ce_in   (bank_ce[5]),
    .we_in   (bank_write[5]),
    .addr_in (bank_addr[5]),
    .wd_in   (wr_data),
    .rd_out  (bank_data[5])
  );

  clock_gate u_gate6 (
    .clk_in  (clk),
    .en      (bank_ce[6] | read_pending[6] | rst),
    .test_en (scan_en),
    .clk_out (bank_clk[6])
  );

  sram_256x64 u_bank6 (
    .clk     (bank_clk[6]),
    .ce_in   (bank_ce[6]),
    .we_in   (bank_write[6]),
    .addr_in (bank_addr[6]),
    .wd_in   (wr_data),
    .rd_out  (bank_data[6])
  );

  clock_gate u_gate7 (
    .clk_in  (clk),
    .en      (bank_ce[7] | read_pending[7] | rst),
    .test_en (scan_en),
    .clk_out (bank_clk[7])
  );

  sram_256x64 u_bank7 (
    .clk     (bank_clk[7]),
    .ce_in   (bank_ce[7]),
    .we_in   (bank_write[7]),
    .addr_in (bank_addr[7]),
    .wd_in   (wr_data),
    .rd_out  (bank_data[7])
  );

  // read data select, two cycles after the request
  always_ff @(posedge clk) begin
    select_stage1 <= rd_bank;
    select_stage2 <= select_stage1;
  end

  assign rd_data = bank_data[select_stage2];

endmodule
