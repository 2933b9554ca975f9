`timescale 1ns / 1ps

module tb_shift;

  localparam int STIM_DEPTH = 1 << 14;
  localparam int EXP_DEPTH = 1 << 12;
  localparam int EPOCH_DEPTH = 8;

  // stimulus ops
  localparam logic [3:0] OP_WORD = 4'd0;
  localparam logic [3:0] OP_IDLE = 4'd1;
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
  localparam int REPLY_LOOSE = 1;
  localparam int CAUSE_HARD = 1;

  // scan stretch, as the model times it
  localparam real SHIFT_PERIOD = 20.0;
  localparam int SHIFT_TAIL = 60;
  localparam int SHIFT_RESET = 10;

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
  real  core_period = 8.695;
  real  core_half = 4.3475;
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

  initial begin
    #3.3;
    forever begin
      #5.0 prof_phase = ~prof_phase;
    end
  end

  assign clk_prof = prof_phase & prof_run;

  // test files
  string test_name = "shift";
  logic [31:0] stim [STIM_DEPTH];
  logic [39:0] expected [EXP_DEPTH];

  logic [31:0] rec_value [EXP_DEPTH];
  logic [3:0]  rec_flags [EXP_DEPTH];
  logic [31:0] rep_value [EXP_DEPTH];
  int          rep_mode [EXP_DEPTH];
  int          rep_boundary [EXP_DEPTH];
  int          epoch_cause [EPOCH_DEPTH];
  int          rec_first [EPOCH_DEPTH];
  int          rec_end [EPOCH_DEPTH];
  int          rep_first [EPOCH_DEPTH];
  int          rep_end [EPOCH_DEPTH];
  int          epochs = 0;
  logic [3:0]  status_value = 4'd0;
  logic [3:0]  status_mask = 4'd0;
  int          watchdog_us = 0;

  // checking state
  int          epoch = 0;
  int          next_rec = 0;
  int          next_rep = 0;
  bit          capture_on = 1'b0;
  bit          half = 1'b0;
  logic [15:0] high_beat = 16'd0;
  int          received = 0;
  bit          trace = 1'b0;
  bit          failed = 1'b0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s at %0t ps: %s", test_name, $time, message);
      $finish;
    end
    wait (1'b0);
  endtask

  task automatic load_files();
    int count;
    int rec_count;
    int rep_count;
    logic [39:0] entry;
    bit done;
    trace = $test$plusargs("trace");
    void'($value$plusargs("test=%s", test_name));
    for (int i = 0; i < STIM_DEPTH; i++) begin
      stim[i] = 32'd0;
    end
    for (int i = 0; i < EXP_DEPTH; i++) begin
      expected[i] = 40'd0;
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
          if (epochs >= EPOCH_DEPTH) begin
            fail("too many epochs");
          end
          // this bench checks every record in order, so it takes no epoch with drops
          if (entry[32]) begin
            fail("an epoch with possible drops");
          end
          if (epochs > 0) begin
            rec_end[epochs - 1] = rec_count;
            rep_end[epochs - 1] = rep_count;
          end
          epoch_cause[epochs] = int'(entry[7:0]);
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
          if (rep_mode[rep_count] != REPLY_EXACT && rep_mode[rep_count] != REPLY_LOOSE) begin
            fail("a reply that counts drops");
          end
        end
        EXP_BOUNDARY: begin
          rep_boundary[rep_count] = rec_first[epochs - 1] + int'(entry[31:0]);
          rep_count++;
        end
        EXP_STATUS: begin
          status_value = entry[3:0];
          status_mask = entry[7:4];
        end
        EXP_FIGURE: ;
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

  // record matching, in order
  function automatic bit record_matches(input int index, input logic [31:0] record);
    logic [31:0] mask;
    mask = rec_flags[index][0] ? 32'hFFFC_0000 : 32'hFFFF_FFFF;
    return (record & mask) === (rec_value[index] & mask);
  endfunction

  task automatic switch_epoch(input int cause);
    if (epoch + 1 >= epochs || epoch_cause[epoch + 1] != cause) begin
      fail("a reset that the expected results do not have");
    end
    for (int i = next_rec; i < rec_end[epoch]; i++) begin
      if (rec_flags[i][1]) begin
        fail($sformatf("record %0d (%08h) was due well before the reset and never came", i - rec_first[epoch],
                       rec_value[i]));
      end
    end
    if (next_rep != rep_end[epoch]) begin
      fail($sformatf("reply %0d of epoch %0d never came before the reset", next_rep - rep_first[epoch], epoch));
    end
    epoch++;
    next_rec = rec_first[epoch];
    next_rep = rep_first[epoch];
    half = 1'b0;
  endtask

  task automatic take(input logic [31:0] record);
    int index;
    logic [31:0] wanted;
    received++;
    if (trace) begin
      $display("%0t ps: record %08h", $time, record);
    end
    if (record[31:29] == 3'd7) begin
      index = next_rep;
      if (index >= rep_end[epoch]) begin
        fail($sformatf("read reply %08h that no read asked for", record));
      end
      wanted = rep_value[index];
      if (record[28:24] != wanted[28:24]) begin
        fail($sformatf("reply %0d: expected register %0d, got %08h", index - rep_first[epoch], wanted[28:24], record));
      end
      if (rep_mode[index] == REPLY_EXACT && record !== wanted) begin
        fail($sformatf("reply %0d (register %0d): expected %0d, got %0d", index - rep_first[epoch], wanted[28:24],
                       wanted[23:0], record[23:0]));
      end
      if (next_rec < rep_boundary[index]) begin
        fail($sformatf("reply %0d (register %0d) came before record %0d of a line that preceded the read",
                       index - rep_first[epoch], wanted[28:24], next_rec - rec_first[epoch]));
      end
      next_rep = index + 1;
    end else begin
      if (next_rec >= rec_end[epoch]) begin
        fail($sformatf("record %08h (received %0d) after the last expected record of epoch %0d", record, received,
                       epoch));
      end
      if (!record_matches(next_rec, record)) begin
        fail($sformatf("record %0d of epoch %0d: expected %08h, got %08h", next_rec - rec_first[epoch], epoch,
                       rec_value[next_rec], record));
      end
      next_rec++;
    end
  endtask

  // output port, off during the scan stretch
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
          fail("a record stopped after its first beat");
        end
      end else begin
        fail("out_valid unknown");
      end
    end
  end

  // profile port driver, inputs 3 ns after the clock edge
  task automatic next_slot();
    @(posedge clk_prof);
    #3;
  endtask

  task automatic put_word(input logic [31:0] entry);
    prof_valid = 1'b1;
    prof_sol = entry[24];
    prof_b = entry[23:12];
    prof_a = entry[11:0];
  endtask

  task automatic stop_clocks();
    @(negedge prof_phase);
    prof_run = 1'b0;
    core_run = 1'b0;
    wait (clk_core == 1'b0);
    #(core_half);
  endtask

  // scan shift with the profile domain on clk_core, then rst_n and both test
  // pins low while the clocks are stopped
  task automatic scan_stretch(inout int index, input int count);
    logic [31:0] entry;
    prof_valid = 1'b0;
    prof_sol = 1'b0;
    stop_clocks();
    capture_on = 1'b0;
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
      put_word(entry);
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
    core_half = core_period / 2.0;
    core_run = 1'b1;
    @(negedge prof_phase);
    prof_run = 1'b1;
    repeat (SHIFT_RESET) begin
      next_slot();
    end
    rst_n = 1'b1;
    capture_on = 1'b1;
    repeat (2) begin
      next_slot();
    end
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
          put_word(entry);
          next_slot();
        end
        OP_REPEAT: begin
          count = int'(entry[23:0]);
          entry = stim[index];
          index++;
          repeat (count) begin
            put_word(entry);
            next_slot();
          end
        end
        OP_IDLE: begin
          repeat (int'(entry[23:0])) begin
            prof_valid = 1'b0;
            prof_sol = 1'b0;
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
    if (next_rec != rec_end[epoch]) begin
      fail($sformatf("record %0d of %0d of the last epoch never came (%08h)", next_rec - rec_first[epoch],
                     rec_end[epoch] - rec_first[epoch], rec_value[next_rec]));
    end
    if ((status & status_mask) !== (status_value & status_mask)) begin
      fail($sformatf("status %04b, expected %04b under mask %04b", status, status_value, status_mask));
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

    rst_n = 1'b0;
    repeat (20) begin
      next_slot();
    end
    rst_n = 1'b1;
    capture_on = 1'b1;
    repeat (2) begin
      next_slot();
    end
    drive();
    finish_run();
  end

endmodule
