module sram_256x128 (
  input  wire         clk,
  input  wire         test_enable,
  input  wire         ce,
  input  wire         we,
  input  wire [7:0]   addr,
  input  wire [127:0] wdata,
  output wire [127:0] rdata
);

  wire macro_clk;

  // the macro draws clock-pin power on every edge, so it sees only the edges of its accesses
  clock_gate u_gate (
    .clk        (clk),
    .enable     (ce),
    .test_enable(test_enable),
    .gclk       (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk    (macro_clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
