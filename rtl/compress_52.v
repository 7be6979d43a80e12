module compress_52 (
  input  wire x1,
  input  wire x2,
  input  wire x3,
  input  wire x4,
  input  wire x5,
  input  wire cin1,
  input  wire cin2,
  output wire sum,
  output wire carry,
  output wire cout1,
  output wire cout2
);

  wire x12;
  wire x45;
  wire x123;
  wire x12345;
  wire cin12;

  assign x12    = x1 ^ x2;
  assign x45    = x4 ^ x5;
  assign x123   = x12 ^ x3;
  assign x12345 = x123 ^ x45;
  assign cin12  = cin1 ^ cin2;

  // both carry outs come from the five inputs alone
  assign cout1 = x12 ? x3 : x1;
  assign cout2 = x45 ? x123 : x4;
  assign sum   = x12345 ^ cin12;
  assign carry = cin12 ? x12345 : cin1;

endmodule
