module aoi_sram_2p_512x32 (
  input  logic        clk,
  input  logic        sram_off,
  input  logic        write_enable,
  input  logic [8:0]  write_addr,
  input  logic [31:0] wdata,
  input  logic        read_enable,
  input  logic [8:0]  read_addr,
  output logic [31:0] rdata
);

  logic write_men;
  logic read_men;

  // held off in scan shift to cut shift power
  assign write_men = write_enable & ~sram_off;
  assign read_men  = read_enable & ~sram_off;

  // port A writes and port B reads; the macro has no collision logic
  // port A's mask and port B's unused write data and mask are held high by the
  // shift hold-off, not by constants, because layout gives every tied macro
  // input a tie cell of its own; they are low only while the selects are held
  // off, and port B never writes
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (write_men),
    .A_WEN      (1'b1),
    .A_REN      (1'b0),
    .A_ADDR     (write_addr),
    .A_DIN      (wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (),
    .A_BM       ({32{~sram_off}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN (32'd0),
    .A_BIST_BM  (32'd0),
    .B_CLK      (clk),
    .B_MEN      (read_men),
    .B_WEN      (1'b0),
    .B_REN      (1'b1),
    .B_ADDR     (read_addr),
    .B_DIN      ({32{~sram_off}}),
    .B_DLY      (1'b1),
    .B_DOUT     (rdata),
    .B_BM       ({32{~sram_off}}),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR(9'd0),
    .B_BIST_DIN (32'd0),
    .B_BIST_BM  (32'd0)
  );

endmodule
