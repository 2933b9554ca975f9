module aoi_outq (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        sram_off,
  input  logic        gate_test,
  input  logic        rec_valid,
  input  logic [31:0] rec_data,
  input  logic        head_pop,
  output logic        drop_violation,
  output logic        drop_track,
  output logic        drop_reply,
  output logic        head_valid,
  output logic [31:0] head_data
);

  localparam logic [9:0] VIOLATION_LIMIT = 10'd384;
  localparam logic [9:0] TRACK_LIMIT     = 10'd508;
  localparam logic [9:0] REPLY_LIMIT     = 10'd512;

  logic        is_violation;
  logic        is_reply;
  logic [9:0]  limit;
  logic        accept;
  logic [9:0]  used_q;

  logic        write_valid_q;
  logic [8:0]  write_address_q;
  logic [31:0] write_data_q;
  logic [8:0]  write_pointer_q;
  logic [9:0]  written_pointer_q;
  logic [9:0]  read_pointer_q;

  logic        read_issue;
  logic        read_pending_q;
  logic        capture_valid_q;
  logic [31:0] read_data;
  logic [31:0] capture_q;
  logic        head_valid_q;
  logic [31:0] head_data_q;

  logic        used_change;
  logic        clk_used;
  logic        clk_record;
  logic        clk_written;
  logic        clk_read;
  logic        clk_capture;
  logic        clk_head;

  // class limit
  assign is_violation = rec_data[31:29] == 3'd0;
  assign is_reply     = rec_data[31:29] == 3'd7;

  always_comb begin
    if (is_violation) begin
      limit = VIOLATION_LIMIT;
    end else if (is_reply) begin
      limit = REPLY_LIMIT;
    end else begin
      limit = TRACK_LIMIT;
    end
  end

  assign accept         = rec_valid && used_q < limit;
  assign drop_violation = rec_valid && !accept && is_violation;
  assign drop_reply     = rec_valid && !accept && is_reply;
  assign drop_track     = rec_valid && !accept && !is_violation && !is_reply;

  // entries used
  // a record counts from its accept until it starts on the port, so the write
  // in flight and the prefetched head are held in the count.
  // the accept and the drops come late in the cycle, so the gates of the
  // count and the write side open on any record at the queue
  assign used_change = rec_valid | head_pop;

  aoi_clk_gate u_used_gate (
    .clk        (clk_core),
    .reset_n    (rst_core_n),
    .enable     (used_change),
    .test_enable(gate_test),
    .gated_clk  (clk_used)
  );

  always_ff @(posedge clk_used or negedge rst_core_n) begin
    if (!rst_core_n) begin
      used_q <= 10'd0;
    end else begin
      used_q <= used_q + {9'd0, accept} - {9'd0, head_pop};
    end
  end

  // write port
  aoi_clk_gate u_record_gate (
    .clk        (clk_core),
    .reset_n    (rst_core_n),
    .enable     (rec_valid),
    .test_enable(gate_test),
    .gated_clk  (clk_record)
  );

  aoi_clk_gate u_written_gate (
    .clk        (clk_core),
    .reset_n    (rst_core_n),
    .enable     (write_valid_q),
    .test_enable(gate_test),
    .gated_clk  (clk_written)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= accept;
    end
  end

  always_ff @(posedge clk_record or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_pointer_q <= 9'd0;
    end else begin
      write_pointer_q <= write_pointer_q + {8'd0, accept};
    end
  end

  always_ff @(posedge clk_written or negedge rst_core_n) begin
    if (!rst_core_n) begin
      written_pointer_q <= 10'd0;
    end else begin
      written_pointer_q <= written_pointer_q + {9'd0, write_valid_q};
    end
  end

  always_ff @(posedge clk_record) begin
    write_address_q <= write_pointer_q;
    write_data_q    <= rec_data;
  end

  // read port
  // a read starts only on an entry written at an earlier edge, because the
  // macro has no collision logic.
  assign read_issue = written_pointer_q != read_pointer_q && !head_valid_q && !read_pending_q && !capture_valid_q;

  aoi_sram_2p_512x32 u_sram (
    .clk         (clk_core),
    .sram_off    (sram_off),
    .write_enable(write_valid_q),
    .write_addr  (write_address_q),
    .wdata       (write_data_q),
    .read_enable (read_issue),
    .read_addr   (read_pointer_q[8:0]),
    .rdata       (read_data)
  );

  aoi_clk_gate u_read_gate (
    .clk        (clk_core),
    .reset_n    (rst_core_n),
    .enable     (read_issue),
    .test_enable(gate_test),
    .gated_clk  (clk_read)
  );

  always_ff @(posedge clk_read or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_pointer_q <= 10'd0;
    end else begin
      read_pointer_q <= read_pointer_q + {9'd0, read_issue};
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_pending_q  <= 1'b0;
      capture_valid_q <= 1'b0;
      head_valid_q    <= 1'b0;
    end else begin
      read_pending_q  <= read_issue;
      capture_valid_q <= read_pending_q;
      if (capture_valid_q) begin
        head_valid_q <= 1'b1;
      end else if (head_pop) begin
        head_valid_q <= 1'b0;
      end
    end
  end

  // capture beside the macro, read data arrive about 7 ns after the edge
  aoi_clk_gate u_capture_gate (
    .clk        (clk_core),
    .reset_n    (rst_core_n),
    .enable     (read_pending_q),
    .test_enable(gate_test),
    .gated_clk  (clk_capture)
  );

  aoi_clk_gate u_head_gate (
    .clk        (clk_core),
    .reset_n    (rst_core_n),
    .enable     (capture_valid_q),
    .test_enable(gate_test),
    .gated_clk  (clk_head)
  );

  always_ff @(posedge clk_capture) begin
    capture_q <= read_data;
  end

  always_ff @(posedge clk_head) begin
    if (capture_valid_q) begin
      head_data_q <= capture_q;
    end
  end

  assign head_valid = head_valid_q;
  assign head_data  = head_data_q;

endmodule
