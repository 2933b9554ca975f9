`timescale 1ns / 1ps

module tb_overload;

  localparam int QUEUE_ENTRIES = 512;
  localparam int FLOOD_READS = 600;
  localparam int LINE_WORDS = 128;
  localparam int FIFO_SLOTS = 32;
  localparam int WATCHDOG_US = 100;
  localparam int LONG_WATCHDOG_US = 200;
  localparam real SHIFT_PERIOD = 20.0;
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
  wire         clk_prof;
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

  // clocks; each stops low while its run flag is low and restarts in phase
  real  core_period = 8.695;
  logic core_run = 1'b1;
  logic prof_phase = 1'b0;
  logic prof_run = 1'b1;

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
      #5.0 prof_phase = ~prof_phase;
    end
  end

  // clk_prof is stopped only while its phase is low, so every pulse is whole
  assign clk_prof = prof_phase & prof_run;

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

  // runs whose records cannot all be foretold keep them in a log instead
  bit          log_records = 1'b0;
  logic [31:0] record_log [$];

  task automatic take(input logic [31:0] record);
    logic [31:0] wanted;
    logic [31:0] mask;
    received++;
    if (log_records) begin
      record_log.push_back(record);
    end else if (expect_value.size() == 0) begin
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

  // set only by the soft reset run, which may see records cut
  bit          quiet_due = 1'b0;
  bit          cut_allowed = 1'b0;
  int          soft_resets_seen = 0;
  int          records_cut = 0;

  task automatic host_sample(input logic valid, input logic [15:0] data);
    if (valid === 1'b1) begin
      if (quiet_due) begin
        miss($sformatf("out_valid high at a rising clk_out edge in soft reset %0d", soft_resets_seen));
      end
      if (^data === 1'bx) begin
        miss("out_data unknown while out_valid is high");
      end
      if (!half) begin
        // a record can start up to three clk_out cycles after host_ready
        // falls, and its first beat is sampled an edge later
        if (ready_low_edges > 4) begin
          miss("a record started with host_ready low");
        end
        high_beat = data;
        half = 1'b1;
      end else begin
        half = 1'b0;
        take({high_beat, data});
      end
    end else if (valid !== 1'b0) begin
      miss("out_valid unknown");
    end else if (half) begin
      if (!cut_allowed) begin
        miss("a record stopped after its first beat");
      end
      records_cut++;
      half = 1'b0;
      if (expect_value.size() != 0) begin
        void'(expect_value.pop_front());
        void'(expect_mask.pop_front());
      end
    end
  endtask

  always @(posedge clk_out) begin
    if (capture_on) begin
      ready_low_edges = host_ready ? 0 : ready_low_edges + 1;
      host_sample(out_valid, out_data);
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

  // short frames, back to back at the full clk_prof rate
  localparam int SHORT_LINES = 120;
  localparam int SHORT_WRITES = 150;
  localparam int REPLY_WAIT_SLOTS = 2000;

  function automatic int logged_replies();
    int count;
    count = 0;
    foreach (record_log[i]) begin
      if (record_log[i][31:29] == 3'd7) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic wait_replies(input int count);
    string seen;
    int    slots;
    slots = 0;
    while (logged_replies() < count) begin
      if (slots == REPLY_WAIT_SLOTS) begin
        seen = "";
        foreach (record_log[i]) begin
          if (record_log[i][31:29] == 3'd7) begin
            seen = {seen, $sformatf(" %08h", record_log[i])};
          end
        end
        miss($sformatf("%0d of %0d replies after %0d clk_prof cycles:%s", logged_replies(), count, slots, seen));
      end
      slots++;
      next_slot();
    end
  endtask

  // Overruns may discard any of the lines, so the log is checked for what
  // every accepted line must give: a line end with no run and its statistics,
  // in line order, all of them ahead of the replies.
  task automatic short_lines();
    logic [23:0] values [$];
    logic [31:0] replies [$];
    logic [31:0] record;
    int          line;
    int          last_line;
    int          line_ends;
    int          taken;
    int          overruns;
    bit          stats_due;

    load_identity(0, 128);
    load_identity(128, 128);
    pause(100);
    check_status(4'b0001, "before the lines");
    log_records = 1'b1;
    $display("short lines: frames from %0.1f ns", $realtime);

    for (int i = 0; i < SHORT_LINES; i++) begin
      send(1'b1, 12'd0, 12'd0);
      repeat (i % 3) begin
        send(1'b0, 12'd0, 12'd0);
      end
    end
    values = '{24'(SHORT_LINES)};
    write_registers(7, values);
    read_register(7);
    read_register(16);
    read_register(17);
    pause(1);
    wait_replies(3);
    pause(100);
    read_register(19);
    read_register(21);
    pause(1);
    wait_replies(5);
    pause(20);

    replies = '{reply_record(7, 24'(SHORT_LINES)), reply_record(16, 24'(SHORT_LINES)),
                reply_record(17, 24'(SHORT_LINES)), reply_record(19, 24'd0)};
    last_line = -1;
    line_ends = 0;
    taken = 0;
    stats_due = 1'b0;
    overruns = -1;
    foreach (record_log[i]) begin
      record = record_log[i];
      case (record[31:29])
        3'd5: begin
          line = int'(record[28:13]);
          if (stats_due || taken > 0) begin
            miss($sformatf("record %0d: line end of line %0d out of order", i + 1, line));
          end
          if (line <= last_line || line >= SHORT_LINES) begin
            miss($sformatf("record %0d: line end of line %0d after line %0d", i + 1, line, last_line));
          end
          if (record[12:0] != '0) begin
            miss($sformatf("record %0d: line end of line %0d with %0d runs", i + 1, line, record[12:3]));
          end
          last_line = line;
          line_ends++;
          stats_due = 1'b1;
        end
        3'd6: begin
          if (!stats_due) begin
            miss($sformatf("record %0d: statistics record with no line end", i + 1));
          end
          if ((record & STATS_BITS) !== (stats_record(0) & STATS_BITS)) begin
            miss($sformatf("record %0d: statistics record %08h with drops", i + 1, record));
          end
          stats_due = 1'b0;
        end
        3'd7: begin
          if (stats_due) begin
            miss($sformatf("record %0d: reply %08h between a line end and its statistics", i + 1, record));
          end
          if (taken < replies.size()) begin
            if (record !== replies[taken]) begin
              miss($sformatf("record %0d: reply expected %08h, got %08h", i + 1, replies[taken], record));
            end
          end else if (taken == replies.size() && record[28:24] == 5'd21) begin
            overruns = int'(record[23:0]);
          end else begin
            miss($sformatf("record %0d: reply %08h was not expected", i + 1, record));
          end
          taken++;
        end
        default: begin
          miss($sformatf("record %0d (%08h) was not expected", i + 1, record));
        end
      endcase
    end
    if (line_ends + overruns != SHORT_LINES) begin
      miss($sformatf("%0d line ends and OVERRUNS %0d for %0d lines", line_ends, overruns, SHORT_LINES));
    end
    check_status({overruns != 0, 3'b011}, "at the end");
    $display("short lines: %0d lines, %0d line ends, OVERRUNS %0d, LINE_COUNT and INPUT_ERRORS %0d", SHORT_LINES,
             line_ends, overruns, SHORT_LINES);
  endtask

  task automatic short_writes();
    logic [23:0] values [$];

    $display("short writes: frames from %0.1f ns", $realtime);
    for (int i = 0; i < SHORT_WRITES; i++) begin
      send(1'b1, 12'd3, {4'b0100, 8'(2 + i % 3)});
      send(1'b0, 12'd0, 12'(i));
    end
    expect_record(reply_record(7, 24'(SHORT_WRITES)), ALL_BITS);
    expect_record(reply_record(3, 24'(SHORT_WRITES - 1)), ALL_BITS);
    expect_record(reply_record(17, 24'(SHORT_WRITES)), ALL_BITS);
    values = '{24'(SHORT_WRITES)};
    write_registers(7, values);
    read_register(7);
    read_register(3);
    read_register(17);
    pause(1);
    wait_records();
    pause(100);
    check_status(4'b0011, "at the end");
    $display("short writes: %0d writes, %0d replies", SHORT_WRITES, received);
  endtask

  // Board view of the output port: the value ahead of each clk_core edge,
  // which the host samples at a rising clk_out edge, is compared with the
  // value just after the edge. status[0] falls at the core edge at which a
  // soft reset takes effect and rises after it ends.
  localparam int SOFT_RESETS = 16;
  localparam logic [31:0] OPEN_BITS = 32'hffff_ff00;
  localparam logic [31:0] END_BITS = 32'he000_1fff;

  bit          board_on = 1'b0;
  logic        board_clk = 1'b0;
  logic        board_valid = 1'b0;
  logic [15:0] board_data = 16'd0;
  logic        board_ready = 1'b0;
  bit          in_soft_reset = 1'b0;
  int          resets_on_record = 0;
  int          resets_rising = 0;
  int          rising_changes = 0;
  string       first_change = "";

  always @(negedge clk_core) begin
    board_clk = clk_out;
    board_valid = out_valid;
    board_data = out_data;
    board_ready = status[0];
  end

  always @(posedge clk_core) begin
    if (board_on) begin
      #1;
      board_edge();
    end
  end

  task automatic board_edge();
    bit rising;
    bit falling;
    bit effect;
    bit ended;

    rising = board_clk === 1'b0 && clk_out === 1'b1;
    falling = board_clk === 1'b1 && clk_out === 1'b0;
    effect = board_ready === 1'b1 && status[0] === 1'b0;
    ended = in_soft_reset && board_ready === 1'b0 && status[0] === 1'b1;

    if (rising && (out_valid !== board_valid || out_data !== board_data)) begin
      rising_changes++;
      if (rising_changes == 1) begin
        first_change = $sformatf("at %0.3f ns in soft reset %0d, out_valid %b to %b and out_data %04h to %04h",
                                 $realtime, soft_resets_seen + (effect ? 1 : 0), board_valid, out_valid,
                                 board_data, out_data);
      end
    end

    // the records of the cut line are lost, but for the one whose first
    // beat the host has taken
    if (effect) begin
      soft_resets_seen++;
      if (rising) begin
        resets_rising++;
        if (board_valid === 1'b1) begin
          resets_on_record++;
        end
      end
      in_soft_reset = 1'b1;
      quiet_due = 1'b0;
      cut_allowed = 1'b1;
      while (expect_value.size() > (half ? 1 : 0)) begin
        void'(expect_value.pop_back());
        void'(expect_mask.pop_back());
      end
    end else if (in_soft_reset && falling) begin
      quiet_due = 1'b1;
    end

    if (rising) begin
      host_sample(board_valid, board_data);
    end

    if (ended) begin
      in_soft_reset = 1'b0;
      quiet_due = 1'b0;
      cut_allowed = 1'b0;
    end
  endtask

  // copper of 4,095 at every fourth column from column 0 gives 64 one-column
  // runs, each smoothed to the top level with its neighbors below the half level
  task automatic send_comb_line();
    send(1'b1, 12'd0, 12'd0);
    for (int k = 0; k < LINE_WORDS; k++) begin
      send(1'b0, 12'd0, k % 2 == 0 ? 12'hfff : 12'd0);
    end
  endtask

  task automatic expect_comb_line();
    for (int m = 0; m < 2 * LINE_WORDS / 4; m++) begin
      expect_record(open_record(m, m == 0 ? 0 : 4 * m - 1, 0), OPEN_BITS);
    end
    expect_record(end_record(0, 2 * LINE_WORDS / 4), END_BITS);
    expect_record(stats_record(0), STATS_BITS);
  endtask

  task automatic soft_reset_port();
    logic [23:0] values [$];

    // the board view takes the records, since the capture on clk_out samples
    // at the edge itself and races a change that the reset makes there
    capture_on = 1'b0;
    board_on = 1'b1;
    values = '{24'd256};
    prepare_lines(values);
    pause(100);
    check_status(4'b0001, "before the lines");

    for (int k = 0; k < SOFT_RESETS; k++) begin
      expect_comb_line();
      send_comb_line();
      pause(40 + k);
      send(1'b1, 12'd0, 12'h700);
      pause(60);
      if (soft_resets_seen != k + 1) begin
        miss($sformatf("soft reset %0d not seen on status[0]", k + 1));
      end
    end

    pause(20);
    expect_record(reply_record(0, 24'd256), ALL_BITS);
    expect_record(reply_record(16, 24'd0), ALL_BITS);
    read_register(0);
    read_register(16);
    pause(1);
    wait_records();
    pause(20);
    check_status(4'b0001, "at the end");
    $display("soft reset port: %0d soft resets, %0d at a rising clk_out edge, %0d of them with a record on the port",
             soft_resets_seen, resets_rising, resets_on_record);
    $display("soft reset port: %0d records received, %0d cut, %0d rising clk_out edges with a change on the port",
             received, records_cut, rising_changes);
    if (rising_changes != 0) begin
      miss($sformatf("the port changed at %0d rising clk_out edges, first %s", rising_changes, first_change));
    end
  endtask

  // scan shift, entered and left as for a tester, with the profile domain on
  // clk_core and the calibration banks loaded before it
  localparam int SHIFT_CYCLES = 400;
  localparam int SHIFT_TAIL = 60;
  localparam int SHIFT_RESET = 10;

  task automatic expect_copper_line(input int line);
    expect_record(open_record(0, 7, line), ALL_BITS);
    expect_record(open_record(1, 23, line), ALL_BITS);
    expect_record(open_record(2, 39, line), ALL_BITS);
    expect_record(open_record(3, 89, line), ALL_BITS);
    expect_record(end_record(line, 4), ALL_BITS);
    expect_record(stats_record(0), STATS_BITS);
  endtask

  task automatic push_frame(inout logic [24:0] words [$], input logic [11:0] address, input logic [11:0] header,
                            input logic [23:0] payload [$]);
    words.push_back({1'b1, address, header});
    foreach (payload[i]) begin
      words.push_back({1'b0, payload[i]});
    end
  endtask

  task automatic shift_frames();
    logic [23:0] values [$];
    logic [23:0] line_words [$];
    logic [23:0] zero_gain [$];
    logic [23:0] empty [$];
    logic [24:0] words [$];
    real         function_period;
    int          driven;

    values = '{24'd256};
    prepare_lines(values);
    pause(100);
    check_status(4'b0001, "before the lines");

    // two lines in function mode
    expect_copper_line(0);
    expect_record(close_record(0, 7, 1), ALL_BITS);
    expect_record(close_record(1, 7, 1), ALL_BITS);
    expect_record(close_record(2, 9, 1), ALL_BITS);
    expect_record(close_record(3, 13, 1), ALL_BITS);
    expect_record(end_record(1, 0), ALL_BITS);
    expect_record(stats_record(0), STATS_BITS);
    send_line(1'b1);
    send_line(1'b0);
    pause(20);
    expect_record(reply_record(16, 24'd2), ALL_BITS);
    read_register(16);
    pause(1);
    wait_records();
    pause(20);

    // frames for the stretch, most of them cut short by the next header as
    // in a tester's pattern: lines over the first conductor, register writes
    // and a read, a calibration load of gain 0 over the first conductor, and
    // one soft reset
    for (int k = 0; k < LINE_WORDS; k++) begin
      line_words.push_back({copper_height(2 * k + 1), copper_height(2 * k)});
    end
    repeat (6) begin
      zero_gain.push_back(24'd0);
    end
    for (int block = 0; words.size() < SHIFT_CYCLES; block++) begin
      push_frame(words, 12'd0, 12'd0, line_words[4:6]);
      values = '{24'd100, 24'd200};
      push_frame(words, 12'd1, 12'h402, values);
      push_frame(words, 12'd0, 12'd0, line_words[5:5]);
      push_frame(words, 12'd0, 12'd0, empty);
      push_frame(words, 12'd16, 12'h500, empty);
      push_frame(words, 12'd8, 12'h680, zero_gain);
      push_frame(words, 12'd0, 12'd0, line_words[4:5]);
      push_frame(words, 12'd0, 12'd0, empty);
      values = '{24'd512};
      push_frame(words, 12'd0, 12'h401, values);
      values = '{24'd300};
      push_frame(words, 12'd7, 12'h401, values);
      if (block == 6) begin
        push_frame(words, 12'd0, 12'h700, empty);
      end
    end

    // enter shift
    capture_on = 1'b0;
    half = 1'b0;
    prof_valid = 1'b0;
    prof_sol = 1'b0;
    @(negedge prof_phase);
    prof_run = 1'b0;
    core_run = 1'b0;
    wait (clk_core == 1'b0);
    #(core_period / 2.0);
    test_mode = 1'b1;
    #5;
    scan_en = 1'b1;
    #5;
    function_period = core_period;
    core_period = SHIFT_PERIOD;
    core_run = 1'b1;
    $display("shift frames: scan shift from %0.1f ns", $realtime);

    // words one a clk_core cycle, with every tenth cycle idle
    driven = 0;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(posedge clk_core);
      #3;
      if (cycle % 10 != 9 && words.size() != 0) begin
        {prof_sol, prof_b, prof_a} = words.pop_front();
        prof_valid = 1'b1;
        driven++;
      end else begin
        prof_valid = 1'b0;
        prof_sol = 1'b0;
      end
    end
    @(posedge clk_core);
    #3;
    prof_valid = 1'b0;
    prof_sol = 1'b0;
    repeat (SHIFT_TAIL) begin
      @(posedge clk_core);
    end

    // leave shift through the chip reset
    core_run = 1'b0;
    wait (clk_core == 1'b0);
    #(SHIFT_PERIOD / 2.0);
    $display("shift frames: scan shift to %0.1f ns", $realtime);
    rst_n = 1'b0;
    #5;
    scan_en = 1'b0;
    #5;
    test_mode = 1'b0;
    #5;
    core_period = function_period;
    core_run = 1'b1;
    @(negedge prof_phase);
    prof_run = 1'b1;
    repeat (SHIFT_RESET) begin
      next_slot();
    end
    rst_n = 1'b1;
    capture_on = 1'b1;
    repeat (4) begin
      next_slot();
    end

    // reset values, cleared counters and status
    expect_record(reply_record(0, 24'd2048), ALL_BITS);
    expect_record(reply_record(1, 24'd512), ALL_BITS);
    expect_record(reply_record(2, 24'd1536), ALL_BITS);
    expect_record(reply_record(7, 24'd0), ALL_BITS);
    read_register(0);
    read_register(1);
    read_register(2);
    read_register(7);
    pause(1);
    wait_records();
    expect_record(reply_record(16, 24'd0), ALL_BITS);
    expect_record(reply_record(17, 24'd0), ALL_BITS);
    expect_record(reply_record(21, 24'd0), ALL_BITS);
    expect_record(reply_record(23, 24'd0), ALL_BITS);
    read_register(16);
    read_register(17);
    read_register(21);
    read_register(23);
    pause(1);
    wait_records();
    check_status(4'b0001, "after the shift and the reset");

    // a line on the kept calibration, tracks from 0 again
    values = '{24'd256};
    write_registers(0, values);
    expect_copper_line(0);
    send_line(1'b1);
    pause(20);
    wait_records();
    expect_record(reply_record(16, 24'd1), ALL_BITS);
    read_register(16);
    pause(1);
    wait_records();
    pause(20);
    check_status(4'b0001, "at the end");
    $display("shift frames: %0d shift cycles, %0d words driven, %0d records", SHIFT_CYCLES, driven, received);
  endtask

  // soft reset commands at the Interface manual's least spacing, at the full
  // clk_prof rate
  localparam int SPACED_RESETS = 60;
  localparam int RESET_SPACING = 256;
  localparam int GAP_MIN_INDEX = 7;
  localparam logic [23:0] GAP_MIN_LAST = 24'h7abc;

  int   status_falls = 0;
  int   error_rises = 0;
  logic status_ready = 1'b0;
  logic status_error = 1'b0;

  always @(negedge clk_core) begin
    if (status_ready === 1'b1 && status[0] === 1'b0) begin
      status_falls++;
    end
    if (status_error === 1'b0 && status[1] === 1'b1) begin
      error_rises++;
    end
    status_ready = status[0];
    status_error = status[1];
  end

  // one-word writes of GAP_MIN; an odd number of words gives the first write
  // a second word, which goes to the unused index 8
  task automatic fill_writes(input int words, inout int value);
    logic [23:0] values [$];
    if (words % 2 == 1) begin
      value++;
      values = '{24'(value), 24'(value)};
      write_registers(GAP_MIN_INDEX, values);
      words -= 3;
    end
    for (; words > 0; words -= 2) begin
      value++;
      values = '{24'(value)};
      write_registers(GAP_MIN_INDEX, values);
    end
  endtask

  // Writes fill the time between commands, since a command behind a write
  // waits for it to be applied and so holds the FIFO longest. The port is
  // not watched while the commands cut its records.
  task automatic soft_reset_spacing();
    logic [23:0] values [$];
    int          written;
    int          falls;
    int          errors;
    int          slots;

    load_identity(0, 128);
    load_identity(128, 128);
    pause(100);
    check_status(4'b0001, "before the commands");
    capture_on = 1'b0;
    falls = status_falls;
    errors = error_rises;
    written = 0;
    $display("soft reset spacing: %0d commands %0d clk_prof cycles apart from %0.1f ns", SPACED_RESETS,
             RESET_SPACING, $realtime);

    for (int i = 0; i < SPACED_RESETS; i++) begin
      fill_writes(RESET_SPACING - 1, written);
      send(1'b1, 12'd0, 12'h700);
    end

    // the write ahead of the last command is kept, and the frames right
    // behind it are taken: a read, a write, a line cut short by three reads
    expect_record(reply_record(GAP_MIN_INDEX, 24'(written)), ALL_BITS);
    expect_record(end_record(0, 0), ALL_BITS);
    expect_record(stats_record(0), STATS_BITS);
    expect_record(reply_record(GAP_MIN_INDEX, GAP_MIN_LAST), ALL_BITS);
    expect_record(reply_record(16, 24'd1), ALL_BITS);
    expect_record(reply_record(17, 24'd1), ALL_BITS);
    fork
      begin
        read_register(GAP_MIN_INDEX);
        values = '{GAP_MIN_LAST};
        write_registers(GAP_MIN_INDEX, values);
        send(1'b1, 12'd0, 12'd0);
        send(1'b0, 12'd0, 12'd0);
        send(1'b0, 12'd0, 12'd0);
        read_register(GAP_MIN_INDEX);
        read_register(16);
        read_register(17);
        pause(1);
      end
      begin
        // the replies can start before the last frame is sent, so the port
        // is taken again as soon as the last soft reset has ended
        slots = 0;
        while (status_falls - falls < SPACED_RESETS || status_ready !== 1'b1) begin
          if (slots == REPLY_WAIT_SLOTS) begin
            miss($sformatf("%0d of %0d soft resets seen on status[0]", status_falls - falls, SPACED_RESETS));
            break;
          end
          slots++;
          @(negedge clk_core);
        end
        half = 1'b0;
        capture_on = 1'b1;

        // every frame ahead of the last command is whole, so an input error
        // shows a word that the FIFO refused
        if (error_rises != errors) begin
          miss($sformatf("status[1] rose %0d times between the commands", error_rises - errors));
        end
      end
    join
    wait_records();
    pause(100);
    if (status_falls - falls != SPACED_RESETS) begin
      miss($sformatf("%0d soft resets seen on status[0] for %0d commands", status_falls - falls, SPACED_RESETS));
    end
    check_status(4'b0011, "at the end");
    $display("soft reset spacing: %0d soft resets seen, GAP_MIN %0d kept through the last, %0d records after it",
             status_falls - falls, written, received);
  endtask

  initial begin
    int watchdog_us;

    void'($value$plusargs("test=%s", test_name));
    watchdog_us = test_name inside {"fifo_overflow", "soft_reset_spacing"} ? LONG_WATCHDOG_US : WATCHDOG_US;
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
      "short_lines": short_lines();
      "short_writes": short_writes();
      "soft_reset_port": soft_reset_port();
      "shift_frames": shift_frames();
      "soft_reset_spacing": soft_reset_spacing();
      default: miss($sformatf("no such test %s", test_name));
    endcase

    if (expect_value.size() != 0) begin
      miss($sformatf("%0d expected records never came", expect_value.size()));
    end
    finish_run();
  end

endmodule
