module booth_dot2 #(
  parameter AW  = 16,
  parameter BW  = 16,
  parameter PW  = AW + BW + 1,
  parameter SUB = 0,
  parameter RND = 0
) (
  input  wire          clk,
  input  wire [AW-1:0] a0,
  input  wire [BW-1:0] b0,
  input  wire [AW-1:0] a1,
  input  wire [BW-1:0] b1,
  output wire [PW-1:0] p
);

  localparam ROWS = (BW + 1) / 2;

  // rounding constant less the offsets of the inverted row signs of both products
  function [PW-1:0] offset;
    input integer extra;
    reg [PW-1:0] one;
    integer i;
    begin
      one    = 1;
      offset = RND;
      for (i = 0; i < ROWS; i = i + 1)
        offset = offset - (one << (AW + 2 * i + 1));
      for (i = 0; i < extra; i = i + 1)
        offset = offset + (one << (2 * ROWS - 2));
    end
  endfunction

  localparam [PW-1:0] CONST_ZERO = offset(0);
  localparam [PW-1:0] CONST_ONE  = offset(1);
  localparam [PW-1:0] CONST_TWO  = offset(2);

  wire [ROWS*PW-1:0] pp_rows_0;
  wire [ROWS*PW-1:0] pp_rows_1;
  wire               neg_last_0;
  wire               neg_last_1;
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
  ) u_pp_0 (
    .a       (a0),
    .b       (b0),
    .rows    (pp_rows_0),
    .neg_last(neg_last_0)
  );

  // subtraction negates every Booth digit of the second product
  booth_pp #(
    .AW    (AW),
    .BW    (BW),
    .PW    (PW),
    .NEGATE(SUB)
  ) u_pp_1 (
    .a       (a1),
    .b       (b1),
    .rows    (pp_rows_1),
    .neg_last(neg_last_1)
  );

  // both last hot ones ride on the constant row
  assign const_row = (neg_last_0 & neg_last_1) ? CONST_TWO :
                     (neg_last_0 | neg_last_1) ? CONST_ONE : CONST_ZERO;

  compress_tree #(
    .W   (PW),
    .ROWS(2 * ROWS + 1)
  ) u_tree (
    .rows ({const_row, pp_rows_1, pp_rows_0}),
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
