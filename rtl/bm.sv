// Serial inversion-free Berlekamp-Massey unit. A first pass reads the word's odd syndromes,
// runs iterations 0 to 15 and saves the state block SS(s, w); a resume reloads that block,
// runs iterations 16 to t-1 on the nested syndromes of q and writes the locator block SR(q).
// Each iteration is one coefficient step per cycle, Lambda_0 first and then from Lambda_N
// down, while the discrepancy of the next iteration is summed one cycle behind the steps.
module bm
  import bch_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        bm_start,
  input  logic        bm_resume,
  input  logic [1:0]  bm_slot,
  input  logic [1:0]  bm_word,
  input  logic [4:0]  bm_t,
  input  logic        bm_q,
  output logic        bm_busy,
  output logic        bm_done,
  output logic [5:0]  bm_deg,
  output logic        bm_fail,

  output logic        synd_req,
  output logic        synd_we,
  output logic [7:0]  synd_addr,
  output logic [31:0] synd_wdata,
  input  logic        synd_gnt,
  input  logic        synd_rvalid,
  input  logic [31:0] synd_rdata,

  output logic        state_req,
  output logic        state_we,
  output logic [6:0]  state_addr,
  output logic [63:0] state_wdata,
  input  logic        state_gnt,
  input  logic        state_rvalid,
  input  logic [63:0] state_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    RUN,
    FINISH,
    SAVE
  } phase_t;

  phase_t phase;
  logic done;
  logic gated_clk;

  assign bm_busy = (phase != IDLE);
  assign bm_done = done;

  clock_gate u_clock_gate (
    .clk_in  (clk),
    .en      (bm_start | bm_busy | done | rst),
    .test_en (scan_en),
    .clk_out (gated_clk)
  );

  // job
  logic       resume;
  logic [4:0] t_target;
  logic       nested_q;
  logic [7:0] synd_row_base;
  logic [6:0] saved_base;
  logic [6:0] write_base;
  logic [3:0] synd_rows;
  logic [3:0] write_rows;

  logic [3:0] slot_word;
  logic [6:0] start_saved_base;
  logic [7:0] start_synd_base;

  assign slot_word = {bm_slot, bm_word};
  assign start_saved_base = {slot_word, 3'b0} + {3'b0, slot_word};
  assign start_synd_base = {bm_slot, 6'b0} + {2'b0, bm_slot, 4'b0} + {3'b0, bm_word, 3'b0} + {4'b0, bm_word, 2'b0};

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      resume <= 1'b0;
      t_target <= '0;
      synd_rows <= '0;
    end else if (bm_start && !bm_busy) begin
      resume <= bm_resume;
      t_target <= bm_t;
      nested_q <= bm_q;
      synd_row_base <= start_synd_base;
      saved_base <= start_saved_base;
      write_base <= bm_resume ? (bm_q ? 7'd115 : 7'd108) : start_saved_base;
      synd_rows <= bm_resume ? bm_t[4:1] : 4'd8;
    end
  end

  assign write_rows = resume ? 4'd7 : 4'd9;

  // syndrome rows 0..7 of the word, then nested rows 240 + 4q + m
  logic [3:0] synd_granted;
  logic [3:0] synd_received;
  logic [3:0] synd_next;
  logic [7:0] synd_next_addr;

  // A read granted in the cycle of a reset can still return after it, into the next job.
  // Data is taken only while this job has a read outstanding.
  logic synd_accept;

  assign synd_accept = synd_rvalid && (synd_received != synd_granted);
  assign synd_we = 1'b0;
  assign synd_wdata = '0;
  assign synd_next = synd_granted + 4'd1;
  assign synd_next_addr = synd_next[3] ? {5'b11110, nested_q, synd_next[1:0]} : synd_row_base + {5'b0, synd_next[2:0]};

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      synd_req <= 1'b0;
      synd_addr <= '0;
    end else if (bm_start && !bm_busy) begin
      synd_req <= 1'b1;
      synd_addr <= start_synd_base;
      synd_granted <= '0;
      synd_received <= '0;
    end else begin
      if (synd_req && synd_gnt) begin
        synd_granted <= synd_next;
        if (synd_next == synd_rows) begin
          synd_req <= 1'b0;
        end else begin
          synd_addr <= synd_next_addr;
        end
      end
      if (synd_accept) begin
        synd_received <= synd_received + 4'd1;
      end
    end
  end

  // State port. A resume reads row 8 of SS first, since it holds L, and then rows 0 to 7.
  // Every job ends by writing its block.
  logic [3:0] state_granted;
  logic [3:0] state_received;
  logic [3:0] state_next;
  logic       state_accept;
  logic [3:0] load_row;
  logic [3:0] save_row;
  logic [3:0] save_select;
  logic [63:0] save_data;

  assign state_next = state_granted + 4'd1;
  assign state_accept = state_rvalid && (state_received != state_granted);
  assign load_row = (state_received == 4'd0) ? 4'd8 : state_received - 4'd1;
  assign save_select = (phase == SAVE) ? save_row + 4'd1 : 4'd0;

  function automatic logic [24:0] one_hot(input logic [4:0] index);
    logic [24:0] result;
    result = '0;
    for (int i = 0; i < 25; i++) begin
      result[i] = (index == 5'(i));
    end
    return result;
  endfunction

  // iteration engine; step i is one-hot and uses S_(synd_base - i)
  logic [4:0] iteration;
  logic [5:0] synd_base;
  logic [5:0] synd_index;
  logic [24:0] step_hot;
  logic       step_zero;
  logic       prime;
  logic       fresh;
  logic [5:0] length;
  gf_t        gamma;
  gf_t        delta;
  logic       cond;

  logic       last_iteration;
  logic       synd_ready;
  logic       advance;
  logic       real_step_zero;
  gf_t        synd_value;
  gf_t        gamma_now;
  gf_t        lambda_read;
  gf_t        lambda_next;

  assign last_iteration = (iteration == t_target - 5'd1);
  assign synd_ready = last_iteration || (synd_base[5:2] < synd_received);
  assign advance = (phase == RUN) && (!step_zero || synd_ready);
  assign real_step_zero = step_zero && !prime;
  assign gamma_now = (real_step_zero && !fresh && cond) ? delta : gamma;

  // discrepancy sum, one cycle behind the steps
  gf_t  pipe_value;
  gf_t  pipe_synd;
  logic pipe_first;
  gf_t  partial;
  gf_t  product;
  gf_t  discrepancy;

  assign product = gf_mul(pipe_value, pipe_synd);
  assign discrepancy = pipe_first ? product : product ^ partial;

  // The discrepancy of iteration r is complete in its own Lambda_0 step, which then decides
  // the update and the top index N = min(L, 24) of the remaining steps. The prime pass,
  // which sums the first discrepancy, keeps L.
  logic       cond_next;
  logic [5:0] length_grown;
  logic [5:0] length_next;
  logic       grow;
  logic [4:0] top_grown;
  logic [4:0] top_kept;
  logic [4:0] top_now;
  logic [24:0] top_hot;
  logic [5:0] top_index;
  logic       enter_iteration;
  logic       enter_finish;

  assign cond_next = (discrepancy != '0) && (length <= {1'b0, iteration});
  assign length_grown = {iteration, 1'b1} - length;
  assign length_next = cond_next ? length_grown : length;
  assign top_grown = (length_grown > 6'd24) ? 5'd24 : length_grown[4:0];
  assign top_kept = (length > 6'd24) ? 5'd24 : length[4:0];
  assign grow = cond_next && !prime;
  assign top_now = grow ? top_grown : top_kept;
  assign top_hot = grow ? one_hot(top_grown) : one_hot(top_kept);
  assign top_index = grow ? synd_base - {1'b0, top_grown} : synd_base - {1'b0, top_kept};
  assign enter_iteration = step_zero ? (top_now == 5'd0) : step_hot[1];
  assign enter_finish = enter_iteration && (iteration + 5'd1 == t_target);

  always_ff @(posedge gated_clk) begin
    if (advance) begin
      pipe_value <= prime ? lambda_read : lambda_next;
      pipe_synd <= synd_value;
      pipe_first <= step_zero;
      partial <= discrepancy;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      phase <= IDLE;
      done <= 1'b0;
      state_req <= 1'b0;
      state_we <= 1'b0;
      state_addr <= '0;
      bm_deg <= '0;
      bm_fail <= 1'b0;
      synd_base <= '0;
    end else begin
      done <= 1'b0;

      if (state_accept) begin
        state_received <= state_received + 4'd1;
      end

      case (phase)
        IDLE: begin
          if (bm_start) begin
            phase <= LOAD;
            iteration <= bm_resume ? 5'd15 : 5'd31;
            synd_base <= bm_resume ? 6'd33 : 6'd1;
            synd_index <= bm_resume ? 6'd33 : 6'd1;
            step_hot <= 25'd1;
            step_zero <= 1'b1;
            prime <= 1'b1;
            fresh <= 1'b0;
            state_granted <= '0;
            state_received <= '0;
            state_req <= bm_resume;
            state_we <= 1'b0;
            state_addr <= start_saved_base + 7'd8;
            if (!bm_resume) begin
              length <= '0;
              gamma <= 14'd1;
            end
          end
        end

        LOAD: begin
          if (state_req && state_gnt) begin
            state_granted <= state_next;
            if (state_next == 4'd9) begin
              state_req <= 1'b0;
            end else begin
              state_addr <= saved_base + {3'b0, state_granted};
            end
          end
          if (state_accept && state_received == 4'd0) begin
            gamma <= state_rdata[41:28];
            length <= state_rdata[47:42];
          end
          if (!resume || state_received == 4'd9) begin
            phase <= RUN;
          end
        end

        RUN: begin
          if (advance) begin
            if (real_step_zero) begin
              gamma <= gamma_now;
              delta <= discrepancy;
              cond <= cond_next;
              length <= length_next;
            end
            fresh <= enter_iteration && prime;
            if (enter_iteration) begin
              prime <= 1'b0;
              iteration <= iteration + 5'd1;
              synd_base <= synd_base + 6'd2;
              synd_index <= synd_base + 6'd2;
              step_hot <= 25'd1;
              step_zero <= 1'b1;
            end else if (step_zero) begin
              synd_index <= top_index;
              step_hot <= top_hot;
              step_zero <= 1'b0;
            end else begin
              synd_index <= synd_index + 6'd1;
              step_hot <= step_hot >> 1;
            end
            if (enter_finish) begin
              phase <= FINISH;
            end
          end
        end

        // Row 0 is sampled here while B and gamma take their last update; it holds
        // neither of them.
        FINISH: begin
          if (!fresh && cond) begin
            gamma <= delta;
          end
          phase <= SAVE;
          save_row <= '0;
          state_req <= 1'b1;
          state_we <= 1'b1;
          state_addr <= write_base;
          state_wdata <= save_data;
        end

        // We sit on port 0 of the state arbiter, which grants every request in its own
        // cycle, so one row is written per cycle without waiting for state_gnt.
        SAVE: begin
          if (save_select == write_rows) begin
            state_req <= 1'b0;
            state_we <= 1'b0;
            phase <= IDLE;
            done <= 1'b1;
            bm_deg <= length;
            bm_fail <= (length > {1'b0, t_target});
          end else begin
            save_row <= save_select;
            state_addr <= write_base + {3'b0, save_select};
            state_wdata <= save_data;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  bm_syndromes u_syndromes (
    .clk        (gated_clk),
    .load_valid (synd_accept),
    .load_row   (synd_received),
    .load_data  (synd_rdata),
    .index      (synd_index),
    .value      (synd_value)
  );

  bm_locator u_locator (
    .clk              (gated_clk),
    .clear            (bm_start && !bm_busy && !bm_resume),
    .load_valid       (state_accept),
    .load_row         (load_row),
    .load_data        (state_rdata),
    .length           (length),
    .step             (step_hot),
    .gamma            (gamma_now),
    .delta            (delta),
    .write_lambda     (advance && !prime),
    .copy_lambda      (advance && !prime && !step_zero && cond),
    .lambda_read      (lambda_read),
    .lambda_next      (lambda_next),
    .finish_iteration ((advance && real_step_zero && !fresh) || (phase == FINISH && !fresh)),
    .finish_copy      (cond),
    .save_result      (resume),
    .save_row         (save_select),
    .save_gamma       (gamma),
    .save_data        (save_data)
  );

endmodule
