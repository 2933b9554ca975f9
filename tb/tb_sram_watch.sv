module tb_sram_watch (
  input logic clk,
  input logic men
);

  int edges = 0;

  initial begin
    tb_svendborg_aoi.watch_ports++;
  end

  always @(posedge clk) begin
    if (tb_svendborg_aoi.test_mode === 1'b1 && tb_svendborg_aoi.scan_en === 1'b1) begin
      edges++;
      if (men !== 1'b0) begin
        tb_svendborg_aoi.shift_accesses++;
        $display("%0t ps: %m: memory enable %b at a clock edge in scan shift", $time, men);
      end
    end
  end

  always @(negedge tb_svendborg_aoi.scan_en) begin
    if (edges > 0) begin
      tb_svendborg_aoi.shift_ports++;
    end
    edges = 0;
  end

endmodule

bind RM_IHPSG13_1P_512x32_c2_bm_bist tb_sram_watch u_shift_watch (.clk(A_CLK), .men(A_MEN));
bind RM_IHPSG13_1P_512x64_c2_bm_bist tb_sram_watch u_shift_watch (.clk(A_CLK), .men(A_MEN));
bind RM_IHPSG13_2P_512x32_c2_bm_bist tb_sram_watch u_shift_watch_a (.clk(A_CLK), .men(A_MEN));
bind RM_IHPSG13_2P_512x32_c2_bm_bist tb_sram_watch u_shift_watch_b (.clk(B_CLK), .men(B_MEN));
