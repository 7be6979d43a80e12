module f24_rcp (
  input  wire        clk,
  input  wire        flush,
  input  wire        start,
  input  wire [35:0] a,
  output wire        fail,
  output wire        done,
  output wire [35:0] result
);

  // a pivot must be positive
  assign fail = start & (a[35] | ~a[22]);

  reg         active;
  reg  [4:0]  step;
  reg  [22:0] divisor;
  reg  [23:0] remainder;
  reg  [23:0] quotient;
  reg         exact;
  reg  [11:0] exp_in;

  // restoring division of 2^46 by the mantissa, one quotient bit a cycle
  wire        power_of_two = ~|a[21:0];
  wire [24:0] difference;

  prefix_add #(
    .W(25)
  ) u_step (
    .x ({1'b0, remainder}),
    .y (~{2'b00, divisor}),
    .ci(1'b1),
    .s (difference)
  );

  wire        bit_set      = ~difference[24];
  wire [23:0] kept         = bit_set ? difference[23:0] : remainder;

  always @(posedge clk)
    if (flush) begin
      active <= 1'b0;
      step   <= 5'd0;
    end else if (start & ~fail) begin
      active <= 1'b1;
      step   <= 5'd0;
    end else if (done) begin
      active <= 1'b0;
    end else if (active) begin
      step <= step + 5'd1;
    end

  // the first quotient bit is set only for a power of two, which divides exactly
  always @(posedge clk)
    if (start) begin
      divisor   <= a[22:0];
      remainder <= power_of_two ? 24'd0 : 24'h800000;
      quotient  <= 24'd0;
      exact     <= power_of_two;
      exp_in    <= a[34:23];
    end else if (active) begin
      remainder <= {kept[22:0], 1'b0};
      quotient  <= {quotient[22:0], bit_set};
    end

  assign done = active & (step == 5'd24);

  // round to nearest even with the remainder as sticky bit
  wire        sticky    = |remainder;
  wire        round_up  = quotient[0] & (sticky | quotient[1]);
  wire [22:0] rounded;
  wire [11:0] exponent;

  prefix_add #(
    .W(23)
  ) u_round (
    .x (quotient[23:1]),
    .y (23'd0),
    .ci(round_up),
    .s (rounded)
  );

  prefix_add #(
    .W(12)
  ) u_exp (
    .x (exact ? -12'd44 : -12'd45),
    .y (~exp_in),
    .ci(1'b1),
    .s (exponent)
  );

  wire [22:0] mantissa  = exact ? {1'b1, 22'd0} : rounded;

  assign result = {1'b0, exponent, mantissa};

endmodule
