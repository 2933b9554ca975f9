module aoi_clkrst (
  input  logic clk_core,
  input  logic clk_prof_pad,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic soft_reset,
  output logic clk_prof,
  output logic rst_core_hw_n,
  output logic rst_core_n,
  output logic rst_prof_n,
  output logic clk_out,
  output logic out_launch,
  output logic soft_reset_on,
  output logic sram_off
);

  logic core_sync_n;
  logic soft_reset_q;
  logic divider_q;

  // test clock mux: scan clocks the profile domain from the clk_core pad
  aoi_clk_mux u_prof_clk_mux (
    .clk0   (clk_prof_pad),
    .clk1   (clk_core),
    .select (test_mode),
    .clk_out(clk_prof)
  );

  // reset synchronizers
  aoi_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .async_rst_n(rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_sync_n)
  );

  aoi_reset_sync u_prof_reset_sync (
    .clk        (clk_prof),
    .async_rst_n(rst_n),
    .test_mode  (test_mode),
    .rst_n      (rst_prof_n)
  );

  // soft reset of the core datapath
  always_ff @(posedge clk_core or negedge core_sync_n) begin
    if (!core_sync_n) begin
      soft_reset_q <= 1'b0;
    end else begin
      soft_reset_q <= soft_reset & ~test_mode;
    end
  end

  assign rst_core_hw_n = core_sync_n;
  assign rst_core_n    = core_sync_n & (~soft_reset_q | test_mode);
  assign soft_reset_on = soft_reset_q;

  // clk_out divider; data leave on the core edge at which clk_out falls
  always_ff @(posedge clk_core or negedge core_sync_n) begin
    if (!core_sync_n) begin
      divider_q <= 1'b0;
    end else begin
      divider_q <= ~divider_q;
    end
  end

  assign clk_out    = divider_q;
  assign out_launch = divider_q;

  assign sram_off = test_mode & scan_en;

endmodule
