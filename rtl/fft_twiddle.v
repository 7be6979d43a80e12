module fft_twiddle (
  input  wire        clk,
  input  wire [9:0]  index,
  output reg  [15:0] cos_part,
  output reg  [15:0] sin_part
);

  wire [7:0]  remainder;
  wire        upper;
  wire [14:0] cos_value;
  wire [14:0] sin_value;

  reg  [7:0]  fold_index;
  reg         fold_swap;
  reg         fold_neg_cos;
  reg         fold_neg_sin;
  reg  [14:0] cos_magnitude;
  reg  [14:0] sin_magnitude;
  reg         neg_cos;
  reg         neg_sin;

  // r above 128 reads entry 256 - r with the pair swapped
  assign remainder = index[7:0];
  assign upper     = remainder[7] & (|remainder[6:0]);

  always @(posedge clk) begin
    fold_index   <= upper ? 8'd0 - remainder : remainder;
    fold_swap    <= upper ^ index[8];
    fold_neg_cos <= index[8] ^ index[9];
    fold_neg_sin <= ~index[9];
  end

  // quadrant q = index[9:8] swaps the pair when odd
  fft_twiddle_rom u_rom (
    .index    (fold_index),
    .cos_value(cos_value),
    .sin_value(sin_value)
  );

  always @(posedge clk) begin
    cos_magnitude <= fold_swap ? sin_value : cos_value;
    sin_magnitude <= fold_swap ? cos_value : sin_value;
    neg_cos       <= fold_neg_cos;
    neg_sin       <= fold_neg_sin;
  end

  // quadrant signs
  always @(posedge clk) begin
    cos_part <= neg_cos ? 16'd0 - {1'b0, cos_magnitude} : {1'b0, cos_magnitude};
    sin_part <= neg_sin ? 16'd0 - {1'b0, sin_magnitude} : {1'b0, sin_magnitude};
  end

endmodule
