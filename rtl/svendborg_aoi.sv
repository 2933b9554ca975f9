module svendborg_aoi (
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

  logic        clk_core_c;
  logic        rst_n_c;
  logic        host_ready_c;
  logic        test_mode_c;
  logic        scan_en_c;
  logic        clk_prof_c;
  logic        prof_sol_c;
  logic        prof_valid_c;
  logic [11:0] prof_a_c;
  logic [11:0] prof_b_c;
  logic        clk_out_c;
  logic        out_valid_c;
  logic [15:0] out_data_c;
  logic [3:0]  status_c;

  // input pads
  sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core), .p2c(clk_core_c));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_c));
  sg13g2_IOPadIn u_pad_host_ready (.pad(host_ready), .p2c(host_ready_c));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_c));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_c));
  sg13g2_IOPadIn u_pad_clk_prof (.pad(clk_prof), .p2c(clk_prof_c));
  sg13g2_IOPadIn u_pad_prof_sol (.pad(prof_sol), .p2c(prof_sol_c));
  sg13g2_IOPadIn u_pad_prof_valid (.pad(prof_valid), .p2c(prof_valid_c));
  sg13g2_IOPadIn u_pad_prof_a_0 (.pad(prof_a[0]), .p2c(prof_a_c[0]));
  sg13g2_IOPadIn u_pad_prof_a_1 (.pad(prof_a[1]), .p2c(prof_a_c[1]));
  sg13g2_IOPadIn u_pad_prof_a_2 (.pad(prof_a[2]), .p2c(prof_a_c[2]));
  sg13g2_IOPadIn u_pad_prof_a_3 (.pad(prof_a[3]), .p2c(prof_a_c[3]));
  sg13g2_IOPadIn u_pad_prof_a_4 (.pad(prof_a[4]), .p2c(prof_a_c[4]));
  sg13g2_IOPadIn u_pad_prof_a_5 (.pad(prof_a[5]), .p2c(prof_a_c[5]));
  sg13g2_IOPadIn u_pad_prof_a_6 (.pad(prof_a[6]), .p2c(prof_a_c[6]));
  sg13g2_IOPadIn u_pad_prof_a_7 (.pad(prof_a[7]), .p2c(prof_a_c[7]));
  sg13g2_IOPadIn u_pad_prof_a_8 (.pad(prof_a[8]), .p2c(prof_a_c[8]));
  sg13g2_IOPadIn u_pad_prof_a_9 (.pad(prof_a[9]), .p2c(prof_a_c[9]));
  sg13g2_IOPadIn u_pad_prof_a_10 (.pad(prof_a[10]), .p2c(prof_a_c[10]));
  sg13g2_IOPadIn u_pad_prof_a_11 (.pad(prof_a[11]), .p2c(prof_a_c[11]));
  sg13g2_IOPadIn u_pad_prof_b_0 (.pad(prof_b[0]), .p2c(prof_b_c[0]));
  sg13g2_IOPadIn u_pad_prof_b_1 (.pad(prof_b[1]), .p2c(prof_b_c[1]));
  sg13g2_IOPadIn u_pad_prof_b_2 (.pad(prof_b[2]), .p2c(prof_b_c[2]));
  sg13g2_IOPadIn u_pad_prof_b_3 (.pad(prof_b[3]), .p2c(prof_b_c[3]));
  sg13g2_IOPadIn u_pad_prof_b_4 (.pad(prof_b[4]), .p2c(prof_b_c[4]));
  sg13g2_IOPadIn u_pad_prof_b_5 (.pad(prof_b[5]), .p2c(prof_b_c[5]));
  sg13g2_IOPadIn u_pad_prof_b_6 (.pad(prof_b[6]), .p2c(prof_b_c[6]));
  sg13g2_IOPadIn u_pad_prof_b_7 (.pad(prof_b[7]), .p2c(prof_b_c[7]));
  sg13g2_IOPadIn u_pad_prof_b_8 (.pad(prof_b[8]), .p2c(prof_b_c[8]));
  sg13g2_IOPadIn u_pad_prof_b_9 (.pad(prof_b[9]), .p2c(prof_b_c[9]));
  sg13g2_IOPadIn u_pad_prof_b_10 (.pad(prof_b[10]), .p2c(prof_b_c[10]));
  sg13g2_IOPadIn u_pad_prof_b_11 (.pad(prof_b[11]), .p2c(prof_b_c[11]));

  // output pads
  sg13g2_IOPadOut30mA u_pad_clk_out (.pad(clk_out), .c2p(clk_out_c));
  sg13g2_IOPadOut30mA u_pad_out_valid (.pad(out_valid), .c2p(out_valid_c));
  sg13g2_IOPadOut30mA u_pad_out_data_0 (.pad(out_data[0]), .c2p(out_data_c[0]));
  sg13g2_IOPadOut30mA u_pad_out_data_1 (.pad(out_data[1]), .c2p(out_data_c[1]));
  sg13g2_IOPadOut30mA u_pad_out_data_2 (.pad(out_data[2]), .c2p(out_data_c[2]));
  sg13g2_IOPadOut30mA u_pad_out_data_3 (.pad(out_data[3]), .c2p(out_data_c[3]));
  sg13g2_IOPadOut30mA u_pad_out_data_4 (.pad(out_data[4]), .c2p(out_data_c[4]));
  sg13g2_IOPadOut30mA u_pad_out_data_5 (.pad(out_data[5]), .c2p(out_data_c[5]));
  sg13g2_IOPadOut30mA u_pad_out_data_6 (.pad(out_data[6]), .c2p(out_data_c[6]));
  sg13g2_IOPadOut30mA u_pad_out_data_7 (.pad(out_data[7]), .c2p(out_data_c[7]));
  sg13g2_IOPadOut30mA u_pad_out_data_8 (.pad(out_data[8]), .c2p(out_data_c[8]));
  sg13g2_IOPadOut30mA u_pad_out_data_9 (.pad(out_data[9]), .c2p(out_data_c[9]));
  sg13g2_IOPadOut30mA u_pad_out_data_10 (.pad(out_data[10]), .c2p(out_data_c[10]));
  sg13g2_IOPadOut30mA u_pad_out_data_11 (.pad(out_data[11]), .c2p(out_data_c[11]));
  sg13g2_IOPadOut30mA u_pad_out_data_12 (.pad(out_data[12]), .c2p(out_data_c[12]));
  sg13g2_IOPadOut30mA u_pad_out_data_13 (.pad(out_data[13]), .c2p(out_data_c[13]));
  sg13g2_IOPadOut30mA u_pad_out_data_14 (.pad(out_data[14]), .c2p(out_data_c[14]));
  sg13g2_IOPadOut30mA u_pad_out_data_15 (.pad(out_data[15]), .c2p(out_data_c[15]));
  sg13g2_IOPadOut4mA u_pad_status_0 (.pad(status[0]), .c2p(status_c[0]));
  sg13g2_IOPadOut4mA u_pad_status_1 (.pad(status[1]), .c2p(status_c[1]));
  sg13g2_IOPadOut4mA u_pad_status_2 (.pad(status[2]), .c2p(status_c[2]));
  sg13g2_IOPadOut4mA u_pad_status_3 (.pad(status[3]), .c2p(status_c[3]));

  // supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();

  // analog pads reserved for the next revision
  (* keep *) sg13g2_IOPadAnalog u_pad_reserved_north_0 ();
  (* keep *) sg13g2_IOPadAnalog u_pad_reserved_north_1 ();
  (* keep *) sg13g2_IOPadAnalog u_pad_reserved_north_2 ();
  (* keep *) sg13g2_IOPadAnalog u_pad_reserved_east_0 ();
  (* keep *) sg13g2_IOPadAnalog u_pad_reserved_east_1 ();
  (* keep *) sg13g2_IOPadAnalog u_pad_reserved_east_2 ();

  aoi_core u_core (
    .clk_core   (clk_core_c),
    .rst_n      (rst_n_c),
    .host_ready (host_ready_c),
    .test_mode  (test_mode_c),
    .scan_en    (scan_en_c),
    .clk_prof   (clk_prof_c),
    .prof_sol   (prof_sol_c),
    .prof_valid (prof_valid_c),
    .prof_a     (prof_a_c),
    .prof_b     (prof_b_c),
    .clk_out    (clk_out_c),
    .out_valid  (out_valid_c),
    .out_data   (out_data_c),
    .status     (status_c)
  );

endmodule
