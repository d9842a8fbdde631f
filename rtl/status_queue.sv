// Order queue of the output stage: group slots and ready records in packet order
module status_queue #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        push,
  input  logic        push_group,
  input  logic [1:0]  push_slot,
  input  logic [31:0] push_record,
  output logic        full,

  input  logic        pop,
  output logic        head_valid,
  output logic        head_group,
  output logic [1:0]  head_slot,
  output logic [31:0] head_record
);

  localparam int PW = $clog2(DEPTH);

  logic [DEPTH-1:0]       entry_group;
  logic [DEPTH-1:0][1:0]  entry_slot;
  logic [DEPTH-1:0][29:0] entry_record;
  logic [PW-1:0]          write_ptr;
  logic [PW-1:0]          read_ptr;
  logic [PW:0]            count;

  assign full = count == (PW + 1)'(DEPTH);
  assign head_valid = count != '0;
  assign head_group = entry_group[read_ptr];
  assign head_slot = entry_slot[read_ptr];
  // Only acknowledgments are queued as records, so their type bits (2'b01) are not stored.
  assign head_record = {2'b01, entry_record[read_ptr]};

  always_ff @(posedge clk) begin
    if (push) begin
      entry_group[write_ptr] <= push_group;
      entry_slot[write_ptr] <= push_slot;
      entry_record[write_ptr] <= push_record[29:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

endmodule
