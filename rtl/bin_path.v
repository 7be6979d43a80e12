module bin_path #(
  parameter NUM_BRANCHES = 3
) (
  input  wire                        clk,
  input  wire                        rst,
  input  wire                        scan_en,
  input  wire [63:0]                 ul_in,
  output wire [63:0]                 ul_out,
  input  wire                        cfg_bypass,
  input  wire [2:0]                  cfg_antenna,
  input  wire [15:0]                 cfg_forget,
  input  wire [15:0]                 cfg_loading,
  input  wire                        cfg_clear_pending,
  output reg                         clear_taken,
  output reg  [15:0]                 act_forget,
  output reg  [15:0]                 act_loading,
  output reg                         clear_start,
  input  wire                        clear_busy,
  input  wire                        spectra_valid,
  input  wire [3:0]                  spectra_sym,
  output reg                         spec_rd_en,
  output reg  [7:0]                  spec_rd_addr,
  input  wire [128*NUM_BRANCHES-1:0] spec_rdata,
  output wire                        fetch_en,
  output wire [7:0]                  fetch_addr,
  input  wire [127:0]                rec_rdata,
  output reg                         acc_valid,
  output reg  [3:0]                  acc_sym,
  output reg  [5:0]                  acc_rb,
  output reg  [32*NUM_BRANCHES-1:0]  acc_basis,
  output reg  [31:0]                 acc_y,
  output reg                         stale_inc,
  output reg                         close_inc
);

  localparam WEIGHT_BASE = 8'd208;

  reg  [8:0]                 stage_valid;
  wire [8:1]                 stage_clk;
  wire [30:0]                tag0;
  wire [31:0]                y6;
  wire [31:0]                cleaned;

  reg                        seen_valid;
  reg  [3:0]                 last_sym;
  reg                        act_bypass;
  reg  [2:0]                 act_antenna;
  reg                        clear_wait;
  reg                        acc_enable;
  reg                        held_valid;
  reg  [3:0]                 held_sym;
  reg  [5:0]                 held_rb;
  reg                        own_prev;

  reg                        clean1, clean2, clean3, clean4, clean5, clean6;
  reg                        fetch1, fetch2, fetch3;
  reg                        accum1, accum2, accum3;
  reg                        two_words1;
  reg                        fetch_en_q;
  reg  [7:0]                 fetch_addr_q;
  reg  [1:0]                 spec_lane1, spec_lane2;
  reg  [1:0]                 weight_lane1, weight_lane2, weight_lane3;

  wire                       e3_clk;
  wire                       e4_clk;
  wire                       acc_clk;
  wire                       weight_clk;
  reg  [32*NUM_BRANCHES-1:0] basis3;
  reg  [32*NUM_BRANCHES-1:0] basis4;
  reg  [31:0]                first_w0, first_w1;
  reg  [32*NUM_BRANCHES-1:0] weight;

  // idle words pass unchanged too, so a stage after the pin register loads
  // on a valid word or on any change of the word before it
  always @(posedge clk)
    if (rst)
      stage_valid <= 9'd0;
    else
      stage_valid <= {stage_valid[7:0], ul_in[63]};

  genvar s;
  generate
    for (s = 0; s < 9; s = s + 1) begin : g_stage
      reg [30:0] tag;
      reg [31:0] y;

      if (s == 0) begin : g_pin
        always @(posedge clk) begin
          tag <= ul_in[62:32];
          y   <= ul_in[31:0];
        end
      end else begin : g_gated
        wire change = {g_stage[s-1].tag, g_stage[s-1].y} != {tag, y};

        clock_gate u_gate (
          .clk        (clk),
          .enable     (stage_valid[s-1] | change),
          .test_enable(scan_en),
          .gclk       (stage_clk[s])
        );

        if (s == 7) begin : g_select
          always @(posedge stage_clk[s]) begin
            tag <= g_stage[s-1].tag;
            y   <= clean6 ? cleaned : g_stage[s-1].y;
          end
        end else begin : g_shift
          always @(posedge stage_clk[s]) begin
            tag <= g_stage[s-1].tag;
            y   <= g_stage[s-1].y;
          end
        end
      end
    end
  endgenerate

  assign tag0   = g_stage[0].tag;
  assign y6     = g_stage[6].y;
  assign ul_out = {stage_valid[8], g_stage[8].tag, g_stage[8].y};

  // bin fields at E0
  wire [3:0] bin_sc  = tag0[3:0];
  wire [5:0] bin_rb  = tag0[9:4];
  wire [3:0] bin_sym = tag0[13:10];
  wire [2:0] bin_ant = tag0[16:14];

  // E1 decode
  wire new_tag     = stage_valid[0] & (~seen_valid | (bin_sym != last_sym));
  wire own_pending = ~cfg_bypass & (bin_ant == cfg_antenna);
  wire own_active  = ~act_bypass & (bin_ant == act_antenna);
  wire own         = stage_valid[0] & (new_tag ? own_pending : own_active);
  wire in_range    = (bin_rb <= 6'd51) & (bin_sc <= 4'd11);
  wire counted     = own & in_range;
  wire clear_now   = new_tag & (cfg_clear_pending | (cfg_antenna != act_antenna));
  wire clearing    = clear_now | clear_wait | clear_busy;
  wire spectra_ok  = spectra_valid & (spectra_sym == bin_sym);
  wire held_match  = held_valid & (held_sym == bin_sym) & (held_rb == bin_rb);
  wire close       = counted & own_prev;
  wire stale       = counted & ~own_prev & ~spectra_ok;
  wire clean       = counted & ~own_prev & spectra_ok & ~clearing;
  wire fetch       = clean & ~held_match;
  wire accumulate  = clean & (acc_enable | new_tag);

  always @(posedge clk) begin
    if (rst) begin
      seen_valid  <= 1'b0;
      last_sym    <= 4'd0;
      act_bypass  <= 1'b1;
      act_antenna <= 3'd0;
      act_forget  <= 16'hFD71;
      act_loading <= 16'h0040;
    end else begin
      if (stage_valid[0]) begin
        seen_valid <= 1'b1;
        last_sym   <= bin_sym;
      end
      if (new_tag) begin
        act_bypass  <= cfg_bypass;
        act_antenna <= cfg_antenna;
        act_forget  <= cfg_forget;
        act_loading <= cfg_loading;
      end
    end
  end

  // the record port raises clear_busy a cycle or more after clear_start, so
  // own bins are held off until it has been seen
  always @(posedge clk) begin
    if (rst) begin
      clear_start <= 1'b0;
      clear_taken <= 1'b0;
      clear_wait  <= 1'b1;
      acc_enable  <= 1'b0;
    end else begin
      clear_start <= clear_now;
      clear_taken <= new_tag & cfg_clear_pending;
      if (clear_now)
        clear_wait <= 1'b1;
      else if (clear_busy)
        clear_wait <= 1'b0;
      if (clear_now)
        acc_enable <= 1'b0;
      else if (new_tag & ~clearing)
        acc_enable <= 1'b1;
    end
  end

  // held weight tag
  always @(posedge clk) begin
    if (rst | clear_now) begin
      held_valid <= 1'b0;
    end else if (fetch) begin
      held_valid <= 1'b1;
      held_sym   <= bin_sym;
      held_rb    <= bin_rb;
    end
  end

  // spectrum word and lane of k = 12 RB + sc - 312 mod 1024, digits reversed
  wire [9:0] fft_bin    = {bin_rb, 3'b000} + {1'b0, bin_rb, 2'b00} + {6'd0, bin_sc} + 10'd712;
  wire [7:0] spec_word  = {fft_bin[1:0], fft_bin[3:2], fft_bin[5:4], fft_bin[7:6]};
  wire [1:0] spec_lane0 = fft_bin[9:8];

  // first weight index 3 RB
  wire [7:0] weight_index = {1'b0, bin_rb, 1'b0} + {2'b00, bin_rb};
  wire [7:0] weight_word  = WEIGHT_BASE + {2'b00, weight_index[7:2]};

  always @(posedge clk) begin
    if (rst) begin
      own_prev   <= 1'b0;
      stale_inc  <= 1'b0;
      close_inc  <= 1'b0;
      spec_rd_en <= 1'b0;
      fetch_en_q <= 1'b0;
      clean1     <= 1'b0;
      clean2     <= 1'b0;
      clean3     <= 1'b0;
      clean4     <= 1'b0;
      clean5     <= 1'b0;
      clean6     <= 1'b0;
      fetch1     <= 1'b0;
      fetch2     <= 1'b0;
      fetch3     <= 1'b0;
      accum1     <= 1'b0;
      accum2     <= 1'b0;
      accum3     <= 1'b0;
      acc_valid  <= 1'b0;
    end else begin
      own_prev   <= own;
      stale_inc  <= stale;
      close_inc  <= close;
      spec_rd_en <= clean;
      fetch_en_q <= fetch | (fetch1 & two_words1);
      clean1     <= clean;
      clean2     <= clean1;
      clean3     <= clean2;
      clean4     <= clean3;
      clean5     <= clean4;
      clean6     <= clean5;
      fetch1     <= fetch;
      fetch2     <= fetch1;
      fetch3     <= fetch2;
      accum1     <= accumulate;
      accum2     <= accum1;
      accum3     <= accum2;
      acc_valid  <= accum3;
    end
  end

  // first weight word at E1, second at E2
  always @(posedge clk)
    if (fetch)
      fetch_addr_q <= weight_word;
    else if (fetch1 & two_words1)
      fetch_addr_q <= fetch_addr_q + 8'd1;

  assign fetch_en   = fetch_en_q;
  assign fetch_addr = fetch_addr_q;

  always @(posedge stage_clk[1]) begin
    spec_rd_addr <= spec_word;
    spec_lane1   <= spec_lane0;
  end

  always @(posedge stage_clk[2])
    spec_lane2 <= spec_lane1;

  // weight lanes load on a fetch only. The lowest lane bit equals an RB bit,
  // and a shared flop would tie the bus tag rank to the weight lane select.
  always @(posedge clk) begin
    if (fetch) begin
      weight_lane1 <= weight_index[1:0];
      two_words1   <= weight_index[1];
    end
    if (fetch1)
      weight_lane2 <= weight_lane1;
  end

  // E3 lane select of spectrum and first weight word
  clock_gate u_gate_e3 (
    .clk        (clk),
    .enable     (clean2),
    .test_enable(scan_en),
    .gclk       (e3_clk)
  );

  clock_gate u_gate_e4 (
    .clk        (clk),
    .enable     (clean3),
    .test_enable(scan_en),
    .gclk       (e4_clk)
  );

  // the accumulator takes its own copy, far from the subtract datapath
  clock_gate u_gate_acc (
    .clk        (clk),
    .enable     (accum3),
    .test_enable(scan_en),
    .gclk       (acc_clk)
  );

  clock_gate u_gate_weight (
    .clk        (clk),
    .enable     (fetch3),
    .test_enable(scan_en),
    .gclk       (weight_clk)
  );

  genvar b;
  generate
    for (b = 0; b < NUM_BRANCHES; b = b + 1) begin : g_basis
      always @(posedge e3_clk)
        basis3[32*b +: 32] <= spec_rdata[128*b + 32*spec_lane2 +: 32];
    end
  endgenerate

  wire [1:0] lane_w1 = weight_lane2 + 2'd1;

  always @(posedge e3_clk) begin
    first_w0     <= rec_rdata[32*weight_lane2 +: 32];
    first_w1     <= rec_rdata[32*lane_w1 +: 32];
    weight_lane3 <= weight_lane2;
  end

  // E4 operands, the second weight word straight from the record SRAM
  wire [31:0] next_w1 = (weight_lane3 == 2'd3) ? rec_rdata[31:0] : first_w1;

  generate
    if (NUM_BRANCHES > 2) begin : g_weight3
      wire [1:0]  lane_w2 = weight_lane2 + 2'd2;
      reg  [31:0] first_w2;
      wire [31:0] next_w2 = (weight_lane3 == 2'd2) ? rec_rdata[31:0] :
                            (weight_lane3 == 2'd3) ? rec_rdata[63:32] : first_w2;

      always @(posedge e3_clk)
        first_w2 <= rec_rdata[32*lane_w2 +: 32];

      always @(posedge weight_clk)
        weight <= {next_w2, next_w1, first_w0};
    end else begin : g_weight2
      always @(posedge weight_clk)
        weight <= {next_w1, first_w0};
    end
  endgenerate

  always @(posedge e4_clk)
    basis4 <= basis3;

  always @(posedge acc_clk) begin
    acc_basis <= basis3;
    acc_sym   <= g_stage[3].tag[13:10];
    acc_rb    <= g_stage[3].tag[9:4];
    acc_y     <= g_stage[3].y;
  end

  // E5 to E7
  subtract #(
    .NUM_BRANCHES(NUM_BRANCHES)
  ) u_subtract (
    .clk    (clk),
    .scan_en(scan_en),
    .active (clean4 | clean5),
    .weight (weight),
    .basis  (basis4),
    .y      (y6),
    .cleaned(cleaned)
  );

endmodule
