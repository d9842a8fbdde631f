// Ingest stage: channel input register and framer, clock-crossing FIFO with the reset
// handshakes, and on the core side the packet parser, the configuration registers and the
// word-buffer writer. Everything behind the FIFO's write port runs on clk_ch and has its own
// reset synchronizer; the core side uses the core's synchronous reset.
module ingest (
  // channel side
  input  logic        clk_ch,
  input  logic        rst_ch_n,
  input  logic [15:0] ch_data,
  input  logic        ch_valid,
  output logic        ch_ready,

  // core side
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_mode,
  input  logic        scan_en,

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
  input  logic        oq_full,

  // word buffer
  output logic        wr_req,
  output logic [2:0]  wr_bank,
  output logic [7:0]  wr_row,
  output logic [63:0] wr_data,
  input  logic        wr_accept
);

  logic        ch_arst_n;
  logic        ch_srst;
  logic        wr_open;
  logic        wr_room;
  logic        wr_en;
  logic [15:0] wr_beat;
  logic [15:0] fifo_data;
  logic        fifo_avail;
  logic        fifo_empty;
  logic        fifo_pop;
  logic        drain;
  logic        drain_done;
  logic        cfg_write;
  logic [11:0] cfg_addr;
  logic [15:0] cfg_data;
  logic        cfg_known;
  logic [15:0] cfg_value;
  logic        cfg_nested_en;
  logic        cfg_pass_through;
  logic [6:0]  cfg_refresh_limit;
  logic [4:0]  cfg_word_limit;

  reset_sync u_ch_reset (
    .clk       (clk_ch),
    .rst_n_in  (rst_ch_n),
    .scan_mode (scan_mode),
    .arst_n    (ch_arst_n),
    .srst      (ch_srst)
  );

  ch_framer u_framer (
    .clk_ch    (clk_ch),
    .ch_arst_n (ch_arst_n),
    .ch_srst   (ch_srst),
    .ch_data   (ch_data),
    .ch_valid  (ch_valid),
    .ch_ready  (ch_ready),
    .wr_open   (wr_open),
    .wr_room   (wr_room),
    .wr_en     (wr_en),
    .wr_data   (wr_beat)
  );

  async_fifo u_fifo (
    .clk_ch     (clk_ch),
    .ch_srst    (ch_srst),
    .wr_en      (wr_en),
    .wr_data    (wr_beat),
    .wr_open    (wr_open),
    .wr_room    (wr_room),
    .clk        (clk),
    .rst        (rst),
    .rd_en      (fifo_pop),
    .rd_data    (fifo_data),
    .rd_avail   (fifo_avail),
    .rd_empty   (fifo_empty),
    .drain      (drain),
    .drain_done (drain_done)
  );

  cfg_regs u_cfg (
    .clk           (clk),
    .rst           (rst),
    .write_en      (cfg_write),
    .write_addr    (cfg_addr),
    .write_data    (cfg_data),
    .addr_known    (cfg_known),
    .write_value   (cfg_value),
    .nested_en     (cfg_nested_en),
    .pass_through  (cfg_pass_through),
    .refresh_limit (cfg_refresh_limit),
    .word_limit    (cfg_word_limit)
  );

  core_parser u_parser (
    .clk               (clk),
    .rst               (rst),
    .fifo_data         (fifo_data),
    .fifo_avail        (fifo_avail),
    .fifo_empty        (fifo_empty),
    .fifo_pop          (fifo_pop),
    .drain             (drain),
    .drain_done        (drain_done),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .cfg_known         (cfg_known),
    .cfg_value         (cfg_value),
    .cfg_nested_en     (cfg_nested_en),
    .cfg_pass_through  (cfg_pass_through),
    .cfg_refresh_limit (cfg_refresh_limit),
    .cfg_word_limit    (cfg_word_limit),
    .bs_valid          (bs_valid),
    .bs_byte           (bs_byte),
    .bs_slot           (bs_slot),
    .bs_word           (bs_word),
    .bs_first          (bs_first),
    .bs_last           (bs_last),
    .bs_abort          (bs_abort),
    .slot_free         (slot_free),
    .slot_next         (slot_next),
    .grp_start         (grp_start),
    .grp_tag           (grp_tag),
    .grp_nested_en     (grp_nested_en),
    .grp_pass_through  (grp_pass_through),
    .grp_refresh_limit (grp_refresh_limit),
    .grp_word_limit    (grp_word_limit),
    .grp_end           (grp_end),
    .grp_abort         (grp_abort),
    .oq_push           (oq_push),
    .oq_group          (oq_group),
    .oq_slot           (oq_slot),
    .oq_record         (oq_record),
    .oq_full           (oq_full)
  );

  wbuf_writer u_writer (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .bs_valid  (bs_valid),
    .bs_byte   (bs_byte),
    .bs_slot   (bs_slot),
    .bs_word   (bs_word),
    .bs_first  (bs_first),
    .bs_abort  (bs_abort),
    .wr_req    (wr_req),
    .wr_bank   (wr_bank),
    .wr_row    (wr_row),
    .wr_data   (wr_data),
    .wr_accept (wr_accept)
  );

endmodule
