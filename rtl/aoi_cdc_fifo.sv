module aoi_cdc_fifo #(
  parameter int WIDTH = 25,
  parameter int ADDR_BITS = 5
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             gate_test,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [WIDTH-1:0]   store [DEPTH];
  logic [ADDR_BITS:0] wr_bin_q;
  logic [ADDR_BITS:0] wr_gray_q;
  logic [ADDR_BITS:0] wr_bin_next;
  logic [ADDR_BITS:0] rd_bin_q;
  logic [ADDR_BITS:0] rd_gray_q;
  logic [ADDR_BITS:0] rd_bin_next;
  logic [ADDR_BITS:0] wr_gray_sync;
  logic [ADDR_BITS:0] rd_gray_sync;
  logic               write;
  logic               store_empty;
  logic               load;
  logic               out_valid_q;
  logic [WIDTH-1:0]   out_data_q;
  logic               clk_out_data;

  // write side
  assign wr_full     = wr_gray_q == {~rd_gray_sync[ADDR_BITS:ADDR_BITS-1], rd_gray_sync[ADDR_BITS-2:0]};
  assign write       = wr_en & ~wr_full;
  assign wr_bin_next = wr_bin_q + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin_q  <= '0;
      wr_gray_q <= '0;
    end else if (write) begin
      wr_bin_q  <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // store words, in a block named store_q to match the crossing constraints
  for (genvar w = 0; w < DEPTH; w++) begin : store_q
    logic             word_load;
    logic             clk_word;
    logic [WIDTH-1:0] word_q;

    assign word_load = wr_en & (wr_bin_q[ADDR_BITS-1:0] == ADDR_BITS'(w));
    assign store[w]  = word_q;

    aoi_clk_gate u_word_gate (
      .clk        (wr_clk),
      .reset_n    (wr_rst_n),
      .enable     (word_load),
      .test_enable(gate_test),
      .gated_clk  (clk_word)
    );

    always_ff @(posedge clk_word or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        word_q <= '0;
      end else if (write && word_load) begin
        word_q <= wr_data;
      end
    end
  end

  // pointer crossings
  aoi_sync #(.WIDTH(ADDR_BITS + 1)) u_rd_to_wr (
    .clk     (wr_clk),
    .rst_n   (wr_rst_n),
    .async_in(rd_gray_q),
    .sync_out(rd_gray_sync)
  );

  aoi_sync #(.WIDTH(ADDR_BITS + 1)) u_wr_to_rd (
    .clk     (rd_clk),
    .rst_n   (rd_rst_n),
    .async_in(wr_gray_q),
    .sync_out(wr_gray_sync)
  );

  // read side, with an output register that keeps the store's read mux
  // out of the reader's logic
  assign store_empty = rd_gray_q == wr_gray_sync;
  assign load        = ~store_empty & (~out_valid_q | rd_en);
  assign rd_bin_next = rd_bin_q + 1'b1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin_q    <= '0;
      rd_gray_q   <= '0;
      out_valid_q <= 1'b0;
    end else if (load) begin
      rd_bin_q    <= rd_bin_next;
      rd_gray_q   <= rd_bin_next ^ (rd_bin_next >> 1);
      out_valid_q <= 1'b1;
    end else if (rd_en) begin
      out_valid_q <= 1'b0;
    end
  end

  aoi_clk_gate u_out_data_gate (
    .clk        (rd_clk),
    .reset_n    (rd_rst_n),
    .enable     (~store_empty),
    .test_enable(gate_test),
    .gated_clk  (clk_out_data)
  );

  always_ff @(posedge clk_out_data or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      out_data_q <= '0;
    end else if (load) begin
      out_data_q <= store[rd_bin_q[ADDR_BITS-1:0]];
    end
  end

  assign rd_empty = ~out_valid_q;
  assign rd_data  = out_data_q;

endmodule
