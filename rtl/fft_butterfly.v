module fft_butterfly (
  input  wire         clk,
  input  wire [127:0] x,
  output reg  [143:0] t
);

  // inputs are 32 bits and outputs 36 bits each, I in the low half
  wire signed [15:0] x0_re = x[15:0];
  wire signed [15:0] x0_im = x[31:16];
  wire signed [15:0] x1_re = x[47:32];
  wire signed [15:0] x1_im = x[63:48];
  wire signed [15:0] x2_re = x[79:64];
  wire signed [15:0] x2_im = x[95:80];
  wire signed [15:0] x3_re = x[111:96];
  wire signed [15:0] x3_im = x[127:112];

  reg  signed [16:0] sum02_re;
  reg  signed [16:0] sum02_im;
  reg  signed [16:0] diff02_re;
  reg  signed [16:0] diff02_im;
  reg  signed [16:0] sum13_re;
  reg  signed [16:0] sum13_im;
  reg  signed [16:0] diff13_re;
  reg  signed [16:0] diff13_im;

  // first rank
  always @(posedge clk) begin
    sum02_re  <= x0_re + x2_re;
    sum02_im  <= x0_im + x2_im;
    diff02_re <= x0_re - x2_re;
    diff02_im <= x0_im - x2_im;
    sum13_re  <= x1_re + x3_re;
    sum13_im  <= x1_im + x3_im;
    diff13_re <= x1_re - x3_re;
    diff13_im <= x1_im - x3_im;
  end

  // second rank, t1 = b - i d and t3 = b + i d with b = x0 - x2, d = x1 - x3
  wire signed [17:0] t0_re = sum02_re + sum13_re;
  wire signed [17:0] t0_im = sum02_im + sum13_im;
  wire signed [17:0] t1_re = diff02_re + diff13_im;
  wire signed [17:0] t1_im = diff02_im - diff13_re;
  wire signed [17:0] t2_re = sum02_re - sum13_re;
  wire signed [17:0] t2_im = sum02_im - sum13_im;
  wire signed [17:0] t3_re = diff02_re - diff13_im;
  wire signed [17:0] t3_im = diff02_im + diff13_re;

  always @(posedge clk)
    t <= {t3_im, t3_re, t2_im, t2_re, t1_im, t1_re, t0_im, t0_re};

endmodule
