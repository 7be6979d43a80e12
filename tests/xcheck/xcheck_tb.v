`timescale 1ns/1ps
// four-state run: every register starts unknown, both resets are held for their minimum
// lengths, and every output and register read must be known after the resets end
module xcheck_tb;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n = 1'b0;
  reg hresetn = 1'b0;
  reg [63:0] ul_in = 64'd0;
  reg [31:0] haddr_word = 32'd0;
  reg ahb_hsel = 1'b0;
  reg [1:0] ahb_htrans = 2'b00;
  reg ahb_hwrite = 1'b0;
  reg [31:0] ahb_hwdata = 32'd0;
  wire [63:0] ul_out;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [8:0] scan_out;

  integer errors = 0;
  integer checked = 0;
  integer cycle = 0;
  integer hold_reset = 0;

  pimc dut (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
    .ul_in(ul_in), .ul_out(ul_out),
    .bas_valid(1'b0), .bas_sos(1'b0), .bas_sym(4'd0), .bas_iq(96'd0),
    .ahb_hsel(ahb_hsel), .ahb_haddr(haddr_word[11:0]), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'b010), .ahb_hwdata(ahb_hwdata), .ahb_hready(1'b1),
    .ahb_hrdata(ahb_hrdata), .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp),
    .scan_en(1'b0), .scan_in(9'd0), .scan_out(scan_out)
  );

  // one AHB read, whose data must be known
  task read_register(input [31:0] address);
    begin
      @(negedge hclk);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      haddr_word = address;
      @(negedge hclk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      @(posedge hclk);
      if (^ahb_hrdata === 1'bx) begin
        errors = errors + 1;
        $display("XCHECK unknown read data at address %h: %h", address, ahb_hrdata);
      end
    end
  endtask

  always #0.452112 clk = ~clk;
  always #2.0345 hclk = ~hclk;

  // control outputs after the resets
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n && hresetn && cycle > 120) begin
      checked = checked + 1;
      if (^{ul_out, ahb_hreadyout, ahb_hresp, scan_out} === 1'bx) begin
        errors = errors + 1;
        if (errors < 10)
          $display("XCHECK unknown output at clk cycle %0d: ul_out=%h hreadyout=%b hresp=%b scan_out=%b",
                   cycle, ul_out, ahb_hreadyout, ahb_hresp, scan_out);
      end
    end
  end

  initial begin
    if ($test$plusargs("no_reset"))
      hold_reset = 1;
    if (hold_reset == 0) begin
      repeat (60) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      hresetn = 1'b1;
    end else begin
      rst_n = 1'b1;
      hresetn = 1'b1;
    end

    // a few bins of another antenna, then one register read
    repeat (400) @(posedge clk);
    repeat (16) begin
      @(negedge clk);
      ul_in = {1'b1, 15'd0, 3'd2, 4'd1, 6'd3, 4'd0, 32'h0001_0002};
      @(negedge clk);
      ul_in = 64'd0;
    end
    read_register(32'h00);
    read_register(32'h14);
    read_register(32'h18);
    repeat (900) @(posedge clk);

    if (checked < 1000) begin
      errors = errors + 1;
      $display("XCHECK too few cycles checked (%0d)", checked);
    end
    if (errors == 0)
      $display("XCHECK PASS: %0d cycles checked", checked);
    else
      $display("XCHECK FAIL: %0d errors", errors);
    $finish;
  end

endmodule
