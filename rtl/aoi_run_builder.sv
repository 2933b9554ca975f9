module aoi_run_builder (
  input  logic             clk_core,
  input  logic             rst_core_n,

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
  localparam int FALL_LATENCY = 3;
  localparam int END_LATENCY = 4;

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
  logic        slot_accept;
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
      slot_accept <= 1'b0;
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
      slot_accept <= edge_start & header_free;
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
  logic [9:0]  slots;
  logic [14:0] end_right;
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

  // run after column 2k, and after column 2k+1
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
      left_mid = first_slot ? 15'd0 : slot_pos0;
      cut_mid = first_slot;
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
      cut_after = 1'b0;
      sum_after = {11'd0, add1};
      count_after = {10'd0, top_after} - 11'd1;
      has_after = top_after;
    end
  end

  // run closed by a falling edge, and by the line end
  logic        fall_done;
  logic [14:0] fall_left;
  logic [14:0] fall_right;
  logic        fall_cut;
  logic [22:0] fall_sum;
  logic [10:0] fall_count;
  logic        fall_has;
  logic        fall_keep;
  logic        fall_over;
  logic        ending;
  logic        end_done;
  logic [14:0] end_position;
  logic        end_keep;
  logic        end_over;
  logic        index_full;
  logic        index_last;
  logic [9:0]  index_after_fall;
  logic [9:0]  index_after_end;
  logic        cut_left_final;

  always_comb begin
    fall_done = close0 | close1;
    fall_left = close0 ? run_left : left_mid;
    fall_right = close0 ? slot_pos0 : slot_pos1;
    fall_cut = close0 ? run_cut : cut_mid;
    fall_sum = close0 ? run_sum : sum_mid;
    fall_count = close0 ? run_count_less : count_mid;
    fall_has = close0 ? run_has_top : has_mid;
    index_full = run_index[9];
    index_last = run_index == 10'd511;
    fall_keep = line_keep & fall_done & fall_has & ~index_full;
    fall_over = line_keep & fall_done & fall_has & index_full;

    ending = line_open & (slot_end | slot_start);
    end_done = ending & in_after;
    end_position = slot_valid ? {slots, 5'b10000} : end_right;
    end_keep = line_keep & end_done & has_after & ~index_full & ~(index_last & fall_keep);
    end_over = line_keep & end_done & has_after & (index_full | (index_last & fall_keep));

    index_after_fall = run_index + {9'd0, fall_keep};
    index_after_end = run_index + {8'd0, {1'b0, fall_keep} + {1'b0, end_keep}};
    cut_left_final = line_cut;
    if (fall_keep & (run_index == 10'd0)) begin
      cut_left_final = fall_cut;
    end
    if (end_keep & (index_after_fall == 10'd0)) begin
      cut_left_final = cut_after;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      line_open <= 1'b0;
      line_keep <= 1'b0;
      line_bank <= 1'b0;
      last_bank <= 1'b1;
      line_counter <= 16'd0;
      slots <= 10'd0;
      end_right <= 15'd0;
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
      run_index <= index_after_end;
      line_cut <= cut_left_final;
      if (valid) begin
        first_slot <= 1'b0;
        slots <= slots + 10'd1;
        end_right <= {slots, 5'b10000};
      end

      if (ending) begin
        line_open <= 1'b0;
        line_keep <= 1'b0;
      end

      // new line
      if (slot_start) begin
        line_open <= 1'b1;
        line_keep <= slot_accept;
        line_bank <= slot_bank;
        slots <= 10'd0;
        end_right <= 15'd0;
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
  logic finish_pending;
  logic finish_bank;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bank_busy <= 2'b00;
      bank_full <= 2'b00;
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
        bank_full[finish_bank] <= 1'b1;
      end
      if (bank_release) begin
        bank_busy[bank_release_id] <= 1'b0;
        bank_full[bank_release_id] <= 1'b0;
      end
      if (ending & line_keep) begin
        bank_runs[line_bank] <= index_after_end;
        bank_cut_left[line_bank] <= cut_left_final;
        bank_cut_right[line_bank] <= end_keep;
      end
      if (edge_start & header_free) begin
        bank_busy[header_bank] <= 1'b1;
        bank_line[header_bank] <= line_counter;
      end
    end
  end

  // write pipeline
  // A run cut by the line end is written one cycle after a run closed by a
  // falling edge, because both can complete in the last slot of a line and the
  // macro has one port. Its overflow pulse is delayed to match.
  logic        fall_write;
  logic        fall_write_bank;
  logic [8:0]  fall_write_index;
  logic [63:0] fall_write_word;
  logic        end_write;
  logic        end_write_bank;
  logic [8:0]  end_write_index;
  logic [63:0] end_write_word;
  logic        late_write;
  logic        late_write_bank;
  logic [8:0]  late_write_index;
  logic [63:0] late_write_word;
  logic        end_over_late;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fall_write <= 1'b0;
      fall_write_bank <= 1'b0;
      fall_write_index <= 9'd0;
      fall_write_word <= 64'd0;
      end_write <= 1'b0;
      end_write_bank <= 1'b0;
      end_write_index <= 9'd0;
      end_write_word <= 64'd0;
      late_write <= 1'b0;
      late_write_bank <= 1'b0;
      late_write_index <= 9'd0;
      late_write_word <= 64'd0;
      end_over_late <= 1'b0;
      stat_run_overflow <= 1'b0;
    end else begin
      fall_write <= fall_keep;
      end_write <= end_keep;
      if (fall_keep) begin
        fall_write_bank <= line_bank;
        fall_write_index <= run_index[8:0];
        fall_write_word <= {fall_left, fall_right, fall_sum, fall_count};
      end
      if (end_keep) begin
        end_write_bank <= line_bank;
        end_write_index <= index_after_fall[8:0];
        end_write_word <= {left_after, end_position, sum_after, count_after};
      end
      late_write <= end_write;
      late_write_bank <= end_write_bank;
      late_write_index <= end_write_index;
      late_write_word <= end_write_word;
      end_over_late <= end_over;
      stat_run_overflow <= fall_over | end_over_late;
    end
  end

  // macro ports, tracker reads go to the bank that is not being written
  logic [1:0] write_fall;
  logic [1:0] write_late;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_fall[b] = fall_write & (fall_write_bank == b[0]);
      write_late[b] = late_write & (late_write_bank == b[0]);
      list_write[b] = write_fall[b] | write_late[b];
      list_enable[b] = list_write[b] | (list_read & (list_read_bank == b[0]));
      list_addr[b] = list_read_addr;
      list_wdata[b] = late_write_word;
      if (write_late[b]) begin
        list_addr[b] = late_write_index;
      end
      if (write_fall[b]) begin
        list_addr[b] = fall_write_index;
        list_wdata[b] = fall_write_word;
      end
    end
  end

  // fixed write latency, counted from the pairing stage
  logic [FALL_LATENCY-3:0][1:0] fall_history;
  logic [END_LATENCY-3:0][1:0]  end_history;
  logic [1:0]                   fall_onehot;
  logic [1:0]                   end_onehot;

  always_comb begin
    fall_onehot = {fall_keep & line_bank, fall_keep & ~line_bank};
    end_onehot = {end_keep & line_bank, end_keep & ~line_bank};
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fall_history <= '0;
      end_history <= '0;
    end else begin
      fall_history[0] <= fall_onehot;
      end_history[0] <= end_onehot;
      for (int i = 1; i < FALL_LATENCY - 2; i++) begin
        fall_history[i] <= fall_history[i - 1];
      end
      for (int i = 1; i < END_LATENCY - 2; i++) begin
        end_history[i] <= end_history[i - 1];
      end

      // every write lands a fixed time after its slot
      assert (list_write == (fall_history[FALL_LATENCY-3] | end_history[END_LATENCY-3]));
      assert ((fall_history[FALL_LATENCY-3] & end_history[END_LATENCY-3]) == 2'b00);
      assert (!(list_write[list_read_bank] && list_read));
    end
  end

endmodule
