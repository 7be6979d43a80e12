module f24_lzc (
  input  wire [31:0] x,
  output wire [4:0]  count,
  output wire        zero
);

  reg [15:0] zero_2;
  reg [15:0] count_2;
  reg [7:0]  zero_4;
  reg [15:0] count_4;
  reg [3:0]  zero_8;
  reg [11:0] count_8;
  reg [1:0]  zero_16;
  reg [7:0]  count_16;
  integer    i;

  // leading zeros of each group, halves merged level by level
  always @(*) begin
    for (i = 0; i < 16; i = i + 1) begin
      zero_2[i]  = ~(x[2*i+1] | x[2*i]);
      count_2[i] = ~x[2*i+1];
    end
    for (i = 0; i < 8; i = i + 1) begin
      zero_4[i]          = zero_2[2*i+1] & zero_2[2*i];
      count_4[2*i +: 2]  = zero_2[2*i+1] ? {1'b1, count_2[2*i]} : {1'b0, count_2[2*i+1]};
    end
    for (i = 0; i < 4; i = i + 1) begin
      zero_8[i]          = zero_4[2*i+1] & zero_4[2*i];
      count_8[3*i +: 3]  = zero_4[2*i+1] ? {1'b1, count_4[4*i +: 2]} : {1'b0, count_4[4*i+2 +: 2]};
    end
    for (i = 0; i < 2; i = i + 1) begin
      zero_16[i]         = zero_8[2*i+1] & zero_8[2*i];
      count_16[4*i +: 4] = zero_8[2*i+1] ? {1'b1, count_8[6*i +: 3]} : {1'b0, count_8[6*i+3 +: 3]};
    end
  end

  assign zero  = zero_16[1] & zero_16[0];
  assign count = zero_16[1] ? {1'b1, count_16[3:0]} : {1'b0, count_16[7:4]};

endmodule
