module aoi_edge (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_core_hw_n,
  input  logic        gate_test,
  input  logic        in_start,
  input  logic        in_end,
  input  logic        in_write,
  input  logic        in_read,
  input  logic [4:0]  in_addr,
  input  logic [23:0] in_wdata,
  input  logic        even_valid,
  input  logic [11:0] even_height,
  input  logic        even_top,
  input  logic        even_above,
  input  logic        odd_valid,
  input  logic [11:0] odd_height,
  input  logic        odd_top,
  input  logic        odd_above,
  output logic        edge_valid,
  output logic        edge_start,
  output logic        edge_end,
  output logic        edge_rise0,
  output logic        edge_fall0,
  output logic [14:0] edge_pos0,
  output logic        edge_rise1,
  output logic        edge_fall1,
  output logic [14:0] edge_pos1,
  output logic        edge_top0,
  output logic        edge_top1,
  output logic [11:0] edge_height0,
  output logic [11:0] edge_height1,
  output logic        tok_valid,
  output logic [1:0]  tok_kind,
  output logic [4:0]  tok_addr,
  output logic [23:0] tok_wdata
);

  localparam int STAGES = 3;

  // entry fields, each group behind its own clock gate
  typedef struct packed {
    logic valid;
    logic start;
    logic last;
    logic write;
    logic read;
    logic rise0;
    logic fall0;
    logic rise1;
    logic fall1;
    logic top0;
    logic top1;
  } flags_t;

  typedef struct packed {
    logic [4:0]  addr;
    logic [23:0] wdata;
  } token_t;

  typedef struct packed {
    logic [9:0]  pair;
    logic [11:0] height0;
    logic [11:0] height1;
    logic [11:0] divisor0;
    logic [11:0] divisor1;
    logic [13:1] triple0;
    logic [13:1] triple1;
    logic [11:0] remainder0;
    logic [11:0] remainder1;
    logic [4:0]  quotient0;
    logic [4:0]  quotient1;
  } column_t;

  // one pipeline entry: a column pair and its two crossings
  typedef struct packed {
    flags_t  flags;
    token_t  token;
    column_t column;
  } entry_t;

  entry_t stage_q [STAGES];
  entry_t stage_d [STAGES];
  entry_t first;
  entry_t tail;

  logic [11:0] thr_low_q;
  logic [11:0] thr_high_q;
  logic        thr_low_write;
  logic        thr_high_write;
  logic        clk_thr_low;
  logic        clk_thr_high;
  logic [12:0] half_sum;
  logic [11:0] half;

  logic [11:0] even_kept_height_q;
  logic        even_kept_above_q;
  logic [11:0] even_kept_distance_q;
  logic [9:0]  pair_q;
  logic        emit;
  logic        kept_load;
  logic        clk_kept;

  logic [9:0]  pair_next;
  logic [4:0]  final0;
  logic [4:0]  final1;
  logic        token_out;
  logic        clk_token_out;

  // one step of the restoring division, where the borrow of the trial
  // subtraction gives the quotient bit and no separate compare is built
  function automatic logic [12:0] divide_step(input logic [12:0] partial, input logic [11:0] divisor);
    logic [13:0] trial;
    trial = {1'b0, partial} - {2'b0, divisor};
    if (trial[13]) begin
      return {1'b0, partial[11:0]};
    end else begin
      return {1'b1, trial[11:0]};
    end
  endfunction

  // two quotient bits a cycle from three trial subtractions side by side,
  // so a cycle holds one subtraction and a select
  function automatic logic [13:0] divide_pair(input logic [13:0] partial, input logic [11:0] divisor,
                                              input logic [13:0] triple);
    logic [14:0] trial1;
    logic [14:0] trial2;
    logic [14:0] trial3;
    trial1 = {1'b0, partial} - {3'b0, divisor};
    trial2 = {1'b0, partial} - {2'b0, divisor, 1'b0};
    trial3 = {1'b0, partial} - {1'b0, triple};
    if (!trial3[14]) begin
      return {2'd3, trial3[11:0]};
    end else if (!trial2[14]) begin
      return {2'd2, trial2[11:0]};
    end else if (!trial1[14]) begin
      return {2'd1, trial1[11:0]};
    end else begin
      return {2'd0, partial[11:0]};
    end
  endfunction

  // threshold copies
  assign thr_low_write  = in_write & (in_addr == 5'd1);
  assign thr_high_write = in_write & (in_addr == 5'd2);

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
      thr_low_q <= in_wdata[11:0];
    end
  end

  always_ff @(posedge clk_thr_high or negedge rst_core_hw_n) begin
    if (!rst_core_hw_n) begin
      thr_high_q <= 12'd1536;
    end else if (thr_high_write) begin
      thr_high_q <= in_wdata[11:0];
    end
  end

  assign half_sum = {1'b0, thr_low_q} + {1'b0, thr_high_q};
  assign half     = half_sum[12:1];

  // the lanes give columns 2k-1 and 2k of slot k in the same cycle
  assign emit      = even_valid | odd_valid;
  assign kept_load = in_start | emit;

  aoi_clk_gate u_kept_gate (
    .clk        (clk_core),
    .reset_n    (rst_core_n),
    .enable     (kept_load),
    .test_enable(gate_test),
    .gated_clk  (clk_kept)
  );

  // pair_q holds k-1 and starts at all ones, so that the start on copper
  // in slot 0 wraps to column 0
  always_ff @(posedge clk_kept or negedge rst_core_n) begin
    if (!rst_core_n) begin
      even_kept_height_q   <= '0;
      even_kept_above_q    <= 1'b0;
      even_kept_distance_q <= '0;
      pair_q               <= '1;
    end else begin
      if (even_valid) begin
        even_kept_height_q   <= even_height;
        even_kept_above_q    <= even_above;
        even_kept_distance_q <= even_above ? even_height - half : half - even_height;
      end
      if (in_start) begin
        pair_q <= '1;
      end else if (emit) begin
        pair_q <= pair_q + 1'b1;
      end
    end
  end

  // crossing detection and divider operands
  always_comb begin
    first         = '0;
    first.flags.valid    = emit;
    first.flags.start    = in_start;
    first.flags.last     = in_end;
    first.flags.write    = in_write;
    first.flags.read     = in_read;
    first.token.addr     = in_addr;
    first.token.wdata    = in_wdata;
    first.column.pair    = pair_q;
    first.flags.top0     = odd_top;
    first.flags.top1     = even_top;
    first.column.height0 = odd_height;
    first.column.height1 = even_height;
    first.flags.rise0    = odd_valid & ~even_kept_above_q & odd_above;
    first.flags.fall0    = odd_valid & even_kept_above_q & ~odd_above;
    // the lanes hold above low on a missing column, so the same compare
    // gives the start on copper in slot 0 and the cut close in the end slot
    first.flags.rise1    = ~odd_above & even_above;
    first.flags.fall1    = odd_above & ~even_above;
    // operands chosen by the registered above flags, which agree with the
    // crossing's direction wherever there is one and keep the select short
    first.column.remainder0 = even_kept_distance_q;
    if (even_kept_above_q) begin
      first.column.divisor0 = even_kept_height_q - odd_height;
    end else begin
      first.column.divisor0 = odd_height - even_kept_height_q;
    end
    if (odd_above) begin
      first.column.remainder1 = odd_height - half;
      first.column.divisor1   = odd_height - even_height;
    end else begin
      first.column.remainder1 = half - odd_height;
      first.column.divisor1   = even_height - odd_height;
    end
    // quotient 16 puts the start on column 0, quotient 0 the close on L-1
    if (!odd_valid) begin
      first.column.remainder1 = 12'd1;
      first.column.divisor1   = 12'd1;
    end else if (!even_valid) begin
      first.column.remainder1 = 12'd0;
      first.column.divisor1   = 12'd1;
    end
  end

  // quotient bits 4 and 3 from 2n, where 3d can never fit
  // 3d is odd exactly when d is, so its bit 0 is taken from the divisor
  // and not stored
  always_comb begin
    logic [13:0] pair0;
    logic [13:0] pair1;
    logic [13:0] triple0;
    logic [13:0] triple1;
    stage_d[0] = first;
    stage_d[1] = stage_q[0];
    pair0 = divide_pair({1'b0, stage_q[0].column.remainder0, 1'b0}, stage_q[0].column.divisor0, 14'h3fff);
    pair1 = divide_pair({1'b0, stage_q[0].column.remainder1, 1'b0}, stage_q[0].column.divisor1, 14'h3fff);
    stage_d[1].column.quotient0  = {3'b0, pair0[13:12]};
    stage_d[1].column.quotient1  = {3'b0, pair1[13:12]};
    stage_d[1].column.remainder0 = pair0[11:0];
    stage_d[1].column.remainder1 = pair1[11:0];
    triple0 = {2'b0, stage_q[0].column.divisor0} + {1'b0, stage_q[0].column.divisor0, 1'b0};
    triple1 = {2'b0, stage_q[0].column.divisor1} + {1'b0, stage_q[0].column.divisor1, 1'b0};
    stage_d[1].column.triple0    = triple0[13:1];
    stage_d[1].column.triple1    = triple1[13:1];
  end

  // quotient bits 2 and 1
  always_comb begin
    logic [13:0] pair0;
    logic [13:0] pair1;
    stage_d[2] = stage_q[1];
    pair0 = divide_pair({stage_q[1].column.remainder0, 2'b0}, stage_q[1].column.divisor0,
                        {stage_q[1].column.triple0, stage_q[1].column.divisor0[0]});
    pair1 = divide_pair({stage_q[1].column.remainder1, 2'b0}, stage_q[1].column.divisor1,
                        {stage_q[1].column.triple1, stage_q[1].column.divisor1[0]});
    stage_d[2].column.quotient0  = {1'b0, stage_q[1].column.quotient0[1:0], pair0[13:12]};
    stage_d[2].column.quotient1  = {1'b0, stage_q[1].column.quotient1[1:0], pair1[13:12]};
    stage_d[2].column.remainder0 = pair0[11:0];
    stage_d[2].column.remainder1 = pair1[11:0];
  end

  // stage registers
  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    logic    token_load;
    logic    column_load;
    logic    clk_token;
    logic    clk_column;
    flags_t  flags_q;
    token_t  token_q;
    column_t column_q;

    assign token_load  = stage_d[i].flags.write | stage_d[i].flags.read;
    assign column_load = stage_d[i].flags.valid;
    assign stage_q[i]  = {flags_q, token_q, column_q};

    aoi_clk_gate u_token_gate (
      .clk        (clk_core),
      .reset_n    (rst_core_n),
      .enable     (token_load),
      .test_enable(gate_test),
      .gated_clk  (clk_token)
    );

    aoi_clk_gate u_column_gate (
      .clk        (clk_core),
      .reset_n    (rst_core_n),
      .enable     (column_load),
      .test_enable(gate_test),
      .gated_clk  (clk_column)
    );

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        flags_q <= '0;
      end else begin
        flags_q <= stage_d[i].flags;
      end
    end

    always_ff @(posedge clk_token or negedge rst_core_n) begin
      if (!rst_core_n) begin
        token_q <= '0;
      end else begin
        token_q <= stage_d[i].token;
      end
    end

    always_ff @(posedge clk_column or negedge rst_core_n) begin
      if (!rst_core_n) begin
        column_q <= '0;
      end else begin
        column_q <= stage_d[i].column;
      end
    end
  end

  // last quotient bit and the positions
  assign tail = stage_q[STAGES-1];

  always_comb begin
    logic [12:0] step0;
    logic [12:0] step1;
    step0     = divide_step({tail.column.remainder0, 1'b0}, tail.column.divisor0);
    step1     = divide_step({tail.column.remainder1, 1'b0}, tail.column.divisor1);
    final0    = {tail.column.quotient0[3:0], step0[12]};
    final1    = {tail.column.quotient1[3:0], step1[12]};
    pair_next = tail.column.pair + 1'b1;
  end

  // edge and token bus
  assign token_out = tail.flags.write | tail.flags.read;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      edge_valid   <= 1'b0;
      edge_start   <= 1'b0;
      edge_end     <= 1'b0;
      edge_rise0   <= 1'b0;
      edge_fall0   <= 1'b0;
      edge_pos0    <= '0;
      edge_rise1   <= 1'b0;
      edge_fall1   <= 1'b0;
      edge_pos1    <= '0;
      edge_top0    <= 1'b0;
      edge_top1    <= 1'b0;
      edge_height0 <= '0;
      edge_height1 <= '0;
      tok_valid    <= 1'b0;
      tok_kind     <= '0;
    end else begin
      edge_valid   <= tail.flags.valid;
      edge_start   <= tail.flags.start;
      edge_end     <= tail.flags.last;
      edge_rise0   <= tail.flags.rise0;
      edge_fall0   <= tail.flags.fall0;
      edge_rise1   <= tail.flags.rise1;
      edge_fall1   <= tail.flags.fall1;
      edge_top0    <= tail.flags.top0;
      edge_top1    <= tail.flags.top1;
      // the column fields hold through a bubble, and the bus shows zero heights there
      edge_height0 <= tail.flags.valid ? tail.column.height0 : 12'd0;
      edge_height1 <= tail.flags.valid ? tail.column.height1 : 12'd0;
      if (tail.flags.rise0 || tail.flags.fall0) begin
        edge_pos0 <= {tail.column.pair, final0};
      end else begin
        edge_pos0 <= '0;
      end
      if (tail.flags.rise1 || tail.flags.fall1) begin
        edge_pos1 <= final1[4] ? {pair_next, 5'd0} : {tail.column.pair, 1'b1, final1[3:0]};
      end else begin
        edge_pos1 <= '0;
      end
      tok_valid <= tail.flags.start | tail.flags.write | tail.flags.read;
      if (tail.flags.write) begin
        tok_kind <= 2'd1;
      end else if (tail.flags.read) begin
        tok_kind <= 2'd2;
      end else begin
        tok_kind <= 2'd0;
      end
    end
  end

  aoi_clk_gate u_token_out_gate (
    .clk        (clk_core),
    .reset_n    (rst_core_n),
    .enable     (token_out),
    .test_enable(gate_test),
    .gated_clk  (clk_token_out)
  );

  always_ff @(posedge clk_token_out or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tok_addr  <= '0;
      tok_wdata <= '0;
    end else begin
      tok_addr  <= tail.token.addr;
      tok_wdata <= tail.token.wdata;
    end
  end

endmodule
