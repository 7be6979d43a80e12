module reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  output wire rst_n_out
);

  reg sync_meta;
  reg sync_out;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_meta <= 1'b0;
      sync_out  <= 1'b0;
    end else begin
      sync_meta <= 1'b1;
      sync_out  <= sync_meta;
    end
  end

  assign rst_n_out = sync_out;

endmodule
