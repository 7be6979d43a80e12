module config_cdc (
  input  wire        hclk,
  input  wire        hresetn_sync,
  input  wire [66:0] bundle,
  input  wire        bundle_dirty,
  output wire        bundle_taken,
  output wire        link_reset,
  input  wire        clk,
  input  wire        rst_n_sync,
  output reg         cfg_bypass,
  output reg  [2:0]  cfg_antenna,
  output reg  [15:0] cfg_forget,
  output reg  [15:0] cfg_loading,
  output reg  [9:0]  cfg_fft_scale,
  output reg         cfg_clear_pending,
  input  wire        clear_taken,
  output reg         status_clear,
  output reg  [19:0] status_clear_amount
);

  wire        hrst = ~hresetn_sync;
  wire        rst  = ~rst_n_sync;

  reg         request;
  reg  [66:0] hold;
  reg         acknowledge;
  reg         receiver_reset;
  reg         clear_arrived;

  wire        acknowledge_h;
  wire        link_reset_h;
  wire        request_c;
  wire        hresetn_c;
  wire        handshake_reset;
  wire        take;

  // sender on hclk
  sync_2ff u_ack_sync (
    .clk(hclk),
    .d  (acknowledge),
    .q  (acknowledge_h)
  );

  sync_2ff u_link_sync (
    .clk(hclk),
    .d  (receiver_reset),
    .q  (link_reset_h)
  );

  assign bundle_taken = bundle_dirty & ~hrst & ~link_reset_h & (acknowledge_h == request);
  assign link_reset   = link_reset_h;

  always @(posedge hclk) begin
    if (link_reset_h) begin
      request <= 1'b0;
      hold    <= 67'd0;
    end else if (bundle_taken) begin
      request <= ~request;
      hold    <= bundle;
    end
  end

  // receiver on clk, also reset by the sender's reset
  sync_2ff u_hrst_sync (
    .clk(clk),
    .d  (hresetn_sync),
    .q  (hresetn_c)
  );

  sync_2ff u_req_sync (
    .clk(clk),
    .d  (request),
    .q  (request_c)
  );

  assign handshake_reset = rst | ~hresetn_c;
  assign take            = ~handshake_reset & (request_c != acknowledge);

  always @(posedge clk) begin
    receiver_reset <= handshake_reset;
    if (handshake_reset)
      acknowledge <= 1'b0;
    else if (take)
      acknowledge <= request_c;
  end

  // pending configuration
  always @(posedge clk) begin
    if (rst) begin
      cfg_bypass    <= 1'b1;
      cfg_antenna   <= 3'd0;
      cfg_forget    <= 16'hFD71;
      cfg_loading   <= 16'h0040;
      cfg_fft_scale <= 10'h2AA;
    end else if (take) begin
      cfg_bypass    <= hold[0];
      cfg_antenna   <= hold[3:1];
      cfg_forget    <= hold[19:4];
      cfg_loading   <= hold[35:20];
      cfg_fft_scale <= hold[45:36];
    end
  end

  // a clear that arrives in the cycle clear_taken refers to is a new one and stays pending
  always @(posedge clk) begin
    if (rst) begin
      cfg_clear_pending <= 1'b0;
      clear_arrived     <= 1'b0;
    end else begin
      cfg_clear_pending <= (cfg_clear_pending & ~(clear_taken & ~clear_arrived)) | (take & hold[46]);
      clear_arrived     <= take & hold[46];
    end
  end

  always @(posedge clk) begin
    if (rst)
      status_clear <= 1'b0;
    else
      status_clear <= take;
    if (take)
      status_clear_amount <= hold[66:47];
  end

endmodule
