module aoi_track #(
  parameter int W = 3
) (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             gate_test,

  input  logic [1:0]       bank_full,
  input  logic [1:0][9:0]  bank_runs,
  input  logic [1:0]       bank_cut_left,
  input  logic [1:0]       bank_cut_right,
  input  logic [1:0][15:0] bank_line,
  output logic             bank_release,
  output logic             bank_release_id,

  output logic             list_read,
  output logic             list_read_bank,
  output logic [8:0]       list_read_addr,
  input  logic [1:0][63:0] list_rdata,

  output logic [1:0]       state_write,
  output logic [1:0][8:0]  state_write_addr,
  output logic [1:0][31:0] state_wdata,
  output logic [1:0]       state_read,
  output logic [1:0][8:0]  state_read_addr,
  input  logic [1:0][31:0] state_rdata,

  output logic             run_valid,
  output logic             run_first,
  output logic [9:0]       run_track,
  output logic [14:0]      run_left,
  output logic [14:0]      run_right,
  output logic [22:0]      run_sum,
  output logic [11:0]      run_count,
  output logic             run_cut_left,
  output logic             run_cut_right,

  output logic             trk_head_valid,
  output logic             trk_head_merge,
  output logic [9:0]       trk_head_track,
  output logic [9:0]       trk_head_into,
  output logic [10:0]      trk_head_width,
  output logic             trk_dec_valid,
  output logic [1:0]       trk_dec_type,
  output logic [9:0]       trk_dec_track,
  output logic [9:0]       trk_dec_other,
  output logic [10:0]      trk_dec_left,
  output logic [15:0]      trk_line,
  output logic             trk_line_end,
  output logic [9:0]       trk_runs,
  output logic [10:0]      trk_cycles
);

  localparam int STAGE_DEPTH = 4;
  localparam int CQ_DEPTH = 3;
  localparam int COUNT_WIDTH = $clog2(W + 1);

  localparam logic [1:0] DEC_OPEN = 2'd0;
  localparam logic [1:0] DEC_SPLIT = 2'd1;
  localparam logic [1:0] DEC_MERGE = 2'd2;

  // line control
  logic        active;
  logic        track_bank;
  logic        list_half;
  logic [9:0]  list_count;
  logic [9:0]  nc;
  logic [9:0]  j;
  logic [9:0]  run_requested;
  logic [9:0]  rd;
  logic [10:0] cycles;
  logic [15:0] line_number;
  logic        line_cut_left;
  logic        line_cut_right;

  // read-ahead of the next line
  logic        run_ahead;
  logic        prev_ahead;
  logic        map_pending;
  logic        done;
  logic        load;

  // reads in flight
  logic        run_in_flight;
  logic        run_flight_bank;
  logic [1:0]  prev_in_flight;

  // run queue
  logic [1:0][63:0] list_reg;
  logic             list_reg_valid;
  logic             list_reg_bank;
  logic [CQ_DEPTH-1:0][63:0] cq_word;
  logic [1:0]       cq_count;

  // staging
  logic [1:0][31:0] state_reg;
  logic [1:0]       state_reg_count;
  logic [1:0][31:0] bypass_word;
  logic [1:0]       bypass_flight;
  logic [1:0]       bypass_use;
  logic [STAGE_DEPTH-1:0][9:0]  staged_track;
  logic [STAGE_DEPTH-1:0][10:0] staged_rw;
  logic [STAGE_DEPTH-1:0][10:0] staged_lw_prior;
  logic [STAGE_DEPTH-1:0]       staged_lw_zero;
  logic [STAGE_DEPTH-1:0][10:0] staged_width;
  logic [2:0]             staged_count;

  // window
  logic [W-1:0][9:0]  win_track;
  logic [W-1:0][10:0] win_rw;
  logic [W-1:0][10:0] win_lw_prior;
  logic [W-1:0]       win_lw_zero;
  logic [W-1:0][10:0] win_width;
  logic [W-1:0]       win_claimed;
  logic [W-1:0]       win_merged;
  logic [W-1:0][9:0]  win_into;
  logic [COUNT_WIDTH-1:0]      win_count;

  // carry
  logic       cmin_valid;
  logic [9:0] cmin;
  logic       carry_overlap;
  logic [9:0] omin;

  // new list write
  logic        write_valid;
  logic [8:0]  write_position;
  logic [9:0]  write_track;
  logic [10:0] write_lw;
  logic [10:0] write_rw;

  // free map
  logic [1023:0]     busy_map;
  logic [1023:0]     next_map;
  logic [31:0]       word_free;
  logic [31:0][4:0]  word_first;
  logic [9:0]        free_number;
  logic              free_valid;

  // run at the head of the queue
  logic [63:0] head_word;
  logic        head_valid;
  logic [14:0] c_left;
  logic [14:0] c_right;
  logic [10:0] c_lw;
  logic [10:0] c_rw;
  logic        runs_done;
  logic [1:0]  cq_total;

  // one-hot source of the head run, registered to keep the select off the decision path
  logic [2:0] head_from;

  always_comb begin
    head_word = ({64{head_from[0]}} & cq_word[0]) | ({64{head_from[1]}} & list_reg[0]) | ({64{head_from[2]}} & list_reg[1]);
    cq_total = cq_count + {1'b0, list_reg_valid};
    runs_done = active & (j == nc);
    head_valid = active & (j != nc) & (cq_total != 2'd0);
    c_left = head_word[63:49];
    c_right = head_word[48:34];
    c_lw = c_left[14:4];
    c_rw = c_right[14:4] + {10'd0, c_right[3:0] != 4'd0};
  end

  // window tests against the head run
  logic [W-1:0] win_valid;
  logic [W-1:0] reach_left;
  logic [W-1:0] reach_right;
  logic [W-1:0] overlap;
  logic [W-1:0] beyond;
  logic [W-1:0] finished;
  logic [W-1:0] pending;
  logic [W-1:0] unclaimed;
  logic [W-1:0] ready_pending;

  always_comb begin
    for (int i = 0; i < W; i++) begin
      win_valid[i] = i < win_count;
      reach_left[i] = win_lw_zero[i] | (c_right >= {win_lw_prior[i], 4'b0001});
      reach_right[i] = win_rw[i] >= c_lw;
      overlap[i] = win_valid[i] & reach_left[i] & reach_right[i];
      beyond[i] = win_valid[i] & ~reach_left[i];
      finished[i] = win_valid[i] & (runs_done | (head_valid & ~reach_right[i]));
      pending[i] = win_merged[i] | ~win_claimed[i];
      unclaimed[i] = overlap[i] & ~win_claimed[i];
      ready_pending[i] = finished[i] & pending[i];
    end
  end

  // track number order
  logic [W-1:0][W-1:0] lower;
  logic [W-1:0][W-1:0] below;
  logic [W-1:0]        below_cmin;
  logic [W-1:0]        below_omin;

  always_comb begin
    for (int i = 0; i < W; i++) begin
      for (int k = 0; k < W; k++) begin
        lower[i][k] = (k > i) & (win_track[i] < win_track[k]);
      end
    end
    for (int i = 0; i < W; i++) begin
      for (int k = 0; k < W; k++) begin
        below[i][k] = (k > i) ? lower[i][k] : ~lower[k][i];
      end
      below_cmin[i] = win_track[i] < cmin;
      below_omin[i] = win_track[i] < omin;
    end
  end

  // departures at the finished prefix
  logic [W-1:0] head_select;
  logic [W-1:0] head_remove;
  logic         seen_head;

  always_comb begin
    seen_head = 1'b0;
    for (int i = 0; i < W; i++) begin
      head_select[i] = ready_pending[i] & ~seen_head;
      head_remove[i] = finished[i] & ~seen_head;
      seen_head = seen_head | head_select[i];
    end
  end

  // cover, decide and fold
  logic covers;
  logic head_record;
  logic has_candidate;
  logic decide;
  logic fold;
  logic fold_claimed;
  logic fold_merged;
  logic all_read;
  logic [2:0] stg_total;

  always_comb begin
    stg_total = staged_count + {1'b0, state_reg_count};
    all_read = prev_ahead | ((rd == list_count) & (prev_in_flight == 2'd0) & (stg_total == 3'd0));
    covers = (|beyond) | all_read;
    head_record = |(win_valid & pending & ~reach_right);
    has_candidate = (|unclaimed) | cmin_valid;

    // an open or split waits while the head port gives a record, to keep one track record a cycle
    // a carry merge needs no such test, since no window entry is finished while the carry holds a number
    decide = head_valid & covers & (has_candidate | ~head_record);
    fold = head_valid & ~covers & (win_count == COUNT_WIDTH'(W)) & ~(|finished);
    fold_claimed = win_claimed[0];
    fold_merged = win_merged[0];
  end

  // continue candidate and split parent
  logic [W-1:0] cont_select;
  logic         cont_cmin;
  logic [9:0]   cont_track;
  logic [W-1:0] parent_select;
  logic         parent_omin;
  logic [9:0]   parent_track;
  logic         any_overlap;
  logic [9:0]   decided_track;
  logic         allocate;

  always_comb begin
    cont_cmin = cmin_valid;
    parent_omin = carry_overlap;
    for (int i = 0; i < W; i++) begin
      cont_select[i] = unclaimed[i] & (~cmin_valid | below_cmin[i]);
      parent_select[i] = overlap[i] & (~carry_overlap | below_omin[i]);
      for (int k = 0; k < W; k++) begin
        if (k != i) begin
          cont_select[i] = cont_select[i] & (~unclaimed[k] | below[i][k]);
          parent_select[i] = parent_select[i] & (~overlap[k] | below[i][k]);
        end
      end
      cont_cmin = cont_cmin & ~(unclaimed[i] & below_cmin[i]);
      parent_omin = parent_omin & ~(overlap[i] & below_omin[i]);
    end
    cont_track = cont_cmin ? cmin : 10'd0;
    parent_track = parent_omin ? omin : 10'd0;
    for (int i = 0; i < W; i++) begin
      cont_track = cont_track | (cont_select[i] ? win_track[i] : 10'd0);
      parent_track = parent_track | (parent_select[i] ? win_track[i] : 10'd0);
    end
    any_overlap = (|overlap) | carry_overlap;
    allocate = decide & ~has_candidate;
    decided_track = has_candidate ? cont_track : free_number;
  end

  // records of the cycle
  logic        head_out_valid;
  logic        head_out_merge;
  logic [9:0]  head_out_track;
  logic [9:0]  head_out_into;
  logic [10:0] head_out_width;
  logic        dec_out_valid;
  logic [1:0]  dec_out_type;
  logic [9:0]  dec_out_track;
  logic [9:0]  dec_out_other;

  always_comb begin
    head_out_merge = 1'b0;
    head_out_track = 10'd0;
    head_out_into = 10'd0;
    head_out_width = 11'd0;
    for (int i = 0; i < W; i++) begin
      if (head_select[i]) begin
        head_out_merge = win_merged[i];
        head_out_track = win_track[i];
        head_out_into = win_into[i];
        head_out_width = win_width[i];
      end
    end
    head_out_valid = |head_select;
    if (fold) begin
      head_out_valid = fold_merged;
      head_out_merge = 1'b1;
      head_out_track = win_track[0];
      head_out_into = win_into[0];
    end

    dec_out_valid = 1'b0;
    dec_out_type = DEC_OPEN;
    dec_out_track = free_number;
    dec_out_other = parent_track;
    if (decide) begin
      if (has_candidate) begin
        dec_out_valid = cmin_valid & ~cont_cmin;
        dec_out_type = DEC_MERGE;
        dec_out_track = cmin;
        dec_out_other = cont_track;
      end else begin
        dec_out_valid = 1'b1;
        dec_out_type = any_overlap ? DEC_SPLIT : DEC_OPEN;
      end
    end
    if (fold) begin
      dec_out_valid = ~fold_claimed & cmin_valid;
      dec_out_type = DEC_MERGE;
      dec_out_track = below_cmin[0] ? cmin : win_track[0];
      dec_out_other = below_cmin[0] ? win_track[0] : cmin;
    end
  end

  // window after departures and refill
  logic [W-1:0]       remove;
  logic [COUNT_WIDTH-1:0]      removed;
  logic [COUNT_WIDTH-1:0]      kept;
  logic [2:0]         refill;
  logic [COUNT_WIDTH-1:0]      win_count_next;
  logic [2:0]         stg_left;

  always_comb begin
    remove = head_remove;
    if (fold) begin
      remove = '0;
      remove[0] = 1'b1;
    end
    removed = '0;
    for (int i = 0; i < W; i++) begin
      if (remove[i]) begin
        removed = COUNT_WIDTH'(i + 1);
      end
    end
    kept = win_count - removed;
    refill = 3'd2;
    if (stg_total < refill) begin
      refill = stg_total;
    end
    if (3'(W) - 3'(kept) < refill) begin
      refill = 3'(W) - 3'(kept);
    end
    if (prev_ahead & ~load) begin
      refill = 3'd0;
    end
    win_count_next = kept + COUNT_WIDTH'(refill);
    stg_left = stg_total - refill;
  end

  // staged entries with their derived fields
  logic [1:0][9:0]  arrived_track;
  logic [1:0][10:0] arrived_lw;
  logic [1:0][10:0] arrived_rw;
  logic [1:0][10:0] arrived_lw_prior;
  logic [1:0]       arrived_lw_zero;
  logic [1:0][10:0] arrived_width;

  logic [1:0][31:0] state_word;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      state_word[i] = bypass_use[i] ? bypass_word[i] : state_reg[i];
      arrived_track[i] = state_word[i][31:22];
      arrived_lw[i] = state_word[i][21:11];
      arrived_rw[i] = state_word[i][10:0];
      arrived_lw_prior[i] = arrived_lw[i] - 11'd1;
      arrived_lw_zero[i] = arrived_lw[i] == 11'd0;
      arrived_width[i] = arrived_rw[i] - arrived_lw[i];
    end
  end

  logic [STAGE_DEPTH+1:0][9:0]  stg_track;
  logic [STAGE_DEPTH+1:0][10:0] stg_rw;
  logic [STAGE_DEPTH+1:0][10:0] stg_lw_prior;
  logic [STAGE_DEPTH+1:0]       stg_lw_zero;
  logic [STAGE_DEPTH+1:0][10:0] stg_width;

  always_comb begin
    for (int x = 0; x < STAGE_DEPTH + 2; x++) begin
      if (x < STAGE_DEPTH && x < staged_count) begin
        stg_track[x] = staged_track[x];
        stg_rw[x] = staged_rw[x];
        stg_lw_prior[x] = staged_lw_prior[x];
        stg_lw_zero[x] = staged_lw_zero[x];
        stg_width[x] = staged_width[x];
      end else if (x == int'(staged_count)) begin
        stg_track[x] = arrived_track[0];
        stg_rw[x] = arrived_rw[0];
        stg_lw_prior[x] = arrived_lw_prior[0];
        stg_lw_zero[x] = arrived_lw_zero[0];
        stg_width[x] = arrived_width[0];
      end else begin
        stg_track[x] = arrived_track[1];
        stg_rw[x] = arrived_rw[1];
        stg_lw_prior[x] = arrived_lw_prior[1];
        stg_lw_zero[x] = arrived_lw_zero[1];
        stg_width[x] = arrived_width[1];
      end
    end
  end

  // reads of the next cycle
  logic       next_bank;
  logic [9:0] next_runs;
  logic       prev_on;
  logic [9:0] prev_limit;
  logic       prev_decided;
  logic       prev_issue;
  logic [1:0] prev_issue_count;
  logic       run_on;
  logic [9:0] run_limit;
  logic       run_issue;
  logic [1:0] cq_left;
  logic [2:0] run_room;
  logic [3:0] prev_need;
  logic       read_half;
  logic       write_meet;
  logic [1:0] bypass_hit;

  always_comb begin
    next_bank = track_bank ^ active;
    next_runs = bank_runs[next_bank];

    // read-ahead takes the current line's list, and only its decided positions
    prev_on = active | prev_ahead;
    prev_limit = prev_ahead ? nc : list_count;
    prev_issue_count = (prev_limit - rd == 10'd1) ? 2'd1 : 2'd2;
    prev_decided = ~prev_ahead | (rd + {8'd0, prev_issue_count} <= j);
    prev_need = {1'b0, stg_total} + {2'b00, prev_in_flight};
    prev_issue = prev_on & prev_decided & (rd != prev_limit) & ((prev_need <= 4'd2) | ((prev_need == 4'd3) & (refill != 3'd0)) | ((prev_need == 4'd4) & (refill == 3'd2)));

    run_on = active | run_ahead;
    run_limit = run_ahead ? next_runs : nc;
    cq_left = cq_total - {1'b0, decide};
    run_room = {1'b0, cq_total} + {2'b00, run_in_flight};
    run_issue = run_on & (run_requested != run_limit) & ((run_room <= 3'd2) | (decide & (run_room == 3'd3)));

    // a read-ahead can meet the write of the entry decided in the cycle before
    read_half = list_half ^ (prev_ahead & active);
    write_meet = prev_ahead & active & write_valid & prev_issue & (write_position[8:1] == rd[8:1]);
    bypass_hit[0] = write_meet & ~write_position[0];
    bypass_hit[1] = write_meet & write_position[0] & (prev_issue_count == 2'd2);
  end

  assign list_read = run_issue;
  assign list_read_bank = run_ahead ? next_bank : track_bank;
  assign list_read_addr = run_requested[8:0];

  always_comb begin
    state_read[0] = prev_issue;
    state_read[1] = prev_issue & (prev_issue_count == 2'd2);
    state_read_addr[0] = {read_half, rd[8:1]};
    state_read_addr[1] = {read_half, rd[8:1]};
    state_write[0] = write_valid & ~write_position[0];
    state_write[1] = write_valid & write_position[0];
    state_write_addr[0] = {~list_half, write_position[8:1]};
    state_write_addr[1] = {~list_half, write_position[8:1]};
    state_wdata[0] = {write_track, write_lw, write_rw};
    state_wdata[1] = {write_track, write_lw, write_rw};
  end

  // line end, read-ahead and load
  logic       run_go;
  logic       prev_go;
  logic       prev_primed;
  logic       run_primed;

  always_comb begin
    done = runs_done & all_read & (win_count == '0) & ~cmin_valid & ~carry_overlap;

    // the next line's np is the current line's nc
    prev_primed = (nc == 10'd0) | (prev_ahead & (stg_total >= ((nc > 10'd2) ? 3'd2 : nc[2:0])) & (rd >= ((nc > 10'd4) ? 10'd4 : nc)));
    run_primed = (next_runs == 10'd0) | (run_ahead & (run_requested != 10'd0));
    load = bank_full[next_bank] & (~active | done) & prev_primed & run_primed;

    run_go = ~run_ahead & ~load & bank_full[next_bank] & (~active | (run_requested == nc));
    prev_go = ~prev_ahead & ~load & bank_full[next_bank] & (~active | ((rd == list_count) & (prev_in_flight == 2'd0) & (stg_left == 3'd0)));
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      active <= 1'b0;
      track_bank <= 1'b0;
      list_count <= 10'd0;
      nc <= 10'd0;
      j <= 10'd0;
      run_requested <= 10'd0;
      rd <= 10'd0;
      cycles <= 11'd0;
      line_number <= 16'd0;
      line_cut_left <= 1'b0;
      line_cut_right <= 1'b0;
      run_ahead <= 1'b0;
      prev_ahead <= 1'b0;
      map_pending <= 1'b0;
    end else begin
      if (active & ~done & (cycles != 11'd2047)) begin
        cycles <= cycles + 11'd1;
      end
      if (decide) begin
        j <= j + 10'd1;
      end
      if (run_issue) begin
        run_requested <= run_requested + 10'd1;
      end
      if (prev_issue) begin
        rd <= rd + {8'd0, prev_issue_count};
      end
      if (run_go) begin
        run_ahead <= 1'b1;
        run_requested <= 10'd0;
      end
      if (prev_go) begin
        prev_ahead <= 1'b1;
        rd <= 10'd0;
      end
      if (runs_done) begin
        map_pending <= 1'b0;
      end
      if (done) begin
        active <= 1'b0;
        track_bank <= ~track_bank;
        list_count <= nc;
      end
      if (load) begin
        active <= 1'b1;
        nc <= next_runs;
        j <= 10'd0;
        cycles <= 11'd0;
        line_number <= bank_line[next_bank];
        line_cut_left <= bank_cut_left[next_bank];
        line_cut_right <= bank_cut_right[next_bank];
        run_ahead <= 1'b0;
        prev_ahead <= 1'b0;
        map_pending <= 1'b1;
        if (!run_ahead) begin
          run_requested <= 10'd0;
        end
        if (!prev_ahead) begin
          rd <= 10'd0;
        end
      end
    end
  end

  // the list halves turn with the tracked bank
  assign list_half = track_bank;

  // reads in flight and read registers
  logic [1:0] list_capture;
  logic [1:0] state_capture;
  logic [1:0] clk_list_reg;
  logic [1:0] clk_state_reg;

  assign list_capture[0] = run_in_flight & ~run_flight_bank;
  assign list_capture[1] = run_in_flight & run_flight_bank;
  assign state_capture[0] = prev_in_flight != 2'd0;
  assign state_capture[1] = prev_in_flight == 2'd2;

  for (genvar m = 0; m < 2; m++) begin : g_read_reg
    logic [63:0] list_q;
    logic [31:0] state_q;

    assign list_reg[m] = list_q;
    assign state_reg[m] = state_q;

    aoi_clk_gate u_list_gate (
      .clk        (clk_core),
      .reset_n    (rst_core_n),
      .enable     (list_capture[m]),
      .test_enable(gate_test),
      .gated_clk  (clk_list_reg[m])
    );

    aoi_clk_gate u_state_gate (
      .clk        (clk_core),
      .reset_n    (rst_core_n),
      .enable     (state_capture[m]),
      .test_enable(gate_test),
      .gated_clk  (clk_state_reg[m])
    );

    always_ff @(posedge clk_list_reg[m] or negedge rst_core_n) begin
      if (!rst_core_n) begin
        list_q <= '0;
      end else begin
        list_q <= list_rdata[m];
      end
    end

    always_ff @(posedge clk_state_reg[m] or negedge rst_core_n) begin
      if (!rst_core_n) begin
        state_q <= '0;
      end else begin
        state_q <= state_rdata[m];
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      run_in_flight <= 1'b0;
      run_flight_bank <= 1'b0;
      prev_in_flight <= 2'd0;
      list_reg_valid <= 1'b0;
      list_reg_bank <= 1'b0;
      state_reg_count <= 2'd0;
      bypass_word <= '0;
      bypass_flight <= 2'b00;
      bypass_use <= 2'b00;
    end else begin
      run_in_flight <= run_issue;
      run_flight_bank <= list_read_bank;
      prev_in_flight <= prev_issue ? prev_issue_count : 2'd0;
      list_reg_valid <= run_in_flight;
      list_reg_bank <= run_flight_bank;

      // bypass word, used a cycle after the macro's word is captured
      bypass_flight <= bypass_hit;
      bypass_use <= bypass_flight;
      for (int m = 0; m < 2; m++) begin
        if (bypass_hit[m]) begin
          bypass_word[m] <= {write_track, write_lw, write_rw};
        end

        // a macro's bypass word is taken again two cycles later at the soonest
        if (!gate_test) begin
          assert (!(bypass_hit[m] && bypass_flight[m]));
        end
      end
      state_reg_count <= prev_in_flight;
    end
  end

  // run queue
  logic [CQ_DEPTH:0][63:0] cq_all;

  always_comb begin
    for (int x = 0; x <= CQ_DEPTH; x++) begin
      cq_all[x] = list_reg[list_reg_bank];
      if (x < CQ_DEPTH && x < cq_count) begin
        cq_all[x] = cq_word[x];
      end
    end
  end

  // the queue and the new entry change only while a run is at the head or one arrives
  logic queue_active;
  logic clk_queue;

  assign queue_active = head_valid | list_reg_valid;

  aoi_clk_gate u_queue_gate (
    .clk        (clk_core),
    .reset_n    (rst_core_n),
    .enable     (queue_active),
    .test_enable(gate_test),
    .gated_clk  (clk_queue)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cq_count <= 2'd0;
      head_from <= 3'b010;
    end else begin
      cq_count <= cq_left;
      head_from[0] <= cq_left != 2'd0;
      head_from[1] <= (cq_left == 2'd0) & ~run_flight_bank;
      head_from[2] <= (cq_left == 2'd0) & run_flight_bank;

      // with the queue's gate closed no queued run moves and no entry is decided
      if (!queue_active && !gate_test) begin
        assert (!decide && cq_left == cq_count);
      end
    end
  end

  always_ff @(posedge clk_queue or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cq_word <= '0;
    end else begin
      for (int y = 0; y < CQ_DEPTH; y++) begin
        if (decide) begin
          cq_word[y] <= cq_all[y + 1];
        end else begin
          cq_word[y] <= cq_all[y];
        end
      end
    end
  end

  // staging queue; with no entry staged or arriving, every staged word is unused
  logic stage_active;
  logic window_active;
  logic clk_stage;
  logic clk_window;

  assign stage_active = stg_total != 3'd0;
  assign window_active = stage_active | (win_count != '0);

  aoi_clk_gate u_stage_gate (
    .clk        (clk_core),
    .reset_n    (rst_core_n),
    .enable     (stage_active),
    .test_enable(gate_test),
    .gated_clk  (clk_stage)
  );

  aoi_clk_gate u_window_gate (
    .clk        (clk_core),
    .reset_n    (rst_core_n),
    .enable     (window_active),
    .test_enable(gate_test),
    .gated_clk  (clk_window)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      staged_count <= 3'd0;
      win_count <= '0;
    end else begin
      staged_count <= stg_left;
      win_count <= win_count_next;

      // a closed gate holds only entries that no later cycle reads
      if (!stage_active && !gate_test) begin
        assert (stg_left == 3'd0 && refill == 3'd0);
      end
      if (!window_active && !gate_test) begin
        assert (win_count_next == '0);
      end
    end
  end

  always_ff @(posedge clk_stage or negedge rst_core_n) begin
    if (!rst_core_n) begin
      staged_track <= '0;
      staged_rw <= '0;
      staged_lw_prior <= '0;
      staged_lw_zero <= '0;
      staged_width <= '0;
    end else begin
      for (int y = 0; y < STAGE_DEPTH; y++) begin
        for (int r = 0; r <= 2; r++) begin
          if (refill == 3'(r)) begin
            staged_track[y] <= stg_track[y + r];
            staged_rw[y] <= stg_rw[y + r];
            staged_lw_prior[y] <= stg_lw_prior[y + r];
            staged_lw_zero[y] <= stg_lw_zero[y + r];
            staged_width[y] <= stg_width[y + r];
          end
        end
      end
    end
  end

  // window shift and refill
  logic [W+1:0][9:0]  pool_track;
  logic [W+1:0][10:0] pool_rw;
  logic [W+1:0][10:0] pool_lw_prior;
  logic [W+1:0]       pool_lw_zero;
  logic [W+1:0][10:0] pool_width;
  logic [W+1:0]       pool_claimed;
  logic [W+1:0]       pool_merged;
  logic [W+1:0][9:0]  pool_into;

  always_comb begin
    for (int x = 0; x < W + 2; x++) begin
      pool_claimed[x] = 1'b0;
      pool_merged[x] = 1'b0;
      pool_into[x] = 10'd0;
      if (x < W && x < win_count) begin
        pool_track[x] = win_track[x];
        pool_rw[x] = win_rw[x];
        pool_lw_prior[x] = win_lw_prior[x];
        pool_lw_zero[x] = win_lw_zero[x];
        pool_width[x] = win_width[x];
        pool_claimed[x] = win_claimed[x];
        pool_merged[x] = win_merged[x];
        pool_into[x] = win_into[x];
        if (decide & unclaimed[x]) begin
          pool_claimed[x] = 1'b1;
          pool_merged[x] = ~cont_select[x];
          pool_into[x] = cont_track;
        end
      end else if (x == int'(win_count)) begin
        pool_track[x] = stg_track[0];
        pool_rw[x] = stg_rw[0];
        pool_lw_prior[x] = stg_lw_prior[0];
        pool_lw_zero[x] = stg_lw_zero[0];
        pool_width[x] = stg_width[0];
      end else begin
        pool_track[x] = stg_track[1];
        pool_rw[x] = stg_rw[1];
        pool_lw_prior[x] = stg_lw_prior[1];
        pool_lw_zero[x] = stg_lw_zero[1];
        pool_width[x] = stg_width[1];
      end
    end
  end

  always_ff @(posedge clk_window or negedge rst_core_n) begin
    if (!rst_core_n) begin
      win_track <= '0;
      win_rw <= '0;
      win_lw_prior <= '0;
      win_lw_zero <= '0;
      win_width <= '0;
      win_claimed <= '0;
      win_merged <= '0;
      win_into <= '0;
    end else begin
      for (int i = 0; i < W; i++) begin
        for (int k = 0; k <= W; k++) begin
          if (removed == COUNT_WIDTH'(k) && i + k < W + 2) begin
            win_track[i] <= pool_track[i + k];
            win_rw[i] <= pool_rw[i + k];
            win_lw_prior[i] <= pool_lw_prior[i + k];
            win_lw_zero[i] <= pool_lw_zero[i + k];
            win_width[i] <= pool_width[i + k];
            win_claimed[i] <= pool_claimed[i + k];
            win_merged[i] <= pool_merged[i + k];
            win_into[i] <= pool_into[i + k];
          end
        end
      end
    end
  end

  // carry
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cmin_valid <= 1'b0;
      cmin <= 10'd0;
      carry_overlap <= 1'b0;
      omin <= 10'd0;
    end else begin
      if (decide) begin
        cmin_valid <= 1'b0;
        carry_overlap <= 1'b0;
      end
      if (fold) begin
        carry_overlap <= 1'b1;
        if (~carry_overlap | below_omin[0]) begin
          omin <= win_track[0];
        end
        if (~fold_claimed) begin
          cmin_valid <= 1'b1;
          if (~cmin_valid | below_cmin[0]) begin
            cmin <= win_track[0];
          end
        end
      end

      // the carry never meets a finished entry
      if (head_valid && cmin_valid && !gate_test) begin
        assert (!head_record);
      end
    end
  end

  // new list entry, written in the cycle in which its run leaves
  assign write_valid = run_valid;

  always_ff @(posedge clk_queue or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_position <= 9'd0;
      write_track <= 10'd0;
      write_lw <= 11'd0;
      write_rw <= 11'd0;
    end else begin
      if (decide) begin
        write_position <= j[8:0];
        write_track <= decided_track;
        write_lw <= c_lw;
        write_rw <= c_rw;
      end
    end
  end

  // free map and the next free number
  logic [1023:0] write_onehot;
  logic [1023:0] new_map;
  logic [31:0]   new_word_free;
  logic [31:0][4:0] new_word_first;
  logic [4:0]    new_first_word;
  logic [31:0]   current_word;
  logic [31:0]   current_free;
  logic [31:0]   upper_words;
  logic          found_in_word;
  logic [4:0]    bit_in_word;
  logic          found_above;
  logic [4:0]    word_above;
  logic [9:0]    next_free;
  logic          next_found;
  logic          map_load;

  always_comb begin
    write_onehot = '0;
    write_onehot[write_track] = write_valid;
    current_word = busy_map[free_number[9:5] * 32 +: 32];
    current_free = ~current_word & ~((32'd2 << free_number[4:0]) - 32'd1);
    upper_words = word_free & ~((32'd2 << free_number[9:5]) - 32'd1);
    found_in_word = |current_free;
    bit_in_word = 5'd0;
    for (int b = 31; b >= 0; b--) begin
      if (current_free[b]) begin
        bit_in_word = 5'(b);
      end
    end
    found_above = |upper_words;
    word_above = 5'd0;
    for (int w = 31; w >= 0; w--) begin
      if (upper_words[w]) begin
        word_above = 5'(w);
      end
    end
    next_found = found_in_word | found_above;
    next_free = {word_above, word_first[word_above]};
    if (found_in_word) begin
      next_free = {free_number[9:5], bit_in_word};
    end
  end

  // The next line's map is formed in one cycle, after the current line's last
  // decision, so that its lowest free number is ready in the next line's cycle 0.
  always_comb begin
    map_load = runs_done & map_pending;
    new_map = next_map | write_onehot;
    new_first_word = 5'd0;
    for (int w = 31; w >= 0; w--) begin
      new_word_free[w] = ~&new_map[w * 32 +: 32];
      new_word_first[w] = 5'd0;
      for (int b = 31; b >= 0; b--) begin
        if (!new_map[w * 32 + b]) begin
          new_word_first[w] = 5'(b);
        end
      end
      if (new_word_free[w]) begin
        new_first_word = 5'(w);
      end
    end
  end

  // One clock gate per word of each map: the next map's word loads when a
  // number of it is written or the map moves on, the busy map's only then.
  logic [31:0] next_word_load;
  logic [31:0] clk_next_word;
  logic [31:0] clk_busy_word;

  for (genvar w = 0; w < 32; w++) begin : g_map_word
    logic [31:0] next_q;
    logic [31:0] busy_q;
    logic        free_q;
    logic [4:0]  first_q;

    assign next_word_load[w] = map_load | (write_valid & (write_track[9:5] == 5'(w)));
    assign next_map[w * 32 +: 32] = next_q;
    assign busy_map[w * 32 +: 32] = busy_q;
    assign word_free[w] = free_q;
    assign word_first[w] = first_q;

    aoi_clk_gate u_next_gate (
      .clk        (clk_core),
      .reset_n    (rst_core_n),
      .enable     (next_word_load[w]),
      .test_enable(gate_test),
      .gated_clk  (clk_next_word[w])
    );

    aoi_clk_gate u_busy_gate (
      .clk        (clk_core),
      .reset_n    (rst_core_n),
      .enable     (map_load),
      .test_enable(gate_test),
      .gated_clk  (clk_busy_word[w])
    );

    always_ff @(posedge clk_next_word[w] or negedge rst_core_n) begin
      if (!rst_core_n) begin
        next_q <= '0;
      end else if (map_load) begin
        next_q <= '0;
      end else begin
        next_q <= new_map[w * 32 +: 32];
      end
    end

    always_ff @(posedge clk_busy_word[w] or negedge rst_core_n) begin
      if (!rst_core_n) begin
        busy_q <= '0;
        free_q <= 1'b1;
        first_q <= 5'd0;
      end else begin
        busy_q <= new_map[w * 32 +: 32];
        free_q <= new_word_free[w];
        first_q <= new_word_first[w];
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      free_number <= 10'd0;
      free_valid <= 1'b1;
    end else begin
      if (map_load) begin
        free_number <= {new_first_word, new_word_first[new_first_word]};
        free_valid <= |new_word_free;
      end else if (allocate) begin
        free_number <= next_free;
        free_valid <= next_found;
      end

      // a number is always free when a run opens
      if (allocate && !gate_test) begin
        assert (free_valid);
      end
    end
  end

  // registered outputs
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      run_valid <= 1'b0;
      run_first <= 1'b0;
      run_track <= 10'd0;
      run_left <= 15'd0;
      run_right <= 15'd0;
      run_sum <= 23'd0;
      run_count <= 12'd0;
      run_cut_left <= 1'b0;
      run_cut_right <= 1'b0;
      trk_head_valid <= 1'b0;
      trk_head_merge <= 1'b0;
      trk_head_track <= 10'd0;
      trk_head_into <= 10'd0;
      trk_head_width <= 11'd0;
      trk_dec_valid <= 1'b0;
      trk_dec_type <= 2'd0;
      trk_dec_track <= 10'd0;
      trk_dec_other <= 10'd0;
      trk_line <= 16'd0;
      trk_line_end <= 1'b0;
      trk_runs <= 10'd0;
      trk_cycles <= 11'd0;
      bank_release_id <= 1'b0;
    end else begin
      run_valid <= decide;
      run_first <= j == 10'd0;
      run_track <= decided_track;
      run_left <= c_left;
      run_right <= c_right;
      run_sum <= head_word[33:11];
      run_count <= {1'b0, head_word[10:0]} + 12'd1;
      run_cut_left <= line_cut_left & (j == 10'd0);
      run_cut_right <= line_cut_right & (j + 10'd1 == nc);
      trk_head_valid <= head_out_valid;
      trk_head_merge <= head_out_merge;
      trk_head_track <= head_out_track;
      trk_head_into <= head_out_into;
      trk_head_width <= head_out_width;
      trk_dec_valid <= dec_out_valid;
      trk_dec_type <= dec_out_type;
      trk_dec_track <= dec_out_track;
      trk_dec_other <= dec_out_other;
      trk_line <= line_number;
      trk_line_end <= done;
      trk_runs <= nc;
      trk_cycles <= cycles;
      bank_release_id <= track_bank;
    end
  end

  // the line end and the release of its bank share one register, as do the
  // run's left column and the open record's
  assign bank_release = trk_line_end;
  assign trk_dec_left = run_left[14:4];

endmodule
