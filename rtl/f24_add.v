module f24_add (
  input  wire        clk,
  input  wire [35:0] a,
  input  wire [35:0] b,
  input  wire        subtract,
  input  wire [23:0] align,
  input  wire        convert,
  input  wire [25:0] convert_x,
  input  wire [26:0] convert_y,
  input  wire        convert_sub,
  input  wire        convert_sign,
  input  wire [11:0] convert_exp,
  output wire [35:0] sum
);

  // align: x has the larger exponent, and each mantissa is shifted in
  // parallel by its own distance so the choice comes after the shifters
  wire        a_zero  = ~a[22];
  wire        b_zero  = ~b[22];
  wire        b_sign  = b[35] ^ subtract;
  wire        a_first = align[23];
  wire        b_far   = align[21];
  wire [4:0]  b_dist  = align[20:16];
  wire [4:0]  b_keep  = align[15:11];
  wire        a_far   = align[10];
  wire [4:0]  a_dist  = align[9:5];
  wire [4:0]  a_keep  = align[4:0];
  wire [23:0] mant_diff;

  prefix_add #(
    .W(24)
  ) u_mant_compare (
    .x ({1'b0, a[22:0]}),
    .y (~{1'b0, b[22:0]}),
    .ci(1'b1),
    .s (mant_diff)
  );

  wire        b_larger  = ~a_zero & ~b_zero & align[22] & mant_diff[23];

  wire [25:0] a_full    = {a[22:0], 3'b000};
  wire [25:0] b_full    = {b[22:0], 3'b000};
  wire [25:0] b_shifted = b_full >> b_dist;
  wire [25:0] a_shifted = a_full >> a_dist;
  wire        b_sticky  = b_far ? ~b_zero : (b_dist > b_keep) & ~b_zero;
  wire        a_sticky  = a_far ? ~a_zero : (a_dist > a_keep) & ~a_zero;
  wire [25:0] b_aligned = b_far ? 26'd0 : b_shifted;
  wire [25:0] a_aligned = a_far ? 26'd0 : a_shifted;

  wire [25:0] y_aligned = a_first ? b_aligned : a_aligned;
  wire        y_sticky  = a_first ? b_sticky : a_sticky;

  reg  [25:0] x_1;
  reg  [26:0] y_1;
  reg         sub_1;
  reg         swap_1;
  reg         sign_1;
  reg  [11:0] exp_1;

  always @(posedge clk)
    if (convert) begin
      x_1    <= convert_x;
      y_1    <= convert_y;
      sub_1  <= convert_sub;
      swap_1 <= 1'b0;
      sign_1 <= convert_sign;
      exp_1  <= convert_exp;
    end else begin
      x_1    <= a_first ? a_full : b_full;
      y_1    <= {1'b0, y_aligned[25:1], y_aligned[0] | y_sticky};
      sub_1  <= a[35] ^ b_sign;
      swap_1 <= b_larger;
      sign_1 <= (a_first & ~b_larger) ? a[35] : b_sign;
      exp_1  <= a_first ? a[34:23] : b[34:23];
    end

  // add, then count leading zeros of the magnitude
  wire [26:0] total;
  wire [4:0]  lead;
  wire        total_zero;

  // with equal exponents the second mantissa may be the larger one
  wire [26:0] first  = swap_1 ? y_1 : {1'b0, x_1};
  wire [26:0] second = swap_1 ? {1'b0, x_1} : y_1;

  prefix_add #(
    .W(27)
  ) u_add (
    .x (first),
    .y (sub_1 ? ~second : second),
    .ci(sub_1),
    .s (total)
  );

  f24_lzc u_lzc (
    .x    ({total, 5'd0}),
    .count(lead),
    .zero (total_zero)
  );

  reg  [26:0] total_2;
  reg  [4:0]  lead_2;
  reg         zero_2;
  reg         sign_2;
  reg  [11:0] exp_2;
  reg  [3:0]  ones_2;

  // Rounding carries out of the mantissa only when the 24 bits below the
  // leading one are all ones, which needs a shift of three at most. The four
  // cases are flagged here so the exponent is chosen early in the last stage.
  always @(posedge clk) begin
    total_2 <= total;
    lead_2  <= lead;
    zero_2  <= total_zero;
    sign_2  <= sign_1;
    exp_2   <= exp_1 + 12'd2;
    ones_2  <= {&total[23:0], &total[24:1], &total[25:2], &total[26:3]};
  end

  // normalize and round to nearest even
  wire [26:0] normal    = total_2 << lead_2;
  wire [22:0] truncated = normal[26:4];
  wire        sticky    = |normal[2:0];
  wire        round_up  = normal[3] & (sticky | truncated[0]);
  wire [22:0] rounded;
  wire [11:0] exp_same;
  wire [11:0] exp_carry;

  prefix_add #(
    .W(23)
  ) u_round (
    .x (truncated),
    .y (23'd0),
    .ci(round_up),
    .s (rounded)
  );

  // both exponents in parallel with the shift, picked by the rounding carry
  prefix_add #(
    .W(12)
  ) u_exp_same (
    .x (exp_2),
    .y (~{7'd0, lead_2}),
    .ci(1'b0),
    .s (exp_same)
  );

  prefix_add #(
    .W(12)
  ) u_exp_carry (
    .x (exp_2),
    .y (~{7'd0, lead_2}),
    .ci(1'b1),
    .s (exp_carry)
  );

  wire        carry_out = (lead_2[4:2] == 3'd0) & ones_2[lead_2[1:0]];
  wire [22:0] mantissa  = carry_out ? {1'b1, 22'd0} : rounded;
  wire [11:0] exponent  = carry_out ? exp_carry : exp_same;

  assign sum = zero_2 ? 36'd0 : {sign_2, exponent, mantissa};

endmodule
