module ahb_regs (
  input  wire        hclk,
  input  wire        hresetn_sync,
  input  wire        hsel,
  input  wire [11:0] haddr,
  input  wire [1:0]  htrans,
  input  wire        hwrite,
  input  wire [31:0] hwdata,
  input  wire        hready,
  output wire [31:0] hrdata,
  output wire        hreadyout,
  output wire        hresp,
  input  wire [31:0] status,
  input  wire        link_reset,
  input  wire        bundle_taken,
  output wire [66:0] bundle,
  output reg         bundle_dirty
);

  localparam [2:0] CTRL      = 3'd0;
  localparam [2:0] ANTENNA   = 3'd1;
  localparam [2:0] FORGET    = 3'd2;
  localparam [2:0] LOADING   = 3'd3;
  localparam [2:0] FFT_SCALE = 3'd4;
  localparam [2:0] STATUS    = 3'd5;
  localparam [2:0] ID        = 3'd6;

  wire        hrst = ~hresetn_sync;

  reg         write_phase;
  reg         read_phase;
  reg  [2:0]  index;
  reg         mapped;

  reg         bypass;
  reg  [2:0]  antenna;
  reg  [15:0] forget;
  reg  [15:0] loading;
  reg  [9:0]  fft_scale;
  reg         clear_command;
  reg  [19:0] clear_amount;
  reg  [31:0] read_value;

  // address phase
  wire accept = hsel & hready & htrans[1];

  always @(posedge hclk)
    if (hrst) begin
      write_phase <= 1'b0;
      read_phase  <= 1'b0;
    end else begin
      write_phase <= accept & hwrite;
      read_phase  <= accept & ~hwrite;
    end

  always @(posedge hclk)
    if (accept) begin
      index  <= haddr[4:2];
      mapped <= (haddr[11:5] == 7'd0) & (haddr[4:2] != 3'd7);
    end

  // data phase writes
  wire write_reg    = write_phase & mapped & (index != ID);
  wire write_ctrl   = write_reg & (index == CTRL);
  wire write_status = write_reg & (index == STATUS);

  always @(posedge hclk)
    if (hrst) begin
      bypass    <= 1'b1;
      antenna   <= 3'd0;
      forget    <= 16'hFD71;
      loading   <= 16'h0040;
      fft_scale <= 10'h2AA;
    end else if (write_reg) begin
      case (index)
        CTRL:      bypass    <= hwdata[0];
        ANTENNA:   antenna   <= hwdata[2:0];
        FORGET:    forget    <= hwdata[15:0];
        LOADING:   loading   <= hwdata[15:0];
        FFT_SCALE: fft_scale <= hwdata[9:0];
        default:   ;
      endcase
    end

  // commands wait for the next bundle, a newer clear amount replaces an older one
  always @(posedge hclk)
    if (hrst) begin
      bundle_dirty  <= 1'b1;
      clear_command <= 1'b0;
    end else begin
      bundle_dirty  <= link_reset | (bundle_dirty & ~bundle_taken) | write_reg;
      clear_command <= (clear_command & ~bundle_taken) | (write_ctrl & hwdata[1]);
    end

  genvar f;
  generate
    for (f = 0; f < 5; f = f + 1) begin : g_amount
      always @(posedge hclk)
        if (hrst)
          clear_amount[4*f +: 4] <= 4'd0;
        else if (write_status & (|hwdata[8+4*f +: 4]))
          clear_amount[4*f +: 4] <= status[8+4*f +: 4];
        else if (bundle_taken)
          clear_amount[4*f +: 4] <= 4'd0;
    end
  endgenerate

  assign bundle = {clear_amount, clear_command, fft_scale, loading, forget, antenna, bypass};

  // read data
  always @(*)
    case (index)
      CTRL:      read_value = {31'd0, bypass};
      ANTENNA:   read_value = {29'd0, antenna};
      FORGET:    read_value = {16'd0, forget};
      LOADING:   read_value = {16'd0, loading};
      FFT_SCALE: read_value = {22'd0, fft_scale};
      STATUS:    read_value = status;
      ID:        read_value = 32'h50494D43;
      default:   read_value = 32'd0;
    endcase

  assign hrdata    = (read_phase & mapped) ? read_value : 32'd0;
  assign hreadyout = 1'b1;
  assign hresp     = 1'b0;

endmodule
