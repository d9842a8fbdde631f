// Word-buffer writer: packs the first 1024 bytes of each word into 64-bit buffer words and
// writes data word m of word w in slot s to bank m mod 8, row 64 s + 16 w + m / 8.
module wbuf_writer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // byte stream
  input  logic        bs_valid,
  input  logic [7:0]  bs_byte,
  input  logic [1:0]  bs_slot,
  input  logic [1:0]  bs_word,
  input  logic        bs_first,
  input  logic        bs_abort,

  // word buffer
  output logic        wr_req,
  output logic [2:0]  wr_bank,
  output logic [7:0]  wr_row,
  output logic [63:0] wr_data,
  input  logic        wr_accept
);

  logic        data_part;
  logic [9:0]  byte_count;
  logic [9:0]  byte_index;
  logic        take;
  logic        word_full;
  logic [55:0] assembly;
  logic        data_clk;

  assign byte_index = bs_first ? 10'd0 : byte_count;
  assign take = bs_valid && (bs_first || data_part);
  assign word_full = take && byte_index[2:0] == 3'd7;

  // data bytes of the word, 0 to 1023
  always_ff @(posedge clk) begin
    if (rst || bs_abort) begin
      data_part <= 1'b0;
      byte_count <= '0;
    end else if (take) begin
      data_part <= byte_index != 10'd1023;
      byte_count <= byte_index + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_req <= 1'b0;
    end else if (word_full) begin
      wr_req <= 1'b1;
    end else if (wr_accept) begin
      wr_req <= 1'b0;
    end
  end

  // byte and write registers, clocked only while bytes arrive
  clock_gate u_gate (
    .clk_in  (clk),
    .en      (bs_valid | rst),
    .test_en (scan_en),
    .clk_out (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (take) begin
      assembly <= {bs_byte, assembly[55:8]};
    end
  end

  always_ff @(posedge data_clk) begin
    if (word_full) begin
      wr_data <= {bs_byte, assembly};
      wr_bank <= byte_index[5:3];
      wr_row <= {bs_slot, bs_word, byte_index[9:6]};
    end
  end

  // The next buffer word is eight bytes away and a read delays a write by one cycle only.
  always_ff @(posedge clk) begin
    if (!rst && word_full) begin
      assert (!wr_req || wr_accept);
    end
  end

endmodule
