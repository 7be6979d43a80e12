module f24_mul (
  input  wire        clk,
  input  wire [35:0] a,
  input  wire [35:0] b,
  input  wire        negate,
  output wire [35:0] p
);

  // float24 packing: sign 35, exponent 34:23, mantissa 22:0
  wire [47:0] product;

  reg         sign_1;
  reg         zero_1;
  reg  [11:0] exp_1;
  reg         sign_2;
  reg         zero_2;
  reg  [11:0] exp_2;
  reg  [11:0] exp_up_2;

  wire [11:0] exp_sum;

  prefix_add #(
    .W(12)
  ) u_exp (
    .x (a[34:23]),
    .y (b[34:23]),
    .ci(1'b0),
    .s (exp_sum)
  );

  booth_mul #(
    .AW(24),
    .BW(24)
  ) u_mantissa (
    .clk(clk),
    .a  ({1'b0, a[22:0]}),
    .b  ({1'b0, b[22:0]}),
    .p  (product)
  );

  // sign, zero and exponent beside the two multiplier stages
  always @(posedge clk) begin
    sign_1   <= a[35] ^ b[35] ^ negate;
    zero_1   <= ~(a[22] & b[22]);
    exp_1    <= exp_sum;
    sign_2   <= sign_1;
    zero_2   <= zero_1;
    exp_2    <= exp_1 + 12'd22;
    exp_up_2 <= exp_1 + 12'd23;
  end

  // normalize by at most one place and round to nearest even
  wire        high      = product[45];
  wire [22:0] truncated = high ? product[45:23] : product[44:22];
  wire        round_bit = high ? product[22] : product[21];
  wire        sticky    = high ? |product[21:0] : |product[20:0];
  wire        round_up  = round_bit & (sticky | truncated[0]);
  wire [23:0] rounded;

  prefix_add #(
    .W(24)
  ) u_round (
    .x ({1'b0, truncated}),
    .y (24'd0),
    .ci(round_up),
    .s (rounded)
  );

  wire        carry_out = rounded[23];
  wire [22:0] mantissa  = carry_out ? {1'b1, 22'd0} : rounded[22:0];
  wire [11:0] exponent  = (high | carry_out) ? exp_up_2 : exp_2;

  assign p = zero_2 ? 36'd0 : {sign_2, exponent, mantissa};

endmodule
