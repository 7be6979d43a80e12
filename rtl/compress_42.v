module compress_42 (
  input  wire x1,
  input  wire x2,
  input  wire x3,
  input  wire x4,
  input  wire cin,
  output wire sum,
  output wire carry,
  output wire cout
);

  wire x12;
  wire x34;
  wire x1234;

  assign x12   = x1 ^ x2;
  assign x34   = x3 ^ x4;
  assign x1234 = x12 ^ x34;

  // cout never depends on cin, so carries do not ripple along a row
  assign cout  = x12 ? x3 : x1;
  assign sum   = x1234 ^ cin;
  assign carry = x1234 ? cin : x4;

endmodule
