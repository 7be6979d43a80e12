module status_counts (
  input  wire        clk,
  input  wire        rst,
  input  wire        overrun_inc,
  input  wire        stale_inc,
  input  wire        short_inc,
  input  wire        close_inc,
  input  wire        pivot_inc,
  input  wire        clear_valid,
  input  wire [19:0] clear_amount,
  input  wire        spectra_valid,
  input  wire [3:0]  spectra_sym,
  input  wire        clear_busy,
  output reg  [31:0] status
);

  wire [4:0]  increment = {pivot_inc, close_inc, short_inc, stale_inc, overrun_inc};
  wire [19:0] amount    = clear_valid ? clear_amount : 20'd0;

  // each count loses the amount read, floored at zero, then takes its new error
  genvar f;
  generate
    for (f = 0; f < 5; f = f + 1) begin : g_count
      wire [3:0] count     = status[8+4*f +: 4];
      wire [3:0] cleared   = amount[4*f +: 4];
      wire [3:0] remaining = (count > cleared) ? count - cleared : 4'd0;
      wire [3:0] next      = (increment[f] && remaining != 4'd15) ? remaining + 4'd1 : remaining;

      always @(posedge clk)
        if (rst)
          status[8+4*f +: 4] <= 4'd0;
        else
          status[8+4*f +: 4] <= next;
    end
  endgenerate

  always @(posedge clk)
    if (rst) begin
      status[7:0]   <= 8'd0;
      status[31:28] <= 4'd0;
    end else begin
      status[3:0]   <= spectra_sym;
      status[4]     <= spectra_valid;
      status[7:5]   <= 3'd0;
      status[28]    <= clear_busy;
      status[31:29] <= 3'd0;
    end

endmodule
