// Root FIFO of the Chien search
//
// Every cycle the data roots of one evaluation cycle are packed in lane order into the next
// free FIFO entries, and the FIFO sends two positions per row to the error-position memory.
// The FIFO is indexed from 0 in every pass and keeps the evaluation cycle and lane of each
// root, so a position is only formed at the two read ports. Lambda_0 is never zero and the
// degree is 24 at most, so a pass finds at most 24 roots among its distinct positions. The
// FIFO therefore has 24 entries, and neither count needs saturating.
module chien_roots #(
  parameter int PAR = 10
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           clear,
  input  logic           valid,
  input  logic [PAR-1:0] root,
  input  logic [PAR-1:0] data,
  input  logic [9:0]     cycle,
  input  logic           closed,
  input  logic [5:0]     first_row,
  output logic           ep_we,
  output logic [5:0]     ep_row,
  output logic [27:0]    ep_wdata,
  output logic [5:0]     roots,
  output logic [4:0]     positions,
  output logic [5:0]     rows,
  output logic           empty
);

  localparam int DEPTH = 24;
  localparam int LANE_W = $clog2(PAR);
  localparam int COUNT_W = $clog2(PAR + 1);

  logic [9:0]        entry_cycle [DEPTH];
  logic [LANE_W-1:0] entry_lane [DEPTH];
  logic [4:0]        read_ptr;

  logic [5:0]         target [PAR];
  logic [COUNT_W-1:0] data_count;
  logic [COUNT_W-1:0] root_count;
  logic [DEPTH-1:0]   entry_we;
  logic [LANE_W-1:0]  entry_source [DEPTH];
  logic [5:0]         roots_sum;
  logic [4:0]         positions_sum;
  logic [4:0]         available;
  logic [3:0]         pair;
  logic [13:0]        position_first;
  logic [13:0]        position_second;
  logic               write_pair;
  logic               write_last;

  // FIFO entry of every data root
  always_comb begin
    data_count = '0;
    root_count = '0;
    for (int lane = 0; lane < PAR; lane++) begin
      target[lane] = 6'(positions) + 6'(data_count);
      data_count = data_count + COUNT_W'(data[lane]);
      root_count = root_count + COUNT_W'(root[lane]);
    end
  end

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      entry_we[k] = 1'b0;
      entry_source[k] = '0;
      for (int lane = 0; lane < PAR; lane++) begin
        if (data[lane] && target[lane] == 6'(k)) begin
          entry_we[k] = 1'b1;
          entry_source[k] = entry_source[k] | LANE_W'(lane);
        end
      end
    end
  end

  assign roots_sum = roots + 6'(root_count);
  assign positions_sum = positions + 5'(data_count);

  // two positions per row
  assign available = positions - read_ptr;
  assign pair = read_ptr[4:1];
  assign position_first = 14'(entry_cycle[2 * pair] * PAR) + 14'(entry_lane[2 * pair]);
  assign position_second = 14'(entry_cycle[2 * pair + 1] * PAR) + 14'(entry_lane[2 * pair + 1]);

  assign empty = read_ptr == positions && !ep_we;

  always_ff @(posedge clk) begin
    if (valid) begin
      for (int k = 0; k < DEPTH; k++) begin
        if (entry_we[k]) begin
          entry_cycle[k] <= cycle;
          entry_lane[k] <= entry_source[k];
        end
      end
    end
  end

  assign write_pair = available >= 5'd2;
  assign write_last = available == 5'd1 && closed;

  always_ff @(posedge clk) begin
    if (rst) begin
      ep_we <= 1'b0;
    end else begin
      ep_we <= write_pair || write_last;
    end
  end

  // pointers are reset so that no write leaves before the first pass
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      positions <= '0;
      read_ptr <= '0;
    end else begin
      if (valid) begin
        positions <= positions_sum;
      end
      if (write_pair || write_last) begin
        read_ptr <= read_ptr + (write_pair ? 5'd2 : 5'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      roots <= '0;
      rows <= '0;
    end else begin
      if (valid) begin
        roots <= roots_sum;
      end
      if (write_pair || write_last) begin
        rows <= rows + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_pair || write_last) begin
      ep_row <= first_row + rows;
      ep_wdata <= {write_pair ? position_second : 14'h3FFF, position_first};
    end
  end

endmodule
