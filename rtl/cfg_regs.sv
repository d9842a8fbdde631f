// Configuration registers DECODE_CTRL and REFRESH_LIMIT, written by register-write packets
module cfg_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        write_en,
  input  logic [11:0] write_addr,
  input  logic [15:0] write_data,
  output logic        addr_known,
  output logic [15:0] write_value,
  output logic        nested_en,
  output logic        pass_through,
  output logic [6:0]  refresh_limit,
  output logic [4:0]  word_limit
);

  localparam logic [11:0] ADDR_DECODE_CTRL = 12'h001;
  localparam logic [11:0] ADDR_REFRESH_LIMIT = 12'h002;

  logic decode_ctrl_hit;
  logic refresh_limit_hit;

  assign decode_ctrl_hit = write_addr == ADDR_DECODE_CTRL;
  assign refresh_limit_hit = write_addr == ADDR_REFRESH_LIMIT;
  assign addr_known = decode_ctrl_hit || refresh_limit_hit;

  // value as read back after the write; reserved bits read as 0
  always_comb begin
    write_value = '0;
    if (decode_ctrl_hit) begin
      write_value[1:0] = write_data[1:0];
    end
    if (refresh_limit_hit) begin
      write_value[6:0] = write_data[6:0];
      write_value[12:8] = write_data[12:8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      nested_en <= 1'b1;
      pass_through <= 1'b0;
      refresh_limit <= 7'd40;
      word_limit <= 5'd0;
    end else if (write_en && decode_ctrl_hit) begin
      nested_en <= write_data[0];
      pass_through <= write_data[1];
    end else if (write_en && refresh_limit_hit) begin
      refresh_limit <= write_data[6:0];
      word_limit <= write_data[12:8];
    end
  end

endmodule
