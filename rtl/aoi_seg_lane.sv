module aoi_seg_lane #(
  parameter bit ODD = 1'b0
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_core_hw_n,
  input  logic        sram_off,
  input  logic        gate_test,
  input  logic        slot_data,
  input  logic        slot_start,
  input  logic        slot_end,
  input  logic        slot_cal,
  input  logic        slot_write,
  input  logic        slot_read,
  input  logic [10:0] slot_index,
  input  logic [4:0]  slot_addr,
  input  logic [11:0] slot_a,
  input  logic [11:0] slot_b,
  output logic [11:0] height_now,
  output logic [11:0] height_kept,
  input  logic [11:0] other_now,
  input  logic [11:0] other_kept,
  output logic [4:0]  stage_data,
  output logic        stage_start,
  output logic        stage_end,
  output logic [11:0] thr_low,
  output logic [11:0] thr_high,
  input  logic [4:0]  lead_data,
  input  logic        lead_start,
  input  logic        lead_end,
  input  logic [11:0] lead_thr_low,
  input  logic [11:0] lead_thr_high,
  output logic        column_valid,
  output logic [11:0] column_height,
  output logic        column_top,
  output logic        column_above,
  output logic        out_start,
  output logic        out_end,
  output logic        out_write,
  output logic        out_read,
  output logic [4:0]  out_addr,
  output logic [23:0] out_wdata
);

  localparam int STAGES = 7;

  // slot control and tokens, one entry per stage
  logic [4:0]        data_q;
  logic [STAGES-1:0] start_q;
  logic [STAGES-1:0] end_q;
  logic [STAGES-1:0] write_q;
  logic [STAGES-1:0] read_q;
  logic [4:0]        addr_stage  [STAGES];
  logic [23:0]       wdata_stage [STAGES];

  logic        bank_slot;
  logic        bank_write;
  logic        bank_read;
  logic        clk_bank_addr;
  logic        clk_bank_wdata;
  logic        bank_write_q;
  logic        bank_hi_q;
  logic [8:0]  bank_addr_q;
  logic [23:0] bank_wdata_q;
  logic [31:0] rdata_lo;
  logic [31:0] rdata_hi;
  logic        select_hi_q;
  logic [11:0] sample_q;
  logic [11:0] sample_read_q;
  logic [11:0] sample_offset_q;
  logic [23:0] calibration_q;
  logic        clk_read;
  logic        clk_calibration;
  logic        clk_product;
  logic        clk_height;

  logic signed [13:0] offset_sum;
  logic [12:0] offset_height;
  logic [18:0] product_lo_q;
  logic [18:0] product_hi_q;
  logic        negative_q;
  logic [24:0] product;
  logic [13:0] scaled;
  logic [11:0] height_q;

  logic [11:0] kept_q;
  logic        kept_valid_q;
  logic        kept_load;
  logic        clk_kept;
  logic [11:0] smooth_left;
  logic [11:0] smooth_center;
  logic [11:0] smooth_right;
  logic        smooth_valid;
  logic [13:0] smooth_sum;
  logic [11:0] smooth_q;
  logic        smooth_valid_q;

  logic [11:0] thr_low_q;
  logic [11:0] thr_high_q;
  logic        thr_low_write;
  logic        thr_high_write;
  logic        clk_thr_low;
  logic        clk_thr_high;
  logic [12:0] half_sum;

  // control pipeline
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      data_q  <= '0;
      start_q <= '0;
      end_q   <= '0;
      write_q <= '0;
      read_q  <= '0;
    end else begin
      data_q  <= {data_q[3:0], slot_data};
      start_q <= {start_q[STAGES-2:0], slot_start};
      end_q   <= {end_q[STAGES-2:0], slot_end};
      write_q <= {write_q[STAGES-2:0], slot_write};
      read_q  <= {read_q[STAGES-2:0], slot_read};
    end
  end

  // token address and data
  for (genvar i = 0; i < STAGES; i++) begin : g_token
    logic        token_load;
    logic        clk_token;
    logic [4:0]  addr_d;
    logic [23:0] wdata_d;
    logic [4:0]  addr_q;
    logic [23:0] wdata_q;

    if (i == 0) begin : g_first
      assign token_load = slot_write | slot_read;
      assign addr_d     = slot_addr;
      assign wdata_d    = slot_write ? {slot_b, slot_a} : 24'd0;
    end else begin : g_next
      assign token_load = write_q[i-1] | read_q[i-1];
      assign addr_d     = addr_stage[i-1];
      assign wdata_d    = wdata_stage[i-1];
    end

    assign addr_stage[i]  = addr_q;
    assign wdata_stage[i] = wdata_q;

    aoi_clk_gate u_token_gate (
      .clk        (clk_core),
      .reset_n    (rst_core_n),
      .enable     (token_load),
      .test_enable(gate_test),
      .gated_clk  (clk_token)
    );

    always_ff @(posedge clk_token or negedge rst_core_n) begin
      if (!rst_core_n) begin
        addr_q  <= '0;
        wdata_q <= '0;
      end else begin
        addr_q  <= addr_d;
        wdata_q <= wdata_d;
      end
    end
  end

  // lane A's stage flags and threshold copies serve both lanes, so lane B
  // leaves its own unread and they are not built
  assign stage_data  = data_q;
  assign stage_start = start_q[4];
  assign stage_end   = end_q[4];
  assign thr_low     = thr_low_q;
  assign thr_high    = thr_high_q;

  // bank access
  assign bank_slot  = slot_data | slot_cal;
  assign bank_write = slot_cal & (slot_index[0] == ODD);
  assign bank_read  = lead_data[0];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bank_write_q <= 1'b0;
    end else begin
      bank_write_q <= bank_write;
    end
  end

  aoi_clk_gate u_bank_addr_gate (
    .clk        (clk_core),
    .reset_n    (rst_core_n),
    .enable     (bank_slot),
    .test_enable(gate_test),
    .gated_clk  (clk_bank_addr)
  );

  // The banks keep their words through every reset, and a reset tree falls
  // at any phase of clk_core, so the select, address and data of a write have
  // no reset and a reset can drop only the requests.
  always_ff @(posedge clk_bank_addr) begin
    if (slot_data) begin
      bank_hi_q   <= slot_index[0];
      bank_addr_q <= slot_index[9:1];
    end else begin
      bank_hi_q   <= slot_index[1];
      bank_addr_q <= slot_index[10:2];
    end
  end

  always_ff @(posedge clk_bank_addr or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sample_q <= '0;
    end else begin
      sample_q <= ODD ? slot_b : slot_a;
    end
  end

  aoi_clk_gate u_bank_wdata_gate (
    .clk        (clk_core),
    .reset_n    (rst_core_n),
    .enable     (bank_write),
    .test_enable(gate_test),
    .gated_clk  (clk_bank_wdata)
  );

  always_ff @(posedge clk_bank_wdata) begin
    bank_wdata_q <= {slot_b, slot_a};
  end

  // calibration banks
  aoi_sram_1p_512x32 u_bank_lo (
    .clk     (clk_core),
    .sram_off(sram_off),
    .enable  ((bank_read | bank_write_q) & ~bank_hi_q),
    .write   (bank_write_q),
    .addr    (bank_addr_q),
    .wdata   ({8'd0, bank_wdata_q}),
    .rdata   (rdata_lo)
  );

  aoi_sram_1p_512x32 u_bank_hi (
    .clk     (clk_core),
    .sram_off(sram_off),
    .enable  ((bank_read | bank_write_q) & bank_hi_q),
    .write   (bank_write_q),
    .addr    (bank_addr_q),
    .wdata   ({8'd0, bank_wdata_q}),
    .rdata   (rdata_hi)
  );

  // column stages, each read only in the cycle after its data flag
  aoi_clk_gate u_read_gate (
    .clk        (clk_core),
    .reset_n    (rst_core_n),
    .enable     (lead_data[0]),
    .test_enable(gate_test),
    .gated_clk  (clk_read)
  );

  aoi_clk_gate u_calibration_gate (
    .clk        (clk_core),
    .reset_n    (rst_core_n),
    .enable     (lead_data[1]),
    .test_enable(gate_test),
    .gated_clk  (clk_calibration)
  );

  aoi_clk_gate u_product_gate (
    .clk        (clk_core),
    .reset_n    (rst_core_n),
    .enable     (lead_data[2]),
    .test_enable(gate_test),
    .gated_clk  (clk_product)
  );

  aoi_clk_gate u_height_gate (
    .clk        (clk_core),
    .reset_n    (rst_core_n),
    .enable     (lead_data[3]),
    .test_enable(gate_test),
    .gated_clk  (clk_height)
  );

  always_ff @(posedge clk_read or negedge rst_core_n) begin
    if (!rst_core_n) begin
      select_hi_q   <= 1'b0;
      sample_read_q <= '0;
    end else begin
      select_hi_q   <= bank_hi_q;
      sample_read_q <= sample_q;
    end
  end

  // only the bank mux may sit between the macro outputs and this register,
  // because read data arrive about 7.0 ns after the clock
  always_ff @(posedge clk_calibration or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sample_offset_q <= '0;
      calibration_q   <= '0;
    end else begin
      sample_offset_q <= sample_read_q;
      calibration_q   <= select_hi_q ? rdata_hi[23:0] : rdata_lo[23:0];
    end
  end

  // offset and first half of the gain
  assign offset_sum    = $signed({2'b0, sample_offset_q}) + $signed({{2{calibration_q[11]}}, calibration_q[11:0]});
  assign offset_height = offset_sum[12:0];

  always_ff @(posedge clk_product or negedge rst_core_n) begin
    if (!rst_core_n) begin
      product_lo_q <= '0;
      product_hi_q <= '0;
      negative_q   <= 1'b0;
    end else begin
      product_lo_q <= offset_height * calibration_q[17:12];
      product_hi_q <= offset_height * calibration_q[23:18];
      negative_q   <= offset_sum[13];
    end
  end

  // second half of the gain, scaled and clamped
  assign product = {6'b0, product_lo_q} + {product_hi_q, 6'b0};
  assign scaled  = product[24:11];

  always_ff @(posedge clk_height or negedge rst_core_n) begin
    if (!rst_core_n) begin
      height_q <= '0;
    end else if (negative_q) begin
      height_q <= '0;
    end else if (scaled[13:12] != 2'b0) begin
      height_q <= 12'd4095;
    end else begin
      height_q <= scaled[11:0];
    end
  end

  assign height_now  = height_q;
  assign height_kept = kept_q;

  // smoothing, one word behind in the odd lane
  always_comb begin
    if (ODD) begin
      smooth_left   = other_kept;
      smooth_center = kept_q;
      smooth_right  = lead_end ? kept_q : other_now;
      smooth_valid  = kept_valid_q & (lead_data[4] | lead_end);
    end else begin
      smooth_left   = kept_valid_q ? other_kept : height_q;
      smooth_center = height_q;
      smooth_right  = other_now;
      smooth_valid  = lead_data[4];
    end
  end

  assign smooth_sum = {2'b0, smooth_left} + {1'b0, smooth_center, 1'b0} + {2'b0, smooth_right};

  assign kept_load = lead_start | lead_data[4];

  aoi_clk_gate u_kept_gate (
    .clk        (clk_core),
    .reset_n    (rst_core_n),
    .enable     (kept_load),
    .test_enable(gate_test),
    .gated_clk  (clk_kept)
  );

  always_ff @(posedge clk_kept or negedge rst_core_n) begin
    if (!rst_core_n) begin
      kept_q       <= '0;
      kept_valid_q <= 1'b0;
    end else if (lead_start) begin
      kept_q       <= '0;
      kept_valid_q <= 1'b0;
    end else if (lead_data[4]) begin
      kept_q       <= height_q;
      kept_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      smooth_q       <= '0;
      smooth_valid_q <= 1'b0;
    end else begin
      smooth_q       <= smooth_valid ? smooth_sum[13:2] : 12'd0;
      smooth_valid_q <= smooth_valid;
    end
  end

  // threshold copies
  assign thr_low_write  = write_q[5] & (addr_stage[5] == 5'd1);
  assign thr_high_write = write_q[5] & (addr_stage[5] == 5'd2);

  aoi_clk_gate u_thr_low_gate (
    .clk        (clk_core),
    .reset_n    (rst_core_hw_n),
    .enable     (thr_low_write),
    .test_enable(gate_test),
    .gated_clk  (clk_thr_low)
  );

  aoi_clk_gate u_thr_high_gate (
    .clk        (clk_core),
    .reset_n    (rst_core_hw_n),
    .enable     (thr_high_write),
    .test_enable(gate_test),
    .gated_clk  (clk_thr_high)
  );

  always_ff @(posedge clk_thr_low or negedge rst_core_hw_n) begin
    if (!rst_core_hw_n) begin
      thr_low_q <= 12'd512;
    end else if (thr_low_write) begin
      thr_low_q <= wdata_stage[5][11:0];
    end
  end

  always_ff @(posedge clk_thr_high or negedge rst_core_hw_n) begin
    if (!rst_core_hw_n) begin
      thr_high_q <= 12'd1536;
    end else if (thr_high_write) begin
      thr_high_q <= wdata_stage[5][11:0];
    end
  end

  // classification
  assign half_sum = {1'b0, lead_thr_low} + {1'b0, lead_thr_high};

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      column_valid  <= 1'b0;
      column_height <= '0;
      column_top    <= 1'b0;
      column_above  <= 1'b0;
    end else begin
      column_valid  <= smooth_valid_q;
      column_height <= smooth_q;
      column_top    <= smooth_valid_q & (smooth_q >= lead_thr_high);
      column_above  <= smooth_valid_q & (smooth_q >= half_sum[12:1]);
    end
  end

  assign out_start = start_q[6];
  assign out_end   = end_q[6];
  assign out_write = write_q[6];
  assign out_read  = read_q[6];
  assign out_addr  = addr_stage[6];
  assign out_wdata = wdata_stage[6];

endmodule
