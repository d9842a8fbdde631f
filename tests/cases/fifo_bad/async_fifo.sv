// async_fifo before the closure mend, with rearm and stop_request synchronized apart: the bad input of tests/unit/fifo
// Sixteen-beat FIFO from clk_ch to clk_core with Gray pointers, and the two reset handshakes.
// After a channel reset the channel holds channel_down until the core has drained every beat
// written before the reset and acknowledged. After a core reset the core holds stop_request
// until the channel has stopped writing and acknowledged, then steps its read pointer up to
// the synchronized write pointer and releases. The write pointer moves at most once per
// channel cycle. The channel sees the read pointer in pairs of beats, and the core reads at
// most once every two cycles, so that copy moves at most once every four core cycles. Each
// synchronized copy therefore moves by at most one Gray step per cycle of its clock, for any
// channel period from one to four core periods.
module async_fifo (
  // channel side
  input  logic        clk_ch,
  input  logic        ch_srst,
  input  logic        wr_en,
  input  logic [15:0] wr_data,
  output logic        wr_open,
  output logic        wr_room,

  // core side
  input  logic        clk,
  input  logic        rst,
  input  logic        rd_en,
  output logic [15:0] rd_data,
  output logic        rd_avail,
  output logic        rd_empty,
  output logic        drain,
  input  logic        drain_done
);

  typedef enum logic [2:0] {
    LINK_STOP,
    LINK_FLUSH,
    LINK_RELEASE,
    LINK_REARM,
    LINK_RUN
  } link_t;

  function automatic logic [4:0] to_gray(input logic [4:0] count);
    return count ^ (count >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] gray);
    logic [4:0] count;
    count[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      count[i] = count[i + 1] ^ gray[i];
    end
    return count;
  endfunction

  function automatic logic [3:0] pairs_to_gray(input logic [3:0] pairs);
    return pairs ^ (pairs >> 1);
  endfunction

  function automatic logic [3:0] pairs_from_gray(input logic [3:0] gray);
    logic [3:0] pairs;
    pairs[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      pairs[i] = pairs[i + 1] ^ gray[i];
    end
    return pairs;
  endfunction

  logic [15:0] mem [16];

  // channel side
  logic [4:0]  write_count;
  logic [4:0]  write_gray;
  logic [3:0]  read_pairs_ch;
  logic [3:0]  read_pairs_count_ch;
  logic [4:0]  used;
  logic        write;
  logic        write_zero;
  logic [7:0]  reset_history;
  logic        channel_down;
  logic        stop_ack;
  logic        core_rst_ch;
  logic        stop_request_ch;
  logic        down_ack_ch;
  logic        rearm_ch;

  // core side
  logic [4:0]  read_count;
  logic [3:0]  read_gray;
  logic [4:0]  read_next;
  logic [4:0]  write_gray_core;
  logic        read;
  logic        read_gap;
  logic        read_zero;
  logic [15:0] down_history;
  logic        flush_step;
  logic        flush_end;
  logic        stop_request;
  logic        rearm;
  logic        down_ack;
  logic        down_core;
  logic        stop_ack_core;
  link_t       link_state;
  link_t       link_next;

  // synchronizers into clk_ch
  sync_2ff u_sync_core_rst (
    .clk (clk_ch),
    .d   (rst),
    .q   (core_rst_ch)
  );

  sync_2ff u_sync_stop_request (
    .clk (clk_ch),
    .d   (stop_request),
    .q   (stop_request_ch)
  );

  sync_2ff u_sync_rearm (
    .clk (clk_ch),
    .d   (rearm),
    .q   (rearm_ch)
  );

  sync_2ff u_sync_down_ack (
    .clk (clk_ch),
    .d   (down_ack),
    .q   (down_ack_ch)
  );

  for (genvar i = 0; i < 4; i++) begin : g_sync_read
    sync_2ff u_sync (
      .clk (clk_ch),
      .d   (read_gray[i]),
      .q   (read_pairs_ch[i])
    );
  end

  // synchronizers into clk_core
  sync_2ff u_sync_channel_down (
    .clk (clk),
    .d   (channel_down),
    .q   (down_core)
  );

  sync_2ff u_sync_stop_ack (
    .clk (clk),
    .d   (stop_ack),
    .q   (stop_ack_core)
  );

  for (genvar i = 0; i < 5; i++) begin : g_sync_write
    sync_2ff u_sync (
      .clk (clk),
      .d   (write_gray[i]),
      .q   (write_gray_core[i])
    );
  end

  // channel handshakes
  always_ff @(posedge clk_ch) begin
    if (ch_srst) begin
      channel_down <= 1'b1;
      stop_ack <= 1'b0;
    end else begin
      channel_down <= channel_down && !down_ack_ch;
      stop_ack <= stop_request_ch;
    end
  end

  assign wr_open = !ch_srst && !channel_down && !down_ack_ch && !core_rst_ch && !rearm_ch
                   && !stop_request_ch && !stop_ack;
  assign write = wr_en && wr_open;

  // Zero only while both resets are asserted, and only after eight cycles in reset without
  // an acknowledgment out. A core that left its reset just before could otherwise finish a
  // flush on the old acknowledgment and then miss the jump. channel_down rose earlier, so the
  // core sees it before the new pointer.
  always_ff @(posedge clk_ch) begin
    reset_history <= {reset_history[6:0], ch_srst && !stop_ack};
  end

  assign write_zero = &reset_history && channel_down && core_rst_ch;

  always_ff @(posedge clk_ch) begin
    if (write_zero) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_count <= write_count + 5'd1;
      write_gray <= to_gray(write_count + 5'd1);
    end
  end

  always_ff @(posedge clk_ch) begin
    if (write) begin
      mem[write_count[3:0]] <= wr_data;
    end
  end

  // Room for the beat in the input register and one more taken at the next edge. The count
  // of pairs can leave one beat read but not yet seen, which only adds margin.
  assign read_pairs_count_ch = pairs_from_gray(read_pairs_ch);
  assign used = write_count + {4'd0, write} - {read_pairs_count_ch, 1'b0};
  assign wr_room = used <= 5'd14;

  // core link
  assign rd_empty = read_count == from_gray(write_gray_core);
  assign flush_step = link_state == LINK_FLUSH && !rd_empty && !read_gap;
  assign flush_end = link_state == LINK_FLUSH && rd_empty;

  always_comb begin
    link_next = link_state;
    if (rst) begin
      // A reset during the release must not raise the request again before the channel
      // has answered the drop, or the core could act on the old acknowledgment. rearm keeps
      // the channel closed meanwhile.
      if (stop_ack_core && (link_state == LINK_RELEASE || link_state == LINK_REARM)) begin
        link_next = LINK_REARM;
      end else begin
        link_next = LINK_STOP;
      end
    end else begin
      case (link_state)
        LINK_STOP: begin
          if (stop_ack_core) begin
            link_next = LINK_FLUSH;
          end
        end
        LINK_FLUSH: begin
          if (flush_end) begin
            link_next = LINK_RELEASE;
          end
        end
        LINK_RELEASE: begin
          if (!stop_ack_core) begin
            link_next = LINK_RUN;
          end
        end
        LINK_REARM: begin
          if (!stop_ack_core) begin
            link_next = LINK_STOP;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    link_state <= link_next;
    stop_request <= link_next == LINK_STOP || link_next == LINK_FLUSH;
    rearm <= link_next == LINK_REARM;
  end

  // channel reset acknowledgment
  assign drain = link_state == LINK_RUN && down_core && !down_ack;

  always_ff @(posedge clk) begin
    if (rst || !down_core) begin
      down_ack <= 1'b0;
    end else if (drain_done || flush_end) begin
      down_ack <= 1'b1;
    end
  end

  // read pointer
  assign rd_avail = link_state == LINK_RUN && !rd_empty && !read_gap;
  assign read = !rst && ((rd_en && rd_avail) || flush_step);

  // Zero only while both resets are asserted, and only after sixteen cycles with the channel
  // reset seen and not acknowledged. If the core had acknowledged just before its own reset,
  // the channel may already be out of its handshake and must not see the pointer jump.
  always_ff @(posedge clk) begin
    down_history <= {down_history[14:0], down_core && !down_ack};
  end

  assign read_zero = rst && stop_request && &down_history;
  assign rd_data = mem[read_count[3:0]];

  // read_gray counts pairs of beats, for the channel's view
  assign read_next = read_count + 5'd1;

  always_ff @(posedge clk) begin
    if (read_zero) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (read) begin
      read_count <= read_next;
      read_gray <= pairs_to_gray(read_next[4:1]);
    end
  end

  always_ff @(posedge clk) begin
    read_gap <= read;
  end

  // Gray steps of the synchronized pointers
  logic [4:0] write_gray_core_last;
  logic       core_check;
  logic       core_check_last;
  logic [3:0] read_pairs_ch_last;
  logic [3:0] read_pairs_step;
  logic       ch_check;
  logic       ch_check_last;

  assign core_check = !rst && !down_core;

  always_ff @(posedge clk) begin
    write_gray_core_last <= write_gray_core;
    core_check_last <= core_check;
    if (core_check && core_check_last) begin
      assert (write_gray_core == write_gray_core_last
              || write_gray_core == to_gray(from_gray(write_gray_core_last) + 5'd1));
    end
  end

  assign ch_check = !ch_srst && !channel_down;
  assign read_pairs_step = pairs_to_gray(pairs_from_gray(read_pairs_ch_last) + 4'd1);

  always_ff @(posedge clk_ch) begin
    read_pairs_ch_last <= read_pairs_ch;
    ch_check_last <= ch_check;
    if (ch_check && ch_check_last) begin
      assert (read_pairs_ch == read_pairs_ch_last || read_pairs_ch == read_pairs_step);
    end
  end

endmodule
