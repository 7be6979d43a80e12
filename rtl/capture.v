module capture (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire [31:0]  bas_iq,
  input  wire [3:0]   lane_enable,
  input  wire         write,
  input  wire         write_buffer,
  input  wire [7:0]   write_addr,
  input  wire         fft_read,
  input  wire         fft_write,
  input  wire [1:0]   fft_read_select,
  input  wire [1:0]   fft_write_select,
  input  wire [7:0]   fft_read_addr,
  input  wire [7:0]   fft_write_addr,
  input  wire [127:0] fft_wdata,
  output wire [1:0]   ce,
  output wire [1:0]   we,
  output wire [15:0]  addr,
  output wire [255:0] wdata
);

  wire [3:0]   lane_clk;
  reg  [31:0]  sample_iq;
  wire [127:0] word;

  // north pin register, on the free clock so that the pins never reach a
  // clock gate enable
  always @(posedge clk)
    sample_iq <= bas_iq;

  // each lane loads its own sample, so a word is complete with its lane 3
  genvar l;
  generate
    for (l = 0; l < 4; l = l + 1) begin : lane
      clock_gate u_gate (
        .clk        (clk),
        .enable     (lane_enable[l] | rst),
        .test_enable(scan_en),
        .gclk       (lane_clk[l])
      );

      reg [31:0] value;

      always @(posedge lane_clk[l])
        value <= sample_iq;

      assign word[32*l +: 32] = value;
    end
  endgenerate

  // buffer ports, shared with the FFT while it holds the buffer
  genvar u;
  generate
    for (u = 0; u < 2; u = u + 1) begin : buffer
      wire own = write && write_buffer == u;

      assign ce[u] = own | (fft_read & fft_read_select[u]) | (fft_write & fft_write_select[u]);
      assign we[u] = own | (fft_write & fft_write_select[u]);
      assign addr[8*u +: 8] = fft_read_select[u] ? fft_read_addr :
                              fft_write_select[u] ? fft_write_addr : write_addr;
      assign wdata[128*u +: 128] = fft_write_select[u] ? fft_wdata : word;
    end
  endgenerate

endmodule
