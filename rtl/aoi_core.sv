module aoi_core (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        host_ready,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        clk_prof,
  input  logic        prof_sol,
  input  logic        prof_valid,
  input  logic [11:0] prof_a,
  input  logic [11:0] prof_b,
  output logic        clk_out,
  output logic        out_valid,
  output logic [15:0] out_data,
  output logic [3:0]  status
);

  // clocks and resets
  logic        clk_prof_tree;
  logic        rst_core_hw_n;
  logic        rst_core_n;
  logic        rst_prof_n;
  logic        out_launch;
  logic        soft_reset_on;
  logic        scan_shift;
  logic [15:0] port_data;

  // front end outputs
  logic        edge_valid;
  logic        edge_start;
  logic        edge_end;
  logic        edge_rise0;
  logic        edge_fall0;
  logic [14:0] edge_pos0;
  logic        edge_rise1;
  logic        edge_fall1;
  logic [14:0] edge_pos1;
  logic        edge_top0;
  logic        edge_top1;
  logic [11:0] edge_height0;
  logic [11:0] edge_height1;
  logic        tok_valid;
  logic [1:0]  tok_kind;
  logic [4:0]  tok_addr;
  logic [23:0] tok_wdata;
  logic [1:0]  in_error;
  logic        soft_reset;

  // front end slots
  logic        slot_data;
  logic        slot_start;
  logic        slot_end;
  logic        slot_cal;
  logic        slot_write;
  logic        slot_read;
  logic [10:0] slot_index;
  logic [4:0]  slot_addr;
  logic [11:0] slot_a;
  logic [11:0] slot_b;
  logic [11:0] even_height_now;
  logic [11:0] even_height_kept;
  logic [11:0] odd_height_now;
  logic [11:0] odd_height_kept;
  logic        even_valid;
  logic [11:0] even_height;
  logic        even_top;
  logic        even_above;
  logic        odd_valid;
  logic [11:0] odd_height;
  logic        odd_top;
  logic        odd_above;
  logic        lane_start;
  logic        lane_end;
  logic        lane_write;
  logic        lane_read;
  logic [4:0]  lane_addr;
  logic [23:0] lane_wdata;

  // lane A's stage flags and threshold copies, read by both lanes
  logic [4:0]  lead_data;
  logic        lead_start;
  logic        lead_end;
  logic [11:0] lead_thr_low;
  logic [11:0] lead_thr_high;

  aoi_input u_input (
    .clk_prof     (clk_prof_tree),
    .rst_prof_n   (rst_prof_n),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .rst_core_hw_n(rst_core_hw_n),
    .gate_test    (scan_shift),
    .prof_sol     (prof_sol),
    .prof_valid   (prof_valid),
    .prof_a       (prof_a),
    .prof_b       (prof_b),
    .slot_data    (slot_data),
    .slot_start   (slot_start),
    .slot_end     (slot_end),
    .slot_cal     (slot_cal),
    .slot_write   (slot_write),
    .slot_read    (slot_read),
    .slot_index   (slot_index),
    .slot_addr    (slot_addr),
    .slot_a       (slot_a),
    .slot_b       (slot_b),
    .in_error     (in_error),
    .soft_reset   (soft_reset)
  );

  aoi_seg_lane #(.ODD(1'b0)) u_lane_a (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .rst_core_hw_n(rst_core_hw_n),
    .sram_off     (scan_shift),
    .gate_test    (scan_shift),
    .slot_data    (slot_data),
    .slot_start   (slot_start),
    .slot_end     (slot_end),
    .slot_cal     (slot_cal),
    .slot_write   (slot_write),
    .slot_read    (slot_read),
    .slot_index   (slot_index),
    .slot_addr    (slot_addr),
    .slot_a       (slot_a),
    .slot_b       (slot_b),
    .height_now   (even_height_now),
    .height_kept  (even_height_kept),
    .other_now    (odd_height_now),
    .other_kept   (odd_height_kept),
    .stage_data   (lead_data),
    .stage_start  (lead_start),
    .stage_end    (lead_end),
    .thr_low      (lead_thr_low),
    .thr_high     (lead_thr_high),
    .lead_data    (lead_data),
    .lead_start   (lead_start),
    .lead_end     (lead_end),
    .lead_thr_low (lead_thr_low),
    .lead_thr_high(lead_thr_high),
    .column_valid (even_valid),
    .column_height(even_height),
    .column_top   (even_top),
    .column_above (even_above),
    .out_start    (lane_start),
    .out_end      (lane_end),
    .out_write    (lane_write),
    .out_read     (lane_read),
    .out_addr     (lane_addr),
    .out_wdata    (lane_wdata)
  );

  aoi_seg_lane #(.ODD(1'b1)) u_lane_b (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .rst_core_hw_n(rst_core_hw_n),
    .sram_off     (scan_shift),
    .gate_test    (scan_shift),
    .slot_data    (slot_data),
    .slot_start   (slot_start),
    .slot_end     (slot_end),
    .slot_cal     (slot_cal),
    .slot_write   (slot_write),
    .slot_read    (slot_read),
    .slot_index   (slot_index),
    .slot_addr    (slot_addr),
    .slot_a       (slot_a),
    .slot_b       (slot_b),
    .height_now   (odd_height_now),
    .height_kept  (odd_height_kept),
    .other_now    (even_height_now),
    .other_kept   (even_height_kept),
    .stage_data   (),
    .stage_start  (),
    .stage_end    (),
    .thr_low      (),
    .thr_high     (),
    .lead_data    (lead_data),
    .lead_start   (lead_start),
    .lead_end     (lead_end),
    .lead_thr_low (lead_thr_low),
    .lead_thr_high(lead_thr_high),
    .column_valid (odd_valid),
    .column_height(odd_height),
    .column_top   (odd_top),
    .column_above (odd_above),
    .out_start    (),
    .out_end      (),
    .out_write    (),
    .out_read     (),
    .out_addr     (),
    .out_wdata    ()
  );

  aoi_edge u_edge (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .rst_core_hw_n(rst_core_hw_n),
    .gate_test    (scan_shift),
    .in_start     (lane_start),
    .in_end       (lane_end),
    .in_write     (lane_write),
    .in_read      (lane_read),
    .in_addr      (lane_addr),
    .in_wdata     (lane_wdata),
    .even_valid   (even_valid),
    .even_height  (even_height),
    .even_top     (even_top),
    .even_above   (even_above),
    .odd_valid    (odd_valid),
    .odd_height   (odd_height),
    .odd_top      (odd_top),
    .odd_above    (odd_above),
    .edge_valid   (edge_valid),
    .edge_start   (edge_start),
    .edge_end     (edge_end),
    .edge_rise0   (edge_rise0),
    .edge_fall0   (edge_fall0),
    .edge_pos0    (edge_pos0),
    .edge_rise1   (edge_rise1),
    .edge_fall1   (edge_fall1),
    .edge_pos1    (edge_pos1),
    .edge_top0    (edge_top0),
    .edge_top1    (edge_top1),
    .edge_height0 (edge_height0),
    .edge_height1 (edge_height1),
    .tok_valid    (tok_valid),
    .tok_kind     (tok_kind),
    .tok_addr     (tok_addr),
    .tok_wdata    (tok_wdata)
  );


  aoi_clkrst u_clkrst (
    .clk_core     (clk_core),
    .clk_prof_pad (clk_prof),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .soft_reset   (soft_reset),
    .clk_prof     (clk_prof_tree),
    .rst_core_hw_n(rst_core_hw_n),
    .rst_core_n   (rst_core_n),
    .rst_prof_n   (rst_prof_n),
    .clk_out      (clk_out),
    .out_launch   (out_launch),
    .soft_reset_on(soft_reset_on),
    .sram_off     (scan_shift)
  );


  // tracker partition
  logic        run_valid;
  logic        run_first;
  logic [9:0]  run_track;
  logic [14:0] run_left;
  logic [14:0] run_right;
  logic [22:0] run_sum;
  logic [11:0] run_count;
  logic        run_cut_left;
  logic        run_cut_right;
  logic        trk_head_valid;
  logic        trk_head_merge;
  logic [9:0]  trk_head_track;
  logic [9:0]  trk_head_into;
  logic [10:0] trk_head_width;
  logic        trk_dec_valid;
  logic [1:0]  trk_dec_type;
  logic [9:0]  trk_dec_track;
  logic [9:0]  trk_dec_other;
  logic [10:0] trk_dec_left;
  logic [15:0] trk_line;
  logic        trk_line_end;
  logic [9:0]  trk_runs;
  logic [10:0] trk_cycles;
  logic        stat_accept;
  logic        stat_overrun;
  logic        stat_run_overflow;
  logic [3:0]  tracker_scan_out;

  aoi_tracker u_tracker (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .edge_valid       (edge_valid),
    .edge_start       (edge_start),
    .edge_end         (edge_end),
    .edge_rise0       (edge_rise0),
    .edge_fall0       (edge_fall0),
    .edge_pos0        (edge_pos0),
    .edge_rise1       (edge_rise1),
    .edge_fall1       (edge_fall1),
    .edge_pos1        (edge_pos1),
    .edge_top0        (edge_top0),
    .edge_top1        (edge_top1),
    .edge_height0     (edge_height0),
    .edge_height1     (edge_height1),
    .run_valid        (run_valid),
    .run_first        (run_first),
    .run_track        (run_track),
    .run_left         (run_left),
    .run_right        (run_right),
    .run_sum          (run_sum),
    .run_count        (run_count),
    .run_cut_left     (run_cut_left),
    .run_cut_right    (run_cut_right),
    .trk_head_valid   (trk_head_valid),
    .trk_head_merge   (trk_head_merge),
    .trk_head_track   (trk_head_track),
    .trk_head_into    (trk_head_into),
    .trk_head_width   (trk_head_width),
    .trk_dec_valid    (trk_dec_valid),
    .trk_dec_type     (trk_dec_type),
    .trk_dec_track    (trk_dec_track),
    .trk_dec_other    (trk_dec_other),
    .trk_dec_left     (trk_dec_left),
    .trk_line         (trk_line),
    .trk_line_end     (trk_line_end),
    .trk_runs         (trk_runs),
    .trk_cycles       (trk_cycles),
    .stat_accept      (stat_accept),
    .stat_overrun     (stat_overrun),
    .stat_run_overflow(stat_run_overflow),
    .scan_in          (prof_a[3:0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_out         (tracker_scan_out)
  );

  // back end: configuration, rule checker, output queue and port
  logic [14:0] rule_width_min;
  logic [14:0] rule_width_max;
  logic [11:0] rule_height_min;
  logic [11:0] rule_height_max;
  logic [14:0] rule_gap_min;
  logic        reply_valid;
  logic [31:0] reply_record;
  logic        reply_take;
  logic        line_done;
  logic        line_end_delayed;
  logic [10:0] line_cycles_delayed;
  logic [2:0]  counter_select;
  logic [15:0] counter_value;
  logic [17:0] drop_fields;
  logic        buffer_drop_violation;
  logic [1:0]  buffer_drop_track;
  logic        queue_drop_violation;
  logic        queue_drop_track;
  logic        queue_drop_reply;
  logic        queue_rec_valid;
  logic [31:0] queue_rec_data;
  logic        queue_head_valid;
  logic [31:0] queue_head_data;
  logic        queue_head_pop;

  aoi_config u_config (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .rst_core_hw_n        (rst_core_hw_n),
    .gate_test            (scan_shift),
    .tok_valid            (tok_valid),
    .tok_kind             (tok_kind),
    .tok_addr             (tok_addr),
    .tok_wdata            (tok_wdata),
    .in_error             (in_error),
    .stat_accept          (stat_accept),
    .stat_overrun         (stat_overrun),
    .stat_run_overflow    (stat_run_overflow),
    .trk_line_end         (trk_line_end),
    .line_end_delayed     (line_end_delayed),
    .line_cycles_delayed  (line_cycles_delayed),
    .line_done            (line_done),
    .buffer_drop_violation(buffer_drop_violation),
    .buffer_drop_track    (buffer_drop_track),
    .queue_drop_violation (queue_drop_violation),
    .queue_drop_track     (queue_drop_track),
    .queue_drop_reply     (queue_drop_reply),
    .queue_rec_valid      (queue_rec_valid),
    .reply_take           (reply_take),
    .counter_select       (counter_select),
    .limit_width_min      (rule_width_min),
    .limit_width_max      (rule_width_max),
    .limit_height_min     (rule_height_min),
    .limit_height_max     (rule_height_max),
    .limit_gap_min        (rule_gap_min),
    .reply_valid          (reply_valid),
    .reply_record         (reply_record),
    .counter_value        (counter_value),
    .drop_fields          (drop_fields),
    .status               (status)
  );

  aoi_rules u_rules (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .gate_test            (scan_shift),
    .run_valid            (run_valid),
    .run_first            (run_first),
    .run_track            (run_track),
    .run_left             (run_left),
    .run_right            (run_right),
    .run_sum              (run_sum),
    .run_count            (run_count),
    .run_cut_left         (run_cut_left),
    .run_cut_right        (run_cut_right),
    .trk_head_valid       (trk_head_valid),
    .trk_head_merge       (trk_head_merge),
    .trk_head_track       (trk_head_track),
    .trk_head_into        (trk_head_into),
    .trk_head_width       (trk_head_width),
    .trk_dec_valid        (trk_dec_valid),
    .trk_dec_type         (trk_dec_type),
    .trk_dec_track        (trk_dec_track),
    .trk_dec_other        (trk_dec_other),
    .trk_dec_left         (trk_dec_left),
    .trk_line             (trk_line),
    .trk_line_end         (trk_line_end),
    .trk_runs             (trk_runs),
    .trk_cycles           (trk_cycles),
    .limit_width_min      (rule_width_min),
    .limit_width_max      (rule_width_max),
    .limit_height_min     (rule_height_min),
    .limit_height_max     (rule_height_max),
    .limit_gap_min        (rule_gap_min),
    .reply_valid          (reply_valid),
    .reply_record         (reply_record),
    .counter_value        (counter_value),
    .drop_fields          (drop_fields),
    .reply_take           (reply_take),
    .line_done            (line_done),
    .line_end_delayed     (line_end_delayed),
    .line_cycles_delayed  (line_cycles_delayed),
    .buffer_drop_violation(buffer_drop_violation),
    .buffer_drop_track    (buffer_drop_track),
    .counter_select       (counter_select),
    .rec_valid            (queue_rec_valid),
    .rec_data             (queue_rec_data)
  );

  aoi_outq u_outq (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .sram_off      (scan_shift),
    .gate_test     (scan_shift),
    .rec_valid     (queue_rec_valid),
    .rec_data      (queue_rec_data),
    .head_pop      (queue_head_pop),
    .drop_violation(queue_drop_violation),
    .drop_track    (queue_drop_track),
    .drop_reply    (queue_drop_reply),
    .head_valid    (queue_head_valid),
    .head_data     (queue_head_data)
  );

  aoi_outport u_outport (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .rst_core_hw_n(rst_core_hw_n),
    .gate_test    (scan_shift),
    .out_launch   (out_launch),
    .soft_reset_on(soft_reset_on),
    .host_ready   (host_ready),
    .head_valid   (queue_head_valid),
    .head_data    (queue_head_data),
    .head_pop     (queue_head_pop),
    .out_valid    (out_valid),
    .out_data     (port_data)
  );


  // scan outputs share the low output pads
  assign out_data[15:4] = port_data[15:4];
  assign out_data[3:0]  = test_mode ? tracker_scan_out : port_data[3:0];

endmodule
