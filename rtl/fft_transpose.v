module fft_transpose (
  input  wire         clk,
  input  wire [127:0] in_word,
  input  wire [1:0]   phase,
  input  wire         identity,
  output reg  [127:0] out_word
);

  // lane l is delayed by l cycles, rotated by the phase, and position j is
  // delayed by 3 - j cycles, so four words in leave as their four columns
  reg  [31:0]  skew_1;
  reg  [63:0]  skew_2;
  reg  [95:0]  skew_3;
  reg  [95:0]  deskew_0;
  reg  [63:0]  deskew_1;
  reg  [31:0]  deskew_2;

  wire [127:0] skewed;
  wire [127:0] rotated;
  wire [127:0] deskewed;

  always @(posedge clk) begin
    skew_1 <= in_word[63:32];
    skew_2 <= {skew_2[31:0], in_word[95:64]};
    skew_3 <= {skew_3[63:0], in_word[127:96]};
  end

  assign skewed = {skew_3[95:64], skew_2[63:32], skew_1, in_word[31:0]};

  // position j takes lane (phase - j) mod 4, or lane j when passing through
  genvar j;
  generate
    for (j = 0; j < 4; j = j + 1) begin : position
      localparam [1:0] OWN = j;

      wire [1:0] lane = identity ? OWN : phase - OWN;

      assign rotated[32*j +: 32] = skewed[32*lane +: 32];
    end
  endgenerate

  always @(posedge clk) begin
    deskew_0 <= {deskew_0[63:0], rotated[31:0]};
    deskew_1 <= {deskew_1[31:0], rotated[63:32]};
    deskew_2 <= rotated[95:64];
  end

  assign deskewed = {rotated[127:96], deskew_2, deskew_1[63:32], deskew_0[95:64]};

  always @(posedge clk)
    out_word <= deskewed;

endmodule
