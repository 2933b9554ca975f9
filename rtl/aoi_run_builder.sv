module aoi_run_builder (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             gate_test,

  input  logic             edge_valid,
  input  logic             edge_start,
  input  logic             edge_end,
  input  logic             edge_rise0,
  input  logic             edge_fall0,
  input  logic [14:0]      edge_pos0,
  input  logic             edge_rise1,
  input  logic             edge_fall1,
  input  logic [14:0]      edge_pos1,
  input  logic             edge_top0,
  input  logic             edge_top1,
  input  logic [11:0]      edge_height0,
  input  logic [11:0]      edge_height1,

  output logic             stat_accept,
  output logic             stat_overrun,
  output logic             stat_run_overflow,

  output logic [1:0]       bank_full,
  output logic [1:0][9:0]  bank_runs,
  output logic [1:0]       bank_cut_left,
  output logic [1:0]       bank_cut_right,
  output logic [1:0][15:0] bank_line,
  input  logic             bank_release,
  input  logic             bank_release_id,

  input  logic             list_read,
  input  logic             list_read_bank,
  input  logic [8:0]       list_read_addr,

  output logic [1:0]       list_enable,
  output logic [1:0]       list_write,
  output logic [1:0][8:0]  list_addr,
  output logic [1:0][63:0] list_wdata
);

  // register stages from the port to the macro write
  localparam int WRITE_LATENCY = 3;

  // bank choice, taken on the port so that the header's verdict follows it by one cycle
  logic       last_bank;
  logic [1:0] bank_busy;
  logic       header_bank;
  logic       header_free;

  always_comb begin
    header_bank = ~last_bank;
    header_free = ~bank_busy[header_bank] | (bank_release & (bank_release_id == header_bank));
  end

  // input slot register
  logic        slot_valid;
  logic        slot_start;
  logic        slot_bank;
  logic        slot_end;
  logic        slot_rise0;
  logic        slot_fall0;
  logic [14:0] slot_pos0;
  logic        slot_rise1;
  logic        slot_fall1;
  logic [14:0] slot_pos1;
  logic        slot_top0;
  logic        slot_top1;
  logic [11:0] slot_height0;
  logic [11:0] slot_height1;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slot_valid <= 1'b0;
      slot_start <= 1'b0;
      slot_bank <= 1'b0;
      slot_end <= 1'b0;
      slot_rise0 <= 1'b0;
      slot_fall0 <= 1'b0;
      slot_pos0 <= 15'd0;
      slot_rise1 <= 1'b0;
      slot_fall1 <= 1'b0;
      slot_pos1 <= 15'd0;
      slot_top0 <= 1'b0;
      slot_top1 <= 1'b0;
      slot_height0 <= 12'd0;
      slot_height1 <= 12'd0;
    end else begin
      slot_valid <= edge_valid;
      slot_start <= edge_start;
      slot_bank <= header_bank;
      slot_end <= edge_end;
      slot_rise0 <= edge_rise0;
      slot_fall0 <= edge_fall0;
      slot_pos0 <= edge_pos0;
      slot_rise1 <= edge_rise1;
      slot_fall1 <= edge_fall1;
      slot_pos1 <= edge_pos1;
      slot_top0 <= edge_top0;
      slot_top1 <= edge_top1;
      slot_height0 <= edge_height0;
      slot_height1 <= edge_height1;
    end
  end

  // line state
  logic        line_open;
  logic        line_keep;
  logic        line_bank;
  logic [15:0] line_counter;
  logic        first_slot;
  logic [9:0]  run_index;
  logic        line_cut;

  // open run, its count kept less one so that the word needs no subtraction
  logic        in_run;
  logic [14:0] run_left;
  logic        run_cut;
  logic [22:0] run_sum;
  logic [10:0] run_count_less;
  logic        run_has_top;

  // slot events
  logic        valid;
  logic        rise0;
  logic        fall0;
  logic        rise1;
  logic        fall1;
  logic        close0;
  logic        close1;
  logic        in_mid;
  logic        in_after;
  logic        top_mid;
  logic        top_after;
  logic [11:0] add0;
  logic [11:0] add1;
  logic [12:0] add_pair;
  logic [1:0]  top_pair;

  always_comb begin
    valid = slot_valid & line_open;
    rise0 = valid & slot_rise0;
    fall0 = valid & slot_fall0;
    rise1 = valid & slot_rise1;
    fall1 = valid & slot_fall1;
    close0 = fall0 & in_run;
    in_mid = rise0 | (in_run & ~fall0);
    close1 = fall1 & in_mid;
    in_after = rise1 | (in_mid & ~fall1);
    top_mid = valid & slot_top0 & in_mid;
    top_after = valid & slot_top1 & in_after;
    add0 = top_mid ? slot_height0 : 12'd0;
    add1 = top_after ? slot_height1 : 12'd0;
    add_pair = {1'b0, add0} + {1'b0, add1};
    top_pair = {1'b0, top_mid} + {1'b0, top_after};
  end

  // run after column 2k-1, and after column 2k
  // Only a rise in position 1 of the line's first slot is a cut start, because
  // that slot has no column in position 0.
  logic [14:0] left_mid;
  logic        cut_mid;
  logic [22:0] sum_base;
  logic [10:0] count_base;
  logic        has_base;
  logic [22:0] sum_mid;
  logic [10:0] count_mid;
  logic        has_mid;
  logic [14:0] left_after;
  logic        cut_after;
  logic [22:0] sum_after;
  logic [10:0] count_after;
  logic        has_after;

  always_comb begin
    left_mid = run_left;
    cut_mid = run_cut;
    sum_base = run_sum;
    count_base = run_count_less;
    has_base = run_has_top;
    if (rise0) begin
      left_mid = slot_pos0;
      cut_mid = 1'b0;
      sum_base = 23'd0;
      count_base = 11'h7ff;
      has_base = 1'b0;
    end
    sum_mid = sum_base + {11'd0, add0};
    count_mid = count_base + {10'd0, top_mid};
    has_mid = has_base | top_mid;

    left_after = left_mid;
    cut_after = cut_mid;
    sum_after = sum_base + {10'd0, add_pair};
    count_after = count_base + {9'd0, top_pair};
    has_after = has_mid | top_after;
    if (rise1) begin
      left_after = slot_pos1;
      cut_after = first_slot;
      sum_after = {11'd0, add1};
      count_after = {10'd0, top_after} - 11'd1;
      has_after = top_after;
    end
  end

  // run closed by a fall, at most one a slot
  // The edge unit closes a run still open at the last column with a fall in
  // position 1 of the slot that carries edge_end, so line-end cuts take the
  // same path and latency as every other fall.
  logic        fall_done;
  logic [14:0] fall_left;
  logic [14:0] fall_right;
  logic        fall_cut_left;
  logic        fall_cut_right;
  logic [22:0] fall_sum;
  logic [10:0] fall_count;
  logic        fall_has;
  logic        fall_keep;
  logic        fall_over;
  logic        ending;
  logic [9:0]  index_next;
  logic        cut_left_next;
  logic        cut_right_next;

  always_comb begin
    fall_done = close0 | close1;
    fall_left = close0 ? run_left : left_mid;
    fall_right = close0 ? slot_pos0 : slot_pos1;
    fall_cut_left = close0 ? run_cut : cut_mid;
    fall_cut_right = close1 & slot_end;
    fall_sum = close0 ? run_sum : sum_mid;
    fall_count = close0 ? run_count_less : count_mid;
    fall_has = close0 ? run_has_top : has_mid;
    fall_keep = line_keep & fall_done & fall_has & ~run_index[9];
    fall_over = line_keep & fall_done & fall_has & run_index[9];

    ending = line_open & (slot_end | slot_start);
    index_next = run_index + {9'd0, fall_keep};
    cut_left_next = line_cut;
    if (fall_keep & (run_index == 10'd0)) begin
      cut_left_next = fall_cut_left;
    end
    cut_right_next = fall_keep & fall_cut_right;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      line_open <= 1'b0;
      line_keep <= 1'b0;
      line_bank <= 1'b0;
      last_bank <= 1'b1;
      line_counter <= 16'd0;
      first_slot <= 1'b0;
      run_index <= 10'd0;
      line_cut <= 1'b0;
      in_run <= 1'b0;
      run_left <= 15'd0;
      run_cut <= 1'b0;
      run_sum <= 23'd0;
      run_count_less <= 11'h7ff;
      run_has_top <= 1'b0;
      stat_accept <= 1'b0;
      stat_overrun <= 1'b0;
    end else begin
      stat_accept <= edge_start & header_free;
      stat_overrun <= edge_start & ~header_free;
      if (edge_start) begin
        line_counter <= line_counter + 16'd1;
      end
      if (edge_start & header_free) begin
        last_bank <= header_bank;
      end

      // open run and line position
      in_run <= in_after;
      run_left <= left_after;
      run_cut <= cut_after;
      run_sum <= sum_after;
      run_count_less <= count_after;
      run_has_top <= has_after;
      run_index <= index_next;
      line_cut <= cut_left_next;
      if (valid) begin
        first_slot <= 1'b0;
      end

      if (ending) begin
        line_open <= 1'b0;
        line_keep <= 1'b0;
      end

      // new line
      if (slot_start) begin
        line_open <= 1'b1;
        line_keep <= stat_accept;
        line_bank <= slot_bank;
        first_slot <= 1'b1;
        run_index <= 10'd0;
        line_cut <= 1'b0;
        in_run <= 1'b0;
        run_sum <= 23'd0;
        run_count_less <= 11'h7ff;
        run_has_top <= 1'b0;
      end
    end
  end

  // bank state and the figures kept beside each macro
  // A bank reads as empty in its release cycle already. The release is
  // registered, and a tracker that finishes a line in the cycle after it
  // started would otherwise take the bank it has just released a second time.
  logic [1:0] bank_filled;
  logic       finish_pending;
  logic       finish_bank;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_full[b] = bank_filled[b] & ~(bank_release & (bank_release_id == b[0]));
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bank_busy <= 2'b00;
      bank_filled <= 2'b00;
      bank_runs <= '0;
      bank_cut_left <= 2'b00;
      bank_cut_right <= 2'b00;
      bank_line <= '0;
      finish_pending <= 1'b0;
      finish_bank <= 1'b0;
    end else begin
      finish_pending <= ending & line_keep;
      finish_bank <= line_bank;
      if (finish_pending) begin
        bank_filled[finish_bank] <= 1'b1;
      end
      if (bank_release) begin
        bank_busy[bank_release_id] <= 1'b0;
        bank_filled[bank_release_id] <= 1'b0;
      end
      if (ending & line_keep) begin
        bank_runs[line_bank] <= index_next;
        bank_cut_left[line_bank] <= cut_left_next;
        bank_cut_right[line_bank] <= cut_right_next;
      end
      if (edge_start & header_free) begin
        bank_busy[header_bank] <= 1'b1;
        bank_line[header_bank] <= line_counter;
      end
    end
  end

  // write register
  logic        write_pending;
  logic        write_bank;
  logic [8:0]  write_index;
  logic [63:0] write_word;

  logic clk_write;

  aoi_clk_gate u_write_gate (
    .clk        (clk_core),
    .reset_n    (rst_core_n),
    .enable     (fall_keep),
    .test_enable(gate_test),
    .gated_clk  (clk_write)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_pending <= 1'b0;
      stat_run_overflow <= 1'b0;
    end else begin
      write_pending <= fall_keep;
      stat_run_overflow <= fall_over;
    end
  end

  always_ff @(posedge clk_write or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_bank <= 1'b0;
      write_index <= 9'd0;
      write_word <= 64'd0;
    end else begin
      write_bank <= line_bank;
      write_index <= run_index[8:0];
      write_word <= {fall_left, fall_right, fall_sum, fall_count};
    end
  end

  // macro ports, tracker reads go to the bank that is not being written
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      list_write[b] = write_pending & (write_bank == b[0]);
      list_enable[b] = list_write[b] | (list_read & (list_read_bank == b[0]));
      list_addr[b] = list_write[b] ? write_index : list_read_addr;
      list_wdata[b] = write_word;
    end
  end

  // fixed write latency, counted from the pairing stage
  logic [WRITE_LATENCY-3:0][1:0] write_history;
  logic [1:0]                    keep_onehot;

  always_comb begin
    keep_onehot = {fall_keep & line_bank, fall_keep & ~line_bank};
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_history <= '0;
    end else begin
      write_history[0] <= keep_onehot;
      for (int i = 1; i < WRITE_LATENCY - 2; i++) begin
        write_history[i] <= write_history[i - 1];
      end

      // function mode only, since shift leaves any state behind
      if (!gate_test) begin

        // every write lands a fixed time after its slot
        assert (list_write == write_history[WRITE_LATENCY-3]);
        assert (!(list_write[list_read_bank] && list_read));

        // one fall a slot, and no run left open by the line end
        assert (!(close0 && close1));
        assert (!(line_open && slot_end && in_after));
      end
    end
  end

endmodule
