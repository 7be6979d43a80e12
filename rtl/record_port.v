module record_port (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         clear_start,
  output reg          clear_busy,
  input  wire         fetch_en,
  input  wire [7:0]   fetch_addr,
  input  wire         wb_req,
  input  wire         wb_we,
  input  wire [7:0]   wb_addr,
  input  wire [127:0] wb_wdata,
  output wire         wb_gnt,
  input  wire         sv_req,
  input  wire         sv_we,
  input  wire [7:0]   sv_addr,
  input  wire [127:0] sv_wdata,
  output wire         sv_gnt,
  output wire         rec_ce,
  output wire         rec_we,
  output wire [7:0]   rec_addr,
  output wire [127:0] rec_wdata
);

  localparam [7:0] LAST_WORD = 8'd246;

  reg  [7:0] clear_addr;

  wire       fetch_take;
  wire [7:0] other_addr;

  // clear sequence, also run out of reset
  always @(posedge clk) begin
    if (rst || clear_start) begin
      clear_busy <= 1'b1;
      clear_addr <= 8'd0;
    end else if (clear_busy) begin
      clear_busy <= clear_addr != LAST_WORD;
      clear_addr <= clear_addr + 8'd1;
    end
  end

  // priority: clear, fetch, write-back, solver
  assign fetch_take = fetch_en & ~clear_busy;
  assign wb_gnt     = wb_req & ~clear_busy & ~fetch_en;
  assign sv_gnt     = sv_req & ~clear_busy & ~fetch_en & ~wb_req;

  // the fetch address comes from bin_path registers and has the shortest way to the pins
  assign other_addr = clear_busy ? clear_addr : wb_req ? wb_addr : sv_addr;

  assign rec_ce    = clear_busy | fetch_en | wb_req | sv_req;
  assign rec_we    = clear_busy | (~fetch_en & (wb_req ? wb_we : sv_we));
  assign rec_addr  = fetch_take ? fetch_addr : other_addr;
  assign rec_wdata = clear_busy ? 128'd0 : wb_req ? wb_wdata : sv_wdata;

endmodule
