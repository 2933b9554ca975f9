module aoi_input (
  input  logic        clk_prof,
  input  logic        rst_prof_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_core_hw_n,
  input  logic        gate_test,
  input  logic        prof_sol,
  input  logic        prof_valid,
  input  logic [11:0] prof_a,
  input  logic [11:0] prof_b,
  output logic        slot_data,
  output logic        slot_start,
  output logic        slot_end,
  output logic        slot_cal,
  output logic        slot_write,
  output logic        slot_read,
  output logic [10:0] slot_index,
  output logic [4:0]  slot_addr,
  output logic [11:0] slot_a,
  output logic [11:0] slot_b,
  output logic [1:0]  in_error,
  output logic        soft_reset
);

  typedef enum logic [2:0] {
    FRAME_SKIP,
    FRAME_LINE,
    FRAME_WRITE,
    FRAME_CAL,
    FRAME_DONE
  } frame_t;

  localparam logic [2:0] SOFT_LOAD = 3'd5;

  logic        capture_sol_q;
  logic        capture_valid_q;
  logic [11:0] capture_a_q;
  logic [11:0] capture_b_q;
  logic        fifo_full;
  logic        fifo_empty;
  logic [24:0] head;
  logic        head_valid;
  logic        head_sol;
  logic [11:0] head_a;
  logic [11:0] head_b;
  logic        pop;
  logic        hold;

  frame_t      frame_q;
  frame_t      frame_d;
  logic        end_due_q;
  logic        end_due_d;
  logic        error_q;
  logic        error_d;
  logic [10:0] count_q;
  logic [10:0] count_d;
  logic [7:0]  total_q;
  logic [7:0]  total_d;
  logic [11:0] base_q;
  logic [11:0] base_d;
  logic [10:0] line_words_q;
  logic [10:0] line_words_d;
  logic [2:0]  soft_count_q;
  logic [2:0]  soft_count_d;
  logic [3:0]  config_age_q;
  logic        settled;
  logic        soft_header;

  logic        data_d;
  logic        start_d;
  logic        end_d;
  logic        cal_d;
  logic        write_d;
  logic        read_d;
  logic        close_error;
  logic        header_error;
  logic        word_error;
  logic [10:0] index_d;
  logic [4:0]  addr_d;
  logic [8:0]  register_index;
  logic [12:0] column;

  logic        header_seen;
  logic        length_write;
  logic        clk_word;
  logic        clk_header;
  logic        clk_length;

  function automatic logic [10:0] clamp_line_words(input logic [23:0] value);
    if (value[23:11] != '0) begin
      return 11'd1024;
    end else if (value[10:8] == '0) begin
      return 11'd128;
    end else begin
      return {1'b0, value[10:1]};
    end
  endfunction

  // capture registers
  always_ff @(posedge clk_prof or negedge rst_prof_n) begin
    if (!rst_prof_n) begin
      capture_sol_q   <= 1'b0;
      capture_valid_q <= 1'b0;
      capture_a_q     <= '0;
      capture_b_q     <= '0;
    end else begin
      capture_sol_q   <= prof_sol;
      capture_valid_q <= prof_valid;
      capture_a_q     <= prof_a;
      capture_b_q     <= prof_b;
    end
  end

  // crossing into clk_core
  aoi_cdc_fifo #(.WIDTH(25), .ADDR_BITS(5)) u_fifo (
    .wr_clk   (clk_prof),
    .wr_rst_n (rst_prof_n),
    .gate_test(gate_test),
    .wr_en    (capture_valid_q),
    .wr_data  ({capture_sol_q, capture_b_q, capture_a_q}),
    .wr_full  (fifo_full),
    .rd_clk   (clk_core),
    .rd_rst_n (rst_core_hw_n),
    .rd_en    (pop),
    .rd_data  (head),
    .rd_empty (fifo_empty)
  );

  // function mode only: in shift the profile domain runs on clk_core and
  // the words on the port are of no account
  assert property (@(posedge clk_prof) disable iff (!rst_prof_n || gate_test) !(capture_valid_q && fifo_full));

  assign head_valid = ~fifo_empty;
  assign head_sol   = head[24];
  assign head_b     = head[23:12];
  assign head_a     = head[11:0];

  // a header waits in the FIFO until the soft reset is over
  assign hold = soft_count_q != 3'd0;

  // a soft reset command waits in the FIFO until the last register write or
  // calibration load has left the front end, 12 cycles after its read,
  // because the reset clears every slot still in flight
  assign settled     = config_age_q >= 4'd10;
  assign soft_header = head_a[11:8] == 4'b0111;

  assign register_index = {4'b0, base_q[4:0]} + {1'b0, count_q[7:0]};
  assign column         = {1'b0, base_q} + {5'b0, count_q[7:0]};

  // frame parsing
  // A header closes the open frame and is taken in the same cycle, and a
  // full line's end slot goes with the next word, so that the FIFO is read
  // every cycle whatever the frames' lengths. A slot can then carry a line
  // end with a start, a read or an error.
  always_comb begin
    pop          = 1'b0;
    frame_d      = frame_q;
    end_due_d    = 1'b0;
    error_d      = error_q;
    count_d      = count_q;
    total_d      = total_q;
    base_d       = base_q;
    line_words_d = line_words_q;
    soft_count_d = soft_count_q - {2'b0, hold};
    data_d       = 1'b0;
    start_d      = 1'b0;
    end_d        = end_due_q;
    cal_d        = 1'b0;
    write_d      = 1'b0;
    read_d       = 1'b0;
    close_error  = 1'b0;
    header_error = 1'b0;
    word_error   = 1'b0;
    index_d      = '0;
    addr_d       = '0;

    if (head_valid && head_sol && !hold) begin
      // close a frame cut short
      if (frame_q == FRAME_LINE) begin
        end_d       = 1'b1;
        close_error = 1'b1;
        error_d     = 1'b1;
        frame_d     = FRAME_DONE;
      end else if (frame_q == FRAME_WRITE || frame_q == FRAME_CAL) begin
        close_error = 1'b1;
        error_d     = 1'b1;
        frame_d     = FRAME_DONE;
      end

      // take the header
      if (settled || !soft_header) begin
        pop     = 1'b1;
        count_d = '0;
        total_d = head_a[7:0];
        base_d  = head_b;
        error_d = 1'b0;
        case (head_a[11:10])
          2'd0: begin
            start_d = 1'b1;
            frame_d = FRAME_LINE;
          end
          2'd1: begin
            case (head_a[9:8])
              2'd0: begin
                if (head_b >= 12'd32) begin
                  header_error = 1'b1;
                  error_d      = 1'b1;
                  frame_d      = FRAME_SKIP;
                end else if (head_a[7:0] == 8'd0) begin
                  frame_d = FRAME_DONE;
                end else begin
                  frame_d = FRAME_WRITE;
                end
              end
              2'd1: begin
                if (head_b >= 12'd32) begin
                  header_error = 1'b1;
                  error_d      = 1'b1;
                  frame_d      = FRAME_SKIP;
                end else begin
                  read_d  = 1'b1;
                  addr_d  = head_b[4:0];
                  frame_d = FRAME_DONE;
                end
              end
              2'd2: begin
                if (head_a[7:0] == 8'd0) begin
                  frame_d = FRAME_DONE;
                end else begin
                  frame_d = FRAME_CAL;
                end
              end
              default: begin
                soft_count_d = SOFT_LOAD;
                frame_d      = FRAME_SKIP;
              end
            endcase
          end
          default: begin
            header_error = 1'b1;
            error_d      = 1'b1;
            frame_d      = FRAME_SKIP;
          end
        endcase
      end
    end else if (head_valid && !head_sol) begin
      pop = 1'b1;
      case (frame_q)
        FRAME_LINE: begin
          data_d  = 1'b1;
          index_d = count_q;
          count_d = count_q + 1'b1;
          if (count_d == line_words_q) begin
            end_due_d = 1'b1;
            frame_d   = FRAME_DONE;
          end
        end
        FRAME_WRITE: begin
          if (register_index < 9'd32) begin
            write_d = 1'b1;
            addr_d  = register_index[4:0];
            if (register_index == 9'd0) begin
              line_words_d = clamp_line_words({head_b, head_a});
            end
          end
          count_d = count_q + 1'b1;
          if (count_d == {3'b0, total_q}) begin
            frame_d = FRAME_DONE;
          end
        end
        FRAME_CAL: begin
          if (!column[11] && !column[12]) begin
            cal_d   = 1'b1;
            index_d = column[10:0];
          end
          count_d = count_q + 1'b1;
          if (count_d == {3'b0, total_q}) begin
            frame_d = FRAME_DONE;
          end
        end
        FRAME_DONE: begin
          // words past the end count once per frame
          word_error = ~error_q;
          error_d    = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // parser state
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frame_q   <= FRAME_SKIP;
      end_due_q <= 1'b0;
      error_q   <= 1'b0;
    end else begin
      frame_q   <= frame_d;
      end_due_q <= end_due_d;
      error_q   <= error_d;
    end
  end

  // pop and header registers
  assign header_seen  = head_valid & head_sol;
  assign length_write = head_valid & (frame_q == FRAME_WRITE);

  aoi_clk_gate u_word_gate (
    .clk        (clk_core),
    .reset_n    (rst_core_n),
    .enable     (head_valid),
    .test_enable(gate_test),
    .gated_clk  (clk_word)
  );

  aoi_clk_gate u_header_gate (
    .clk        (clk_core),
    .reset_n    (rst_core_n),
    .enable     (header_seen),
    .test_enable(gate_test),
    .gated_clk  (clk_header)
  );

  always_ff @(posedge clk_word or negedge rst_core_n) begin
    if (!rst_core_n) begin
      count_q <= '0;
    end else begin
      count_q <= count_d;
    end
  end

  always_ff @(posedge clk_header or negedge rst_core_n) begin
    if (!rst_core_n) begin
      total_q <= '0;
      base_q  <= '0;
    end else begin
      total_q <= total_d;
      base_q  <= base_d;
    end
  end

  // age of the last write or load slot
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      config_age_q <= 4'hf;
    end else if (write_d || cal_d) begin
      config_age_q <= '0;
    end else if (config_age_q != 4'hf) begin
      config_age_q <= config_age_q + 1'b1;
    end
  end

  // slot register
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slot_data  <= 1'b0;
      slot_start <= 1'b0;
      slot_end   <= 1'b0;
      slot_cal   <= 1'b0;
      slot_write <= 1'b0;
      slot_read  <= 1'b0;
      slot_index <= '0;
      slot_addr  <= '0;
      in_error   <= '0;
    end else begin
      slot_data  <= data_d;
      slot_start <= start_d;
      slot_end   <= end_d;
      slot_cal   <= cal_d;
      slot_write <= write_d;
      slot_read  <= read_d;
      slot_index <= index_d;
      slot_addr  <= addr_d;
      in_error   <= {1'b0, close_error} + {1'b0, header_error} + {1'b0, word_error};
    end
  end

  always_ff @(posedge clk_word or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slot_a <= '0;
      slot_b <= '0;
    end else if (pop) begin
      slot_a <= head_a;
      slot_b <= head_b;
    end
  end

  // line length copy and soft reset survive the soft reset
  always_ff @(posedge clk_core or negedge rst_core_hw_n) begin
    if (!rst_core_hw_n) begin
      soft_count_q <= '0;
      soft_reset   <= 1'b0;
    end else begin
      soft_count_q <= soft_count_d;
      soft_reset   <= soft_count_d >= 3'd2;
    end
  end

  aoi_clk_gate u_length_gate (
    .clk        (clk_core),
    .reset_n    (rst_core_hw_n),
    .enable     (length_write),
    .test_enable(gate_test),
    .gated_clk  (clk_length)
  );

  always_ff @(posedge clk_length or negedge rst_core_hw_n) begin
    if (!rst_core_hw_n) begin
      line_words_q <= 11'd1024;
    end else begin
      line_words_q <= line_words_d;
    end
  end

endmodule
