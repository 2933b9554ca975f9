module aoi_config (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_core_hw_n,
  input  logic        gate_test,
  input  logic        tok_valid,
  input  logic [1:0]  tok_kind,
  input  logic [4:0]  tok_addr,
  input  logic [23:0] tok_wdata,
  input  logic [1:0]  in_error,
  input  logic        stat_accept,
  input  logic        stat_overrun,
  input  logic        stat_run_overflow,
  input  logic        trk_line_end,
  input  logic        line_end_delayed,
  input  logic [10:0] line_cycles_delayed,
  input  logic        line_done,
  input  logic        buffer_drop_violation,
  input  logic [1:0]  buffer_drop_track,
  input  logic        queue_drop_violation,
  input  logic        queue_drop_track,
  input  logic        queue_drop_reply,
  input  logic        queue_rec_valid,
  input  logic        reply_take,
  input  logic [2:0]  counter_select,
  output logic [14:0] limit_width_min,
  output logic [14:0] limit_width_max,
  output logic [11:0] limit_height_min,
  output logic [11:0] limit_height_max,
  output logic [14:0] limit_gap_min,
  output logic        reply_valid,
  output logic [31:0] reply_record,
  output logic [15:0] counter_value,
  output logic [17:0] drop_fields,
  output logic [3:0]  status
);

  localparam int LIMIT_BITS = 69;
  localparam int REPLY_DEPTH = 4;

  logic        line_token;
  logic        write_token;
  logic        read_token;

  logic [11:1] line_length_q;
  logic [11:0] thr_low_q;
  logic [11:0] thr_high_q;
  logic [14:0] width_min_q;
  logic [14:0] width_max_q;
  logic [11:0] height_min_q;
  logic [11:0] height_max_q;
  logic [14:0] gap_min_q;
  logic [23:0] even_length;
  logic [11:0] clamped_length;
  logic [7:0]  register_write;
  logic [7:0]  clk_register;

  logic [LIMIT_BITS-1:0] limit_current;
  logic [LIMIT_BITS-1:0] limit_head_q;
  logic [LIMIT_BITS-1:0] limit_tail_q;
  logic                  limit_head_valid_q;
  logic                  limit_tail_valid_q;
  logic [LIMIT_BITS-1:0] limit_head_next;
  logic [LIMIT_BITS-1:0] limit_tail_next;
  logic                  limit_head_valid_next;
  logic                  limit_tail_valid_next;
  logic                  limit_head_load;
  logic                  clk_limit_head;
  logic                  clk_limit_tail;

  logic [2:0]  open_lines_q;
  logic [2:0]  open_lines_next;
  logic [4:0]  reply_index_q [REPLY_DEPTH];
  logic [14:0] reply_value_q [REPLY_DEPTH];
  logic [2:0]  reply_wait_q [REPLY_DEPTH];
  logic [2:0]  reply_count_q;
  logic [4:0]  reply_index_next [REPLY_DEPTH];
  logic [14:0] reply_value_next [REPLY_DEPTH];
  logic [2:0]  reply_wait_next [REPLY_DEPTH];
  logic [2:0]  reply_count_next;
  logic [14:0] read_value;
  logic        reply_drop;
  logic        reply_load;
  logic        wait_load;
  logic        clk_reply;
  logic        clk_wait;

  logic [15:0] line_count_q;
  logic [15:0] input_errors_q;
  logic [15:0] drop_violation_q;
  logic [15:0] drop_track_q;
  logic [15:0] drop_reply_q;
  logic [15:0] overruns_q;
  logic [15:0] run_overflow_q;
  logic [10:0] max_line_cycles_q;
  logic [1:0]  in_error_q;
  logic        overrun_q;
  logic        run_overflow_pulse_q;
  logic        buffer_violation_q;
  logic [1:0]  buffer_track_q;
  logic        reply_drop_q;
  logic        any_drop;
  logic [3:0]  status_q;
  logic [7:0]  counter_step;
  logic [7:0]  clk_counter;

  function automatic logic [15:0] saturate_add(input logic [15:0] value, input logic [2:0] step);
    logic [16:0] total;
    total = {1'b0, value} + {14'd0, step};
    return total[16] ? 16'hffff : total[15:0];
  endfunction

  assign line_token  = tok_valid && tok_kind == 2'd0;
  assign write_token = tok_valid && tok_kind == 2'd1;
  assign read_token  = tok_valid && tok_kind == 2'd2;

  // line length clamp
  assign even_length = {tok_wdata[23:1], 1'b0};

  always_comb begin
    if (even_length > 24'd2048) begin
      clamped_length = 12'd2048;
    end else if (even_length < 24'd256) begin
      clamped_length = 12'd256;
    end else begin
      clamped_length = even_length[11:0];
    end
  end

  // master copies, kept through a soft reset
  for (genvar r = 0; r < 8; r++) begin : g_register
    assign register_write[r] = write_token & (tok_addr == 5'(r));

    aoi_clk_gate u_register_gate (
      .clk        (clk_core),
      .reset_n    (rst_core_hw_n),
      .enable     (register_write[r]),
      .test_enable(gate_test),
      .gated_clk  (clk_register[r])
    );
  end

  // lengths are even, so bit 0 is not held, and 1024 here stands for the
  // reset length of 2,048
  always_ff @(posedge clk_register[0] or negedge rst_core_hw_n) begin
    if (!rst_core_hw_n) begin
      line_length_q <= 11'd1024;
    end else if (register_write[0]) begin
      line_length_q <= clamped_length[11:1];
    end
  end

  always_ff @(posedge clk_register[1] or negedge rst_core_hw_n) begin
    if (!rst_core_hw_n) begin
      thr_low_q <= 12'd512;
    end else if (register_write[1]) begin
      thr_low_q <= tok_wdata[11:0];
    end
  end

  always_ff @(posedge clk_register[2] or negedge rst_core_hw_n) begin
    if (!rst_core_hw_n) begin
      thr_high_q <= 12'd1536;
    end else if (register_write[2]) begin
      thr_high_q <= tok_wdata[11:0];
    end
  end

  always_ff @(posedge clk_register[3] or negedge rst_core_hw_n) begin
    if (!rst_core_hw_n) begin
      width_min_q <= 15'd0;
    end else if (register_write[3]) begin
      width_min_q <= tok_wdata[14:0];
    end
  end

  always_ff @(posedge clk_register[4] or negedge rst_core_hw_n) begin
    if (!rst_core_hw_n) begin
      width_max_q <= 15'd32767;
    end else if (register_write[4]) begin
      width_max_q <= tok_wdata[14:0];
    end
  end

  always_ff @(posedge clk_register[5] or negedge rst_core_hw_n) begin
    if (!rst_core_hw_n) begin
      height_min_q <= 12'd0;
    end else if (register_write[5]) begin
      height_min_q <= tok_wdata[11:0];
    end
  end

  always_ff @(posedge clk_register[6] or negedge rst_core_hw_n) begin
    if (!rst_core_hw_n) begin
      height_max_q <= 12'd4095;
    end else if (register_write[6]) begin
      height_max_q <= tok_wdata[11:0];
    end
  end

  always_ff @(posedge clk_register[7] or negedge rst_core_hw_n) begin
    if (!rst_core_hw_n) begin
      gap_min_q <= 15'd0;
    end else if (register_write[7]) begin
      gap_min_q <= tok_wdata[14:0];
    end
  end

  // rule limits per line
  // the set is copied in the accept cycle, one after the line token. no write
  // token fits between the two, so the copy equals one taken at the token.
  // the line end pops it unregistered, a cycle ahead of the tests.
  assign limit_current = {width_min_q, width_max_q, height_min_q, height_max_q, gap_min_q};

  always_comb begin
    limit_head_next       = limit_head_q;
    limit_tail_next       = limit_tail_q;
    limit_head_valid_next = limit_head_valid_q;
    limit_tail_valid_next = limit_tail_valid_q;
    if (trk_line_end) begin
      limit_head_next       = limit_tail_q;
      limit_head_valid_next = limit_tail_valid_q;
      limit_tail_valid_next = 1'b0;
    end
    if (stat_accept) begin
      if (!limit_head_valid_next) begin
        limit_head_next       = limit_current;
        limit_head_valid_next = 1'b1;
      end else begin
        limit_tail_next       = limit_current;
        limit_tail_valid_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      limit_head_valid_q <= 1'b0;
      limit_tail_valid_q <= 1'b0;
    end else begin
      limit_head_valid_q <= limit_head_valid_next;
      limit_tail_valid_q <= limit_tail_valid_next;
    end
  end

  assign limit_head_load = trk_line_end | stat_accept;

  aoi_clk_gate u_limit_head_gate (
    .clk        (clk_core),
    .reset_n    (rst_core_n),
    .enable     (limit_head_load),
    .test_enable(gate_test),
    .gated_clk  (clk_limit_head)
  );

  aoi_clk_gate u_limit_tail_gate (
    .clk        (clk_core),
    .reset_n    (rst_core_n),
    .enable     (stat_accept),
    .test_enable(gate_test),
    .gated_clk  (clk_limit_tail)
  );

  always_ff @(posedge clk_limit_head) begin
    limit_head_q <= limit_head_next;
  end

  always_ff @(posedge clk_limit_tail) begin
    limit_tail_q <= limit_tail_next;
  end

  assign {limit_width_min, limit_width_max, limit_height_min, limit_height_max, limit_gap_min} = limit_head_q;

  // configuration value at the read token, as wide as the widest register
  always_comb begin
    case (tok_addr)
      5'd0: read_value = {3'd0, line_length_q, 1'b0};
      5'd1: read_value = {3'd0, thr_low_q};
      5'd2: read_value = {3'd0, thr_high_q};
      5'd3: read_value = width_min_q;
      5'd4: read_value = width_max_q;
      5'd5: read_value = {3'd0, height_min_q};
      5'd6: read_value = {3'd0, height_max_q};
      5'd7: read_value = gap_min_q;
      default: read_value = 15'd0;
    endcase
  end

  // accepted lines whose records are not all out
  assign open_lines_next = open_lines_q + {2'd0, stat_accept} - {2'd0, line_done};

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      open_lines_q <= 3'd0;
    end else begin
      open_lines_q <= open_lines_next;
    end
  end

  // outstanding reads
  // each read waits for the lines that were open when it arrived. the count
  // taken at arrival already holds this cycle's accept and line end.
  always_comb begin
    for (int i = 0; i < REPLY_DEPTH; i++) begin
      reply_index_next[i] = reply_index_q[i];
      reply_value_next[i] = reply_value_q[i];
      reply_wait_next[i]  = reply_wait_q[i];
      if (line_done && reply_wait_q[i] != 3'd0) begin
        reply_wait_next[i] = reply_wait_q[i] - 3'd1;
      end
    end
    reply_count_next = reply_count_q;
    reply_drop       = 1'b0;

    if (reply_take) begin
      for (int i = 0; i < REPLY_DEPTH - 1; i++) begin
        reply_index_next[i] = reply_index_next[i+1];
        reply_value_next[i] = reply_value_next[i+1];
        reply_wait_next[i]  = reply_wait_next[i+1];
      end
      reply_count_next = reply_count_q - 3'd1;
    end

    // a fifth read is lost even if a reply leaves in its cycle
    if (read_token) begin
      if (reply_count_q == 3'(REPLY_DEPTH)) begin
        reply_drop = 1'b1;
      end else begin
        reply_index_next[reply_count_next[1:0]] = tok_addr;
        reply_value_next[reply_count_next[1:0]] = read_value;
        reply_wait_next[reply_count_next[1:0]]  = open_lines_next;
        reply_count_next = reply_count_next + 3'd1;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reply_count_q <= 3'd0;
    end else begin
      reply_count_q <= reply_count_next;
    end
  end

  // reply entries move on a read token or a reply, wait counts also on a line end
  assign reply_load = read_token | reply_valid;
  assign wait_load  = reply_load | line_done;

  aoi_clk_gate u_reply_gate (
    .clk        (clk_core),
    .reset_n    (rst_core_n),
    .enable     (reply_load),
    .test_enable(gate_test),
    .gated_clk  (clk_reply)
  );

  aoi_clk_gate u_wait_gate (
    .clk        (clk_core),
    .reset_n    (rst_core_n),
    .enable     (wait_load),
    .test_enable(gate_test),
    .gated_clk  (clk_wait)
  );

  always_ff @(posedge clk_reply) begin
    reply_index_q <= reply_index_next;
    reply_value_q <= reply_value_next;
  end

  always_ff @(posedge clk_wait) begin
    reply_wait_q <= reply_wait_next;
  end

  assign reply_valid  = reply_count_q != 3'd0 && reply_wait_q[0] == 3'd0;
  assign reply_record = {3'd7, reply_index_q[0], 9'd0, reply_value_q[0]};

  // counter steps
  // buffer drops are counted a cycle late. the buffer refuses a record only
  // with six or more waiting, so a record behind it that carries counter
  // fields leaves well after the count.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      in_error_q           <= '0;
      overrun_q            <= 1'b0;
      run_overflow_pulse_q <= 1'b0;
      buffer_violation_q   <= 1'b0;
      buffer_track_q       <= 2'd0;
      reply_drop_q         <= 1'b0;
    end else begin
      in_error_q           <= in_error;
      overrun_q            <= stat_overrun;
      run_overflow_pulse_q <= stat_run_overflow;
      buffer_violation_q   <= buffer_drop_violation;
      buffer_track_q       <= buffer_drop_track;
      reply_drop_q         <= reply_drop;
    end
  end

  // counters
  // queue drops must show in the next record's fields, so they only pick
  // between two sums that start from registers. their clock gates open on
  // any record at the queue instead, since a drop comes late in the cycle.
  assign counter_step[0] = line_token;
  assign counter_step[1] = in_error_q != 2'd0;
  assign counter_step[2] = queue_rec_valid | buffer_violation_q;
  assign counter_step[3] = queue_rec_valid | (buffer_track_q != 2'd0);
  assign counter_step[4] = queue_rec_valid | reply_drop_q;
  assign counter_step[5] = overrun_q;
  assign counter_step[6] = run_overflow_pulse_q;
  assign counter_step[7] = line_end_delayed;

  for (genvar c = 0; c < 8; c++) begin : g_counter
    aoi_clk_gate u_counter_gate (
      .clk        (clk_core),
      .reset_n    (rst_core_n),
      .enable     (counter_step[c]),
      .test_enable(gate_test),
      .gated_clk  (clk_counter[c])
    );
  end

  always_ff @(posedge clk_counter[0] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      line_count_q <= 16'd0;
    end else if (line_token) begin
      line_count_q <= line_count_q + 16'd1;
    end
  end

  always_ff @(posedge clk_counter[1] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      input_errors_q <= 16'd0;
    end else begin
      input_errors_q <= saturate_add(input_errors_q, {1'b0, in_error_q});
    end
  end

  always_ff @(posedge clk_counter[2] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      drop_violation_q <= 16'd0;
    end else begin
      drop_violation_q <= queue_drop_violation ?
          saturate_add(drop_violation_q, {2'd0, buffer_violation_q} + 3'd1) :
          saturate_add(drop_violation_q, {2'd0, buffer_violation_q});
    end
  end

  always_ff @(posedge clk_counter[3] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      drop_track_q <= 16'd0;
    end else begin
      drop_track_q <= queue_drop_track ?
          saturate_add(drop_track_q, {1'b0, buffer_track_q} + 3'd1) :
          saturate_add(drop_track_q, {1'b0, buffer_track_q});
    end
  end

  always_ff @(posedge clk_counter[4] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      drop_reply_q <= 16'd0;
    end else begin
      drop_reply_q <= queue_drop_reply ?
          saturate_add(drop_reply_q, {2'd0, reply_drop_q} + 3'd1) :
          saturate_add(drop_reply_q, {2'd0, reply_drop_q});
    end
  end

  always_ff @(posedge clk_counter[5] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      overruns_q <= 16'd0;
    end else begin
      overruns_q <= saturate_add(overruns_q, {2'd0, overrun_q});
    end
  end

  always_ff @(posedge clk_counter[6] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      run_overflow_q <= 16'd0;
    end else begin
      run_overflow_q <= saturate_add(run_overflow_q, {2'd0, run_overflow_pulse_q});
    end
  end

  always_ff @(posedge clk_counter[7] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      max_line_cycles_q <= 11'd0;
    end else if (line_end_delayed && line_cycles_delayed > max_line_cycles_q) begin
      max_line_cycles_q <= line_cycles_delayed;
    end
  end

  // read-only registers 16 to 23
  always_comb begin
    case (counter_select)
      3'd0: counter_value = line_count_q;
      3'd1: counter_value = input_errors_q;
      3'd2: counter_value = drop_violation_q;
      3'd3: counter_value = drop_track_q;
      3'd4: counter_value = drop_reply_q;
      3'd5: counter_value = overruns_q;
      3'd6: counter_value = run_overflow_q;
      default: counter_value = {5'd0, max_line_cycles_q};
    endcase
  end

  assign drop_fields = {drop_violation_q[5:0], drop_track_q[5:0], drop_reply_q[5:0]};

  // status pins
  assign any_drop = buffer_violation_q || buffer_track_q != 2'd0 || reply_drop_q || queue_drop_violation || queue_drop_track || queue_drop_reply;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      status_q <= 4'd0;
    end else begin
      status_q[0] <= 1'b1;
      status_q[1] <= status_q[1] | (in_error_q != 2'd0);
      status_q[2] <= status_q[2] | any_drop;
      status_q[3] <= status_q[3] | overrun_q | run_overflow_pulse_q;
    end
  end

  assign status = status_q;

  // at most two accepted lines wait for their limits
  assert property (@(posedge clk_core) disable iff (!rst_core_n || gate_test) !(stat_accept && limit_tail_valid_q && !trk_line_end));
  assert property (@(posedge clk_core) disable iff (!rst_core_n || gate_test) !(line_done && open_lines_q == 3'd0));

endmodule
