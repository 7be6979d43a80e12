module accum_update (
  input  wire        clk,
  input  wire [25:0] record,
  input  wire [15:0] forget,
  input  wire [26:0] sum,
  output wire [26:0] result,
  output wire        overflow
);

  wire [41:0] product;
  wire        round_up;

  booth_mul #(
    .AW (26),
    .BW (17),
    .PW (42),
    .RND(0)
  ) u_mul (
    .clk(clk),
    .a  (record),
    .b  ({1'b0, forget}),
    .p  (product)
  );

  // truncate toward zero: a negative product with a nonzero fraction
  // takes one back from the floor through the carry in
  assign round_up = product[41] & (|product[15:0]);

  prefix_add #(
    .W(27)
  ) u_add (
    .x ({product[41], product[41:16]}),
    .y (sum),
    .ci(round_up),
    .s (result)
  );

  assign overflow = result[26] ^ result[25];

endmodule
