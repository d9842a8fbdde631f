// Channel input register, ch_ready and the packet framer. The framer counts packet lengths
// from each header (2116 beats for a group, 2 for anything else) and stays out of core
// resets, so once writes stop it drops the rest of the packet that was cut and starts
// forwarding again at the next header.
module ch_framer (
  input  logic        clk_ch,
  input  logic        ch_arst_n,
  input  logic        ch_srst,

  // port
  input  logic [15:0] ch_data,
  input  logic        ch_valid,
  output logic        ch_ready,

  // FIFO write side
  input  logic        wr_open,
  input  logic        wr_room,
  output logic        wr_en,
  output logic [15:0] wr_data
);

  localparam logic [11:0] GROUP_DATA_BEATS = 12'd2115;

  logic        beat_valid;
  logic [15:0] beat_data;
  logic [11:0] beats_left;
  logic        header;
  logic        forward;

  // port register
  always_ff @(posedge clk_ch or negedge ch_arst_n) begin
    if (!ch_arst_n) begin
      ch_ready <= 1'b0;
    end else begin
      ch_ready <= wr_open && wr_room;
    end
  end

  always_ff @(posedge clk_ch) begin
    if (ch_srst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ch_valid && ch_ready;
    end
  end

  always_ff @(posedge clk_ch) begin
    if (ch_valid && ch_ready) begin
      beat_data <= ch_data;
    end
  end

  // packet lengths
  assign header = beats_left == 12'd0;

  always_ff @(posedge clk_ch) begin
    if (ch_srst) begin
      beats_left <= '0;
    end else if (beat_valid) begin
      if (header) begin
        beats_left <= beat_data[15:12] == 4'h1 ? GROUP_DATA_BEATS : 12'd1;
      end else begin
        beats_left <= beats_left - 12'd1;
      end
    end
  end

  // A packet is forwarded only if writes were open from its header on.
  always_ff @(posedge clk_ch) begin
    if (ch_srst || !wr_open) begin
      forward <= 1'b0;
    end else if (beat_valid && header) begin
      forward <= 1'b1;
    end
  end

  assign wr_en = beat_valid && wr_open && (header || forward);
  assign wr_data = beat_data;

endmodule
