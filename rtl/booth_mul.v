module booth_mul #(
  parameter AW  = 16,
  parameter BW  = 16,
  parameter PW  = AW + BW,
  parameter RND = 0
) (
  input  wire          clk,
  input  wire [AW-1:0] a,
  input  wire [BW-1:0] b,
  output wire [PW-1:0] p
);

  localparam ROWS = (BW + 1) / 2;

  // rounding constant less the offsets of the inverted row signs
  function [PW-1:0] offset;
    input integer extra;
    reg [PW-1:0] one;
    integer i;
    begin
      one    = 1;
      offset = RND;
      for (i = 0; i < ROWS; i = i + 1)
        offset = offset - (one << (AW + 2 * i));
      for (i = 0; i < extra; i = i + 1)
        offset = offset + (one << (2 * ROWS - 2));
    end
  endfunction

  localparam [PW-1:0] CONST_ZERO = offset(0);
  localparam [PW-1:0] CONST_ONE  = offset(1);

  wire [ROWS*PW-1:0] pp_rows;
  wire               neg_last;
  wire [PW-1:0]      const_row;
  wire [PW-1:0]      tree_sum;
  wire [PW-1:0]      tree_carry;
  wire [PW-1:0]      total;

  reg  [PW-1:0]      csa_sum;
  // the tree's two lowest carry bits are 0 in every instance of this design (synthesis register report:
  // constant, or equal to a constant, in all of them), so only the bits above them are registered and added, and
  // the two lowest sum bits pass straight to the product
  reg  [PW-1:2]      csa_carry;
  reg  [PW-1:0]      product;

  booth_pp #(
    .AW    (AW),
    .BW    (BW),
    .PW    (PW),
    .NEGATE(0)
  ) u_pp (
    .a       (a),
    .b       (b),
    .rows    (pp_rows),
    .neg_last(neg_last)
  );

  // the hot one of the last row rides on the constant row
  assign const_row = neg_last ? CONST_ONE : CONST_ZERO;

  compress_tree #(
    .W   (PW),
    .ROWS(ROWS + 1)
  ) u_tree (
    .rows ({const_row, pp_rows}),
    .sum  (tree_sum),
    .carry(tree_carry)
  );

  always @(posedge clk) begin
    csa_sum   <= tree_sum;
    csa_carry <= tree_carry[PW-1:2];
  end

  prefix_add #(
    .W(PW - 2)
  ) u_add (
    .x (csa_sum[PW-1:2]),
    .y (csa_carry),
    .ci(1'b0),
    .s (total[PW-1:2])
  );

  assign total[1:0] = csa_sum[1:0];

  always @(posedge clk)
    product <= total;

  assign p = product;

endmodule
