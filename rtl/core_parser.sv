// Core-side packet parser. It takes one FIFO beat at most every two cycles, which is the
// channel's full rate, and sends group data one byte per cycle, so a header costs no time
// of its own. While the FIFO drains after a channel reset, the packet that is still open
// when the FIFO runs empty was cut, and the parser closes it with an abort or a result 2'b11
// acknowledgment.
module core_parser (
  input  logic        clk,
  input  logic        rst,

  // FIFO
  input  logic [15:0] fifo_data,
  input  logic        fifo_avail,
  input  logic        fifo_empty,
  output logic        fifo_pop,
  input  logic        drain,
  output logic        drain_done,

  // registers
  output logic        cfg_write,
  output logic [11:0] cfg_addr,
  output logic [15:0] cfg_data,
  input  logic        cfg_known,
  input  logic [15:0] cfg_value,
  input  logic        cfg_nested_en,
  input  logic        cfg_pass_through,
  input  logic [6:0]  cfg_refresh_limit,
  input  logic [4:0]  cfg_word_limit,

  // byte stream
  output logic        bs_valid,
  output logic [7:0]  bs_byte,
  output logic [1:0]  bs_slot,
  output logic [1:0]  bs_word,
  output logic        bs_first,
  output logic        bs_last,
  output logic        bs_abort,

  // group slots
  input  logic        slot_free,
  input  logic [1:0]  slot_next,
  output logic        grp_start,
  output logic [11:0] grp_tag,
  output logic        grp_nested_en,
  output logic        grp_pass_through,
  output logic [6:0]  grp_refresh_limit,
  output logic [4:0]  grp_word_limit,
  output logic        grp_end,
  output logic        grp_abort,

  // order queue
  output logic        oq_push,
  output logic        oq_group,
  output logic [1:0]  oq_slot,
  output logic [31:0] oq_record,
  input  logic        oq_full
);

  typedef enum logic [1:0] {
    PKT_IDLE,
    PKT_GROUP,
    PKT_SHORT
  } packet_t;

  localparam logic [3:0] TYPE_GROUP = 4'h1;
  localparam logic [3:0] TYPE_WRITE = 4'h2;

  function automatic logic [10:0] last_byte(input logic [1:0] word);
    case (word)
      2'd0: return 11'd1051;
      2'd1: return 11'd1051;
      2'd2: return 11'd1058;
      default: return 11'd1065;
    endcase
  endfunction

  packet_t     state;
  logic        beat_valid;
  logic        beat_half;
  logic [15:0] beat_data;
  logic [15:0] short_header;
  logic [1:0]  slot;
  logic [1:0]  word;
  logic [10:0] word_byte;

  logic        group_header;
  logic        take_group;
  logic        take_short;
  logic        short_data;
  logic        send;
  logic        word_end;
  logic        group_end;
  logic        beat_done;
  logic        close;
  logic [31:0] ack_record;

  // decisions on the beat register
  assign group_header = beat_data[15:12] == TYPE_GROUP;
  assign take_group = state == PKT_IDLE && beat_valid && group_header && slot_free && !oq_full;
  assign take_short = state == PKT_IDLE && beat_valid && !group_header && !oq_full;
  assign short_data = state == PKT_SHORT && beat_valid;
  assign send = state == PKT_GROUP && beat_valid;
  assign word_end = word_byte == last_byte(word);
  assign group_end = send && word == 2'd3 && word_end;

  // the pad byte in the upper half of the last beat is dropped with it
  assign beat_done = take_group || take_short || short_data || (send && (beat_half || group_end));
  assign fifo_pop = fifo_avail && (!beat_valid || beat_done);

  // drain after a channel reset
  assign close = drain && fifo_empty && !beat_valid && state != PKT_IDLE;
  assign drain_done = drain && fifo_empty && !beat_valid && state == PKT_IDLE;

  // beat register
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_half <= 1'b0;
    end else if (fifo_pop) begin
      beat_valid <= 1'b1;
      beat_half <= 1'b0;
    end else if (beat_done) begin
      beat_valid <= 1'b0;
    end else if (send) begin
      beat_half <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      beat_data <= fifo_data;
    end
  end

  // packet state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= PKT_IDLE;
    end else if (take_group) begin
      state <= PKT_GROUP;
    end else if (take_short) begin
      state <= PKT_SHORT;
    end else if (short_data || close || group_end) begin
      state <= PKT_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (take_group) begin
      slot <= slot_next;
      word <= 2'd0;
      word_byte <= '0;
    end else if (send && word_end) begin
      word <= word + 2'd1;
      word_byte <= '0;
    end else if (send) begin
      word_byte <= word_byte + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_short) begin
      short_header <= beat_data;
    end
  end

  // byte stream
  always_ff @(posedge clk) begin
    if (rst) begin
      bs_valid <= 1'b0;
      bs_abort <= 1'b0;
      grp_end <= 1'b0;
      grp_abort <= 1'b0;
    end else begin
      bs_valid <= send;
      bs_abort <= close && state == PKT_GROUP;
      grp_end <= group_end;
      grp_abort <= close && state == PKT_GROUP;
    end
  end

  always_ff @(posedge clk) begin
    bs_byte <= beat_half ? beat_data[15:8] : beat_data[7:0];
    bs_slot <= slot;
    bs_word <= word;
    bs_first <= word_byte == 11'd0;
    bs_last <= word_end;
  end

  // group header, taken into slot_next in this cycle
  assign grp_start = take_group;
  assign grp_tag = beat_data[11:0];
  assign grp_nested_en = cfg_nested_en;
  assign grp_pass_through = cfg_pass_through;
  assign grp_refresh_limit = cfg_refresh_limit;
  assign grp_word_limit = cfg_word_limit;

  // register write and acknowledgment
  assign cfg_write = short_data && short_header[15:12] == TYPE_WRITE;
  assign cfg_addr = short_header[11:0];
  assign cfg_data = beat_data;

  always_comb begin
    if (short_header[15:12] != TYPE_WRITE) begin
      ack_record = {2'b01, 2'b10, short_header[11:0], beat_data};
    end else if (!cfg_known) begin
      ack_record = {2'b01, 2'b01, short_header[11:0], beat_data};
    end else begin
      ack_record = {2'b01, 2'b00, short_header[11:0], cfg_value};
    end
  end

  // order queue
  assign oq_push = take_group || short_data || (close && state == PKT_SHORT);
  assign oq_group = take_group;
  assign oq_slot = slot_next;
  assign oq_record = short_data ? ack_record : {2'b01, 2'b11, short_header[11:0], 16'h0000};

endmodule
