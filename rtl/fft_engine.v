module fft_engine #(
  parameter NUM_BRANCHES = 3
) (
  input  wire                        clk,
  input  wire                        rst,
  input  wire                        scan_en,
  input  wire                        bas_valid,
  input  wire                        bas_sos,
  input  wire [3:0]                  bas_sym,
  input  wire [32*NUM_BRANCHES-1:0]  bas_iq,
  input  wire [9:0]                  fft_scale,
  output reg                         spectra_valid,
  output reg  [3:0]                  spectra_sym,
  output reg                         overrun_inc,
  output reg                         fft_busy,
  input  wire                        spec_rd_en,
  input  wire [7:0]                  spec_rd_addr,
  output wire [2*NUM_BRANCHES-1:0]   cap_ce,
  output wire [2*NUM_BRANCHES-1:0]   cap_we,
  output wire [16*NUM_BRANCHES-1:0]  cap_addr,
  output wire [256*NUM_BRANCHES-1:0] cap_wdata,
  input  wire [256*NUM_BRANCHES-1:0] cap_rdata,
  output wire [NUM_BRANCHES-1:0]     spec_ce,
  output wire [NUM_BRANCHES-1:0]     spec_we,
  output wire [8*NUM_BRANCHES-1:0]   spec_addr,
  output wire [128*NUM_BRANCHES-1:0] spec_wdata,
  input  wire [128*NUM_BRANCHES-1:0] spec_rdata
);

  // a pass reads words in cycles 0 to 255 and writes its last word in
  // cycle 272, after the read pipeline, both transposes and the rounding
  localparam [8:0] PASS_END     = 9'd272;
  localparam [7:0] WRITE_DELAY  = 8'd16;
  localparam [7:0] TWIDDLE_LEAD = 8'd5;
  localparam [1:0] LAST_BRANCH  = NUM_BRANCHES[1:0] - 2'd1;

  wire [3:0]   lane_enable;
  wire         capture_write;
  wire         capture_write_buffer;
  wire [7:0]   capture_write_addr;
  wire [1:0]   buffer_full;
  wire [3:0]   full_tag;
  wire         overrun;

  reg          spec_own;
  reg  [1:0]   branch;
  reg  [2:0]   pass;
  reg  [8:0]   cycle;
  reg          buffer;
  reg  [9:0]   scale;
  reg  [3:0]   tag;

  reg          read_ce;
  reg          write_ce;
  reg  [2*NUM_BRANCHES-1:0] read_select_cap;
  reg  [2*NUM_BRANCHES-1:0] write_select_cap;
  reg  [NUM_BRANCHES-1:0]   read_select_spec;
  reg  [NUM_BRANCHES-1:0]   write_select_spec;

  wire         front_clk;
  wire         butterfly_clk;
  wire         product_clk;
  wire         back_clk;

  reg  [7:0]   read_addr;
  reg  [7:0]   write_addr;
  reg  [1:0]   in_phase;
  reg  [1:0]   out_phase;
  reg          identity;
  reg  [1:0]   shift;
  reg  [127:0] read_mux;
  reg  [127:0] read_word;
  // the indices of products 1 and 2 are the same step, shifted, so one step
  // register serves both and only product 3's sum has its own; the synthesis
  // register report found the shifted bits equal and the pad bits constant
  reg  [7:0]   twiddle_step_q;
  reg  [9:0]   twiddle_index_3;
  wire [9:0]   twiddle_index [1:3];

  wire [127:0] butterfly_in;
  wire [143:0] butterfly_out;
  wire [127:0] scaled;
  wire [127:0] write_word;

  wire         start;
  wire         start_buffer;
  wire         pass_end;
  wire         finish;
  wire [7:0]   twiddle_count;
  reg  [7:0]   twiddle_step;

  integer i;

  // access n of pass p is in quarter n[1:0], so those two bits go in above
  // the word's place within the quarter
  function [7:0] word_address;
    input [2:0] p;
    input [7:0] n;
    begin
      case (p)
        3'd0:    word_address = {n[1:0], n[7:2]};
        3'd1:    word_address = {n[7:6], n[1:0], n[5:2]};
        3'd2:    word_address = {n[7:4], n[1:0], n[3:2]};
        default: word_address = n;
      endcase
    end
  endfunction

  // basis capture
  capture_ctrl u_capture_ctrl (
    .clk         (clk),
    .rst         (rst),
    .bas_valid   (bas_valid),
    .bas_sos     (bas_sos),
    .bas_sym     (bas_sym),
    .take        (start),
    .take_buffer (start_buffer),
    .free        (finish),
    .free_buffer (buffer),
    .lane_enable (lane_enable),
    .write       (capture_write),
    .write_buffer(capture_write_buffer),
    .write_addr  (capture_write_addr),
    .full        (buffer_full),
    .full_tag    (full_tag),
    .overrun     (overrun)
  );

  genvar b;
  generate
    for (b = 0; b < NUM_BRANCHES; b = b + 1) begin : branch_capture
      capture u_capture (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .bas_iq          (bas_iq[32*b +: 32]),
        .lane_enable     (lane_enable),
        .write           (capture_write),
        .write_buffer    (capture_write_buffer),
        .write_addr      (capture_write_addr),
        .fft_read        (read_ce),
        .fft_write       (write_ce),
        .fft_read_select (read_select_cap[2*b +: 2]),
        .fft_write_select(write_select_cap[2*b +: 2]),
        .fft_read_addr   (read_addr),
        .fft_write_addr  (write_addr),
        .fft_wdata       (write_word),
        .ce              (cap_ce[2*b +: 2]),
        .we              (cap_we[2*b +: 2]),
        .addr            (cap_addr[16*b +: 16]),
        .wdata           (cap_wdata[256*b +: 256])
      );
    end
  endgenerate

  always @(posedge clk) begin
    if (rst)
      overrun_inc <= 1'b0;
    else
      overrun_inc <= overrun;
  end

  // transform sequence, five passes per branch
  assign start        = ~fft_busy & (|buffer_full);
  assign start_buffer = ~buffer_full[0];
  assign pass_end     = cycle == PASS_END;
  assign finish       = fft_busy && pass_end && pass == 3'd4 && branch == LAST_BRANCH;

  always @(posedge clk) begin
    if (rst) begin
      fft_busy      <= 1'b0;
      spec_own      <= 1'b0;
      spectra_valid <= 1'b0;
      spectra_sym   <= 4'd0;
    end else begin
      spec_own <= fft_busy & ~finish;
      if (start) begin
        fft_busy      <= 1'b1;
        spectra_valid <= 1'b0;
      end else if (finish) begin
        fft_busy      <= 1'b0;
        spectra_valid <= 1'b1;
        spectra_sym   <= tag;
      end
    end
  end

  always @(posedge clk) begin
    if (start) begin
      branch <= 2'd0;
      pass   <= 3'd0;
      cycle  <= 9'd0;
      buffer <= start_buffer;
      scale  <= fft_scale;
      tag    <= full_tag;
    end else if (fft_busy) begin
      if (pass_end) begin
        cycle <= 9'd0;
        if (pass == 3'd4) begin
          pass   <= 3'd0;
          branch <= branch + 2'd1;
        end else begin
          pass <= pass + 3'd1;
        end
      end else begin
        cycle <= cycle + 9'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      read_ce  <= 1'b0;
      write_ce <= 1'b0;
    end else begin
      read_ce  <= fft_busy & ~cycle[8];
      write_ce <= fft_busy && cycle >= {1'b0, WRITE_DELAY} && cycle < PASS_END;
    end
  end

  // buffer selects, one cycle behind the pass, which is early enough
  // because the first read and the last write are one cycle inside it
  generate
    for (b = 0; b < NUM_BRANCHES; b = b + 1) begin : branch_select
      localparam [1:0] OWN = b;

      wire own = fft_busy && branch == OWN;

      always @(posedge clk) begin
        if (rst) begin
          read_select_cap[2*b +: 2]  <= 2'b00;
          write_select_cap[2*b +: 2] <= 2'b00;
          read_select_spec[b]        <= 1'b0;
          write_select_spec[b]       <= 1'b0;
        end else begin
          read_select_cap[2*b +: 2]  <= {2{own & ~pass[0]}} & {buffer, ~buffer};
          write_select_cap[2*b +: 2] <= {2{own & pass[0]}} & {buffer, ~buffer};
          read_select_spec[b]        <= own & pass[0];
          write_select_spec[b]       <= own & ~pass[0];
        end
      end
    end
  endgenerate

  // datapath clocks
  clock_gate u_front_gate (
    .clk        (clk),
    .enable     (fft_busy | rst),
    .test_enable(scan_en),
    .gclk       (front_clk)
  );

  clock_gate u_butterfly_gate (
    .clk        (clk),
    .enable     (fft_busy | rst),
    .test_enable(scan_en),
    .gclk       (butterfly_clk)
  );

  clock_gate u_product_gate (
    .clk        (clk),
    .enable     (fft_busy | rst),
    .test_enable(scan_en),
    .gclk       (product_clk)
  );

  clock_gate u_back_gate (
    .clk        (clk),
    .enable     (fft_busy | rst),
    .test_enable(scan_en),
    .gclk       (back_clk)
  );

  // addresses and per-pass settings
  always @(posedge front_clk) begin
    read_addr  <= word_address(pass, cycle[7:0]);
    write_addr <= word_address(pass, cycle[7:0] - WRITE_DELAY);
    in_phase   <= cycle[1:0] + 2'd2;
    out_phase  <= cycle[1:0];
    identity   <= pass[2];
    case (pass)
      3'd0:    shift <= scale[1:0];
      3'd1:    shift <= scale[3:2];
      3'd2:    shift <= scale[5:4];
      3'd3:    shift <= scale[7:6];
      default: shift <= scale[9:8];
    endcase
  end

  // twiddle index j 4^p of the butterfly that reaches the products five
  // cycles later
  assign twiddle_count = cycle[7:0] - TWIDDLE_LEAD;

  always @(*) begin
    case (pass)
      3'd0:    twiddle_step = twiddle_count;
      3'd1:    twiddle_step = {twiddle_count[5:0], 2'b00};
      3'd2:    twiddle_step = {twiddle_count[3:0], 4'b0000};
      3'd3:    twiddle_step = {twiddle_count[1:0], 6'b000000};
      default: twiddle_step = 8'd0;
    endcase
  end

  always @(posedge front_clk) begin
    twiddle_step_q  <= twiddle_step;
    twiddle_index_3 <= {2'b00, twiddle_step} + {1'b0, twiddle_step, 1'b0};
  end

  assign twiddle_index[1] = {2'b00, twiddle_step_q};
  assign twiddle_index[2] = {1'b0, twiddle_step_q, 1'b0};
  assign twiddle_index[3] = twiddle_index_3;

  // read data select
  always @(*) begin
    read_mux = 128'd0;
    for (i = 0; i < 2 * NUM_BRANCHES; i = i + 1)
      read_mux = read_mux | (cap_rdata[128*i +: 128] & {128{read_select_cap[i]}});
    for (i = 0; i < NUM_BRANCHES; i = i + 1)
      read_mux = read_mux | (spec_rdata[128*i +: 128] & {128{read_select_spec[i]}});
  end

  always @(posedge front_clk)
    read_word <= read_mux;

  // four words in, four butterflies out
  fft_transpose u_transpose_in (
    .clk     (front_clk),
    .in_word (read_word),
    .phase   (in_phase),
    .identity(identity),
    .out_word(butterfly_in)
  );

  fft_butterfly u_butterfly (
    .clk(butterfly_clk),
    .x  (butterfly_in),
    .t  (butterfly_out)
  );

  // t0 waits for the products and enters the rounding as 2 t0, which is
  // its product 2^15 t0 over 2^14
  reg  [35:0] t0_delay [0:1];

  always @(posedge butterfly_clk) begin
    t0_delay[0] <= butterfly_out[35:0];
    t0_delay[1] <= t0_delay[0];
  end

  fft_round u_round_0_re (
    .clk   (back_clk),
    .value ({{2{t0_delay[1][17]}}, t0_delay[1][17:0], 1'b0}),
    .shift (shift),
    .result(scaled[15:0])
  );

  fft_round u_round_0_im (
    .clk   (back_clk),
    .value ({{2{t0_delay[1][35]}}, t0_delay[1][35:18], 1'b0}),
    .shift (shift),
    .result(scaled[31:16])
  );

  genvar m;
  generate
    for (m = 1; m < 4; m = m + 1) begin : product
      wire [17:0] t_re = butterfly_out[36*m +: 18];
      wire [17:0] t_im = butterfly_out[36*m+18 +: 18];
      wire [15:0] cos_part;
      wire [15:0] sin_part;
      wire [34:0] product_re;
      wire [34:0] product_im;

      fft_twiddle u_twiddle (
        .clk     (butterfly_clk),
        .index   (twiddle_index[m]),
        .cos_part(cos_part),
        .sin_part(sin_part)
      );

      // t W = (t.re C - t.im S, t.re S + t.im C)
      booth_dot2 #(
        .AW (18),
        .BW (16),
        .SUB(1)
      ) u_product_re (
        .clk(product_clk),
        .a0 (t_re),
        .b0 (cos_part),
        .a1 (t_im),
        .b1 (sin_part),
        .p  (product_re)
      );

      booth_dot2 #(
        .AW (18),
        .BW (16),
        .SUB(0)
      ) u_product_im (
        .clk(product_clk),
        .a0 (t_re),
        .b0 (sin_part),
        .a1 (t_im),
        .b1 (cos_part),
        .p  (product_im)
      );

      fft_round u_round_re (
        .clk   (back_clk),
        .value (product_re[34:14]),
        .shift (shift),
        .result(scaled[32*m +: 16])
      );

      fft_round u_round_im (
        .clk   (back_clk),
        .value (product_im[34:14]),
        .shift (shift),
        .result(scaled[32*m+16 +: 16])
      );
    end
  endgenerate

  // four butterflies in, four words out
  fft_transpose u_transpose_out (
    .clk     (back_clk),
    .in_word (scaled),
    .phase   (out_phase),
    .identity(identity),
    .out_word(write_word)
  );

  // spectrum ports: the bin path owns them from the cycle after the last
  // write until the cycle after a transform starts, so a read issued while
  // spectra_valid was high is still served
  generate
    for (b = 0; b < NUM_BRANCHES; b = b + 1) begin : spectrum_port
      wire fft_ce = (read_ce & read_select_spec[b]) | (write_ce & write_select_spec[b]);

      assign spec_ce[b]            = spec_own ? fft_ce : spec_rd_en;
      assign spec_we[b]            = spec_own & write_ce & write_select_spec[b];
      assign spec_addr[8*b +: 8]   = !spec_own ? spec_rd_addr :
                                     read_select_spec[b] ? read_addr : write_addr;
      assign spec_wdata[128*b +: 128] = write_word;
    end
  endgenerate

endmodule
