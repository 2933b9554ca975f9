module aoi_edge (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_core_hw_n,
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

  // one pipeline entry: a column pair and its two crossings
  typedef struct packed {
    logic        valid;
    logic        start;
    logic        last;
    logic        write;
    logic        read;
    logic [4:0]  addr;
    logic [23:0] wdata;
    logic [9:0]  pair;
    logic        rise0;
    logic        fall0;
    logic        rise1;
    logic        fall1;
    logic        top0;
    logic        top1;
    logic [11:0] height0;
    logic [11:0] height1;
    logic [11:0] divisor0;
    logic [11:0] divisor1;
    logic [13:0] triple0;
    logic [13:0] triple1;
    logic [11:0] remainder0;
    logic [11:0] remainder1;
    logic [4:0]  quotient0;
    logic [4:0]  quotient1;
  } entry_t;

  entry_t stage_q [STAGES];
  entry_t stage_d [STAGES];
  entry_t first;

  logic [11:0] thr_low_q;
  logic [11:0] thr_high_q;
  logic [12:0] half_sum;
  logic [11:0] half;

  logic [11:0] even_kept_height_q;
  logic        even_kept_above_q;
  logic [11:0] even_kept_distance_q;
  logic [9:0]  pair_q;
  logic        emit;

  logic [9:0]  pair_next;
  logic [4:0]  final0;
  logic [4:0]  final1;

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
  always_ff @(posedge clk_core or negedge rst_core_hw_n) begin
    if (!rst_core_hw_n) begin
      thr_low_q  <= 12'd512;
      thr_high_q <= 12'd1536;
    end else if (in_write) begin
      if (in_addr == 5'd1) begin
        thr_low_q <= in_wdata[11:0];
      end
      if (in_addr == 5'd2) begin
        thr_high_q <= in_wdata[11:0];
      end
    end
  end

  assign half_sum = {1'b0, thr_low_q} + {1'b0, thr_high_q};
  assign half     = half_sum[12:1];

  // the lanes give columns 2k-1 and 2k of slot k in the same cycle
  assign emit = even_valid | odd_valid;

  // pair_q holds k-1 and starts at all ones, so that the start on copper
  // in slot 0 wraps to column 0
  always_ff @(posedge clk_core or negedge rst_core_n) begin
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
    first.valid   = emit;
    first.start   = in_start;
    first.last    = in_end;
    first.write   = in_write;
    first.read    = in_read;
    first.addr    = in_addr;
    first.wdata   = in_wdata;
    first.pair    = pair_q;
    first.top0    = odd_top;
    first.top1    = even_top;
    first.height0 = odd_height;
    first.height1 = even_height;
    first.rise0   = odd_valid & ~even_kept_above_q & odd_above;
    first.fall0   = odd_valid & even_kept_above_q & ~odd_above;
    // the lanes hold above low on a missing column, so the same compare
    // gives the start on copper in slot 0 and the cut close in the end slot
    first.rise1   = ~odd_above & even_above;
    first.fall1   = odd_above & ~even_above;
    // operands chosen by the registered above flags, which agree with the
    // crossing's direction wherever there is one and keep the select short
    first.remainder0 = even_kept_distance_q;
    if (even_kept_above_q) begin
      first.divisor0 = even_kept_height_q - odd_height;
    end else begin
      first.divisor0 = odd_height - even_kept_height_q;
    end
    if (odd_above) begin
      first.remainder1 = odd_height - half;
      first.divisor1   = odd_height - even_height;
    end else begin
      first.remainder1 = half - odd_height;
      first.divisor1   = even_height - odd_height;
    end
    // quotient 16 puts the start on column 0, quotient 0 the close on L-1
    if (!odd_valid) begin
      first.remainder1 = 12'd1;
      first.divisor1   = 12'd1;
    end else if (!even_valid) begin
      first.remainder1 = 12'd0;
      first.divisor1   = 12'd1;
    end
  end

  // quotient bits 4 and 3 from 2n, where 3d can never fit
  always_comb begin
    logic [13:0] pair0;
    logic [13:0] pair1;
    stage_d[0] = first;
    stage_d[1] = stage_q[0];
    pair0 = divide_pair({1'b0, stage_q[0].remainder0, 1'b0}, stage_q[0].divisor0, 14'h3fff);
    pair1 = divide_pair({1'b0, stage_q[0].remainder1, 1'b0}, stage_q[0].divisor1, 14'h3fff);
    stage_d[1].quotient0  = {3'b0, pair0[13:12]};
    stage_d[1].quotient1  = {3'b0, pair1[13:12]};
    stage_d[1].remainder0 = pair0[11:0];
    stage_d[1].remainder1 = pair1[11:0];
    stage_d[1].triple0    = {2'b0, stage_q[0].divisor0} + {1'b0, stage_q[0].divisor0, 1'b0};
    stage_d[1].triple1    = {2'b0, stage_q[0].divisor1} + {1'b0, stage_q[0].divisor1, 1'b0};
  end

  // quotient bits 2 and 1
  always_comb begin
    logic [13:0] pair0;
    logic [13:0] pair1;
    stage_d[2] = stage_q[1];
    pair0 = divide_pair({stage_q[1].remainder0, 2'b0}, stage_q[1].divisor0, stage_q[1].triple0);
    pair1 = divide_pair({stage_q[1].remainder1, 2'b0}, stage_q[1].divisor1, stage_q[1].triple1);
    stage_d[2].quotient0  = {1'b0, stage_q[1].quotient0[1:0], pair0[13:12]};
    stage_d[2].quotient1  = {1'b0, stage_q[1].quotient1[1:0], pair1[13:12]};
    stage_d[2].remainder0 = pair0[11:0];
    stage_d[2].remainder1 = pair1[11:0];
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int i = 0; i < STAGES; i++) begin
        stage_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < STAGES; i++) begin
        stage_q[i] <= stage_d[i];
      end
    end
  end

  // last quotient bit and the positions
  always_comb begin
    logic [12:0] step0;
    logic [12:0] step1;
    step0     = divide_step({stage_q[STAGES-1].remainder0, 1'b0}, stage_q[STAGES-1].divisor0);
    step1     = divide_step({stage_q[STAGES-1].remainder1, 1'b0}, stage_q[STAGES-1].divisor1);
    final0    = {stage_q[STAGES-1].quotient0[3:0], step0[12]};
    final1    = {stage_q[STAGES-1].quotient1[3:0], step1[12]};
    pair_next = stage_q[STAGES-1].pair + 1'b1;
  end

  // edge and token bus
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
      tok_addr     <= '0;
      tok_wdata    <= '0;
    end else begin
      edge_valid   <= stage_q[STAGES-1].valid;
      edge_start   <= stage_q[STAGES-1].start;
      edge_end     <= stage_q[STAGES-1].last;
      edge_rise0   <= stage_q[STAGES-1].rise0;
      edge_fall0   <= stage_q[STAGES-1].fall0;
      edge_rise1   <= stage_q[STAGES-1].rise1;
      edge_fall1   <= stage_q[STAGES-1].fall1;
      edge_top0    <= stage_q[STAGES-1].top0;
      edge_top1    <= stage_q[STAGES-1].top1;
      edge_height0 <= stage_q[STAGES-1].height0;
      edge_height1 <= stage_q[STAGES-1].height1;
      if (stage_q[STAGES-1].rise0 || stage_q[STAGES-1].fall0) begin
        edge_pos0 <= {stage_q[STAGES-1].pair, final0};
      end else begin
        edge_pos0 <= '0;
      end
      if (stage_q[STAGES-1].rise1 || stage_q[STAGES-1].fall1) begin
        edge_pos1 <= final1[4] ? {pair_next, 5'd0} : {stage_q[STAGES-1].pair, 1'b1, final1[3:0]};
      end else begin
        edge_pos1 <= '0;
      end
      tok_valid <= stage_q[STAGES-1].start | stage_q[STAGES-1].write | stage_q[STAGES-1].read;
      if (stage_q[STAGES-1].write) begin
        tok_kind <= 2'd1;
      end else if (stage_q[STAGES-1].read) begin
        tok_kind <= 2'd2;
      end else begin
        tok_kind <= 2'd0;
      end
      tok_addr  <= stage_q[STAGES-1].addr;
      tok_wdata <= stage_q[STAGES-1].wdata;
    end
  end

endmodule
