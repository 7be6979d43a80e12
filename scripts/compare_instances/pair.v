module pimc_pair (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        scan_en,
  input  wire [63:0] ul_in,
  output wire [63:0] ul_out,
  output wire [31:0] hrdata,
  output wire [8:0]  scan_out
);

  wire [63:0] boundary;

  pimc u_west (
    .clk     (clk),
    .rst_n   (rst_n),
    .hclk    (hclk),
    .hresetn (hresetn),
    .scan_en (scan_en),
    .ul_in   (ul_in),
    .ul_out  (boundary),
    .ahb_hrdata (hrdata),
    .scan_out   (scan_out)
  );

  pimc u_east (
    .clk     (clk),
    .rst_n   (rst_n),
    .hclk    (hclk),
    .hresetn (hresetn),
    .scan_en (scan_en),
    .ul_in   (boundary),
    .ul_out  (ul_out)
  );

endmodule
