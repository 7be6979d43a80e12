module subtract #(
  parameter NUM_BRANCHES = 3
) (
  input  wire                        clk,
  input  wire                        scan_en,
  input  wire                        active,
  input  wire [32*NUM_BRANCHES-1:0]  weight,
  input  wire [32*NUM_BRANCHES-1:0]  basis,
  input  wire [31:0]                 y,
  output wire [31:0]                 cleaned
);

  localparam W    = 20;
  localparam ROWS = NUM_BRANCHES + 2;

  localparam [W-1:0] ONES = {{(W-2){1'b0}}, NUM_BRANCHES > 2, NUM_BRANCHES == 2};

  wire                          mul_clk;
  wire [19*NUM_BRANCHES-1:0]    product_re;
  wire [19*NUM_BRANCHES-1:0]    product_im;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (active),
    .test_enable(scan_en),
    .gclk       (mul_clk)
  );

  // complex products W B, E5 carry-save and E6 rounded
  genvar b;
  generate
    for (b = 0; b < NUM_BRANCHES; b = b + 1) begin : g_branch
      wire [32:0] dot_re;
      wire [32:0] dot_im;

      booth_dot2 #(
        .AW (16),
        .BW (16),
        .SUB(1),
        .RND(1 << 13)
      ) u_re (
        .clk(mul_clk),
        .a0 (weight[32*b +: 16]),
        .b0 (basis[32*b +: 16]),
        .a1 (weight[32*b+16 +: 16]),
        .b1 (basis[32*b+16 +: 16]),
        .p  (dot_re)
      );

      booth_dot2 #(
        .AW (16),
        .BW (16),
        .SUB(0),
        .RND(1 << 13)
      ) u_im (
        .clk(mul_clk),
        .a0 (weight[32*b +: 16]),
        .b0 (basis[32*b+16 +: 16]),
        .a1 (weight[32*b+16 +: 16]),
        .b1 (basis[32*b +: 16]),
        .p  (dot_im)
      );

      // 19 bits, since W = B = (-32768, -32768) gives an imaginary part of 2^17
      assign product_re[19*b +: 19] = dot_re[32:14];
      assign product_im[19*b +: 19] = dot_im[32:14];
    end
  endgenerate

  // E7 sum, rounding and saturation
  genvar c;
  generate
    for (c = 0; c < 2; c = c + 1) begin : g_part
      wire [15:0]       y_part = y[16*c +: 16];
      wire [19*NUM_BRANCHES-1:0] products = c ? product_im : product_re;
      wire [ROWS*W-1:0] rows;
      wire [W-1:0]      sum;
      wire [W-1:0]      carry;
      wire [W-1:0]      total;
      wire [W-2:0]      half;
      wire              overflow;

      // the inverted products need one each, the carry in and the constant row supply it
      assign rows[W-1:0]     = {{(W-17){y_part[15]}}, y_part, 1'b1};
      assign rows[W +: W]    = ONES;

      for (b = 0; b < NUM_BRANCHES; b = b + 1) begin : g_row
        wire [18:0] p = products[19*b +: 19];

        assign rows[(b+2)*W +: W] = ~{{(W-19){p[18]}}, p};
      end

      compress_tree #(
        .W   (W),
        .ROWS(ROWS)
      ) u_tree (
        .rows (rows),
        .sum  (sum),
        .carry(carry)
      );

      prefix_add #(
        .W(W)
      ) u_add (
        .x (sum),
        .y (carry),
        .ci(1'b1),
        .s (total)
      );

      assign half     = total[W-1:1];
      assign overflow = ~(&half[W-2:15]) & (|half[W-2:15]);

      assign cleaned[16*c +: 16] = overflow ? {half[W-2], {15{~half[W-2]}}} : half[15:0];
    end
  endgenerate

endmodule
