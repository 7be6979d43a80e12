module accum_lane #(
  parameter SUB = 0
) (
  input  wire        mul_clk,
  input  wire        sum_clk,
  input  wire [15:0] a,
  input  wire [15:0] b,
  input  wire        second,
  input  wire        restart,
  output wire [23:0] sum
);

  wire [31:0] product;
  wire [23:0] addend;
  wire [23:0] total;
  wire        negate;

  reg  [23:0] partial;

  booth_mul #(
    .AW (16),
    .BW (16),
    .PW (32),
    .RND(1 << 13)
  ) u_mul (
    .clk(mul_clk),
    .a  (a),
    .b  (b),
    .p  (product)
  );

  // the two products of an entry are added in turn, the second one negated
  // for the imaginary part of a cross term, so the entry itself is never formed
  assign negate = SUB && second;
  assign addend = {{6{product[31]}}, product[31:14]} ^ {24{negate}};

  prefix_add #(
    .W(24)
  ) u_add (
    .x (partial),
    .y (addend),
    .ci(negate),
    .s (total)
  );

  // a restart only comes with the first product, which is never negated, so
  // the new sum is the product itself and the select stays off the carry path
  always @(posedge sum_clk)
    partial <= restart ? addend : total;

  assign sum = partial;

endmodule
