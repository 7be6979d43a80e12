module solver_regfile #(
  parameter ENTRIES = 17,
  parameter WIDTH   = 36
) (
  input  wire             clk,
  input  wire             scan_en,
  input  wire             write,
  input  wire [4:0]       write_index,
  input  wire [WIDTH-1:0] write_data,
  input  wire [4:0]       read_index_a,
  input  wire [4:0]       read_index_b,
  output reg  [WIDTH-1:0] read_a,
  output reg  [WIDTH-1:0] read_b
);

  wire [ENTRIES*WIDTH-1:0] entries;

  // each entry has its own clock gate instead of a hold multiplexer
  genvar i;
  generate
    for (i = 0; i < ENTRIES; i = i + 1) begin : slot
      wire            entry_clk;
      reg [WIDTH-1:0] value;

      clock_gate u_gate (
        .clk        (clk),
        .enable     (write && write_index == i),
        .test_enable(scan_en),
        .gclk       (entry_clk)
      );

      always @(posedge entry_clk)
        value <= write_data;

      assign entries[i*WIDTH +: WIDTH] = value;
    end
  endgenerate

  // one-hot and-or read ports
  integer k;
  always @(*) begin
    read_a = {WIDTH{1'b0}};
    read_b = {WIDTH{1'b0}};
    for (k = 0; k < ENTRIES; k = k + 1) begin
      read_a = read_a | (entries[k*WIDTH +: WIDTH] & {WIDTH{read_index_a == k[4:0]}});
      read_b = read_b | (entries[k*WIDTH +: WIDTH] & {WIDTH{read_index_b == k[4:0]}});
    end
  end

endmodule
