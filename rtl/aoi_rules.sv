module aoi_rules (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        gate_test,
  input  logic        run_valid,
  input  logic        run_first,
  input  logic [9:0]  run_track,
  input  logic [14:0] run_left,
  input  logic [14:0] run_right,
  input  logic [22:0] run_sum,
  input  logic [11:0] run_count,
  input  logic        run_cut_left,
  input  logic        run_cut_right,
  input  logic        trk_head_valid,
  input  logic        trk_head_merge,
  input  logic [9:0]  trk_head_track,
  input  logic [9:0]  trk_head_into,
  input  logic [10:0] trk_head_width,
  input  logic        trk_dec_valid,
  input  logic [1:0]  trk_dec_type,
  input  logic [9:0]  trk_dec_track,
  input  logic [9:0]  trk_dec_other,
  input  logic [10:0] trk_dec_left,
  input  logic [15:0] trk_line,
  input  logic        trk_line_end,
  input  logic [9:0]  trk_runs,
  input  logic [10:0] trk_cycles,
  input  logic [14:0] limit_width_min,
  input  logic [14:0] limit_width_max,
  input  logic [11:0] limit_height_min,
  input  logic [11:0] limit_height_max,
  input  logic [14:0] limit_gap_min,
  input  logic        reply_valid,
  input  logic [31:0] reply_record,
  input  logic [15:0] counter_value,
  input  logic [17:0] drop_fields,
  output logic        reply_take,
  output logic        line_done,
  output logic        line_end_delayed,
  output logic [10:0] line_cycles_delayed,
  output logic        buffer_drop_violation,
  output logic [1:0]  buffer_drop_track,
  output logic [2:0]  counter_select,
  output logic        rec_valid,
  output logic [31:0] rec_data
);

  localparam int STAGES = 3;
  localparam int SLOTS = 5;
  localparam int DEPTH = 8;
  localparam logic [3:0] VIOLATION_ROOM = 4'd5;

  typedef enum logic [2:0] {
    TYPE_VIOLATION = 3'd0,
    TYPE_OPEN      = 3'd1,
    TYPE_CLOSE     = 3'd2,
    TYPE_SPLIT     = 3'd3,
    TYPE_MERGE     = 3'd4,
    TYPE_LINE_END  = 3'd5,
    TYPE_STATS     = 3'd6,
    TYPE_REPLY     = 3'd7
  } record_type_t;

  logic [31:0] head_record;
  logic [31:0] dec_record;
  logic [31:0] track_record;
  logic [28:3] end_record;

  logic        track_valid_q [STAGES];
  logic [31:0] track_record_stage [STAGES];
  logic        end_valid_q [STAGES];
  logic [28:3] end_record_stage [STAGES];
  logic [10:0] end_cycles_stage [STAGES];

  logic        run_valid_q;
  logic        run_first_q;
  logic        run_cut_q;
  logic [9:0]  run_track_q;
  logic [14:0] run_left_q;
  logic [14:0] run_right_q;
  logic [22:0] run_sum_q;
  logic [11:0] run_count_q;
  logic [4:0]  run_line_q;
  logic [14:0] previous_right_q;
  logic [14:0] width_min_q;
  logic [14:0] width_max_q;
  logic [11:0] height_min_q;
  logic [11:0] height_max_q;
  logic [14:0] gap_min_q;

  logic signed [15:0] width;
  logic signed [15:0] gap;
  logic               width_fail;
  logic               gap_fail;

  logic        test_valid_q;
  logic        test_width_fail_q;
  logic        test_gap_fail_q;
  logic [9:0]  test_track_q;
  logic [10:0] test_column_q;
  logic [4:0]  test_line_q;
  logic [22:0] test_sum_q;
  logic [17:0] min_low_q;
  logic [17:0] min_high_q;
  logic [17:0] max_low_q;
  logic [17:0] max_high_q;

  logic [23:0] min_product;
  logic [23:0] max_product;
  logic        height_fail;

  logic        violation_valid_q;
  logic [28:0] violation_record_q;
  logic        violation_refused;

  logic        clk_run;
  logic        clk_test;
  logic        clk_violation;

  logic [SLOTS-1:0] slot_valid;
  logic [31:0]      slot_record [SLOTS];
  logic [SLOTS-1:0] slot_write;
  logic [2:0]       slot_address [SLOTS];
  logic [3:0]       space;
  logic [3:0]       write_count;
  logic             record_any;
  logic             record_more;
  logic [DEPTH-1:0] write_next;
  logic [DEPTH-1:0] write_near;

  logic [31:0] entry [DEPTH];
  logic [2:0]  read_pointer_q;
  logic [3:0]  count_q;
  logic [2:0]  write_pointer;
  logic        pop;
  logic [31:0] head_entry;
  logic        fill_counter;

  // track events as records
  assign head_record = trk_head_merge ?
      {TYPE_MERGE, trk_head_track, trk_head_into, trk_line[8:0]} :
      {TYPE_CLOSE, trk_head_track, trk_head_width, trk_line[7:0]};

  always_comb begin
    case (trk_dec_type)
      2'd0: dec_record = {TYPE_OPEN, trk_dec_track, trk_dec_left, trk_line[7:0]};
      2'd1: dec_record = {TYPE_SPLIT, trk_dec_track, trk_dec_other, trk_line[8:0]};
      default: dec_record = {TYPE_MERGE, trk_dec_track, trk_dec_other, trk_line[8:0]};
    endcase
  end

  // the tracker gives one track record a cycle at most
  assign track_record = trk_head_valid ? head_record : dec_record;
  assign end_record   = {trk_line, trk_runs};

  // event delay, as long as the rule tests
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int i = 0; i < STAGES; i++) begin
        track_valid_q[i] <= 1'b0;
        end_valid_q[i]   <= 1'b0;
      end
    end else begin
      track_valid_q[0] <= trk_head_valid | trk_dec_valid;
      end_valid_q[0]   <= trk_line_end;
      for (int i = 1; i < STAGES; i++) begin
        track_valid_q[i] <= track_valid_q[i-1];
        end_valid_q[i]   <= end_valid_q[i-1];
      end
    end
  end

  // delayed records, clocked only beside their valid flags
  for (genvar i = 0; i < STAGES; i++) begin : g_event
    logic        track_load;
    logic        end_load;
    logic        clk_track;
    logic        clk_end;
    logic [31:0] track_record_d;
    logic [28:3] end_record_d;
    logic [10:0] end_cycles_d;
    logic [31:0] track_record_q;
    logic [28:3] end_record_q;
    logic [10:0] end_cycles_q;

    if (i == 0) begin : g_first
      assign track_load     = trk_head_valid | trk_dec_valid;
      assign end_load       = trk_line_end;
      assign track_record_d = track_record;
      assign end_record_d   = end_record;
      assign end_cycles_d   = trk_cycles;
    end else begin : g_next
      assign track_load     = track_valid_q[i-1];
      assign end_load       = end_valid_q[i-1];
      assign track_record_d = track_record_stage[i-1];
      assign end_record_d   = end_record_stage[i-1];
      assign end_cycles_d   = end_cycles_stage[i-1];
    end

    assign track_record_stage[i] = track_record_q;
    assign end_record_stage[i]   = end_record_q;
    assign end_cycles_stage[i]   = end_cycles_q;

    aoi_clk_gate u_track_gate (
      .clk        (clk_core),
      .reset_n    (rst_core_n),
      .enable     (track_load),
      .test_enable(gate_test),
      .gated_clk  (clk_track)
    );

    aoi_clk_gate u_end_gate (
      .clk        (clk_core),
      .reset_n    (rst_core_n),
      .enable     (end_load),
      .test_enable(gate_test),
      .gated_clk  (clk_end)
    );

    always_ff @(posedge clk_track) begin
      track_record_q <= track_record_d;
    end

    always_ff @(posedge clk_end) begin
      end_record_q <= end_record_d;
      end_cycles_q <= end_cycles_d;
    end
  end

  // the configuration unit takes its line-cycle figure from the first stage
  assign line_end_delayed    = end_valid_q[0];
  assign line_cycles_delayed = end_cycles_stage[0];

  // run capture
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      run_valid_q <= 1'b0;
    end else begin
      run_valid_q <= run_valid;
    end
  end

  // a run and the limits are read only in the cycle after its valid flag
  aoi_clk_gate u_run_gate (
    .clk        (clk_core),
    .reset_n    (rst_core_n),
    .enable     (run_valid),
    .test_enable(gate_test),
    .gated_clk  (clk_run)
  );

  always_ff @(posedge clk_run) begin
    run_first_q <= run_first;
    run_cut_q   <= run_cut_left | run_cut_right;
    run_track_q <= run_track;
    run_left_q  <= run_left;
    run_right_q <= run_right;
    run_sum_q   <= run_sum;
    run_count_q <= run_count;
    run_line_q  <= trk_line[4:0];
  end

  // local copy of the line's limits
  // the copy trails the queue head by a cycle, and the head is popped on the
  // raw line end. a last run that shares the line end's cycle is tested a
  // cycle later, still against the old set, and the next line's first run
  // comes a cycle later still.
  always_ff @(posedge clk_run) begin
    width_min_q  <= limit_width_min;
    width_max_q  <= limit_width_max;
    height_min_q <= limit_height_min;
    height_max_q <= limit_height_max;
    gap_min_q    <= limit_gap_min;
  end

  // width and gap tests, height products
  assign width      = $signed({1'b0, run_right_q}) - $signed({1'b0, run_left_q});
  assign gap        = $signed({1'b0, run_left_q}) - $signed({1'b0, previous_right_q});
  assign width_fail = !run_cut_q && (width < $signed({1'b0, width_min_q}) || width > $signed({1'b0, width_max_q}));
  assign gap_fail   = !run_first_q && gap < $signed({1'b0, gap_min_q});

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      test_valid_q <= 1'b0;
    end else begin
      test_valid_q <= run_valid_q;
    end
  end

  aoi_clk_gate u_test_gate (
    .clk        (clk_core),
    .reset_n    (rst_core_n),
    .enable     (run_valid_q),
    .test_enable(gate_test),
    .gated_clk  (clk_test)
  );

  always_ff @(posedge clk_test) begin
    if (run_valid_q) begin
      previous_right_q <= run_right_q;
    end
    test_width_fail_q <= width_fail;
    test_gap_fail_q   <= gap_fail;
    test_track_q      <= run_track_q;
    test_column_q     <= run_left_q[14:4];
    test_line_q       <= run_line_q;
    test_sum_q        <= run_sum_q;
    min_low_q         <= run_count_q * height_min_q[5:0];
    min_high_q        <= run_count_q * height_min_q[11:6];
    max_low_q         <= run_count_q * height_max_q[5:0];
    max_high_q        <= run_count_q * height_max_q[11:6];
  end

  // height test, violation record
  assign min_product = {6'd0, min_low_q} + {min_high_q, 6'd0};
  assign max_product = {6'd0, max_low_q} + {max_high_q, 6'd0};
  assign height_fail = {1'b0, test_sum_q} < min_product || {1'b0, test_sum_q} > max_product;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      violation_valid_q <= 1'b0;
    end else begin
      violation_valid_q <= test_valid_q && (test_width_fail_q || height_fail || test_gap_fail_q);
    end
  end

  aoi_clk_gate u_violation_gate (
    .clk        (clk_core),
    .reset_n    (rst_core_n),
    .enable     (test_valid_q),
    .test_enable(gate_test),
    .gated_clk  (clk_violation)
  );

  always_ff @(posedge clk_violation) begin
    violation_record_q <= {test_width_fail_q, height_fail, test_gap_fail_q, test_track_q, test_column_q, test_line_q};
  end

  // records of one cycle in order
  // a violation needs three free entries at the start of the cycle and a
  // reply an empty buffer. line end and statistics then always find room
  // behind the cycle's track and violation records.
  assign violation_refused = violation_valid_q && count_q > VIOLATION_ROOM;

  assign slot_valid = {reply_valid && count_q == 4'd0,
                       end_valid_q[STAGES-1],
                       end_valid_q[STAGES-1],
                       violation_valid_q && !violation_refused,
                       track_valid_q[STAGES-1]};
  assign slot_record[0] = track_record_stage[STAGES-1];
  assign slot_record[1] = {TYPE_VIOLATION, violation_record_q};
  assign slot_record[2] = {TYPE_LINE_END, end_record_stage[STAGES-1], 3'd0};
  assign slot_record[3] = {TYPE_STATS, end_cycles_stage[STAGES-1], 18'd0};
  assign slot_record[4] = reply_record;

  // buffer space and placement
  // the entry that leaves in this cycle can be written again at its end.
  assign pop           = count_q != 4'd0;
  assign space         = 4'(DEPTH) - count_q + {3'd0, pop};
  assign write_pointer = read_pointer_q + count_q[2:0];

  always_comb begin
    logic [2:0] rank;
    rank = 3'd0;
    for (int i = 0; i < SLOTS; i++) begin
      slot_write[i]   = slot_valid[i] && {1'b0, rank} < space;
      slot_address[i] = write_pointer + rank;
      rank = rank + {2'd0, slot_valid[i]};
    end
  end

  // a reply waits at the configuration unit until the buffer is empty
  // track records are lost only if line ends come faster than the buffer
  // drains, and are then counted in their class.
  assign reply_take            = slot_write[4];
  assign buffer_drop_violation = violation_refused || (slot_valid[1] && !slot_write[1]);
  assign buffer_drop_track     = {1'b0, slot_valid[0] && !slot_write[0]}
                               + {1'b0, slot_valid[2] && !slot_write[2]}
                               + {1'b0, slot_valid[3] && !slot_write[3]};
  assign line_done             = end_valid_q[STAGES-1];

  always_comb begin
    write_count = 4'd0;
    for (int i = 0; i < SLOTS; i++) begin
      write_count = write_count + {3'd0, slot_write[i]};
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_pointer_q <= 3'd0;
      count_q        <= 4'd0;
    end else begin
      read_pointer_q <= read_pointer_q + {2'd0, pop};
      count_q        <= count_q - {3'd0, pop} + write_count;
    end
  end

  // buffer entries
  // the cycle's records go to consecutive entries from the write pointer, so
  // an entry is clocked when it is next and one record arrives, or is among
  // the next five and two or more arrive.
  assign record_any  = track_valid_q[STAGES-1] | violation_valid_q | end_valid_q[STAGES-1] | reply_valid;
  assign record_more = end_valid_q[STAGES-1]
                     | (track_valid_q[STAGES-1] & (violation_valid_q | reply_valid))
                     | (violation_valid_q & reply_valid);
  assign write_next  = DEPTH'(1) << write_pointer;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      write_near[e] = 1'b0;
      for (int k = 0; k < SLOTS; k++) begin
        write_near[e] = write_near[e] | write_next[(e + DEPTH - k) % DEPTH];
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_load;
    logic        clk_entry;
    logic [31:0] entry_q;

    assign entry_load = (record_any & write_next[e]) | (record_more & write_near[e]);
    assign entry[e]   = entry_q;

    aoi_clk_gate u_entry_gate (
      .clk        (clk_core),
      .reset_n    (rst_core_n),
      .enable     (entry_load),
      .test_enable(gate_test),
      .gated_clk  (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      for (int i = 0; i < SLOTS; i++) begin
        if (slot_write[i] && slot_address[i] == 3'(e)) begin
          entry_q <= slot_record[i];
        end
      end
    end
  end

  // counter fields at the queue
  // line statistics and counter replies take the counters as the record
  // leaves, so they hold every drop of the records ahead of it.
  assign head_entry     = entry[read_pointer_q];
  assign counter_select = head_entry[26:24];
  assign fill_counter   = head_entry[28:27] == 2'b10;

  always_comb begin
    rec_data = head_entry;
    if (head_entry[31:29] == TYPE_STATS) begin
      rec_data[17:0] = drop_fields;
    end else if (head_entry[31:29] == TYPE_REPLY && fill_counter) begin
      rec_data[23:0] = {8'd0, counter_value};
    end
  end

  assign rec_valid = pop;

  assert property (@(posedge clk_core) disable iff (!rst_core_n || gate_test) !(trk_head_valid && trk_dec_valid));
  assert property (@(posedge clk_core) disable iff (!rst_core_n || gate_test) !(trk_dec_valid && trk_dec_type == 2'd3));

endmodule
