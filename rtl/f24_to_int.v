module f24_to_int (
  input  wire [35:0] a,
  input  wire [11:0] bias,
  output wire [15:0] value
);

  // value = a * 2^(bias - 23), rounded to nearest even and saturated to 16 bits
  wire [12:0] biased;

  prefix_add #(
    .W(13)
  ) u_exp (
    .x ({a[34], a[34:23]}),
    .y ({bias[11], bias}),
    .ci(1'b0),
    .s (biased)
  );

  // biased 0 to 15 leaves 0 to 15 integer bits, above saturates, below rounds to zero
  wire        zero      = ~a[22] | biased[12];
  wire        saturate  = |biased[11:4];
  wire [39:0] shifted   = {a[22:0], 17'd0} >> ~biased[3:0];
  wire [14:0] truncated = shifted[39:25];
  wire        round_up  = shifted[24] & (|shifted[23:0] | truncated[0]);

  // -(t + r) is ~t + (1 - r), so one adder serves both signs
  wire [15:0] signed_sum;

  prefix_add #(
    .W(16)
  ) u_sum (
    .x (a[35] ? ~{1'b0, truncated} : {1'b0, truncated}),
    .y (16'd0),
    .ci(round_up ^ a[35]),
    .s (signed_sum)
  );

  wire        overflow = ~a[35] & signed_sum[15];

  assign value = zero ? 16'd0 :
                 (saturate | overflow) ? (a[35] ? 16'h8000 : 16'h7fff) : signed_sum;

endmodule
