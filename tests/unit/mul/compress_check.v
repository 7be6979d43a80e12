module compress_check (
  input  wire        clk,
  output reg         done,
  output reg  [31:0] errors
);

  reg  [7:0] inputs;
  wire       sum_42;
  wire       carry_42;
  wire       cout_42;
  wire       sum_52;
  wire       carry_52;
  wire       cout1_52;
  wire       cout2_52;
  wire       flip_cout_42;
  wire       flip_cout1_52;
  wire       flip_cout2_52;
  integer    ones_42;
  integer    ones_52;
  integer    weight_42;
  integer    weight_52;
  integer    i;

  compress_42 dut_42 (
    .x1   (inputs[0]),
    .x2   (inputs[1]),
    .x3   (inputs[2]),
    .x4   (inputs[3]),
    .cin  (inputs[4]),
    .sum  (sum_42),
    .carry(carry_42),
    .cout (cout_42)
  );

  compress_52 dut_52 (
    .x1   (inputs[0]),
    .x2   (inputs[1]),
    .x3   (inputs[2]),
    .x4   (inputs[3]),
    .x5   (inputs[4]),
    .cin1 (inputs[5]),
    .cin2 (inputs[6]),
    .sum  (sum_52),
    .carry(carry_52),
    .cout1(cout1_52),
    .cout2(cout2_52)
  );

  // the same columns with the carries in inverted
  compress_42 flip_42 (
    .x1   (inputs[0]),
    .x2   (inputs[1]),
    .x3   (inputs[2]),
    .x4   (inputs[3]),
    .cin  (~inputs[4]),
    .sum  (),
    .carry(),
    .cout (flip_cout_42)
  );

  compress_52 flip_52 (
    .x1   (inputs[0]),
    .x2   (inputs[1]),
    .x3   (inputs[2]),
    .x4   (inputs[3]),
    .x5   (inputs[4]),
    .cin1 (~inputs[5]),
    .cin2 (~inputs[6]),
    .sum  (),
    .carry(),
    .cout1(flip_cout1_52),
    .cout2(flip_cout2_52)
  );

  initial begin
    done   = 1'b0;
    errors = 0;
    inputs = 8'd0;
  end

  // the outputs must keep the count of ones, and no carry out may depend on a carry in
  always @(posedge clk) begin
    if (!done) begin
      ones_42 = 0;
      for (i = 0; i < 5; i = i + 1)
        ones_42 = ones_42 + inputs[i];
      ones_52 = 0;
      for (i = 0; i < 7; i = i + 1)
        ones_52 = ones_52 + inputs[i];
      weight_42 = sum_42 + 2 * (carry_42 + cout_42);
      weight_52 = sum_52 + 2 * (carry_52 + cout1_52 + cout2_52);
      if (weight_42 != ones_42 || weight_52 != ones_52) begin
        errors <= errors + 1;
        $display("compressor: inputs %b give 4-2 %0d of %0d, 5-2 %0d of %0d", inputs, weight_42, ones_42, weight_52, ones_52);
      end
      if (cout_42 !== flip_cout_42 || cout1_52 !== flip_cout1_52 || cout2_52 !== flip_cout2_52) begin
        errors <= errors + 1;
        $display("compressor: inputs %b, a carry out follows a carry in", inputs);
      end
      inputs <= inputs + 1;
      done   <= inputs == 8'd127;
    end
  end

endmodule
