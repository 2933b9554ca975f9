module aoi_tracker (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        edge_valid,
  input  logic        edge_start,
  input  logic        edge_end,
  input  logic        edge_rise0,
  input  logic        edge_fall0,
  input  logic [14:0] edge_pos0,
  input  logic        edge_rise1,
  input  logic        edge_fall1,
  input  logic [14:0] edge_pos1,
  input  logic        edge_top0,
  input  logic        edge_top1,
  input  logic [11:0] edge_height0,
  input  logic [11:0] edge_height1,

  output logic        run_valid,
  output logic        run_first,
  output logic [9:0]  run_track,
  output logic [14:0] run_left,
  output logic [14:0] run_right,
  output logic [22:0] run_sum,
  output logic [11:0] run_count,
  output logic        run_cut_left,
  output logic        run_cut_right,

  output logic        trk_head_valid,
  output logic        trk_head_merge,
  output logic [9:0]  trk_head_track,
  output logic [9:0]  trk_head_into,
  output logic [10:0] trk_head_width,
  output logic        trk_dec_valid,
  output logic [1:0]  trk_dec_type,
  output logic [9:0]  trk_dec_track,
  output logic [9:0]  trk_dec_other,
  output logic [10:0] trk_dec_left,
  output logic [15:0] trk_line,
  output logic        trk_line_end,
  output logic [9:0]  trk_runs,
  output logic [10:0] trk_cycles,

  output logic        stat_accept,
  output logic        stat_overrun,
  output logic        stat_run_overflow,

  input  logic [3:0]  scan_in,
  input  logic        scan_en,
  input  logic        test_mode,
  output logic [3:0]  scan_out
);

  logic scan_shift;

  // scan is stitched in the layout; in shift the SRAMs are held off and the
  // clock gates pass every edge
  assign scan_out = 4'b0000;
  assign scan_shift = test_mode & scan_en;

  // bank hand-off
  logic [1:0]       bank_full;
  logic [1:0][9:0]  bank_runs;
  logic [1:0]       bank_cut_left;
  logic [1:0]       bank_cut_right;
  logic [1:0][15:0] bank_line;
  logic             bank_release;
  logic             bank_release_id;

  // run lists
  logic             list_read;
  logic             list_read_bank;
  logic [8:0]       list_read_addr;
  logic [1:0]       list_enable;
  logic [1:0]       list_write;
  logic [1:0][8:0]  list_addr;
  logic [1:0][63:0] list_wdata;
  logic [1:0][63:0] list_rdata;

  // track state
  logic [1:0]       state_write;
  logic [1:0][8:0]  state_write_addr;
  logic [1:0][31:0] state_wdata;
  logic [1:0]       state_read;
  logic [1:0][8:0]  state_read_addr;
  logic [1:0][31:0] state_rdata;

  aoi_run_builder u_run_builder (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .gate_test         (scan_shift),
    .edge_valid        (edge_valid),
    .edge_start        (edge_start),
    .edge_end          (edge_end),
    .edge_rise0        (edge_rise0),
    .edge_fall0        (edge_fall0),
    .edge_pos0         (edge_pos0),
    .edge_rise1        (edge_rise1),
    .edge_fall1        (edge_fall1),
    .edge_pos1         (edge_pos1),
    .edge_top0         (edge_top0),
    .edge_top1         (edge_top1),
    .edge_height0      (edge_height0),
    .edge_height1      (edge_height1),
    .stat_accept       (stat_accept),
    .stat_overrun      (stat_overrun),
    .stat_run_overflow (stat_run_overflow),
    .bank_full         (bank_full),
    .bank_runs         (bank_runs),
    .bank_cut_left     (bank_cut_left),
    .bank_cut_right    (bank_cut_right),
    .bank_line         (bank_line),
    .bank_release      (bank_release),
    .bank_release_id   (bank_release_id),
    .list_read         (list_read),
    .list_read_bank    (list_read_bank),
    .list_read_addr    (list_read_addr),
    .list_enable       (list_enable),
    .list_write        (list_write),
    .list_addr         (list_addr),
    .list_wdata        (list_wdata)
  );

  aoi_track u_track (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .gate_test        (scan_shift),
    .bank_full        (bank_full),
    .bank_runs        (bank_runs),
    .bank_cut_left    (bank_cut_left),
    .bank_cut_right   (bank_cut_right),
    .bank_line        (bank_line),
    .bank_release     (bank_release),
    .bank_release_id  (bank_release_id),
    .list_read        (list_read),
    .list_read_bank   (list_read_bank),
    .list_read_addr   (list_read_addr),
    .list_rdata       (list_rdata),
    .state_write      (state_write),
    .state_write_addr (state_write_addr),
    .state_wdata      (state_wdata),
    .state_read       (state_read),
    .state_read_addr  (state_read_addr),
    .state_rdata      (state_rdata),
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
    .trk_cycles       (trk_cycles)
  );

  // run-list banks
  aoi_sram_1p_512x64 u_list0 (
    .clk      (clk_core),
    .sram_off (scan_shift),
    .enable   (list_enable[0]),
    .write    (list_write[0]),
    .addr     (list_addr[0]),
    .wdata    (list_wdata[0]),
    .rdata    (list_rdata[0])
  );

  aoi_sram_1p_512x64 u_list1 (
    .clk      (clk_core),
    .sram_off (scan_shift),
    .enable   (list_enable[1]),
    .write    (list_write[1]),
    .addr     (list_addr[1]),
    .wdata    (list_wdata[1]),
    .rdata    (list_rdata[1])
  );

  // track state, even and odd list positions
  aoi_sram_2p_512x32 u_state0 (
    .clk          (clk_core),
    .sram_off     (scan_shift),
    .write_enable (state_write[0]),
    .write_addr   (state_write_addr[0]),
    .wdata        (state_wdata[0]),
    .read_enable  (state_read[0]),
    .read_addr    (state_read_addr[0]),
    .rdata        (state_rdata[0])
  );

  aoi_sram_2p_512x32 u_state1 (
    .clk          (clk_core),
    .sram_off     (scan_shift),
    .write_enable (state_write[1]),
    .write_addr   (state_write_addr[1]),
    .wdata        (state_wdata[1]),
    .read_enable  (state_read[1]),
    .read_addr    (state_read_addr[1]),
    .rdata        (state_rdata[1])
  );

endmodule
