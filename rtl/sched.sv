// Scheduler. It keeps the three group slots and starts every job of the BM, nested and
// Chien units: the first pass of each word in arrival order, then, for the oldest group with
// one or two failed words, the nested sequence of the specification. While that group is
// still decoding, younger groups get no Chien search, and while it has a failed word they
// get no BM or extension jobs either, so the nested sequence never waits for them. When only
// word 3 is still in its search, the sequence starts on the guess that word 3 decodes, and
// with one failed word it also prepares the pair with word 3, so it goes on either way.
module sched (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  // ingest
  output logic            slot_free,
  output logic [1:0]      slot_next,
  input  logic            grp_start,
  input  logic [11:0]     grp_tag,
  input  logic            grp_nested_en,
  input  logic            grp_pass_through,
  input  logic [6:0]      grp_refresh_limit,
  input  logic [4:0]      grp_word_limit,
  input  logic            grp_end,
  input  logic            grp_abort,
  input  logic [1:0]      bs_slot,

  // syndrome unit
  input  logic            synd_done,
  input  logic [1:0]      synd_slot,
  input  logic [1:0]      synd_word,
  input  logic            sums_done,

  // BM unit
  output logic            bm_start,
  output logic            bm_resume,
  output logic [1:0]      bm_slot,
  output logic [1:0]      bm_word,
  output logic [4:0]      bm_t,
  output logic            bm_q,
  input  logic            bm_done,
  input  logic [5:0]      bm_deg,
  input  logic            bm_fail,

  // nested unit
  output logic            nx_start,
  output logic [1:0]      nx_op,
  output logic [1:0]      nx_slot,
  output logic [1:0]      nx_word,
  output logic [1:0]      nx_word2,
  output logic [3:0]      nx_dec_mask,
  output logic [5:0]      nx_deg,
  output logic            nx_q,
  input  logic            nx_done,

  // Chien unit
  output logic            ck_load_start,
  output logic [6:0]      ck_load_base,
  output logic [5:0]      ck_load_deg,
  output logic [1:0]      ck_load_word,
  input  logic            ck_load_done,
  output logic            ck_pass_start,
  output logic            ck_pass_buf,
  output logic [5:0]      ck_pass_row,
  input  logic            ck_pass_done,
  input  logic            ck_pass_ok,
  input  logic [6:0]      ck_pass_npos,
  input  logic [5:0]      ck_pass_rows,

  // output stage
  input  logic [1:0]      look_slot,
  output logic            look_ready,
  output logic            look_aborted,
  output logic            look_seq,
  output logic [31:0]     look_record,
  output logic [3:0]      look_apply,
  output logic [3:0][5:0] look_row,
  output logic [3:0][6:0] look_count,
  input  logic            slot_release,
  input  logic [1:0]      release_slot
);

  typedef enum logic [2:0] {
    S_FREE,
    S_RECV,
    S_DEC,
    S_READY,
    S_ABORT
  } slot_state_t;

  // word progress through its first pass
  typedef enum logic [3:0] {
    W_IDLE,
    W_SYND,
    W_BM,
    W_WAIT,
    W_LOADING,
    W_LOADED,
    W_PASS,
    W_DECODED,
    W_FAILED
  } word_state_t;

  typedef enum logic [4:0] {
    N_IDLE,
    N_SOLVE,
    N_SOLVE_W,
    N_R20F,
    N_R20F_W,
    N_R20G,
    N_R20G_W,
    N_PICK,
    N_LOADA,
    N_LOADA_W,
    N_PASSA,
    N_LOADB,
    N_LOADB_W,
    N_WAITA,
    N_EXTA,
    N_EXTA_W,
    N_PASSB,
    N_EXTB,
    N_EXTB_W,
    N_R24,
    N_R24_W,
    N_LOADX,
    N_LOADX_W,
    N_PASSX,
    N_WAITX,
    N_DECIDE,
    N_FIN
  } nest_state_t;

  localparam logic [1:0] OP_EXT16 = 2'd0;
  localparam logic [1:0] OP_SOLVE1 = 2'd1;
  localparam logic [1:0] OP_SOLVE2 = 2'd2;
  localparam logic [1:0] OP_EXT20 = 2'd3;
  localparam logic [6:0] SR_BASE = 7'd108;

  function automatic logic slot_live(slot_state_t state);
    return state == S_RECV || state == S_DEC;
  endfunction

  // BM done, Chien search still to come or running
  function automatic logic word_searching(word_state_t state);
    return state == W_WAIT || state == W_LOADING || state == W_LOADED || state == W_PASS;
  endfunction

  function automatic logic word_final(word_state_t state);
    return state == W_DECODED || state == W_FAILED;
  endfunction

  logic gclk;

  // slot table
  slot_state_t       slot_state [3];
  logic [1:0]        slot_age [3];
  logic [11:0]       slot_tag [3];
  logic              slot_nested_en [3];
  logic              slot_pass_through [3];
  logic [6:0]        slot_limit [3];
  logic [4:0]        slot_word_limit [3];
  logic              slot_seq [3];
  logic              slot_sums [3];
  logic [5:0]        slot_row [3];
  word_state_t       word_state [3][4];
  logic [5:0]        word_deg [3][4];
  logic              word_nested [3][4];
  logic              word_ext_start [3][4];
  logic              word_ext [3][4];
  logic [5:0]        word_row [3][4];
  logic [6:0]        word_count [3][4];
  logic              next_seq;

  // unit jobs in flight
  logic              bm_busy_q;
  logic              bm_first;
  logic              nx_busy_q;
  logic              nx_first;
  logic              load_busy;
  logic              load_first;
  logic [1:0]        load_slot;
  logic [1:0]        load_word;
  logic              pass_busy;
  logic              pass_first;
  logic [1:0]        pass_slot;
  logic [1:0]        pass_word;
  logic [5:0]        pass_deg;

  // nested sequence
  nest_state_t       nest_state;
  logic [1:0]        nest_slot;
  logic              nest_spec;
  logic              nest_alt;
  logic              nest_two;
  logic [1:0]        nest_f;
  logic [1:0]        nest_g;
  logic [3:0]        nest_fmask;
  logic [5:0]        deg_f;
  logic              fail_f;
  logic [5:0]        deg_g;
  logic              fail_g;
  logic [1:0]        word_a;
  logic [1:0]        word_b;
  logic              q_a;
  logic [5:0]        deg_a;
  logic [5:0]        deg_b;
  logic              try_b;
  logic [1:0]        word_x;
  logic              q_x;
  logic [5:0]        deg_x;
  logic              fail_x;
  logic              gate_x;
  logic              nest_pass_done;
  logic              nest_pass_ok;
  logic              nest_age_ok;

  // slot order
  logic [1:0]        by_age [3];
  logic              by_age_valid [3];
  logic              occupied [3];
  logic [1:0]        occupied_count;
  logic [2:0]        slot_quiet;

  // first-pass candidates
  logic              bm_cand;
  logic [1:0]        bm_cand_slot;
  logic [1:0]        bm_cand_word;
  logic              ext_cand;
  logic [1:0]        ext_cand_slot;
  logic [1:0]        ext_cand_word;
  logic              load_cand;
  logic [1:0]        load_cand_slot;
  logic [1:0]        load_cand_word;
  logic              pass_cand;
  logic [1:0]        pass_cand_slot;
  logic [1:0]        pass_cand_word;
  logic              shadow_first;
  logic              bm_cand_now;
  logic [1:0]        bm_cand_slot_now;
  logic [1:0]        bm_cand_word_now;
  logic              ext_cand_now;
  logic [1:0]        ext_cand_slot_now;
  logic [1:0]        ext_cand_word_now;
  logic              load_cand_now;
  logic [1:0]        load_cand_slot_now;
  logic [1:0]        load_cand_word_now;
  logic              pass_cand_now;
  logic [1:0]        pass_cand_slot_now;
  logic [1:0]        pass_cand_word_now;
  logic              shadow_first_now;
  logic              result_seen;

  // nested sequence requests
  logic              nest_bm_req;
  logic [1:0]        nest_bm_word;
  logic [4:0]        nest_bm_t;
  logic              nest_bm_q;
  logic              nest_nx_req;
  logic [1:0]        nest_nx_op;
  logic [1:0]        nest_nx_word;
  logic [5:0]        nest_nx_deg;
  logic              nest_nx_q;
  logic              nest_load_req;
  logic [1:0]        nest_load_word;
  logic              nest_load_q;
  logic [5:0]        nest_load_deg;
  logic              nest_pass_req;
  logic [1:0]        nest_pass_word;
  logic [5:0]        nest_pass_deg;
  logic              nest_own_wait;

  // grants
  logic              go_bm_nest;
  logic              go_bm_first;
  logic              go_nx_nest;
  logic              go_nx_first;
  logic              go_load_nest;
  logic              go_load_first;
  logic              go_pass_nest;
  logic              go_pass_first;

  // nested start check on the oldest decoding group
  logic              cand_valid;
  logic              cand_live;
  logic [1:0]        cand_slot;
  logic [3:0]        cand_failed;
  logic [3:0]        cand_final;
  logic [3:0]        cand_ext;
  logic [2:0]        cand_nfail;
  logic              cand_pending3;
  logic [1:0]        cand_f;
  logic [1:0]        cand_g;
  word_state_t       nest_w3;
  logic              cand_valid_now;
  logic [1:0]        cand_slot_now;
  logic [3:0]        cand_failed_now;
  logic [3:0]        cand_final_now;
  logic [3:0]        cand_ext_now;
  logic [2:0]        cand_nfail_now;
  logic              cand_pending3_now;
  logic [1:0]        cand_f_now;
  logic [1:0]        cand_g_now;

  // record of the looked-up slot
  logic [3:0]        rec_decoded;
  logic [3:0]        rec_nested;
  logic [6:0]        fin_count;
  logic [6:0]        slot_count [3];
  logic              slot_refresh [3];
  logic              fin_word_refresh;
  logic              slot_word_refresh [3];

  clock_gate u_gate (
    .clk_in  (clk),
    .en      (rst | grp_start | occupied[0] | occupied[1] | occupied[2]),
    .test_en (scan_en),
    .clk_out (gclk)
  );

  // free slot
  always_comb begin
    slot_free = 1'b0;
    slot_next = 2'd0;
    for (int i = 2; i >= 0; i--) begin
      occupied[i] = slot_state[i] != S_FREE;
      if (!occupied[i]) begin
        slot_free = 1'b1;
        slot_next = 2'(i);
      end
    end
    occupied_count = 2'(occupied[0]) + 2'(occupied[1]) + 2'(occupied[2]);
  end

  // Slot order, registered: it changes only when a group arrives or leaves, a freed slot
  // fails the live checks below, and a new group joins one cycle later.
  always_ff @(posedge gclk) begin
    for (int k = 0; k < 3; k++) begin
      by_age[k] <= 2'd0;
      by_age_valid[k] <= 1'b0;
      for (int i = 0; i < 3; i++) begin
        if (!rst && occupied[i] && slot_age[i] == 2'(k)) begin
          by_age[k] <= 2'(i);
          by_age_valid[k] <= 1'b1;
        end
      end
    end
  end

  // a slot is quiet when no unit works on it any more
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      slot_quiet[i] = !(bm_busy_q && bm_first && bm_slot == 2'(i))
                      && !(nx_busy_q && nx_first && nx_slot == 2'(i))
                      && !(load_busy && load_first && load_slot == 2'(i))
                      && !(pass_busy && pass_first && pass_slot == 2'(i));
    end
  end

  // first-pass candidates, oldest group and lowest word first
  always_comb begin
    logic block_jobs;
    logic block_chien;
    logic [1:0] s;
    bm_cand_now = 1'b0;
    bm_cand_slot_now = 2'd0;
    bm_cand_word_now = 2'd0;
    ext_cand_now = 1'b0;
    ext_cand_slot_now = 2'd0;
    ext_cand_word_now = 2'd0;
    load_cand_now = 1'b0;
    load_cand_slot_now = 2'd0;
    load_cand_word_now = 2'd0;
    pass_cand_now = 1'b0;
    pass_cand_slot_now = 2'd0;
    pass_cand_word_now = 2'd0;
    shadow_first_now = 1'b0;
    block_jobs = 1'b0;
    block_chien = 1'b0;
    for (int k = 0; k < 3; k++) begin
      s = by_age[k];
      if (by_age_valid[k] && slot_live(slot_state[s])) begin
        for (int w = 0; w < 4; w++) begin
          if (!block_jobs && !bm_cand_now && word_state[s][w] == W_SYND) begin
            bm_cand_now = 1'b1;
            bm_cand_slot_now = s;
            bm_cand_word_now = 2'(w);
          end
          if (!block_jobs && !ext_cand_now && slot_nested_en[s] && !word_ext_start[s][w]
              && !word_nested[s][w]
              && (word_searching(word_state[s][w]) || word_state[s][w] == W_DECODED)) begin
            ext_cand_now = 1'b1;
            ext_cand_slot_now = s;
            ext_cand_word_now = 2'(w);
          end
          if (!block_chien && !load_cand_now && word_state[s][w] == W_WAIT) begin
            load_cand_now = 1'b1;
            load_cand_slot_now = s;
            load_cand_word_now = 2'(w);
          end
        end

        // younger groups wait behind a group that is still decoding
        if (slot_state[s] == S_DEC) begin
          block_chien = 1'b1;
          for (int w = 0; w < 4; w++) begin
            if (slot_nested_en[s] && word_state[s][w] == W_FAILED) begin
              block_jobs = 1'b1;
            end
          end
        end
      end

      // the shadow bank holds at most one first-pass locator
      for (int w = 0; w < 4; w++) begin
        if (by_age_valid[k] && (word_state[s][w] == W_LOADING
                                || word_state[s][w] == W_LOADED)) begin
          shadow_first_now = 1'b1;
        end
        if (by_age_valid[k] && word_state[s][w] == W_LOADED) begin
          pass_cand_now = k < 2;
          pass_cand_slot_now = s;
          pass_cand_word_now = 2'(w);
        end
      end
    end
  end

  // oldest group still decoding, for the nested sequence; every slot is summed first
  always_comb begin
    logic found;
    logic [3:0] failed [3];
    logic [3:0] final_words [3];
    logic [3:0] ext_ready [3];
    logic [2:0] nfail [3];
    logic [1:0] first_fail [3];
    logic [1:0] second_fail [3];
    logic       pending3 [3];
    for (int i = 0; i < 3; i++) begin
      first_fail[i] = 2'd0;
      second_fail[i] = 2'd0;
      for (int w = 0; w < 4; w++) begin
        failed[i][w] = word_state[i][w] == W_FAILED;
        final_words[i][w] = word_final(word_state[i][w]);
        ext_ready[i][w] = word_ext[i][w] || failed[i][w];
      end
      for (int w = 3; w >= 0; w--) begin
        if (failed[i][w]) begin
          second_fail[i] = first_fail[i];
          first_fail[i] = 2'(w);
        end
      end
      nfail[i] = 3'(failed[i][0]) + 3'(failed[i][1]) + 3'(failed[i][2]) + 3'(failed[i][3]);
      pending3[i] = word_searching(word_state[i][3]);
    end

    found = 1'b0;
    cand_valid_now = 1'b0;
    cand_slot_now = 2'd0;
    for (int k = 0; k < 3; k++) begin
      if (!found && by_age_valid[k] && slot_live(slot_state[by_age[k]])) begin
        found = 1'b1;
        cand_valid_now = slot_state[by_age[k]] == S_DEC;
        cand_slot_now = by_age[k];
      end
    end
    cand_failed_now = failed[cand_slot_now];
    cand_final_now = final_words[cand_slot_now];
    cand_ext_now = ext_ready[cand_slot_now];
    cand_nfail_now = nfail[cand_slot_now];
    cand_pending3_now = pending3[cand_slot_now];
    cand_f_now = first_fail[cand_slot_now];
    cand_g_now = second_fail[cand_slot_now];
  end

  // The candidates are registered to keep the age search out of the grant path. A unit's
  // busy flag is set in the same edge as its start pulse, so a candidate one cycle old never
  // starts a second job, and the nested sequence checks that its slot is still decoding.
  always_ff @(posedge gclk) begin
    if (rst) begin
      bm_cand <= 1'b0;
      ext_cand <= 1'b0;
      load_cand <= 1'b0;
      pass_cand <= 1'b0;
      shadow_first <= 1'b0;
      cand_valid <= 1'b0;
      result_seen <= 1'b0;
    end else begin
      bm_cand <= bm_cand_now;
      ext_cand <= ext_cand_now;
      load_cand <= load_cand_now;
      pass_cand <= pass_cand_now;
      shadow_first <= shadow_first_now;
      cand_valid <= cand_valid_now;
      result_seen <= bm_done || ck_pass_done;
    end
  end

  always_ff @(posedge gclk) begin
    bm_cand_slot <= bm_cand_slot_now;
    bm_cand_word <= bm_cand_word_now;
    ext_cand_slot <= ext_cand_slot_now;
    ext_cand_word <= ext_cand_word_now;
    load_cand_slot <= load_cand_slot_now;
    load_cand_word <= load_cand_word_now;
    pass_cand_slot <= pass_cand_slot_now;
    pass_cand_word <= pass_cand_word_now;
    cand_slot <= cand_slot_now;
    cand_failed <= cand_failed_now;
    cand_final <= cand_final_now;
    cand_ext <= cand_ext_now;
    cand_nfail <= cand_nfail_now;
    cand_pending3 <= cand_pending3_now;
    cand_f <= cand_f_now;
    cand_g <= cand_g_now;
  end

  assign cand_live = cand_valid && slot_state[cand_slot] == S_DEC;

  // a slot's age only falls, so the registered interlock can only be late
  always_ff @(posedge gclk) begin
    nest_age_ok <= slot_age[nest_slot] != 2'd2;
  end

  // requests of the nested sequence
  assign nest_w3 = word_state[nest_slot][3];
  assign nest_own_wait = word_state[nest_slot][0] == W_WAIT
                         || word_state[nest_slot][1] == W_WAIT
                         || word_state[nest_slot][2] == W_WAIT
                         || word_state[nest_slot][3] == W_WAIT;

  always_comb begin
    nest_bm_req = nest_state == N_R20F || nest_state == N_R20G || nest_state == N_R24;
    nest_bm_word = nest_state == N_R20F ? nest_f : (nest_state == N_R20G ? nest_g : word_x);
    nest_bm_t = nest_state == N_R24 ? 5'd24 : 5'd20;
    nest_bm_q = nest_state == N_R20F ? 1'b0 : (nest_state == N_R20G ? 1'b1 : q_x);

    nest_nx_req = nest_state == N_SOLVE || nest_state == N_EXTA || nest_state == N_EXTB;
    nest_nx_op = nest_state == N_SOLVE ? (nest_two || nest_alt ? OP_SOLVE2 : OP_SOLVE1) : OP_EXT20;
    nest_nx_word = nest_state == N_SOLVE ? nest_f : (nest_state == N_EXTA ? word_a : word_b);
    nest_nx_deg = nest_state == N_EXTA ? deg_a : deg_b;
    nest_nx_q = nest_state == N_EXTA ? q_a : !q_a;

    nest_load_req = (nest_state == N_LOADA || nest_state == N_LOADB || nest_state == N_LOADX)
                    && !nest_own_wait;
    nest_load_word = nest_state == N_LOADA ? word_a : (nest_state == N_LOADB ? word_b : word_x);
    nest_load_q = nest_state == N_LOADA ? q_a : (nest_state == N_LOADB ? !q_a : q_x);
    nest_load_deg = nest_state == N_LOADA ? deg_a : (nest_state == N_LOADB ? deg_b : deg_x);

    nest_pass_req = (nest_state == N_PASSA && !nest_spec) || nest_state == N_PASSB
                    || (nest_state == N_PASSX && !(gate_x && !nest_pass_ok));
    nest_pass_word = nest_state == N_PASSA ? word_a : (nest_state == N_PASSB ? word_b : word_x);
    nest_pass_deg = nest_state == N_PASSA ? deg_a : (nest_state == N_PASSB ? deg_b : deg_x);
  end

  // Grants: the nested sequence first, and no load in the cycle a pass starts. BM and
  // extension jobs also skip the cycle after a result, because the candidates do not yet
  // show a word that has just failed and so blocks younger groups.
  always_comb begin
    go_bm_nest = !bm_busy_q && nest_bm_req;
    go_bm_first = !bm_busy_q && !nest_bm_req && bm_cand && !result_seen;
    go_nx_nest = !nx_busy_q && nest_nx_req;
    go_nx_first = !nx_busy_q && !nest_nx_req && ext_cand && !result_seen;
    go_pass_nest = !pass_busy && nest_pass_req && nest_age_ok;
    go_pass_first = !pass_busy && !nest_pass_req && pass_cand;
    go_load_nest = !load_busy && !go_pass_nest && !go_pass_first && !shadow_first && nest_load_req;
    go_load_first = !load_busy && !go_pass_nest && !go_pass_first && !shadow_first && !nest_load_req
                    && load_cand;
  end

  // unit start pulses
  always_ff @(posedge gclk) begin
    if (rst) begin
      bm_start <= 1'b0;
      nx_start <= 1'b0;
      ck_load_start <= 1'b0;
      ck_pass_start <= 1'b0;
    end else begin
      bm_start <= go_bm_nest || go_bm_first;
      nx_start <= go_nx_nest || go_nx_first;
      ck_load_start <= go_load_nest || go_load_first;
      ck_pass_start <= go_pass_nest || go_pass_first;
    end
  end

  // Job arguments follow the requests while a unit is idle, so that the grants drive only
  // the start pulses. They are frozen from the start until the unit is done.
  always_ff @(posedge gclk) begin
    if (!bm_busy_q) begin
      bm_resume <= nest_bm_req;
      bm_slot <= nest_bm_req ? nest_slot : bm_cand_slot;
      bm_word <= nest_bm_req ? nest_bm_word : bm_cand_word;
      bm_t <= nest_bm_req ? nest_bm_t : 5'd16;
      bm_q <= nest_bm_req && nest_bm_q;
      bm_first <= !nest_bm_req;
    end

    if (!nx_busy_q) begin
      nx_op <= nest_nx_req ? nest_nx_op : OP_EXT16;
      nx_slot <= nest_nx_req ? nest_slot : ext_cand_slot;
      nx_word <= nest_nx_req ? nest_nx_word : ext_cand_word;
      nx_word2 <= nest_g;
      nx_dec_mask <= ~nest_fmask;
      nx_deg <= nest_nx_req ? nest_nx_deg : word_deg[ext_cand_slot][ext_cand_word];
      nx_q <= nest_nx_q;
      nx_first <= !nest_nx_req;
    end

    if (!load_busy) begin
      if (nest_load_req) begin
        ck_load_base <= SR_BASE + (nest_load_q ? 7'd7 : 7'd0);
        ck_load_deg <= nest_load_deg;
        ck_load_word <= nest_load_word;
      end else begin
        ck_load_base <= 7'd36 * {5'd0, load_cand_slot} + 7'd9 * {5'd0, load_cand_word};
        ck_load_deg <= word_deg[load_cand_slot][load_cand_word];
        ck_load_word <= load_cand_word;
      end
      load_first <= !nest_load_req;
      load_slot <= nest_load_req ? nest_slot : load_cand_slot;
      load_word <= load_cand_word;
    end

    if (!pass_busy) begin
      if (nest_pass_req) begin
        ck_pass_buf <= slot_seq[nest_slot];
        ck_pass_row <= slot_row[nest_slot];
        pass_slot <= nest_slot;
        pass_word <= nest_pass_word;
        pass_deg <= nest_pass_deg;
      end else begin
        ck_pass_buf <= slot_seq[pass_cand_slot];
        ck_pass_row <= slot_row[pass_cand_slot];
        pass_slot <= pass_cand_slot;
        pass_word <= pass_cand_word;
        pass_deg <= word_deg[pass_cand_slot][pass_cand_word];
      end
      pass_first <= !nest_pass_req;
    end
  end

  // unit jobs in flight
  always_ff @(posedge gclk) begin
    if (rst) begin
      bm_busy_q <= 1'b0;
      nx_busy_q <= 1'b0;
      load_busy <= 1'b0;
      pass_busy <= 1'b0;
    end else begin
      if (go_bm_nest || go_bm_first) begin
        bm_busy_q <= 1'b1;
      end else if (bm_done) begin
        bm_busy_q <= 1'b0;
      end
      if (go_nx_nest || go_nx_first) begin
        nx_busy_q <= 1'b1;
      end else if (nx_done) begin
        nx_busy_q <= 1'b0;
      end
      if (go_load_nest || go_load_first) begin
        load_busy <= 1'b1;
      end else if (ck_load_done) begin
        load_busy <= 1'b0;
      end
      if (go_pass_nest || go_pass_first) begin
        pass_busy <= 1'b1;
      end else if (ck_pass_done) begin
        pass_busy <= 1'b0;
      end
    end
  end

  // slot table
  always_ff @(posedge gclk) begin
    if (rst) begin
      next_seq <= 1'b0;
      for (int i = 0; i < 3; i++) begin
        slot_state[i] <= S_FREE;
        slot_age[i] <= 2'd0;
        for (int w = 0; w < 4; w++) begin
          word_state[i][w] <= W_IDLE;
        end
      end
    end else begin
      // order of the groups in the block
      if (slot_release) begin
        slot_state[release_slot] <= S_FREE;
        for (int i = 0; i < 3; i++) begin
          if (slot_age[i] != 2'd0) begin
            slot_age[i] <= slot_age[i] - 2'd1;
          end
        end
      end

      if (grp_start) begin
        slot_state[slot_next] <= S_RECV;
        slot_age[slot_next] <= occupied_count - (slot_release ? 2'd1 : 2'd0);
        slot_tag[slot_next] <= grp_tag;
        slot_nested_en[slot_next] <= grp_nested_en;
        slot_pass_through[slot_next] <= grp_pass_through;
        slot_limit[slot_next] <= grp_refresh_limit;
        slot_word_limit[slot_next] <= grp_word_limit;
        slot_seq[slot_next] <= next_seq;
        slot_sums[slot_next] <= 1'b0;
        slot_row[slot_next] <= '0;
        next_seq <= !next_seq;
        for (int w = 0; w < 4; w++) begin
          word_state[slot_next][w] <= W_IDLE;
          word_ext_start[slot_next][w] <= 1'b0;
          word_ext[slot_next][w] <= 1'b0;
          word_nested[slot_next][w] <= 1'b0;
        end
      end

      if (grp_end && slot_state[bs_slot] == S_RECV) begin
        slot_state[bs_slot] <= S_DEC;
      end

      // syndromes in memory
      if (synd_done && slot_live(slot_state[synd_slot])) begin
        word_state[synd_slot][synd_word] <= W_SYND;
      end
      if (sums_done && slot_live(slot_state[synd_slot])) begin
        slot_sums[synd_slot] <= 1'b1;
      end

      // first-pass job starts
      if (go_bm_first) begin
        word_state[bm_cand_slot][bm_cand_word] <= W_BM;
      end
      if (go_load_first) begin
        word_state[load_cand_slot][load_cand_word] <= W_LOADING;
      end
      if (go_pass_first) begin
        word_state[pass_cand_slot][pass_cand_word] <= W_PASS;
      end

      // job ends
      if (bm_done && bm_first) begin
        word_deg[bm_slot][bm_word] <= bm_deg;
        word_row[bm_slot][bm_word] <= '0;
        word_count[bm_slot][bm_word] <= '0;
        if (slot_state[bm_slot] == S_ABORT) begin
          word_state[bm_slot][bm_word] <= W_IDLE;
        end else if (bm_fail) begin
          word_state[bm_slot][bm_word] <= W_FAILED;
        end else if (bm_deg == '0) begin
          word_state[bm_slot][bm_word] <= W_DECODED;
        end else begin
          word_state[bm_slot][bm_word] <= W_WAIT;
        end
      end

      if (go_nx_first) begin
        word_ext_start[ext_cand_slot][ext_cand_word] <= 1'b1;
      end
      if (nx_done && nx_first) begin
        word_ext[nx_slot][nx_word] <= 1'b1;
      end

      if (ck_load_done && load_first) begin
        if (slot_state[load_slot] == S_ABORT) begin
          word_state[load_slot][load_word] <= W_IDLE;
        end else begin
          word_state[load_slot][load_word] <= W_LOADED;
        end
      end

      // a failed try leaves the row pointer, so the next try reuses its rows
      if (ck_pass_done) begin
        if (slot_state[pass_slot] == S_ABORT) begin
          word_state[pass_slot][pass_word] <= W_IDLE;
        end else if (ck_pass_ok) begin
          word_state[pass_slot][pass_word] <= W_DECODED;
          word_deg[pass_slot][pass_word] <= pass_deg;
          word_nested[pass_slot][pass_word] <= !pass_first;
          word_row[pass_slot][pass_word] <= slot_row[pass_slot];
          word_count[pass_slot][pass_word] <= ck_pass_npos;
          slot_row[pass_slot] <= slot_row[pass_slot] + ck_pass_rows;
        end else begin
          word_state[pass_slot][pass_word] <= W_FAILED;
        end
      end

      // the record's count is kept, so that the output stage's look-up is only a multiplexer
      if (nest_state == N_FIN && !pass_busy && !nest_spec) begin
        slot_state[nest_slot] <= S_READY;
        slot_count[nest_slot] <= fin_count;
        slot_refresh[nest_slot] <= fin_count >= slot_limit[nest_slot];
        slot_word_refresh[nest_slot] <= fin_word_refresh;
      end

      // a cut group keeps no pending work; jobs in flight end on their own
      if (grp_abort && slot_state[bs_slot] == S_RECV) begin
        slot_state[bs_slot] <= S_ABORT;
        for (int w = 0; w < 4; w++) begin
          if ((word_state[bs_slot][w] == W_SYND || word_state[bs_slot][w] == W_WAIT
              || word_state[bs_slot][w] == W_LOADED)) begin
            word_state[bs_slot][w] <= W_IDLE;
          end
        end
      end
    end
  end

  // nested sequence
  always_ff @(posedge gclk) begin
    if (rst) begin
      nest_state <= N_IDLE;
      nest_spec <= 1'b0;
      nest_alt <= 1'b0;
      nest_pass_done <= 1'b0;
      nest_pass_ok <= 1'b0;
    end else begin
      if (go_pass_nest) begin
        nest_pass_done <= 1'b0;
      end else if (ck_pass_done && !pass_first) begin
        nest_pass_done <= 1'b1;
        nest_pass_ok <= ck_pass_ok;
      end

      case (nest_state)
        N_IDLE: begin
          nest_slot <= cand_slot;
          nest_f <= cand_f;
          nest_g <= cand_g;
          nest_fmask <= cand_failed;
          nest_two <= cand_nfail == 3'd2;
          nest_alt <= 1'b0;
          gate_x <= 1'b0;
          word_x <= cand_f;
          q_x <= 1'b0;
          if (cand_live && &cand_final
              && (cand_nfail == 3'd0 || cand_nfail > 3'd2 || !slot_nested_en[cand_slot])) begin
            nest_spec <= 1'b0;
            nest_state <= N_FIN;
          end else if (cand_live && slot_nested_en[cand_slot] && slot_sums[cand_slot] && &cand_ext
                       && (cand_nfail == 3'd1 || cand_nfail == 3'd2)
                       && (&cand_final || (&cand_final[2:0] && cand_pending3))) begin
            nest_spec <= !cand_final[3];
            nest_state <= N_SOLVE;
          end
        end

        N_SOLVE: begin
          if (go_nx_nest) begin
            nest_state <= N_SOLVE_W;
          end
        end
        N_SOLVE_W: begin
          if (nx_done) begin
            if (nest_two || nest_alt) begin
              nest_state <= N_R20F;
            end else begin
              nest_state <= N_R24;
            end
          end
        end

        // both failed words to t = 20
        N_R20F: begin
          if (go_bm_nest) begin
            nest_state <= N_R20F_W;
          end
        end
        N_R20F_W: begin
          if (bm_done) begin
            deg_f <= bm_deg;
            fail_f <= bm_fail;
            nest_state <= N_R20G;
          end
        end
        N_R20G: begin
          if (go_bm_nest) begin
            nest_state <= N_R20G_W;
          end
        end
        N_R20G_W: begin
          if (bm_done) begin
            deg_g <= bm_deg;
            fail_g <= bm_fail;
            if (nest_alt) begin
              nest_state <= N_DECIDE;
            end else begin
              nest_state <= N_PICK;
            end
          end
        end

        // the smaller degree is tried first, f on a tie
        N_PICK: begin
          if (fail_f && fail_g) begin
            nest_state <= N_FIN;
          end else if (!fail_f && (fail_g || deg_f <= deg_g)) begin
            word_a <= nest_f;
            word_b <= nest_g;
            q_a <= 1'b0;
            deg_a <= deg_f;
            deg_b <= deg_g;
            try_b <= !fail_g;
            nest_state <= N_LOADA;
          end else begin
            word_a <= nest_g;
            word_b <= nest_f;
            q_a <= 1'b1;
            deg_a <= deg_g;
            deg_b <= deg_f;
            try_b <= !fail_f;
            nest_state <= N_LOADA;
          end
        end

        N_LOADA: begin
          if (go_load_nest) begin
            nest_state <= N_LOADA_W;
          end
        end
        N_LOADA_W: begin
          if (ck_load_done) begin
            nest_state <= N_PASSA;
          end
        end

        // first try at 20; the second word's locator is loaded behind it
        N_PASSA: begin
          if (nest_spec) begin
            if (nest_w3 == W_DECODED) begin
              nest_spec <= 1'b0;
            end else if (nest_w3 == W_FAILED) begin
              nest_spec <= 1'b0;
              nest_state <= N_FIN;
            end
          end else if (go_pass_nest) begin
            if (try_b) begin
              nest_state <= N_LOADB;
            end else begin
              nest_state <= N_WAITA;
            end
          end
        end
        N_LOADB: begin
          if (go_load_nest) begin
            nest_state <= N_LOADB_W;
          end
        end
        N_LOADB_W: begin
          if (ck_load_done) begin
            nest_state <= N_WAITA;
          end
        end
        N_WAITA: begin
          if (nest_pass_done) begin
            if (nest_pass_ok) begin
              nest_state <= N_EXTA;
            end else if (try_b) begin
              nest_state <= N_PASSB;
            end else begin
              nest_state <= N_FIN;
            end
          end
        end

        // A decoded: B to 24 from A's contribution
        N_EXTA: begin
          if (go_nx_nest) begin
            nest_state <= N_EXTA_W;
          end
        end
        N_EXTA_W: begin
          if (nx_done) begin
            word_x <= word_b;
            q_x <= !q_a;
            nest_state <= N_R24;
          end
        end

        // A failed: try B at 20 and prepare A at 24 on the guess that B decodes
        N_PASSB: begin
          if (go_pass_nest) begin
            gate_x <= 1'b1;
            nest_state <= N_EXTB;
          end
        end
        N_EXTB: begin
          if (go_nx_nest) begin
            nest_state <= N_EXTB_W;
          end
        end
        N_EXTB_W: begin
          if (nx_done) begin
            word_x <= word_a;
            q_x <= q_a;
            nest_state <= N_R24;
          end
        end

        N_R24: begin
          if (go_bm_nest) begin
            nest_state <= N_R24_W;
          end
        end
        N_R24_W: begin
          if (bm_done) begin
            deg_x <= bm_deg;
            fail_x <= bm_fail;
            if (!bm_fail) begin
              nest_state <= N_LOADX;
            end else if (nest_spec) begin
              nest_alt <= 1'b1;
              nest_g <= 2'd3;
              nest_fmask[3] <= 1'b1;
              nest_state <= N_SOLVE;
            end else begin
              nest_state <= N_FIN;
            end
          end
        end
        N_LOADX: begin
          if (go_load_nest) begin
            nest_state <= N_LOADX_W;
          end
        end
        // With one failed word and word 3 still in its search, the sequence also prepares
        // the pair with word 3 up to t = 20. SR(0) may then be overwritten, because the
        // locator at 24 is already in the shadow bank.
        N_LOADX_W: begin
          if (ck_load_done) begin
            if (nest_spec) begin
              nest_alt <= 1'b1;
              nest_g <= 2'd3;
              nest_fmask[3] <= 1'b1;
              nest_state <= N_SOLVE;
            end else begin
              nest_state <= N_PASSX;
            end
          end
        end

        N_PASSX: begin
          if (gate_x && nest_pass_done && !nest_pass_ok) begin
            nest_state <= N_FIN;
          end else if (go_pass_nest) begin
            nest_state <= N_WAITX;
          end
        end
        N_WAITX: begin
          if (nest_pass_done) begin
            nest_state <= N_FIN;
          end
        end

        // the guess on word 3 is settled once its search has ended
        N_DECIDE: begin
          if (nest_w3 == W_DECODED) begin
            nest_spec <= 1'b0;
            nest_alt <= 1'b0;
            if (fail_x) begin
              nest_state <= N_FIN;
            end else begin
              nest_state <= N_PASSX;
            end
          end else if (nest_w3 == W_FAILED) begin
            nest_spec <= 1'b0;
            nest_alt <= 1'b0;
            nest_state <= N_PICK;
          end
        end

        N_FIN: begin
          if (nest_spec) begin
            if (word_final(nest_w3)) begin
              nest_spec <= 1'b0;
            end
          end else if (!pass_busy) begin
            nest_state <= N_IDLE;
          end
        end

        default: begin
          nest_state <= N_IDLE;
        end
      endcase
    end
  end

  // corrected count and word flag of the group being closed
  always_comb begin
    fin_count = '0;
    fin_word_refresh = 1'b0;
    for (int w = 0; w < 4; w++) begin
      if (word_state[nest_slot][w] == W_DECODED) begin
        fin_count = fin_count + {1'b0, word_deg[nest_slot][w]};
        if (slot_word_limit[nest_slot] != 5'd0 && word_deg[nest_slot][w] >= {1'b0, slot_word_limit[nest_slot]}) begin
          fin_word_refresh = 1'b1;
        end
      end
    end
  end

  // output stage view of a slot
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      rec_decoded[w] = word_state[look_slot][w] == W_DECODED;
      rec_nested[w] = rec_decoded[w] && word_nested[look_slot][w];
      look_apply[w] = rec_decoded[w] && !slot_pass_through[look_slot];
      look_row[w] = word_row[look_slot][w];
      look_count[w] = word_count[look_slot][w];
    end
    look_aborted = slot_state[look_slot] == S_ABORT;
    look_ready = slot_state[look_slot] == S_READY || (look_aborted && slot_quiet[look_slot]);
    look_seq = slot_seq[look_slot];
    if (look_aborted) begin
      look_record = {2'b10, slot_tag[look_slot], 18'd0};
    end else begin
      look_record = {2'b00, slot_tag[look_slot], ~rec_decoded, rec_nested, ~&rec_decoded,
                     slot_refresh[look_slot], slot_word_refresh[look_slot], slot_count[look_slot]};
    end
  end

endmodule
