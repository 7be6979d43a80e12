module status_cdc (
  input  wire        clk,
  input  wire        rst_n_sync,
  input  wire [31:0] status,
  input  wire        hclk,
  input  wire        hresetn_sync,
  output reg  [31:0] status_h
);

  wire        rst  = ~rst_n_sync;
  wire        hrst = ~hresetn_sync;

  reg         request;
  reg  [31:0] hold;
  reg         acknowledge;
  reg         receiver_reset;

  wire        acknowledge_c;
  wire        link_reset_c;
  wire        request_h;
  wire        rst_n_h;
  wire        handshake_reset;
  wire        send;
  wire        take;

  // sender on clk, a new word as soon as the last one is acknowledged
  sync_2ff u_ack_sync (
    .clk(clk),
    .d  (acknowledge),
    .q  (acknowledge_c)
  );

  sync_2ff u_link_sync (
    .clk(clk),
    .d  (receiver_reset),
    .q  (link_reset_c)
  );

  assign send = ~rst & ~link_reset_c & (acknowledge_c == request);

  always @(posedge clk) begin
    if (link_reset_c) begin
      request <= 1'b0;
      hold    <= 32'd0;
    end else if (send) begin
      request <= ~request;
      hold    <= status;
    end
  end

  // receiver on hclk, also reset by the sender's reset
  sync_2ff u_rst_sync (
    .clk(hclk),
    .d  (rst_n_sync),
    .q  (rst_n_h)
  );

  sync_2ff u_req_sync (
    .clk(hclk),
    .d  (request),
    .q  (request_h)
  );

  assign handshake_reset = hrst | ~rst_n_h;
  assign take            = ~handshake_reset & (request_h != acknowledge);

  always @(posedge hclk) begin
    receiver_reset <= handshake_reset;
    if (handshake_reset)
      acknowledge <= 1'b0;
    else if (take)
      acknowledge <= request_h;
  end

  always @(posedge hclk)
    if (hrst)
      status_h <= 32'd0;
    else if (take)
      status_h <= hold;

endmodule
