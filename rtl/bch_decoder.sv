// Moldavite-BCH read-path decoder of one NAND channel
module bch_decoder #(
  parameter int CHIEN_PAR = 10
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_ch,
  input  logic        rst_ch_n,
  input  logic [15:0] ch_data,
  input  logic        ch_valid,
  output logic        ch_ready,
  output logic [63:0] out_data,
  output logic        out_valid,
  output logic        out_last,
  input  logic        out_ready,
  output logic [31:0] stat_data,
  output logic        stat_valid,
  input  logic        stat_ready,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // core reset
  logic            arst_n;
  logic            rst;

  // byte stream and group control
  logic            bs_valid;
  logic [7:0]      bs_byte;
  logic [1:0]      bs_slot;
  logic [1:0]      bs_word;
  logic            bs_first;
  logic            bs_last;
  logic            bs_abort;
  logic            slot_free;
  logic [1:0]      slot_next;
  logic            grp_start;
  logic [11:0]     grp_tag;
  logic            grp_nested_en;
  logic            grp_pass_through;
  logic [6:0]      grp_refresh_limit;
  logic [4:0]      grp_word_limit;
  logic            grp_end;
  logic            grp_abort;
  logic            oq_push;
  logic            oq_group;
  logic [1:0]      oq_slot;
  logic [31:0]     oq_record;
  logic            oq_full;

  // word buffer
  logic            wr_req;
  logic [2:0]      wr_bank;
  logic [7:0]      wr_row;
  logic [63:0]     wr_data;
  logic            wr_accept;
  logic            rd_req;
  logic [2:0]      rd_bank;
  logic [7:0]      rd_row;
  logic [63:0]     rd_data;

  // syndrome unit
  logic            synd_done;
  logic [1:0]      synd_slot;
  logic [1:0]      synd_word;
  logic            sums_done;

  // jobs
  logic            bm_start;
  logic            bm_resume;
  logic [1:0]      bm_slot;
  logic [1:0]      bm_word;
  logic [4:0]      bm_t;
  logic            bm_q;
  logic            bm_done;
  logic [5:0]      bm_deg;
  logic            bm_fail;
  logic            nx_start;
  logic [1:0]      nx_op;
  logic [1:0]      nx_slot;
  logic [1:0]      nx_word;
  logic [1:0]      nx_word2;
  logic [3:0]      nx_dec_mask;
  logic [5:0]      nx_deg;
  logic            nx_q;
  logic            nx_done;
  logic            ck_load_start;
  logic [6:0]      ck_load_base;
  logic [5:0]      ck_load_deg;
  logic [1:0]      ck_load_word;
  logic            ck_load_done;
  logic            ck_pass_start;
  logic            ck_pass_buf;
  logic [5:0]      ck_pass_row;
  logic            ck_pass_done;
  logic            ck_pass_ok;
  logic [6:0]      ck_pass_npos;
  logic [5:0]      ck_pass_rows;

  // slot look-up
  logic [1:0]      look_slot;
  logic            look_ready;
  logic            look_aborted;
  logic            look_seq;
  logic [31:0]     look_record;
  logic [3:0]      look_apply;
  logic [3:0][5:0] look_row;
  logic [3:0][6:0] look_count;
  logic            slot_release;
  logic [1:0]      release_slot;

  // syndrome memory clients: 0 nested, 1 BM, 2 syndrome unit
  logic [2:0]       synd_req;
  logic [2:0]       synd_we;
  logic [2:0][7:0]  synd_addr;
  logic [2:0][31:0] synd_wdata;
  logic [2:0]       synd_gnt;
  logic [2:0]       synd_rvalid;
  logic [31:0]      synd_rdata;
  logic             synd_mem_ce;
  logic             synd_mem_we;
  logic [7:0]       synd_mem_addr;
  logic [31:0]      synd_mem_wdata;
  logic [31:0]      synd_mem_rdata;

  // state memory clients: 0 BM, 1 nested, 2 Chien
  logic [2:0]       state_req;
  logic [2:0]       state_we;
  logic [2:0][6:0]  state_addr;
  logic [2:0][63:0] state_wdata;
  logic [2:0]       state_gnt;
  logic [2:0]       state_rvalid;
  logic [63:0]      state_rdata;
  logic             state_mem_ce;
  logic             state_mem_we;
  logic [6:0]       state_mem_addr;
  logic [63:0]      state_mem_wdata;
  logic [63:0]      state_mem_rdata;

  // error positions
  logic            ep_we;
  logic            ep_buf;
  logic [5:0]      ep_row;
  logic [27:0]     ep_wdata;
  logic            ep_rd_req;
  logic            ep_rd_buf;
  logic [5:0]      ep_rd_row;
  logic [1:0][27:0] ep_rd_data;

  // the chains are stitched in the layout flow
  assign scan_out = '0;

  reset_sync u_rst_core_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .arst_n    (arst_n),
    .srst      (rst)
  );

  ingest u_ingest (
    .clk_ch            (clk_ch),
    .rst_ch_n          (rst_ch_n),
    .ch_data           (ch_data),
    .ch_valid          (ch_valid),
    .ch_ready          (ch_ready),
    .clk               (clk_core),
    .rst               (rst),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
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
    .oq_full           (oq_full),
    .wr_req            (wr_req),
    .wr_bank           (wr_bank),
    .wr_row            (wr_row),
    .wr_data           (wr_data),
    .wr_accept         (wr_accept)
  );

  wbuf u_wbuf (
    .clk       (clk_core),
    .rst       (rst),
    .scan_en   (scan_en),
    .wr_req    (wr_req),
    .wr_bank   (wr_bank),
    .wr_row    (wr_row),
    .wr_data   (wr_data),
    .wr_accept (wr_accept),
    .rd_req    (rd_req),
    .rd_bank   (rd_bank),
    .rd_row    (rd_row),
    .rd_data   (rd_data)
  );

  syndrome u_syndrome (
    .clk        (clk_core),
    .rst        (rst),
    .scan_en    (scan_en),
    .bs_valid   (bs_valid),
    .bs_byte    (bs_byte),
    .bs_slot    (bs_slot),
    .bs_word    (bs_word),
    .bs_first   (bs_first),
    .bs_last    (bs_last),
    .bs_abort   (bs_abort),
    .synd_req   (synd_req[2]),
    .synd_we    (synd_we[2]),
    .synd_addr  (synd_addr[2]),
    .synd_wdata (synd_wdata[2]),
    .synd_gnt   (synd_gnt[2]),
    .synd_done  (synd_done),
    .synd_slot  (synd_slot),
    .synd_word  (synd_word),
    .sums_done  (sums_done)
  );

  bm u_bm (
    .clk          (clk_core),
    .rst          (rst),
    .scan_en      (scan_en),
    .bm_start     (bm_start),
    .bm_resume    (bm_resume),
    .bm_slot      (bm_slot),
    .bm_word      (bm_word),
    .bm_t         (bm_t),
    .bm_q         (bm_q),
    .bm_busy      (),
    .bm_done      (bm_done),
    .bm_deg       (bm_deg),
    .bm_fail      (bm_fail),
    .synd_req     (synd_req[1]),
    .synd_we      (synd_we[1]),
    .synd_addr    (synd_addr[1]),
    .synd_wdata   (synd_wdata[1]),
    .synd_gnt     (synd_gnt[1]),
    .synd_rvalid  (synd_rvalid[1]),
    .synd_rdata   (synd_rdata),
    .state_req    (state_req[0]),
    .state_we     (state_we[0]),
    .state_addr   (state_addr[0]),
    .state_wdata  (state_wdata[0]),
    .state_gnt    (state_gnt[0]),
    .state_rvalid (state_rvalid[0]),
    .state_rdata  (state_rdata)
  );

  nested u_nested (
    .clk          (clk_core),
    .rst          (rst),
    .scan_en      (scan_en),
    .nx_start     (nx_start),
    .nx_op        (nx_op),
    .nx_slot      (nx_slot),
    .nx_word      (nx_word),
    .nx_word2     (nx_word2),
    .nx_dec_mask  (nx_dec_mask),
    .nx_deg       (nx_deg),
    .nx_q         (nx_q),
    .nx_busy      (),
    .nx_done      (nx_done),
    .synd_req     (synd_req[0]),
    .synd_we      (synd_we[0]),
    .synd_addr    (synd_addr[0]),
    .synd_wdata   (synd_wdata[0]),
    .synd_gnt     (synd_gnt[0]),
    .synd_rvalid  (synd_rvalid[0]),
    .synd_rdata   (synd_rdata),
    .state_req    (state_req[1]),
    .state_we     (state_we[1]),
    .state_addr   (state_addr[1]),
    .state_wdata  (state_wdata[1]),
    .state_gnt    (state_gnt[1]),
    .state_rvalid (state_rvalid[1]),
    .state_rdata  (state_rdata)
  );

  chien #(
    .CHIEN_PAR (CHIEN_PAR)
  ) u_chien (
    .clk           (clk_core),
    .rst           (rst),
    .scan_en       (scan_en),
    .ck_load_start (ck_load_start),
    .ck_load_base  (ck_load_base),
    .ck_load_deg   (ck_load_deg),
    .ck_load_word  (ck_load_word),
    .ck_load_busy  (),
    .ck_load_done  (ck_load_done),
    .ck_pass_start (ck_pass_start),
    .ck_pass_buf   (ck_pass_buf),
    .ck_pass_row   (ck_pass_row),
    .ck_pass_busy  (),
    .ck_pass_done  (ck_pass_done),
    .ck_pass_ok    (ck_pass_ok),
    .ck_pass_npos  (ck_pass_npos),
    .ck_pass_rows  (ck_pass_rows),
    .state_req     (state_req[2]),
    .state_we      (state_we[2]),
    .state_addr    (state_addr[2]),
    .state_wdata   (state_wdata[2]),
    .state_gnt     (state_gnt[2]),
    .state_rvalid  (state_rvalid[2]),
    .state_rdata   (state_rdata),
    .ep_we         (ep_we),
    .ep_buf        (ep_buf),
    .ep_row        (ep_row),
    .ep_wdata      (ep_wdata)
  );

  sched u_sched (
    .clk               (clk_core),
    .rst               (rst),
    .scan_en           (scan_en),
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
    .bs_slot           (bs_slot),
    .synd_done         (synd_done),
    .synd_slot         (synd_slot),
    .synd_word         (synd_word),
    .sums_done         (sums_done),
    .bm_start          (bm_start),
    .bm_resume         (bm_resume),
    .bm_slot           (bm_slot),
    .bm_word           (bm_word),
    .bm_t              (bm_t),
    .bm_q              (bm_q),
    .bm_done           (bm_done),
    .bm_deg            (bm_deg),
    .bm_fail           (bm_fail),
    .nx_start          (nx_start),
    .nx_op             (nx_op),
    .nx_slot           (nx_slot),
    .nx_word           (nx_word),
    .nx_word2          (nx_word2),
    .nx_dec_mask       (nx_dec_mask),
    .nx_deg            (nx_deg),
    .nx_q              (nx_q),
    .nx_done           (nx_done),
    .ck_load_start     (ck_load_start),
    .ck_load_base      (ck_load_base),
    .ck_load_deg       (ck_load_deg),
    .ck_load_word      (ck_load_word),
    .ck_load_done      (ck_load_done),
    .ck_pass_start     (ck_pass_start),
    .ck_pass_buf       (ck_pass_buf),
    .ck_pass_row       (ck_pass_row),
    .ck_pass_done      (ck_pass_done),
    .ck_pass_ok        (ck_pass_ok),
    .ck_pass_npos      (ck_pass_npos),
    .ck_pass_rows      (ck_pass_rows),
    .look_slot         (look_slot),
    .look_ready        (look_ready),
    .look_aborted      (look_aborted),
    .look_seq          (look_seq),
    .look_record       (look_record),
    .look_apply        (look_apply),
    .look_row          (look_row),
    .look_count        (look_count),
    .slot_release      (slot_release),
    .release_slot      (release_slot)
  );

  output_stage u_output (
    .clk          (clk_core),
    .rst          (rst),
    .arst_n       (arst_n),
    .scan_en      (scan_en),
    .oq_push      (oq_push),
    .oq_group     (oq_group),
    .oq_slot      (oq_slot),
    .oq_record    (oq_record),
    .oq_full      (oq_full),
    .look_slot    (look_slot),
    .look_ready   (look_ready),
    .look_aborted (look_aborted),
    .look_seq     (look_seq),
    .look_record  (look_record),
    .look_apply   (look_apply),
    .look_row     (look_row),
    .look_count   (look_count),
    .slot_release (slot_release),
    .release_slot (release_slot),
    .rd_req       (rd_req),
    .rd_bank      (rd_bank),
    .rd_row       (rd_row),
    .rd_data      (rd_data),
    .ep_rd_req    (ep_rd_req),
    .ep_rd_buf    (ep_rd_buf),
    .ep_rd_row    (ep_rd_row),
    .ep_rd_data0  (ep_rd_data[0]),
    .ep_rd_data1  (ep_rd_data[1]),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_last     (out_last),
    .out_ready    (out_ready),
    .stat_data    (stat_data),
    .stat_valid   (stat_valid),
    .stat_ready   (stat_ready)
  );

  // syndrome memory
  ram_arb #(
    .N  (3),
    .AW (8),
    .DW (32)
  ) u_synd_arb (
    .clk       (clk_core),
    .rst       (rst),
    .req       (synd_req),
    .we        (synd_we),
    .addr      (synd_addr),
    .wdata     (synd_wdata),
    .gnt       (synd_gnt),
    .rvalid    (synd_rvalid),
    .rdata     (synd_rdata),
    .mem_ce    (synd_mem_ce),
    .mem_we    (synd_mem_we),
    .mem_addr  (synd_mem_addr),
    .mem_wdata (synd_mem_wdata),
    .mem_rdata (synd_mem_rdata)
  );

  sram_256x32 u_synd_ram (
    .clk     (clk_core),
    .ce_in   (synd_mem_ce),
    .we_in   (synd_mem_we),
    .addr_in (synd_mem_addr),
    .wd_in   (synd_mem_wdata),
    .rd_out  (synd_mem_rdata)
  );

  // state memory
  ram_arb #(
    .N  (3),
    .AW (7),
    .DW (64)
  ) u_state_arb (
    .clk       (clk_core),
    .rst       (rst),
    .req       (state_req),
    .we        (state_we),
    .addr      (state_addr),
    .wdata     (state_wdata),
    .gnt       (state_gnt),
    .rvalid    (state_rvalid),
    .rdata     (state_rdata),
    .mem_ce    (state_mem_ce),
    .mem_we    (state_mem_we),
    .mem_addr  (state_mem_addr),
    .mem_wdata (state_mem_wdata),
    .mem_rdata (state_mem_rdata)
  );

  sram_128x64 u_state_ram (
    .clk     (clk_core),
    .ce_in   (state_mem_ce),
    .we_in   (state_mem_we),
    .addr_in (state_mem_addr),
    .wd_in   (state_mem_wdata),
    .rd_out  (state_mem_rdata)
  );

  // error positions: the Chien unit writes one memory while the output stage reads the other
  sram_64x28 u_errpos_ram0 (
    .clk     (clk_core),
    .ce_in   ((ep_we && !ep_buf) || (ep_rd_req && !ep_rd_buf)),
    .we_in   (ep_we && !ep_buf),
    .addr_in (ep_we && !ep_buf ? ep_row : ep_rd_row),
    .wd_in   (ep_wdata),
    .rd_out  (ep_rd_data[0])
  );

  sram_64x28 u_errpos_ram1 (
    .clk     (clk_core),
    .ce_in   ((ep_we && ep_buf) || (ep_rd_req && ep_rd_buf)),
    .we_in   (ep_we && ep_buf),
    .addr_in (ep_we && ep_buf ? ep_row : ep_rd_row),
    .wd_in   (ep_wdata),
    .rd_out  (ep_rd_data[1])
  );

endmodule
