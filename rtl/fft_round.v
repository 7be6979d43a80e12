module fft_round (
  input  wire        clk,
  input  wire [20:0] value,
  input  wire [1:0]  shift,
  output reg  [15:0] result
);

  // value is the product over 2^14, so (P + 2^(14+s)) >> (15+s) is
  // (value >> (s+1)) plus bit s of value
  reg  [19:0] shifted;
  reg         round_bit;

  wire [19:0] halved;
  wire [20:0] rounded;
  wire        above;
  wire        below;

  assign halved = value[20:1];

  always @(posedge clk) begin
    shifted   <= $signed(halved) >>> shift;
    round_bit <= value[{3'd0, shift}];
  end

  // saturate to 16 bits
  assign rounded = {shifted[19], shifted} + {20'd0, round_bit};
  assign above   = ~rounded[20] & (|rounded[19:15]);
  assign below   = rounded[20] & ~(&rounded[19:15]);

  always @(posedge clk)
    result <= above ? 16'h7fff : below ? 16'h8000 : rounded[15:0];

endmodule
