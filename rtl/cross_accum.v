module cross_accum #(
  parameter NUM_BRANCHES = 3
) (
  input  wire                        clk,
  input  wire                        rst,
  input  wire                        scan_en,
  input  wire                        acc_valid,
  input  wire [3:0]                  acc_sym,
  input  wire [5:0]                  acc_rb,
  input  wire [32*NUM_BRANCHES-1:0]  acc_basis,
  input  wire [31:0]                 acc_y,
  input  wire                        clear,
  input  wire [15:0]                 forget,
  output reg                         short_inc,
  output wire                        wb_req,
  output wire                        wb_we,
  output wire [7:0]                  wb_addr,
  output wire [127:0]                wb_wdata,
  input  wire                        wb_gnt,
  input  wire [127:0]                rec_rdata,
  output reg                         solve_req,
  output reg  [5:0]                  solve_rb
);

  localparam [2:0] WB_IDLE  = 3'd0;
  localparam [2:0] WB_READ  = 3'd1;
  localparam [2:0] WB_WAIT  = 3'd2;
  localparam [2:0] WB_LOAD  = 3'd3;
  localparam [2:0] WB_WRITE = 3'd4;

  // operand slots of each entry's first product: Bb.re in 2b, Bb.im in 2b+1,
  // Y.re in 6 and Y.im in 7
  function integer a_slot;
    input integer entry;
    begin
      case (entry)
        0, 3, 4, 5, 6, 9, 10: a_slot = 0;
        1, 7, 8, 11, 12:      a_slot = 2;
        default:              a_slot = 4;
      endcase
    end
  endfunction

  function integer b_slot;
    input integer entry;
    begin
      case (entry)
        0:           b_slot = 0;
        1, 3:        b_slot = 2;
        4:           b_slot = 3;
        2, 5, 7:     b_slot = 4;
        6, 8:        b_slot = 5;
        9, 11, 13:   b_slot = 6;
        default:     b_slot = 7;
      endcase
    end
  endfunction

  wire [127:0]     operand_in;
  wire [127:0]     operand_swap;
  wire [24*15-1:0] sums;
  wire [26*4-1:0]  record_in;
  wire [27*2-1:0]  results;
  wire [1:0]       overflows;
  wire [27*8-1:0]  even_in;
  wire [27*8-1:0]  odd_in;
  wire [27*4-1:0]  word_out;
  wire [26*4-1:0]  wdata_in;

  wire             accept;
  wire             same_tag;
  wire             start_wb;
  wire             load_word;

  wire             operand_clk;
  wire             mul_clk;
  wire             sum_clk;
  wire             forget_clk;
  wire             record_clk;
  wire             update_clk;
  wire             pair_clk;
  wire             even_clk;
  wire             odd_clk;
  wire             wdata_clk;

  reg  [127:0]     operand;
  reg  [15:0]      forget_held;
  reg  [26*4-1:0]  record;
  reg  [27*8-1:0]  even_queue;
  reg  [27*8-1:0]  odd_queue;
  reg  [27*2-1:0]  pair_sum;
  reg  [26*4-1:0]  wdata;

  // bin pipeline and partial-sum state
  reg           mul_first;
  reg           mul_second;
  reg           add_first;
  reg           add_second;
  reg           restart;
  reg           last_first;
  reg           last_second;
  reg           handoff;
  reg  [1:0]    clear_hold;
  reg  [3:0]    bin_sym;
  reg  [5:0]    bin_rb;
  reg           sums_valid;
  reg  [3:0]    sums_sym;
  reg  [5:0]    sums_rb;
  reg  [3:0]    bin_count;
  reg  [5:0]    handoff_rb;

  // write-back state
  reg  [2:0]    wb_state;
  reg           wb_req_reg;
  reg           wb_we_reg;
  reg  [5:0]    wb_rb;
  reg  [1:0]    wb_word;
  reg           read_valid;
  reg           read_last;
  reg           record_first;
  reg           record_second;
  reg           update_second;
  reg           result_first;
  reg           result_second;
  reg  [1:0]    result_count;
  reg           last_overflow;
  reg           block_shift;

  genvar i;

  // operands
  generate
    if (NUM_BRANCHES == 3) begin : three_branches
      assign operand_in = {acc_y, acc_basis};
    end else begin : two_branches
      assign operand_in = {acc_y, 32'd0, acc_basis};
    end
  endgenerate

  // the second products use the same slots with re and im exchanged
  generate
    for (i = 0; i < 4; i = i + 1) begin : swap
      assign operand_swap[32*i +: 32] = {operand[32*i +: 16], operand[32*i+16 +: 16]};
    end
  endgenerate

  // bins that were decoded before a clear can still arrive for two cycles after it
  assign accept = acc_valid & ~clear & ~(|clear_hold);

  clock_gate u_operand_gate (
    .clk        (clk),
    .enable     (accept | mul_first | rst),
    .test_enable(scan_en),
    .gclk       (operand_clk)
  );

  always @(posedge operand_clk)
    operand <= mul_first ? operand_swap : operand_in;

  // entries
  clock_gate u_mul_gate (
    .clk        (clk),
    .enable     (mul_first | mul_second | add_first | rst),
    .test_enable(scan_en),
    .gclk       (mul_clk)
  );

  clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (add_first | add_second | rst),
    .test_enable(scan_en),
    .gclk       (sum_clk)
  );

  generate
    for (i = 0; i < 15; i = i + 1) begin : entry
      accum_lane #(
        .SUB(i >= 3 && i % 2 == 0)
      ) u_lane (
        .mul_clk(mul_clk),
        .sum_clk(sum_clk),
        .a      (operand[16*a_slot(i) +: 16]),
        .b      (operand[16*b_slot(i) +: 16]),
        .second (add_second),
        .restart(restart),
        .sum    (sums[24*i +: 24])
      );
    end
  endgenerate

  // partial sums by tag
  assign same_tag = sums_valid && sums_sym == bin_sym && sums_rb == bin_rb;

  always @(posedge clk) begin
    if (rst) begin
      mul_first   <= 1'b0;
      mul_second  <= 1'b0;
      add_first   <= 1'b0;
      add_second  <= 1'b0;
      restart     <= 1'b0;
      last_first  <= 1'b0;
      last_second <= 1'b0;
      handoff     <= 1'b0;
      clear_hold  <= 2'b00;
      sums_valid  <= 1'b0;
      bin_count   <= 4'd0;
      short_inc   <= 1'b0;
    end else begin
      mul_first   <= accept;
      mul_second  <= mul_first & ~clear;
      add_first   <= mul_second & ~clear;
      add_second  <= add_first & ~clear;
      restart     <= mul_second & ~same_tag;
      last_first  <= mul_second & same_tag & bin_count == 4'd11;
      last_second <= last_first;
      handoff     <= add_second & last_second & ~clear;
      clear_hold  <= {clear_hold[0], clear};
      short_inc   <= 1'b0;

      if (clear) begin
        sums_valid <= 1'b0;
      end else if (mul_second) begin
        if (same_tag) begin
          bin_count <= bin_count + 4'd1;
          if (bin_count == 4'd11)
            sums_valid <= 1'b0;
        end else begin
          short_inc  <= sums_valid;
          sums_valid <= 1'b1;
          bin_count  <= 4'd1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      bin_sym <= acc_sym;
      bin_rb  <= acc_rb;
    end

    if (mul_second && !same_tag) begin
      sums_sym <= bin_sym;
      sums_rb  <= bin_rb;
    end

    if (mul_second && same_tag && bin_count == 4'd11)
      handoff_rb <= bin_rb;
  end

  // write-back sequence
  assign start_wb  = handoff && wb_state == WB_IDLE;
  assign load_word = wb_state == WB_LOAD || (wb_state == WB_WRITE && wb_gnt && wb_word != 2'd3);

  always @(posedge clk) begin
    if (rst || clear) begin
      wb_state      <= WB_IDLE;
      wb_req_reg    <= 1'b0;
      wb_we_reg     <= 1'b0;
      wb_word       <= 2'd0;
      read_valid    <= 1'b0;
      record_first  <= 1'b0;
      record_second <= 1'b0;
      update_second <= 1'b0;
      result_first  <= 1'b0;
      result_second <= 1'b0;
      result_count  <= 2'd0;
      last_overflow <= 1'b0;
      block_shift   <= 1'b0;
      solve_req     <= 1'b0;
    end else begin
      read_valid    <= wb_state == WB_READ && wb_gnt;
      record_first  <= read_valid;
      record_second <= record_first;
      update_second <= record_second;
      result_first  <= record_second;
      result_second <= update_second;
      solve_req     <= 1'b0;

      // overflows reach the block shift a cycle late, off the adder path
      last_overflow <= (result_first | result_second) & (|overflows);
      block_shift   <= block_shift | last_overflow;
      if (result_second)
        result_count <= result_count + 2'd1;

      case (wb_state)
        WB_IDLE: begin
          if (handoff) begin
            wb_state     <= WB_READ;
            wb_req_reg   <= 1'b1;
            wb_we_reg    <= 1'b0;
            wb_word      <= 2'd0;
            result_count <= 2'd0;
            block_shift  <= 1'b0;
          end
        end
        // one read every other cycle, as each word takes the two update lanes twice
        WB_READ: begin
          if (wb_gnt) begin
            wb_req_reg <= 1'b0;
            wb_word    <= wb_word + 2'd1;
            if (wb_word == 2'd3)
              wb_state <= WB_WAIT;
          end else begin
            wb_req_reg <= 1'b1;
          end
        end
        WB_WAIT: begin
          if (result_second && result_count == 2'd3)
            wb_state <= WB_LOAD;
        end
        WB_LOAD: begin
          wb_state   <= WB_WRITE;
          wb_req_reg <= 1'b1;
          wb_we_reg  <= 1'b1;
        end
        // WB_WRITE
        default: begin
          if (wb_gnt) begin
            wb_word <= wb_word + 2'd1;
            if (wb_word == 2'd3) begin
              wb_state   <= WB_IDLE;
              wb_req_reg <= 1'b0;
              wb_we_reg  <= 1'b0;
              solve_req  <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (start_wb)
      wb_rb <= handoff_rb;

    if (wb_gnt)
      read_last <= wb_word == 2'd3;

    if (wb_state == WB_WRITE && wb_gnt && wb_word == 2'd3)
      solve_rb <= wb_rb;
  end

  // forgetting and block shift
  clock_gate u_forget_gate (
    .clk        (clk),
    .enable     (start_wb | rst),
    .test_enable(scan_en),
    .gclk       (forget_clk)
  );

  always @(posedge forget_clk)
    forget_held <= forget;

  // after the first pair, lanes 2 and 3 move down to the update lanes;
  // word 3 has no fourth accumulator, so its lane 3 enters as zero
  assign record_in[51:0]   = record_first ? record[103:52] : {rec_rdata[57:32], rec_rdata[25:0]};
  assign record_in[77:52]  = rec_rdata[89:64];
  assign record_in[103:78] = read_last ? 26'd0 : rec_rdata[121:96];

  clock_gate u_record_gate (
    .clk        (clk),
    .enable     (read_valid | record_first | rst),
    .test_enable(scan_en),
    .gclk       (record_clk)
  );

  always @(posedge record_clk)
    record <= record_in;

  clock_gate u_update_gate (
    .clk        (clk),
    .enable     (record_first | record_second | update_second | rst),
    .test_enable(scan_en),
    .gclk       (update_clk)
  );

  // the sums of the next pair are picked a cycle ahead of their products
  clock_gate u_pair_gate (
    .clk        (clk),
    .enable     (record_second | update_second | rst),
    .test_enable(scan_en),
    .gclk       (pair_clk)
  );

  always @(posedge pair_clk)
    pair_sum <= update_second ? odd_queue[53:0] : even_queue[53:0];

  generate
    for (i = 0; i < 2; i = i + 1) begin : update
      accum_update u_update (
        .clk     (update_clk),
        .record  (record[26*i +: 26]),
        .forget  (forget_held),
        .sum     (pair_sum[27*i +: 27]),
        .result  (results[27*i +: 27]),
        .overflow(overflows[i])
      );
    end
  endgenerate

  // lanes 0 and 1 of each word queue in the even half, lanes 2 and 3 in the
  // odd half, four words deep: sums in at hand-off, results in at the top and
  // words out at the bottom for writing, so the pair in use is always slot 0
  clock_gate u_even_gate (
    .clk        (clk),
    .enable     (start_wb | result_first | load_word | rst),
    .test_enable(scan_en),
    .gclk       (even_clk)
  );

  clock_gate u_odd_gate (
    .clk        (clk),
    .enable     (start_wb | result_second | load_word | rst),
    .test_enable(scan_en),
    .gclk       (odd_clk)
  );

  generate
    for (i = 0; i < 8; i = i + 1) begin : queue_lane
      localparam WORD = i / 2;
      localparam LANE = i % 2;

      wire [26:0] even_sum;
      wire [26:0] odd_sum;

      assign even_sum = {{3{sums[24*(4*WORD+LANE)+23]}}, sums[24*(4*WORD+LANE) +: 24]};

      if (i == 7) begin : spare
        assign odd_sum = 27'd0;
      end else begin : entry
        assign odd_sum = {{3{sums[24*(4*WORD+LANE+2)+23]}}, sums[24*(4*WORD+LANE+2) +: 24]};
      end

      if (WORD == 3) begin : top
        assign even_in[27*i +: 27] = start_wb ? even_sum : results[27*LANE +: 27];
        assign odd_in[27*i +: 27]  = start_wb ? odd_sum : results[27*LANE +: 27];
      end else begin : lower
        assign even_in[27*i +: 27] = start_wb ? even_sum : even_queue[27*(i+2) +: 27];
        assign odd_in[27*i +: 27]  = start_wb ? odd_sum : odd_queue[27*(i+2) +: 27];
      end
    end
  endgenerate

  always @(posedge even_clk)
    even_queue <= even_in;

  always @(posedge odd_clk)
    odd_queue <= odd_in;

  clock_gate u_wdata_gate (
    .clk        (clk),
    .enable     (load_word | rst),
    .test_enable(scan_en),
    .gclk       (wdata_clk)
  );

  assign word_out = {odd_queue[53:0], even_queue[53:0]};

  generate
    for (i = 0; i < 4; i = i + 1) begin : wdata_lane
      assign wdata_in[26*i +: 26] = (block_shift | last_overflow) ? word_out[27*i+1 +: 26] :
                                                                    word_out[27*i +: 26];
      assign wb_wdata[32*i +: 32] = {6'd0, wdata[26*i +: 26]};
    end
  endgenerate

  always @(posedge wdata_clk)
    wdata <= wdata_in;

  assign wb_req  = wb_req_reg;
  assign wb_we   = wb_we_reg;
  assign wb_addr = {wb_rb, wb_word};

endmodule
