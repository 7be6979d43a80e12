module f24_align (
  input  wire [35:0] a,
  input  wire [35:0] b,
  output wire [23:0] align
);

  // exponent differences and trailing zeros, worked out while the operands
  // are read so that the adder's first stage only shifts
  wire [12:0] a_minus_b;
  wire [12:0] b_minus_a;
  wire [4:0]  a_trail;
  wire [4:0]  b_trail;
  wire        a_none;
  wire        b_none;

  prefix_add #(
    .W(13)
  ) u_a_minus_b (
    .x ({a[34], a[34:23]}),
    .y (~{b[34], b[34:23]}),
    .ci(1'b1),
    .s (a_minus_b)
  );

  prefix_add #(
    .W(13)
  ) u_b_minus_a (
    .x ({b[34], b[34:23]}),
    .y (~{a[34], a[34:23]}),
    .ci(1'b1),
    .s (b_minus_a)
  );

  // trailing zeros are the leading zeros of the reversed mantissa
  function [31:0] reversed;
    input [22:0] mantissa;
    integer i;
    begin
      reversed = 32'd0;
      for (i = 0; i < 23; i = i + 1)
        reversed[31-i] = mantissa[i];
    end
  endfunction

  f24_lzc u_a_trail (
    .x    (reversed(a[22:0])),
    .count(a_trail),
    .zero (a_none)
  );

  f24_lzc u_b_trail (
    .x    (reversed(b[22:0])),
    .count(b_trail),
    .zero (b_none)
  );

  wire a_first  = b_none | (~a_none & ~a_minus_b[12]);
  wire same_exp = a[34:23] == b[34:23];

  // first, same exponent, then for each operand: shifted out entirely,
  // shift distance, and the distance up to which no one bit is lost
  assign align = {a_first, same_exp,
                  |a_minus_b[11:5], a_minus_b[4:0], b_trail + 5'd3,
                  |b_minus_a[11:5], b_minus_a[4:0], a_trail + 5'd3};

endmodule
