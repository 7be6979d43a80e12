module solver #(
  parameter NUM_BRANCHES = 3
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         solve_req,
  input  wire [5:0]   solve_rb,
  input  wire         clear,
  input  wire [15:0]  loading,
  output wire         sv_req,
  output wire         sv_we,
  output wire [7:0]   sv_addr,
  output wire [127:0] sv_wdata,
  input  wire         sv_gnt,
  input  wire [127:0] rec_rdata,
  output reg          pivot_inc,
  output wire         busy
);

  localparam RBS     = 52;
  localparam ENTRIES = 17;

  localparam [2:0] S_IDLE  = 3'd0;
  localparam [2:0] S_READ  = 3'd1;
  localparam [2:0] S_RUN   = 3'd2;
  localparam [2:0] S_LOAD  = 3'd3;
  localparam [2:0] S_MERGE = 3'd4;
  localparam [2:0] S_STORE = 3'd5;

  localparam [2:0] OP_NOP  = 3'd0;
  localparam [2:0] OP_MUL  = 3'd1;
  localparam [2:0] OP_MULN = 3'd2;
  localparam [2:0] OP_ADD  = 3'd3;
  localparam [2:0] OP_SUB  = 3'd4;
  localparam [2:0] OP_RCP  = 3'd5;
  localparam [2:0] OP_OUT  = 3'd6;
  localparam [2:0] OP_END  = 3'd7;

  // record reads: the diagonal lanes of word 0 first, then the six
  // correlations, then the nine Gram entries
  function [3:0] accumulator;
    input [3:0] read;
    begin
      if (read <= 4'd6)
        accumulator = read + 4'd8;
      else
        accumulator = read - 4'd7;
    end
  endfunction

  reg  [2:0]   state;
  reg          busy_reg;
  reg          req_reg;
  reg          we_reg;
  reg  [7:0]   addr_reg;
  reg  [RBS-1:0] pending;
  reg  [5:0]   rb;
  reg  [15:0]  load_value;
  reg  [3:0]   read_count;
  reg          second;

  reg          relisted;
  wire         gclk;
  wire         pivot_fail;
  wire         abort = clear | pivot_fail | relisted;
  wire         flush = rst | abort;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (busy_reg | rst),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  // solve list, lowest RB first: trailing zeros counted by a tree
  wire [63:0] list_bits = {{(64-RBS){1'b0}}, pending};
  reg  [31:0] zero_2;
  reg  [31:0] count_2;
  reg  [15:0] zero_4;
  reg  [31:0] count_4;
  reg  [7:0]  zero_8;
  reg  [23:0] count_8;
  reg  [3:0]  zero_16;
  reg  [15:0] count_16;
  reg  [1:0]  zero_32;
  reg  [9:0]  count_32;
  reg  [5:0]  pick;
  integer     n;

  always @(*) begin
    for (n = 0; n < 32; n = n + 1) begin
      zero_2[n]  = ~(list_bits[2*n+1] | list_bits[2*n]);
      count_2[n] = ~list_bits[2*n];
    end
    for (n = 0; n < 16; n = n + 1) begin
      zero_4[n]         = zero_2[2*n+1] & zero_2[2*n];
      count_4[2*n +: 2] = zero_2[2*n] ? {1'b1, count_2[2*n+1]} : {1'b0, count_2[2*n]};
    end
    for (n = 0; n < 8; n = n + 1) begin
      zero_8[n]         = zero_4[2*n+1] & zero_4[2*n];
      count_8[3*n +: 3] = zero_4[2*n] ? {1'b1, count_4[4*n+2 +: 2]} : {1'b0, count_4[4*n +: 2]};
    end
    for (n = 0; n < 4; n = n + 1) begin
      zero_16[n]         = zero_8[2*n+1] & zero_8[2*n];
      count_16[4*n +: 4] = zero_8[2*n] ? {1'b1, count_8[6*n+3 +: 3]} : {1'b0, count_8[6*n +: 3]};
    end
    for (n = 0; n < 2; n = n + 1) begin
      zero_32[n]         = zero_16[2*n+1] & zero_16[2*n];
      count_32[5*n +: 5] = zero_16[2*n] ? {1'b1, count_16[8*n+4 +: 4]} : {1'b0, count_16[8*n +: 4]};
    end
    pick = zero_32[0] ? {1'b1, count_32[9:5]} : {1'b0, count_32[4:0]};
  end

  wire start = (state == S_IDLE) & (|pending) & ~clear;

  integer rb_index;

  always @(posedge clk)
    if (rst | clear) begin
      pending <= {RBS{1'b0}};
    end else begin
      for (rb_index = 0; rb_index < RBS; rb_index = rb_index + 1)
        if (solve_req && solve_rb == rb_index[5:0])
          pending[rb_index] <= 1'b1;
        else if (start && pick == rb_index[5:0])
          pending[rb_index] <= 1'b0;
    end

  // weight store words of this RB
  wire [7:0] three_rb   = {1'b0, rb, 1'b0} + {2'b00, rb};
  wire [7:0] weight_word = 8'd208 + {2'b00, three_rb[7:2]};
  wire [1:0] first_lane  = three_rb[1:0];
  wire       two_words   = {1'b0, first_lane} + NUM_BRANCHES - 1 > 3;

  // read by the control before their own sections
  reg  [2:0]   ir_op;
  wire         reads_done;
  wire [3:0]   next_acc = accumulator(read_count + 4'd1);

  // a write-back that lands between two record reads lists the RB before the
  // last read, so that solve is dropped uncounted and runs again from the list
  wire relist = (state == S_READ) & solve_req & (solve_rb == rb);

  // control
  always @(posedge clk)
    if (rst | abort) begin
      state     <= S_IDLE;
      busy_reg  <= 1'b0;
      req_reg   <= 1'b0;
      we_reg    <= 1'b0;
      relisted  <= 1'b0;
      pivot_inc <= pivot_fail & ~clear & ~relisted & ~rst;
    end else begin
      relisted  <= relist;
      pivot_inc <= 1'b0;
      case (state)
        S_IDLE:
          if (start) begin
            state      <= S_READ;
            busy_reg   <= 1'b1;
            req_reg    <= 1'b1;
            we_reg     <= 1'b0;
            addr_reg   <= {pick, 2'd0};
            rb         <= pick;
            load_value <= loading;
            read_count <= 4'd0;
          end
        S_READ:
          if (req_reg) begin
            if (sv_gnt) begin
              read_count <= read_count + 4'd1;
              addr_reg   <= {rb, next_acc[3:2]};
              if (read_count == 4'd15)
                req_reg <= 1'b0;
            end
          end else if (reads_done) begin
            state <= S_RUN;
          end
        S_RUN:
          if (ir_op == OP_END) begin
            state    <= S_LOAD;
            second   <= 1'b0;
            req_reg  <= 1'b1;
            addr_reg <= weight_word;
          end
        S_LOAD:
          if (sv_gnt) begin
            state   <= S_MERGE;
            req_reg <= 1'b0;
          end
        S_MERGE: begin
          state   <= S_STORE;
          req_reg <= 1'b1;
          we_reg  <= 1'b1;
        end
        default:
          if (sv_gnt) begin
            we_reg <= 1'b0;
            if (!second && two_words) begin
              state    <= S_LOAD;
              second   <= 1'b1;
              addr_reg <= weight_word + 8'd1;
            end else begin
              state    <= S_IDLE;
              busy_reg <= 1'b0;
              req_reg  <= 1'b0;
            end
          end
      endcase
    end

  assign busy    = busy_reg;
  assign sv_req  = req_reg;
  assign sv_we   = we_reg;
  assign sv_addr = addr_reg;

  // record lanes, captured the cycle after each granted read
  reg          read_valid;
  reg  [3:0]   read_tag;
  reg          raw_valid;
  reg  [3:0]   raw_tag;
  reg  [25:0]  raw;

  wire [3:0]   read_acc = accumulator(read_tag);
  wire [1:0]   read_lane = read_acc[1:0];
  wire [25:0]  diagonal_or = rec_rdata[25:0] | rec_rdata[57:32] |
                             (NUM_BRANCHES > 2 ? rec_rdata[89:64] : 26'd0);

  always @(posedge gclk) begin
    read_valid <= ~flush & (state == S_READ) & req_reg & sv_gnt;
    read_tag   <= read_count;
    raw_valid  <= ~flush & read_valid;
    raw_tag    <= read_tag;
    raw        <= (read_tag == 4'd0) ? diagonal_or : rec_rdata[{read_lane, 5'd0} +: 26];
  end

  // block exponent of the Gram matrix from the largest diagonal
  wire [4:0]  raw_lead;
  wire        raw_zero;
  reg  [4:0]  gram_offset;
  reg  [11:0] weight_bias;

  f24_lzc u_lead (
    .x    ({raw, 6'd0}),
    .count(raw_lead),
    .zero (raw_zero)
  );

  // the weights scale by 2^(eG + 15), eG being gram_offset - 3
  always @(posedge gclk)
    if (raw_valid && raw_tag == 4'd0) begin
      gram_offset <= raw_zero ? 5'd3 : raw_lead;
      weight_bias <= raw_zero ? 12'd38 : {7'd0, raw_lead} + 12'd35;
    end

  // Each entry is converted as raw * 2^exp, and each diagonal as
  // (raw << shift) + (LOADING << 2) at 2^-2. The correlations are not scaled:
  // every operation rounds a power-of-two multiple of its operands to the same
  // multiple, so the correlation exponent drops out of the weight scale.
  wire [3:0]  raw_acc     = accumulator(raw_tag);
  wire        convert     = raw_valid & (raw_tag != 4'd0);
  wire        is_diagonal = raw_acc < 4'd3;
  wire [4:0]  diag_shift  = gram_offset - 5'd1;
  wire [25:0] convert_x   = is_diagonal ? raw << diag_shift : 26'd0;
  wire [26:0] convert_y   = is_diagonal ? {9'd0, load_value, 2'b00} : {raw[25], raw};
  wire        convert_neg = ~is_diagonal & raw[25];
  wire [11:0] convert_exp = is_diagonal ? 12'd1 : (raw_acc < 4'd9) ? {7'd0, gram_offset} : 12'd3;

  // program sequencer
  reg  [7:0]   pc;
  reg  [4:0]   ir_a;
  reg  [4:0]   ir_b;
  reg  [4:0]   ir_d;
  wire [17:0]  insn;

  solver_program #(
    .NUM_BRANCHES(NUM_BRANCHES)
  ) u_program (
    .pc  (pc),
    .insn(insn)
  );

  always @(posedge gclk) begin
    if (flush || state != S_RUN || ir_op == OP_END) begin
      ir_op <= OP_NOP;
      pc    <= 8'd0;
    end else begin
      ir_op <= insn[17:15];
      pc    <= pc + 8'd1;
    end
    ir_a <= insn[14:10];
    ir_b <= insn[9:5];
    ir_d <= insn[4:0];
  end

  // operands
  wire [35:0] read_a;
  wire [35:0] read_b;
  reg  [35:0] operand_a;
  reg  [35:0] operand_b;
  wire [23:0] read_align;
  reg  [23:0] operand_align;
  reg  [2:0]  p0_op;
  reg  [4:0]  p0_d;
  reg         p1_valid;
  reg         p1_mul;
  reg  [4:0]  p1_d;
  reg         p2_valid;
  reg         p2_mul;
  reg  [4:0]  p2_d;

  wire [35:0] mul_out;
  wire [35:0] add_out;
  wire [35:0] rcp_out;
  wire        rcp_done;
  reg  [4:0]  rcp_d;

  reg         wb_valid;
  reg  [4:0]  wb_index;
  reg  [35:0] wb_data;

  // one registered write port shared by every unit
  always @(posedge gclk) begin
    wb_valid <= ~flush & (p2_valid | rcp_done);
    wb_index <= rcp_done ? rcp_d : p2_d;
    wb_data  <= rcp_done ? rcp_out : p2_mul ? mul_out : add_out;
  end

  solver_regfile #(
    .ENTRIES(ENTRIES),
    .WIDTH  (36)
  ) u_regs (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (wb_valid),
    .write_index (wb_index),
    .write_data  (wb_data),
    .read_index_a(ir_a),
    .read_index_b(ir_b),
    .read_a      (read_a),
    .read_b      (read_b)
  );

  assign reads_done = ~read_valid & ~raw_valid & ~p1_valid & ~p2_valid & ~wb_valid;

  wire p0_mul = (p0_op == OP_MUL) | (p0_op == OP_MULN);
  wire p0_add = (p0_op == OP_ADD) | (p0_op == OP_SUB);

  f24_align u_align (
    .a    (read_a),
    .b    (read_b),
    .align(read_align)
  );

  always @(posedge gclk) begin
    operand_a     <= read_a;
    operand_b     <= read_b;
    operand_align <= read_align;
    p0_op     <= flush ? OP_NOP : ir_op;
    p0_d      <= ir_d;
    p1_valid  <= ~flush & (p0_mul | p0_add | convert);
    p1_mul    <= p0_mul;
    p1_d      <= convert ? {1'b0, raw_acc} : p0_d;
    p2_valid  <= ~flush & p1_valid;
    p2_mul    <= p1_mul;
    p2_d      <= p1_d;
    if (p0_op == OP_RCP)
      rcp_d <= p0_d;
  end

  // arithmetic units
  f24_mul u_mul (
    .clk   (gclk),
    .a     (operand_a),
    .b     (operand_b),
    .negate(p0_op == OP_MULN),
    .p     (mul_out)
  );

  f24_add u_add (
    .clk         (gclk),
    .a           (operand_a),
    .b           (operand_b),
    .subtract    (p0_op == OP_SUB),
    .align       (operand_align),
    .convert     (convert),
    .convert_x   (convert_x),
    .convert_y   (convert_y),
    .convert_sub (convert_neg),
    .convert_sign(convert_neg),
    .convert_exp (convert_exp),
    .sum         (add_out)
  );

  f24_rcp u_rcp (
    .clk   (gclk),
    .flush (flush),
    .start (p0_op == OP_RCP),
    .a     (operand_a),
    .fail  (pivot_fail),
    .done  (rcp_done),
    .result(rcp_out)
  );

  // weight b goes to lane (3r + b) & 3, I in the low half, so the two words
  // of an RB never share a lane
  wire [15:0]  weight_value;
  wire [127:0] weight_lanes;
  wire [1:0]   out_lane = first_lane + p0_d[2:1];

  f24_to_int u_round (
    .a    (operand_a),
    .bias (weight_bias),
    .value(weight_value)
  );

  genvar h;
  generate
    for (h = 0; h < 8; h = h + 1) begin : half
      wire       half_clk;
      reg [15:0] value;

      clock_gate u_gate (
        .clk        (clk),
        .enable     (p0_op == OP_OUT && {out_lane, p0_d[0]} == h),
        .test_enable(scan_en),
        .gclk       (half_clk)
      );

      always @(posedge half_clk)
        value <= weight_value;

      assign weight_lanes[16*h +: 16] = value;
    end
  endgenerate

  // read-modify-write of the weight store word
  reg  [127:0] merged;
  reg  [127:0] store_data;
  reg  [3:0]   branch;
  integer      lane;
  wire         store_clk;

  always @(*)
    for (lane = 0; lane < 4; lane = lane + 1) begin
      branch = {1'b0, second, lane[1:0]} - {2'b00, first_lane};
      if (!branch[3] && branch[2:0] < NUM_BRANCHES)
        merged[32*lane +: 32] = weight_lanes[32*lane +: 32];
      else
        merged[32*lane +: 32] = rec_rdata[32*lane +: 32];
    end

  clock_gate u_store_gate (
    .clk        (clk),
    .enable     (state == S_MERGE),
    .test_enable(scan_en),
    .gclk       (store_clk)
  );

  always @(posedge store_clk)
    store_data <= merged;

  assign sv_wdata = store_data;

endmodule
