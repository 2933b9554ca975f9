`timescale 1ns / 1ps

module tb_svendborg_aoi;

  localparam int STIM_DEPTH = 1 << 16;
  localparam int EXP_DEPTH = 1 << 15;
  localparam int EPOCH_DEPTH = 16;

  // stimulus ops
  localparam logic [3:0] OP_WORD = 4'd0;
  localparam logic [3:0] OP_IDLE = 4'd1;
  localparam logic [3:0] OP_READY = 4'd2;
  localparam logic [3:0] OP_RESET = 4'd3;
  localparam logic [3:0] OP_PROF_RESET = 4'd4;
  localparam logic [3:0] OP_END = 4'd5;
  localparam logic [3:0] OP_HEADER = 4'd6;
  localparam logic [3:0] OP_REPEAT = 4'd7;
  localparam logic [3:0] OP_SHIFT = 4'd8;

  // expected-file entries
  localparam logic [3:0] EXP_RECORD = 4'd0;
  localparam logic [3:0] EXP_REPLY = 4'd1;
  localparam logic [3:0] EXP_BOUNDARY = 4'd2;
  localparam logic [3:0] EXP_EPOCH = 4'd3;
  localparam logic [3:0] EXP_STATUS = 4'd4;
  localparam logic [3:0] EXP_FIGURE = 4'd5;
  localparam logic [3:0] EXP_END = 4'd7;

  localparam int REPLY_EXACT = 0;
  localparam int REPLY_DROPS = 2;

  localparam int CAUSE_HARD = 1;
  localparam int CAUSE_SOFT = 2;
  localparam int CAUSE_PROF = 3;

  localparam int LINE_BUDGET = 1024;

  // scan stretch, as the model times it
  localparam real SHIFT_PERIOD = 20.0;
  localparam int SHIFT_TAIL = 60;
  localparam int SHIFT_RESET = 10;
  localparam int MEMORY_PORTS = 12;

  // chip ports
  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic        host_ready = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        clk_prof;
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

  // clocks, each stopped low while the test pins change
  real core_period = 8.695;
  real core_half = 4.3475;
  logic core_run = 1'b1;
  logic prof_phase = 1'b0;
  logic prof_run = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 8.695;
    end
    core_half = core_period / 2.0;
    forever begin
      #(core_half) clk_core = core_run ? ~clk_core : 1'b0;
    end
  end

  // clk_prof is gated only while its phase is low, so every pulse is whole
  initial begin
    #3.3;
    forever begin
      #5.0 prof_phase = ~prof_phase;
    end
  end

  assign clk_prof = prof_phase & prof_run;

  // test files
  string test_name = "workload";
  logic [31:0] stim [STIM_DEPTH];
  logic [39:0] expected [EXP_DEPTH];

  logic [31:0] rec_value [EXP_DEPTH];
  logic [3:0]  rec_flags [EXP_DEPTH];
  bit          rec_seen [EXP_DEPTH];
  logic [31:0] rep_value [EXP_DEPTH];
  int          rep_mode [EXP_DEPTH];
  int          rep_boundary [EXP_DEPTH];
  int          rep_class [EXP_DEPTH];
  int          epoch_cause [EPOCH_DEPTH];
  bit          epoch_drops [EPOCH_DEPTH];
  int          rec_first [EPOCH_DEPTH];
  int          rec_end [EPOCH_DEPTH];
  int          rep_first [EPOCH_DEPTH];
  int          rep_end [EPOCH_DEPTH];
  int          epochs = 0;
  logic [3:0]  status_value = 4'd0;
  logic [3:0]  status_mask = 4'd0;
  bit          figure_given = 1'b0;
  int          figure_value = 0;
  int          watchdog_us = 0;

  // checking state
  int          epoch = 0;
  int          next_rec = 0;
  int          next_rep = 0;
  bit          capture_on = 1'b0;
  bit          soft_pending = 1'b0;
  bit          half = 1'b0;
  logic [15:0] high_beat = 16'd0;
  int          received = 0;
  int          line_cycles = 0;
  bit          stats_seen = 1'b0;
  bit          driving_done = 1'b0;
  bit          trace = 1'b0;
  bit          budget_run = 1'b0;
  int          budget_lines = 0;
  int          budget_over = 0;
  int          budget_largest = 0;
  int          stats_over = 0;
  int          shift_stretches = 0;
  bit          memory_watch = 1'b0;
  int          watch_ports = 0;
  int          shift_ports = 0;
  int          shift_accesses = 0;

  bit failed = 1'b0;

  // the first mismatch ends the run; the calling process stops here so that
  // nothing is printed after it
  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s at %0t ps: %s", test_name, $time, message);
      $finish;
    end
    wait (1'b0);
  endtask

  function automatic string hex32(input logic [31:0] value);
    return $sformatf("%08h", value);
  endfunction

  task automatic load_files();
    int count;
    int rec_count;
    int rep_count;
    logic [39:0] entry;
    bit done;
    trace = $test$plusargs("trace");
    void'($value$plusargs("test=%s", test_name));
    budget_run = test_name == "budget" || test_name == "boundary";
    memory_watch = $test$plusargs("memory_watch");
    for (int i = 0; i < STIM_DEPTH; i++) begin
      stim[i] = 32'd0;
    end
    for (int i = 0; i < EXP_DEPTH; i++) begin
      expected[i] = 40'd0;
      rec_seen[i] = 1'b0;
    end
    $readmemh({"tests/cases/", test_name, ".stim.hex"}, stim);
    $readmemh({"tests/cases/", test_name, ".exp.hex"}, expected);
    if (stim[0][31:28] !== OP_HEADER) begin
      fail({"no stimulus for this test in tests/cases/", test_name, ".stim.hex"});
    end
    watchdog_us = int'(stim[0][23:0]);

    count = 0;
    rec_count = 0;
    rep_count = 0;
    done = 1'b0;
    while (!done) begin
      if (count >= EXP_DEPTH) begin
        fail("expected file has no end entry");
      end
      entry = expected[count];
      count++;
      case (entry[39:36])
        EXP_EPOCH: begin
          if (epochs > 0) begin
            rec_end[epochs - 1] = rec_count;
            rep_end[epochs - 1] = rep_count;
          end
          epoch_cause[epochs] = int'(entry[7:0]);
          epoch_drops[epochs] = entry[32];
          rec_first[epochs] = rec_count;
          rep_first[epochs] = rep_count;
          epochs++;
        end
        EXP_RECORD: begin
          rec_value[rec_count] = entry[31:0];
          rec_flags[rec_count] = entry[35:32];
          rec_count++;
        end
        EXP_REPLY: begin
          rep_value[rep_count] = entry[31:0];
          rep_mode[rep_count] = int'(entry[35:32]);
        end
        EXP_BOUNDARY: begin
          rep_boundary[rep_count] = rec_first[epochs - 1] + int'(entry[31:0]);
          rep_class[rep_count] = int'(entry[35:32]);
          rep_count++;
        end
        EXP_STATUS: begin
          status_value = entry[3:0];
          status_mask = entry[7:4];
        end
        EXP_FIGURE: begin
          figure_given = 1'b1;
          figure_value = int'(entry[31:0]);
        end
        EXP_END: begin
          done = 1'b1;
        end
        default: begin
          fail($sformatf("bad expected entry %010h", entry));
        end
      endcase
    end
    if (epochs == 0) begin
      fail("expected file has no epoch");
    end
    rec_end[epochs - 1] = rec_count;
    rep_end[epochs - 1] = rep_count;
    next_rec = rec_first[0];
    next_rep = rep_first[0];
  endtask

  // record matching

  function automatic bit record_matches(input int index, input logic [31:0] record);
    logic [31:0] mask;
    mask = rec_flags[index][0] ? 32'hFFFC_0000 : 32'hFFFF_FFFF;
    return (record & mask) === (rec_value[index] & mask);
  endfunction

  function automatic int record_class(input logic [31:0] record);
    if (record[31:29] == 3'd0) begin
      return 0;
    end
    if (record[31:29] == 3'd7) begin
      return 2;
    end
    return 1;
  endfunction

  task automatic switch_epoch(input int cause);
    if (epoch + 1 >= epochs) begin
      fail("a reset that the expected results do not have");
    end
    if (epoch_cause[epoch + 1] != cause) begin
      fail($sformatf("reset of cause %0d where the expected results have cause %0d", cause,
                     epoch_cause[epoch + 1]));
    end
    for (int i = rec_first[epoch]; i < rec_end[epoch]; i++) begin
      if (rec_flags[i][1] && !rec_seen[i]) begin
        fail($sformatf("record %0d (%s) was due well before the reset and never came", i - rec_first[epoch],
                       hex32(rec_value[i])));
      end
    end
    if (next_rep != rep_end[epoch]) begin
      fail($sformatf("reply %0d of epoch %0d never came before the reset", next_rep - rep_first[epoch], epoch));
    end
    epoch++;
    next_rec = rec_first[epoch];
    next_rep = rep_first[epoch];
    half = 1'b0;
    soft_pending = 1'b0;
  endtask

  task automatic take_track(input logic [31:0] record);
    int index;
    if (record[31:29] == 3'd5 && budget_run) begin
      $display("line %0d: %0d runs", record[28:13], record[12:3]);
    end
    if (record[31:29] == 3'd6) begin
      stats_seen = 1'b1;
      if (budget_run) begin
        $display("line statistics record: %0d tracker cycles", record[28:18]);
      end
      budget_lines++;
      if (int'(record[28:18]) > budget_largest) begin
        budget_largest = int'(record[28:18]);
      end
      if (int'(record[28:18]) > LINE_BUDGET) begin
        stats_over++;
      end
      if (int'(record[28:18]) > line_cycles) begin
        line_cycles = int'(record[28:18]);
      end
    end
    if (epoch_drops[epoch]) begin
      index = next_rec;
      while (index < rec_end[epoch] && !record_matches(index, record)) begin
        index++;
      end
      if (index >= rec_end[epoch]) begin
        fail($sformatf("record %s (received %0d) is not among the expected records from %0d on", hex32(record),
                       received, next_rec - rec_first[epoch]));
      end
    end else begin
      index = next_rec;
      if (index >= rec_end[epoch]) begin
        fail($sformatf("record %s (received %0d) after the last expected record of epoch %0d", hex32(record),
                       received, epoch));
      end
      if (!record_matches(index, record)) begin
        fail($sformatf("record %0d of epoch %0d: expected %s, got %s", index - rec_first[epoch], epoch,
                       hex32(rec_value[index]), hex32(record)));
      end
    end
    rec_seen[index] = 1'b1;
    next_rec = index + 1;
  endtask

  task automatic take_reply(input logic [31:0] record);
    int index;
    int missing;
    logic [31:0] wanted;
    if (soft_pending && epoch + 1 < epochs && epoch_cause[epoch + 1] == CAUSE_SOFT) begin
      switch_epoch(CAUSE_SOFT);
    end
    index = next_rep;
    if (index >= rep_end[epoch]) begin
      fail($sformatf("read reply %s that no read asked for", hex32(record)));
    end
    wanted = rep_value[index];
    if (record[28:24] == 5'd23) begin
      if (budget_run) begin
        $display("MAX_LINE_CYCLES: %0d tracker cycles", record[23:0]);
      end
      if (int'(record[23:0]) > budget_largest) begin
        budget_largest = int'(record[23:0]);
      end
      if (int'(record[23:0]) > LINE_BUDGET) begin
        budget_over++;
      end
    end
    if (record[28:24] != wanted[28:24]) begin
      fail($sformatf("reply %0d: expected register %0d, got %s", index - rep_first[epoch], wanted[28:24],
                     hex32(record)));
    end
    if (rep_mode[index] == REPLY_EXACT && record !== wanted) begin
      fail($sformatf("reply %0d (register %0d): expected %0d, got %0d", index - rep_first[epoch], wanted[28:24],
                     wanted[23:0], record[23:0]));
    end
    if (rep_mode[index] == REPLY_DROPS) begin
      missing = 0;
      for (int i = rec_first[epoch]; i < rep_boundary[index]; i++) begin
        if (!rec_seen[i] && record_class(rec_value[i]) == rep_class[index]) begin
          missing++;
        end
      end
      if (int'(record[23:0]) != missing) begin
        fail($sformatf("reply %0d: drop counter %0d reads %0d, but %0d records of its class are missing",
                       index - rep_first[epoch], wanted[28:24], record[23:0], missing));
      end
    end
    if (next_rec < rep_boundary[index]) begin
      if (!epoch_drops[epoch]) begin
        fail($sformatf("reply %0d (register %0d) came before record %0d of a line that preceded the read",
                       index - rep_first[epoch], wanted[28:24], next_rec - rec_first[epoch]));
      end
      next_rec = rep_boundary[index];
    end
    next_rep = index + 1;
  endtask

  task automatic take(input logic [31:0] record);
    received++;
    if (trace) begin
      $display("%0t ps: record %08h", $time, record);
    end
    if (record[31:29] == 3'd7) begin
      take_reply(record);
    end else begin
      take_track(record);
    end
  endtask

  // output port: two beats a record, high half first
  always @(posedge clk_out) begin
    if (capture_on && rst_n && !failed) begin
      if (out_valid === 1'b1) begin
        if (^out_data === 1'bx) begin
          fail("out_data unknown while out_valid is high");
        end
        if (!half) begin
          high_beat = out_data;
          half = 1'b1;
        end else begin
          half = 1'b0;
          take({high_beat, out_data});
        end
      end else if (out_valid === 1'b0) begin
        if (half) begin
          if (!soft_pending) begin
            fail("a record stopped after its first beat");
          end
          half = 1'b0;
        end
      end else begin
        fail("out_valid unknown");
      end
    end
  end

  // clk_out runs at half the core clock once the core is out of reset
  realtime last_out_edge = 0.0;
  int out_edges = 0;
  always @(posedge clk_out) begin
    if (!rst_n) begin
      out_edges = 0;
    end else begin
      if (out_edges > 1 && capture_on && !failed) begin
        if ($realtime - last_out_edge > 2.0 * core_period + 0.01 ||
            $realtime - last_out_edge < 2.0 * core_period - 0.01) begin
          fail($sformatf("clk_out period %0.3f ns", $realtime - last_out_edge));
        end
      end
      out_edges++;
      last_out_edge = $realtime;
    end
  end

  always @(negedge rst_n) begin
    out_edges = 0;
  end

  // out_valid is low during any core reset
  int reset_edges = 0;
  always @(posedge clk_core) begin
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges > 3 && out_valid !== 1'b0) begin
        fail("out_valid not low during reset");
      end
    end else begin
      reset_edges = 0;
    end
  end

  // profile port driver; inputs change 3 ns after the clk_prof edge
  task automatic next_slot();
    @(posedge clk_prof);
    #3;
  endtask

  task automatic drive_word(input logic [31:0] entry);
    prof_valid = 1'b1;
    prof_sol = entry[24];
    prof_b = entry[23:12];
    prof_a = entry[11:0];
    if (entry[24] && entry[11:8] == 4'b0111) begin
      soft_pending = 1'b1;
    end
    next_slot();
  endtask

  // the first word comes in the first clk_prof cycle after the profile domain
  // leaves reset
  task automatic release_reset(input int slots);
    repeat (slots) begin
      next_slot();
    end
    rst_n = 1'b1;
    capture_on = 1'b1;
    repeat (2) begin
      next_slot();
    end
  endtask

  // scan shift with the profile domain on clk_core, then rst_n and both test
  // pins low while the clocks are stopped
  task automatic stop_clocks();
    @(negedge prof_phase);
    prof_run = 1'b0;
    core_run = 1'b0;
    wait (clk_core == 1'b0);
    #(core_half);
  endtask

  task automatic scan_stretch(inout int index, input int count);
    logic [31:0] entry;
    prof_valid = 1'b0;
    prof_sol = 1'b0;
    stop_clocks();
    capture_on = 1'b0;
    half = 1'b0;

    // the design's assertions hold for function mode only: in a netlist the
    // scan flops feed the RTL partition arbitrary data during shift
    $assertoff;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #5;
    core_half = SHIFT_PERIOD / 2.0;
    core_run = 1'b1;
    repeat (count) begin
      entry = stim[index];
      index++;
      @(posedge clk_core);
      #3;
      prof_valid = 1'b1;
      prof_sol = entry[24];
      prof_b = entry[23:12];
      prof_a = entry[11:0];
    end
    @(posedge clk_core);
    #3;
    prof_valid = 1'b0;
    prof_sol = 1'b0;
    repeat (SHIFT_TAIL) begin
      @(posedge clk_core);
    end

    core_run = 1'b0;
    wait (clk_core == 1'b0);
    #(core_half);
    rst_n = 1'b0;
    switch_epoch(CAUSE_HARD);
    #5;
    scan_en = 1'b0;
    test_mode = 1'b0;
    #5;
    shift_stretches++;
    if (memory_watch) begin
      if (watch_ports != MEMORY_PORTS) begin
        fail($sformatf("the memory watch is bound to %0d of the %0d macro ports", watch_ports, MEMORY_PORTS));
      end
      if (shift_accesses > 0) begin
        fail($sformatf("%0d memory accesses in scan shift", shift_accesses));
      end
      if (shift_ports != MEMORY_PORTS * shift_stretches) begin
        fail($sformatf("%0d of %0d memory ports clocked in scan shift",
                       shift_ports - MEMORY_PORTS * (shift_stretches - 1), MEMORY_PORTS));
      end
    end
    core_half = core_period / 2.0;
    core_run = 1'b1;
    @(negedge prof_phase);
    prof_run = 1'b1;
    release_reset(SHIFT_RESET);
    $asserton;
  endtask

  task automatic drive();
    int index;
    int count;
    logic [31:0] entry;
    bit running;
    index = 1;
    running = 1'b1;
    while (running) begin
      if (index >= STIM_DEPTH) begin
        fail("stimulus has no end entry");
      end
      entry = stim[index];
      index++;
      case (entry[31:28])
        OP_WORD: begin
          drive_word(entry);
        end
        OP_REPEAT: begin
          count = int'(entry[23:0]);
          entry = stim[index];
          index++;
          repeat (count) begin
            drive_word(entry);
          end
        end
        OP_IDLE: begin
          count = int'(entry[23:0]);
          repeat (count) begin
            prof_valid = 1'b0;
            prof_sol = 1'b0;
            if (entry[27]) begin
              prof_sol = 1'($urandom_range(1));
              prof_a = 12'($urandom_range(4095));
              prof_b = 12'($urandom_range(4095));
            end
            next_slot();
          end
        end
        OP_READY: begin
          host_ready = entry[0];
        end
        OP_RESET: begin
          prof_valid = 1'b0;
          prof_sol = 1'b0;
          rst_n = 1'b0;
          switch_epoch(CAUSE_HARD);
          // a count of zero gives a 2 ns pulse, shorter than a core cycle
          if (entry[23:0] == 24'd0) begin
            #2;
          end
          repeat (int'(entry[23:0])) begin
            next_slot();
          end
          rst_n = 1'b1;
          repeat (2) begin
            next_slot();
          end
        end
        OP_PROF_RESET: begin
          // clk_prof stops, then rst_n pulses and the core runs on while the
          // profile domain is still held in reset
          prof_valid = 1'b0;
          prof_sol = 1'b0;
          @(negedge prof_phase);
          prof_run = 1'b0;
          rst_n = 1'b0;
          switch_epoch(CAUSE_PROF);
          repeat (10) begin
            @(posedge prof_phase);
          end
          #3;
          rst_n = 1'b1;
          repeat (int'(entry[23:0])) begin
            @(posedge prof_phase);
          end
          @(negedge prof_phase);
          prof_run = 1'b1;
          repeat (2) begin
            next_slot();
          end
        end
        OP_SHIFT: begin
          scan_stretch(index, int'(entry[23:0]));
        end
        OP_END: begin
          running = 1'b0;
        end
        default: begin
          fail($sformatf("bad stimulus entry %08h at %0d", entry, index - 1));
        end
      endcase
    end
    prof_valid = 1'b0;
    prof_sol = 1'b0;
  endtask

  task automatic finish_run();
    wait (epoch == epochs - 1 && next_rep == rep_end[epoch]);
    #3000;
    if (!epoch_drops[epoch] && next_rec != rec_end[epoch]) begin
      fail($sformatf("record %0d of %0d of the last epoch never came (%s)", next_rec - rec_first[epoch],
                     rec_end[epoch] - rec_first[epoch], hex32(rec_value[next_rec])));
    end
    if (status[0] !== 1'b1) begin
      fail("status[0] low after reset");
    end
    if ((status & status_mask) !== (status_value & status_mask)) begin
      fail($sformatf("status %04b, expected %04b under mask %04b", status, status_value, status_mask));
    end
    // every line of every run is held to the budget
    $display("budget: %0d line statistics records received, largest count %0d tracker cycles", budget_lines,
             budget_largest);
    if (budget_run && (budget_lines == 0 || budget_largest == 0)) begin
      fail("no line statistics record or no MAX_LINE_CYCLES reply received");
    end
    if (budget_over > 0 || stats_over > 0) begin
      fail($sformatf("largest count %0d tracker cycles, over the budget of %0d (%0d statistics records, %0d MAX_LINE_CYCLES replies)",
                     budget_largest, LINE_BUDGET, stats_over, budget_over));
    end
    if (figure_given) begin
      $display("FIGURE line_cycles %0d", line_cycles);
      if (!stats_seen || line_cycles != figure_value) begin
        fail($sformatf("largest tracker cycle count %0d, the model gives %0d", line_cycles, figure_value));
      end
    end
    if (shift_stretches > 0) begin
      if (memory_watch) begin
        $display("scan shift: %0d stretches, no memory access at %0d macro ports", shift_stretches, MEMORY_PORTS);
      end else begin
        $display("scan shift: %0d stretches, memory ports not watched in this build", shift_stretches);
      end
    end
    $display("records %0d, epochs %0d, replies %0d", received, epochs, next_rep);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    load_files();
    fork
      begin
        #(watchdog_us * 1us);
        fail($sformatf("watchdog after %0d us, %0d records received", watchdog_us, received));
      end
    join_none

    // reset with both clocks running
    rst_n = 1'b0;
    release_reset(20);
    drive();
    driving_done = 1'b1;
    finish_run();
  end

endmodule
