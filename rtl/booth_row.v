module booth_row #(
  parameter AW     = 16,
  parameter NEGATE = 0
) (
  input  wire [AW-1:0] a,
  input  wire [2:0]    code,
  output wire [AW:0]   row,
  output wire          neg
);

  wire          one;
  wire          two;
  wire [AW+1:0] a_ext;
  wire [AW:0]   magnitude;

  // radix-4 digit
  assign one = code[1] ^ code[0];
  assign two = (code[2] & ~code[1] & ~code[0]) | (~code[2] & code[1] & code[0]);
  assign neg = NEGATE ? ~code[2] : code[2];

  assign a_ext = {a[AW-1], a, 1'b0};

  // select a or 2a, then one's complement for a negative digit
  genvar j;
  generate
    for (j = 0; j <= AW; j = j + 1) begin : bit_select
      assign magnitude[j] = (one & a_ext[j+1]) | (two & a_ext[j]);
    end
  endgenerate

  // the sign bit leaves inverted, the offset for it is in the constant row
  assign row = {~(magnitude[AW] ^ neg), magnitude[AW-1:0] ^ {AW{neg}}};

endmodule
