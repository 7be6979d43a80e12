module formal_clock (
  output reg       clk,
  output reg [1:0] step
);

  initial clk = 1'b0;
  initial step = 2'd0;

  always @($global_clock) begin
    clk <= !clk;
    if (step != 2'd3)
      step <= step + 2'd1;
  end

endmodule
