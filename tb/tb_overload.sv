`timescale 1ns / 1ps

module tb_overload;

  localparam int QUEUE_ENTRIES = 512;
  localparam int FLOOD_READS = 600;
  localparam int LINE_WORDS = 128;
  localparam int FIFO_SLOTS = 32;
  localparam int WATCHDOG_US = 100;
  localparam int OVERFLOW_WATCHDOG_US = 200;
  localparam logic [11:0] GAIN_ONE = 12'h800;
  localparam logic [11:0] COPPER = 12'd2000;
  localparam logic [31:0] ALL_BITS = 32'hffff_ffff;
  localparam logic [31:0] STATS_BITS = 32'he003_ffff;

  // chip ports
  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic        host_ready = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        clk_prof = 1'b0;
  logic        prof_sol = 1'b0;
  logic        prof_valid = 1'b0;
  logic [11:0] prof_a = 12'd0;
  logic [11:0] prof_b = 12'd0;
  wire         clk_out;
  wire         out_valid;
  wire  [15:0] out_data;
  wire  [3:0]  status;

  svendborg_aoi dut (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .host_ready(host_ready),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_prof  (clk_prof),
    .prof_sol  (prof_sol),
    .prof_valid(prof_valid),
    .prof_a    (prof_a),
    .prof_b    (prof_b),
    .clk_out   (clk_out),
    .out_valid (out_valid),
    .out_data  (out_data),
    .status    (status)
  );

  // clocks; clk_core stops low while core_run is low and restarts in phase
  real  core_period = 8.695;
  logic core_run = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 8.695;
    end
    forever begin
      #(core_period / 2.0) clk_core = core_run ? ~clk_core : 1'b0;
    end
  end

  initial begin
    #3.3;
    forever begin
      #5.0 clk_prof = ~clk_prof;
    end
  end

  // verdict
  // print the verdict ahead of the first message, since Verilator's default
  // error limit of one ends the run at its first $error
  string test_name = "";
  int    misses = 0;

  task automatic miss(input string message);
    if (misses == 0) begin
      $display("BENCH FAIL");
    end
    misses++;
    $error("%s: %s", test_name, message);
  endtask

  task automatic finish_run();
    if (misses == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // expected records, in order
  logic [31:0] expect_value [$];
  logic [31:0] expect_mask [$];
  int          received = 0;

  task automatic expect_record(input logic [31:0] value, input logic [31:0] mask);
    expect_value.push_back(value);
    expect_mask.push_back(mask);
  endtask

  function automatic logic [31:0] open_record(input int track, input int column, input int line);
    return {3'd1, 10'(track), 11'(column), 8'(line)};
  endfunction

  function automatic logic [31:0] close_record(input int track, input int width, input int line);
    return {3'd2, 10'(track), 11'(width), 8'(line)};
  endfunction

  function automatic logic [31:0] end_record(input int line, input int runs);
    return {3'd5, 16'(line), 10'(runs), 3'd0};
  endfunction

  function automatic logic [31:0] stats_record(input int drop_reply);
    return {3'd6, 11'd0, 6'd0, 6'd0, 6'(drop_reply)};
  endfunction

  function automatic logic [31:0] reply_record(input int index, input logic [23:0] value);
    return {3'd7, 5'(index), value};
  endfunction

  task automatic take(input logic [31:0] record);
    logic [31:0] wanted;
    logic [31:0] mask;
    received++;
    if (expect_value.size() == 0) begin
      miss($sformatf("record %0d (%08h) was not expected", received, record));
    end else begin
      wanted = expect_value.pop_front();
      mask = expect_mask.pop_front();
      if ((record & mask) !== (wanted & mask)) begin
        miss($sformatf("record %0d: expected %08h under mask %08h, got %08h", received, wanted, mask, record));
      end
    end
  endtask

  // host side: two beats a record on clk_out, high half first
  bit          capture_on = 1'b0;
  bit          half = 1'b0;
  logic [15:0] high_beat = 16'd0;
  int          ready_low_edges = 0;

  always @(posedge clk_out) begin
    if (capture_on) begin
      ready_low_edges = host_ready ? 0 : ready_low_edges + 1;
      if (out_valid === 1'b1) begin
        if (^out_data === 1'bx) begin
          miss("out_data unknown while out_valid is high");
        end
        if (!half) begin
          // a record can start up to three clk_out cycles after host_ready
          // falls, and its first beat is sampled an edge later
          if (ready_low_edges > 4) begin
            miss("a record started with host_ready low");
          end
          high_beat = out_data;
          half = 1'b1;
        end else begin
          half = 1'b0;
          take({high_beat, out_data});
        end
      end else if (out_valid !== 1'b0) begin
        miss("out_valid unknown");
      end else if (half) begin
        miss("a record stopped after its first beat");
        half = 1'b0;
      end
    end
  end

  // profile port, inputs change 3 ns after the clk_prof edge
  int words_sent = 0;

  task automatic next_slot();
    @(posedge clk_prof);
    #3;
  endtask

  task automatic send(input logic sol, input logic [11:0] high, input logic [11:0] low);
    words_sent++;
    prof_valid = 1'b1;
    prof_sol = sol;
    prof_b = high;
    prof_a = low;
    next_slot();
  endtask

  task automatic pause(input int slots);
    prof_valid = 1'b0;
    prof_sol = 1'b0;
    repeat (slots) begin
      next_slot();
    end
  endtask

  // frames
  task automatic write_registers(input int first, input logic [23:0] values [$]);
    send(1'b1, 12'(first), {4'b0100, 8'(values.size())});
    foreach (values[i]) begin
      send(1'b0, values[i][23:12], values[i][11:0]);
    end
  endtask

  task automatic read_register(input int index);
    send(1'b1, 12'(index), 12'h500);
  endtask

  task automatic load_identity(input int first, input int count);
    send(1'b1, 12'(first), {4'b0110, 8'(count)});
    repeat (count) begin
      send(1'b0, GAIN_ONE, 12'd0);
    end
  endtask

  // copper at columns 8 to 13, 24 to 29, 40 to 47 and 90 to 101 on bare
  // substrate; the last conductor lies beyond the words that the FIFO keeps
  function automatic logic [11:0] copper_height(input int column);
    if ((column >= 8 && column <= 13) || (column >= 24 && column <= 29) || (column >= 40 && column <= 47) ||
        (column >= 90 && column <= 101)) begin
      return COPPER;
    end
    return 12'd0;
  endfunction

  task automatic send_line(input bit copper);
    send(1'b1, 12'd0, 12'd0);
    for (int k = 0; k < LINE_WORDS; k++) begin
      if (copper) begin
        send(1'b0, copper_height(2 * k + 1), copper_height(2 * k));
      end else begin
        send(1'b0, 12'd0, 12'd0);
      end
    end
  endtask

  // registers from index 0, then identity calibration for 256 columns
  task automatic prepare_lines(input logic [23:0] values [$]);
    write_registers(0, values);
    load_identity(0, 128);
    load_identity(128, 128);
  endtask

  task automatic wait_records();
    while (expect_value.size() != 0) begin
      next_slot();
    end
  endtask

  task automatic check_status(input logic [3:0] wanted, input string when);
    if (status !== wanted) begin
      miss($sformatf("status %04b %s, expected %04b", status, when, wanted));
    end
  endtask

  // reply flood: the host stops taking records and keeps reading, one read
  // every second clk_prof cycle, so that no read waits at the configuration
  // unit and every reply reaches the queue
  task automatic reply_flood();
    logic [23:0] registers [32];
    logic [23:0] values [$];
    logic [15:0] lfsr;
    int index;
    int delivered;
    int dropped;

    foreach (registers[i]) begin
      registers[i] = 24'd0;
    end
    values = '{24'd256, 24'h3a1, 24'h5c3, 24'h1234, 24'h6d5b, 24'h0f1, 24'he2d, 24'h2c7a};
    foreach (values[i]) begin
      registers[i] = values[i];
    end
    prepare_lines(values);
    pause(100);
    check_status(4'b0001, "before the flood");

    host_ready = 1'b0;
    pause(10);
    lfsr = 16'hace1;
    for (int i = 0; i < FLOOD_READS; i++) begin
      lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hb400 : 16'h0000);
      index = int'(lfsr[4:0]);
      read_register(index);
      if (i < QUEUE_ENTRIES) begin
        expect_record(reply_record(index, registers[index]), ALL_BITS);
      end
      pause(1);
    end
    pause(200);
    if (received != 0) begin
      miss($sformatf("%0d records left with host_ready low", received));
    end
    check_status(4'b0101, "with the queue full");

    // drain, then the counters behind a line
    host_ready = 1'b1;
    wait_records();
    pause(100);
    delivered = received;
    if (delivered != QUEUE_ENTRIES) begin
      miss($sformatf("%0d replies delivered of %0d reads, the queue holds %0d", delivered, FLOOD_READS,
                     QUEUE_ENTRIES));
    end
    dropped = FLOOD_READS - QUEUE_ENTRIES;

    expect_record(end_record(0, 0), ALL_BITS);
    expect_record(stats_record(dropped), STATS_BITS);
    send_line(1'b0);
    pause(20);
    expect_record(reply_record(16, 24'd1), ALL_BITS);
    expect_record(reply_record(17, 24'd0), ALL_BITS);
    expect_record(reply_record(18, 24'd0), ALL_BITS);
    expect_record(reply_record(19, 24'd0), ALL_BITS);
    for (int i = 16; i < 20; i++) begin
      read_register(i);
    end
    pause(1);
    wait_records();
    expect_record(reply_record(20, 24'(dropped)), ALL_BITS);
    expect_record(reply_record(0, registers[0]), ALL_BITS);
    read_register(20);
    read_register(0);
    pause(1);
    wait_records();
    pause(100);
    check_status(4'b0101, "at the end");
    $display("reply flood: %0d reads, %0d replies delivered, DROP_REPLY %0d", FLOOD_READS, delivered, dropped);
  endtask

  // FIFO overflow: clk_core stops while a whole line arrives, so the FIFO
  // keeps the header and the first 31 data words and refuses the rest
  int                    words_refused = 0;
  int                    stall_slot = 0;
  logic [FIFO_SLOTS-1:0] slots_met = '0;

  task automatic overflow_line();
    int closed;

    closed = received;
    stall_slot = (words_sent - words_refused) % FIFO_SLOTS;
    slots_met[stall_slot] = 1'b1;

    // the input unit asserts that the FIFO never refuses a word, which this
    // stretch does on purpose
    $assertoff;
    core_run = 1'b0;
    pause(2);
    send_line(1'b1);
    words_refused += LINE_WORDS + 1 - FIFO_SLOTS;
    pause(20);
    core_run = 1'b1;
    pause(40);
    $asserton;
    if (received != closed) begin
      miss($sformatf("%0d records before the line at stall slot %0d was closed", received - closed, stall_slot));
    end
  endtask

  // The refused words all go to the slot where the write pointer stalls,
  // which holds the line's header. A round writes the 32 words that the FIFO
  // keeps and the next line's 129, which is 1 modulo 32, so the stall moves
  // on by one slot a round and 32 rounds meet every slot.
  task automatic fifo_overflow();
    logic [23:0] values [$];
    int line;
    int first_slot;

    values = '{24'd256};
    prepare_lines(values);
    pause(100);
    check_status(4'b0001, "before the overflow");
    first_slot = (words_sent - words_refused) % FIFO_SLOTS;

    for (int round = 0; round < FIFO_SLOTS; round++) begin
      line = 2 * round;
      overflow_line();

      // the line ends at the next header, with the 62 columns received
      expect_record(open_record(0, 7, line), ALL_BITS);
      expect_record(open_record(1, 23, line), ALL_BITS);
      expect_record(open_record(2, 39, line), ALL_BITS);
      expect_record(end_record(line, 3), ALL_BITS);
      expect_record(stats_record(0), STATS_BITS);
      expect_record(close_record(0, 7, line + 1), ALL_BITS);
      expect_record(close_record(1, 7, line + 1), ALL_BITS);
      expect_record(close_record(2, 9, line + 1), ALL_BITS);
      expect_record(end_record(line + 1, 0), ALL_BITS);
      expect_record(stats_record(0), STATS_BITS);
      send_line(1'b0);
      pause(20);
      wait_records();
    end
    if (slots_met != '1) begin
      miss($sformatf("the write pointer stalled at slots %08h only", slots_met));
    end

    // counters
    expect_record(reply_record(16, 24'(2 * FIFO_SLOTS)), ALL_BITS);
    expect_record(reply_record(17, 24'(FIFO_SLOTS)), ALL_BITS);
    expect_record(reply_record(18, 24'd0), ALL_BITS);
    expect_record(reply_record(19, 24'd0), ALL_BITS);
    for (int i = 16; i < 20; i++) begin
      read_register(i);
    end
    pause(1);
    wait_records();
    expect_record(reply_record(20, 24'd0), ALL_BITS);
    expect_record(reply_record(21, 24'd0), ALL_BITS);
    expect_record(reply_record(0, 24'd256), ALL_BITS);
    read_register(20);
    read_register(21);
    read_register(0);
    pause(1);
    wait_records();
    pause(100);
    check_status(4'b0011, "at the end");
    $display("fifo overflow: %0d lines, write pointer stalled at slots %0d to %0d, %0d records", 2 * FIFO_SLOTS,
             first_slot, stall_slot, received);
  endtask

  initial begin
    int watchdog_us;

    void'($value$plusargs("test=%s", test_name));
    watchdog_us = test_name == "fifo_overflow" ? OVERFLOW_WATCHDOG_US : WATCHDOG_US;
    fork
      begin
        #(watchdog_us * 1us);
        miss($sformatf("watchdog after %0d us, %0d records received, %0d still expected", watchdog_us, received,
                       expect_value.size()));
        finish_run();
      end
    join_none

    // reset with both clocks running
    repeat (20) begin
      next_slot();
    end
    rst_n = 1'b1;
    capture_on = 1'b1;
    repeat (4) begin
      next_slot();
    end

    case (test_name)
      "reply_flood": reply_flood();
      "fifo_overflow": fifo_overflow();
      default: miss("no such test, give +test=reply_flood or +test=fifo_overflow");
    endcase

    if (expect_value.size() != 0) begin
      miss($sformatf("%0d expected records never came", expect_value.size()));
    end
    finish_run();
  end

endmodule
