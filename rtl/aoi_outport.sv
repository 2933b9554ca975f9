module aoi_outport (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_core_hw_n,
  input  logic        gate_test,
  input  logic        out_launch,
  input  logic        soft_reset_on,
  input  logic        host_ready,
  input  logic        head_valid,
  input  logic [31:0] head_data,
  output logic        head_pop,
  output logic        out_valid,
  output logic [15:0] out_data
);

  logic        ready;
  logic        second_beat_q;
  logic [15:0] low_half_q;
  logic        out_valid_q;
  logic [15:0] out_data_q;

  aoi_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_ready_sync (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .async_in(host_ready),
    .sync_out(ready)
  );

  // a record starts only on a launch edge with the host ready
  assign head_pop = out_launch && !second_beat_q && ready && head_valid;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      second_beat_q <= 1'b0;
    end else if (out_launch) begin
      second_beat_q <= head_pop;
    end
  end

  always_ff @(posedge clk_core) begin
    if (head_pop) begin
      low_half_q <= head_data[15:0];
    end
  end

  // pad registers
  // Only the chip reset clears them at once. A soft reset starts at any core
  // edge, so it clears them on the next launch edge, to keep every change out
  // of the host's hold window after a rising clk_out.
  always_ff @(posedge clk_core or negedge rst_core_hw_n) begin
    if (!rst_core_hw_n) begin
      out_valid_q <= 1'b0;
      out_data_q  <= 16'd0;
    end else if (out_launch) begin
      if (soft_reset_on) begin
        out_valid_q <= 1'b0;
        out_data_q  <= 16'd0;
      end else if (second_beat_q) begin
        out_valid_q <= 1'b1;
        out_data_q  <= low_half_q;
      end else if (head_pop) begin
        out_valid_q <= 1'b1;
        out_data_q  <= head_data[31:16];
      end else begin
        out_valid_q <= 1'b0;
      end
    end
  end

  // the hold multicycle from these registers to the output pads rests on this
  assert property (@(posedge clk_core) disable iff (!rst_core_hw_n || gate_test) !out_launch |=> ($stable(out_data_q) && $stable(out_valid_q)));

  assign out_valid = out_valid_q;
  assign out_data  = out_data_q;

endmodule
