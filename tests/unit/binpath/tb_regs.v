`timescale 1ns/1ps

module tb_regs;

  reg clk  = 1'b0;
  reg hclk = 1'b0;

  always #0.452  clk  = ~clk;
  always #2.0345 hclk = ~hclk;

  reg         rst_n   = 1'b0;
  reg         hresetn = 1'b0;

  reg         hsel    = 1'b0;
  reg  [11:0] haddr   = 12'd0;
  reg  [1:0]  htrans  = 2'd0;
  reg         hwrite  = 1'b0;
  reg  [31:0] hwdata  = 32'd0;
  reg         hready  = 1'b1;
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;

  // compute-side stand-ins
  reg         overrun_inc   = 1'b0;
  reg         stale_inc     = 1'b0;
  reg         short_inc     = 1'b0;
  reg         close_inc     = 1'b0;
  reg         pivot_inc     = 1'b0;
  reg         spectra_valid = 1'b0;
  reg  [3:0]  spectra_sym   = 4'd0;
  reg         clear_busy    = 1'b0;
  reg         new_tag       = 1'b0;
  reg         race_armed    = 1'b0;
  reg         clear_taken   = 1'b0;

  wire        rst_n_sync;
  wire        hresetn_sync;
  wire [31:0] status_word;
  wire [31:0] status_h;
  wire [66:0] bundle;
  wire        bundle_dirty;
  wire        bundle_taken;
  wire        link_reset;
  wire        cfg_bypass;
  wire [2:0]  cfg_antenna;
  wire [15:0] cfg_forget;
  wire [15:0] cfg_loading;
  wire [9:0]  cfg_fft_scale;
  wire        cfg_clear_pending;
  wire        status_clear;
  wire [19:0] status_clear_amount;

  reset_sync u_rst_clk (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_n_out(rst_n_sync)
  );

  reset_sync u_rst_hclk (
    .clk      (hclk),
    .rst_n_in (hresetn),
    .rst_n_out(hresetn_sync)
  );

  ahb_regs u_ahb_regs (
    .hclk        (hclk),
    .hresetn_sync(hresetn_sync),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hwdata      (hwdata),
    .hready      (hready),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .status      (status_h),
    .link_reset  (link_reset),
    .bundle_taken(bundle_taken),
    .bundle      (bundle),
    .bundle_dirty(bundle_dirty)
  );

  config_cdc u_config_cdc (
    .hclk               (hclk),
    .hresetn_sync       (hresetn_sync),
    .bundle             (bundle),
    .bundle_dirty       (bundle_dirty),
    .bundle_taken       (bundle_taken),
    .link_reset         (link_reset),
    .clk                (clk),
    .rst_n_sync         (rst_n_sync),
    .cfg_bypass         (cfg_bypass),
    .cfg_antenna        (cfg_antenna),
    .cfg_forget         (cfg_forget),
    .cfg_loading        (cfg_loading),
    .cfg_fft_scale      (cfg_fft_scale),
    .cfg_clear_pending  (cfg_clear_pending),
    .clear_taken        (clear_taken),
    .status_clear       (status_clear),
    .status_clear_amount(status_clear_amount)
  );

  status_cdc u_status_cdc (
    .clk         (clk),
    .rst_n_sync  (rst_n_sync),
    .status      (status_word),
    .hclk        (hclk),
    .hresetn_sync(hresetn_sync),
    .status_h    (status_h)
  );

  status_counts u_status_counts (
    .clk          (clk),
    .rst          (~rst_n_sync),
    .overrun_inc  (overrun_inc),
    .stale_inc    (stale_inc),
    .short_inc    (short_inc),
    .close_inc    (close_inc),
    .pivot_inc    (pivot_inc),
    .clear_valid  (status_clear),
    .clear_amount (status_clear_amount),
    .spectra_valid(spectra_valid),
    .spectra_sym  (spectra_sym),
    .clear_busy   (clear_busy),
    .status       (status_word)
  );

  // the bin path takes the pending clear at a new symbol tag; armed, it does so
  // at the edge where the next bundle lands
  always @(posedge clk)
    if (!rst_n_sync)
      clear_taken <= 1'b0;
    else
      clear_taken <= cfg_clear_pending & (new_tag | (race_armed & u_config_cdc.take));

  integer errors    = 0;
  integer checks    = 0;
  integer takes     = 0;
  integer sends     = 0;
  integer sweep;
  integer k;
  reg [31:0] value;

  always @(posedge clk)
    if (u_config_cdc.take)
      takes = takes + 1;

  always @(posedge hclk) begin
    if (bundle_taken)
      sends = sends + 1;
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      errors = errors + 1;
      $display("%0t: hreadyout %b hresp %b", $time, hreadyout, hresp);
    end
  end

  task expect_equal;
    input [8*24-1:0] what;
    input [31:0]     got;
    input [31:0]     want;
    begin
      checks = checks + 1;
      if (got !== want) begin
        errors = errors + 1;
        if (errors <= 30)
          $display("%0t: %0s is %h, expected %h", $time, what, got, want);
      end
    end
  endtask

  // AHB transfers, driven and sampled at the falling edge
  task ahb_write;
    input [11:0] address;
    input [31:0] data;
    begin
      @(negedge hclk);
      hsel   = 1'b1;
      haddr  = address;
      htrans = 2'b10;
      hwrite = 1'b1;
      @(negedge hclk);
      hsel   = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
      hwdata = data;
    end
  endtask

  task ahb_read;
    input  [11:0] address;
    output [31:0] data;
    begin
      @(negedge hclk);
      hsel   = 1'b1;
      haddr  = address;
      htrans = 2'b10;
      hwrite = 1'b0;
      @(negedge hclk);
      hsel   = 1'b0;
      htrans = 2'b00;
      data   = hrdata;
    end
  endtask

  task read_check;
    input [8*24-1:0] what;
    input [11:0]     address;
    input [31:0]     want;
    begin
      ahb_read(address, value);
      expect_equal(what, value, want);
    end
  endtask

  // a write whose data phase overlaps a read of the same register
  task write_then_read;
    input [11:0] address;
    input [31:0] data;
    input [31:0] want;
    begin
      @(negedge hclk);
      hsel   = 1'b1;
      haddr  = address;
      htrans = 2'b10;
      hwrite = 1'b1;
      @(negedge hclk);
      hwrite = 1'b0;
      hwdata = data;
      @(negedge hclk);
      hsel   = 1'b0;
      htrans = 2'b00;
      expect_equal("read after write", hrdata, want);
    end
  endtask

  // two writes back to back, the second address phase in the first data phase
  task write_pair;
    input [11:0] address1;
    input [31:0] data1;
    input [11:0] address2;
    input [31:0] data2;
    begin
      @(negedge hclk);
      hsel   = 1'b1;
      haddr  = address1;
      htrans = 2'b10;
      hwrite = 1'b1;
      @(negedge hclk);
      haddr  = address2;
      hwdata = data1;
      @(negedge hclk);
      hsel   = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
      hwdata = data2;
    end
  endtask

  task pulse;
    input integer which;
    input integer count;
    integer n;
    begin
      for (n = 0; n < count; n = n + 1) begin
        @(negedge clk);
        case (which)
          0: overrun_inc = 1'b1;
          1: stale_inc   = 1'b1;
          2: short_inc   = 1'b1;
          3: close_inc   = 1'b1;
          4: pivot_inc   = 1'b1;
          default: ;
        endcase
        @(negedge clk);
        {overrun_inc, stale_inc, short_inc, close_inc, pivot_inc} = 5'd0;
      end
    end
  endtask

  task take_clear;
    begin
      @(negedge clk);
      new_tag = 1'b1;
      @(negedge clk);
      new_tag = 1'b0;
      repeat (3) @(negedge clk);
    end
  endtask

  task wait_h;
    input integer count;
    begin
      repeat (count) @(negedge hclk);
    end
  endtask

  task config_matches;
    input [8*24-1:0] what;
    input [31:0]     control;
    input [31:0]     antenna;
    input [31:0]     forget;
    input [31:0]     loading;
    input [31:0]     fft_scale;
    begin
      expect_equal(what, {cfg_bypass, cfg_antenna, cfg_forget, cfg_loading, cfg_fft_scale},
                   {control[0], antenna[2:0], forget[15:0], loading[15:0], fft_scale[9:0]});
    end
  endtask

  initial begin
    // both resets
    wait_h(12);
    hresetn = 1'b1;
    wait_h(3);
    rst_n = 1'b1;
    wait_h(20);
    $display("reset values");
    read_check("CTRL", 12'h000, 32'h1);
    read_check("ANTENNA", 12'h004, 32'h0);
    read_check("FORGET", 12'h008, 32'hFD71);
    read_check("LOADING", 12'h00C, 32'h40);
    read_check("FFT_SCALE", 12'h010, 32'h2AA);
    read_check("STATUS", 12'h014, 32'h0);
    read_check("ID", 12'h018, 32'h50494D43);
    read_check("0x01C", 12'h01C, 32'h0);
    read_check("0x114", 12'h114, 32'h0);
    read_check("0xFF8", 12'hFF8, 32'h0);
    expect_equal("bundles after reset", (takes > 0 && takes == sends), 1);
    config_matches("reset bundle", 1, 0, 16'hFD71, 16'h40, 10'h2AA);

    $display("register writes and the bundle");
    ahb_write(12'h004, 32'hFFFF_FFFD);
    ahb_write(12'h008, 32'hABCD_1234);
    ahb_write(12'h00C, 32'h0000_5678);
    ahb_write(12'h010, 32'hFFFF_F155);
    ahb_write(12'h000, 32'h0000_0000);
    ahb_write(12'h018, 32'h0000_0000);
    ahb_write(12'h020, 32'h1234_5678);
    read_check("ANTENNA", 12'h004, 32'h5);
    read_check("FORGET", 12'h008, 32'h1234);
    read_check("LOADING", 12'h00C, 32'h5678);
    read_check("FFT_SCALE", 12'h010, 32'h155);
    read_check("CTRL", 12'h000, 32'h0);
    read_check("ID after write", 12'h018, 32'h50494D43);
    read_check("0x020 after write", 12'h020, 32'h0);
    write_then_read(12'h004, 32'h2, 32'h2);
    wait_h(10);
    config_matches("bundle", 0, 2, 16'h1234, 16'h5678, 10'h155);
    expect_equal("no clear pending", cfg_clear_pending, 0);
    expect_equal("takes equal sends", takes == sends, 1);

    $display("CLEAR kept across a second write");
    ahb_write(12'h000, 32'h2);
    ahb_write(12'h004, 32'h6);
    wait_h(10);
    expect_equal("clear pending", cfg_clear_pending, 1);
    config_matches("bundle with clear", 0, 6, 16'h1234, 16'h5678, 10'h155);
    read_check("CLEAR reads 0", 12'h000, 32'h0);
    ahb_write(12'h008, 32'h1111);
    wait_h(10);
    expect_equal("clear still pending", cfg_clear_pending, 1);
    take_clear;
    expect_equal("clear executed", cfg_clear_pending, 0);
    wait_h(10);
    expect_equal("clear not repeated", cfg_clear_pending, 0);

    $display("CLEAR written while a bundle is in flight");
    write_pair(12'h004, 32'h4, 12'h000, 32'h2);
    wait_h(10);
    expect_equal("clear after busy handshake", cfg_clear_pending, 1);
    config_matches("bundle after busy handshake", 0, 4, 16'h1111, 16'h5678, 10'h155);
    take_clear;
    expect_equal("clear executed", cfg_clear_pending, 0);

    $display("CLEAR landing as the pending one is taken");
    ahb_write(12'h000, 32'h2);
    wait_h(10);
    race_armed = 1'b1;
    ahb_write(12'h000, 32'h2);
    wait_h(10);
    race_armed = 1'b0;
    expect_equal("race taken", u_config_cdc.clear_arrived === 1'b0 && cfg_clear_pending === 1'b1, 1);
    take_clear;
    expect_equal("second clear executed", cfg_clear_pending, 0);

    $display("STATUS counts and clear by amount");
    spectra_valid = 1'b1;
    spectra_sym   = 4'd9;
    clear_busy    = 1'b1;
    pulse(0, 20);
    pulse(1, 5);
    pulse(2, 2);
    pulse(3, 3);
    pulse(4, 1);
    wait_h(45);
    read_check("STATUS", 12'h014, 32'h1132_5F19);
    // two more errors in the write's data phase, too late for the value it clears by
    fork
      ahb_write(12'h014, 32'hFFFF_FFFF);
      begin
        wait_h(2);
        pulse(1, 2);
      end
    join
    wait_h(45);
    read_check("STATUS after clear", 12'h014, 32'h1000_2019);
    pulse(3, 3);
    wait_h(45);
    ahb_write(12'h014, 32'h0010_0000);
    wait_h(45);
    read_check("CLOSE cleared alone", 12'h014, 32'h1000_2019);
    ahb_write(12'h014, 32'h0000_00FF);
    wait_h(45);
    read_check("no count bits written", 12'h014, 32'h1000_2019);
    // a second clear before STATUS shows the first subtracts again, down to zero
    ahb_write(12'h014, 32'h0000_F000);
    ahb_write(12'h014, 32'h0000_F000);
    wait_h(45);
    read_check("STALE cleared twice", 12'h014, 32'h1000_0019);
    clear_busy    = 1'b0;
    spectra_valid = 1'b0;
    spectra_sym   = 4'd0;
    wait_h(45);
    read_check("STATUS flags", 12'h014, 32'h0000_0000);

    $display("rst_n alone through a configuration transfer");
    for (sweep = 0; sweep < 24; sweep = sweep + 1) begin
      ahb_write(12'h004, sweep % 8);
      ahb_write(12'h00C, 16'h0100 + sweep);
      repeat (sweep) @(negedge clk);
      rst_n = 1'b0;
      repeat (10) @(negedge clk);
      config_matches("defaults in rst_n", 1, 0, 16'hFD71, 16'h40, 10'h2AA);
      read_check("ANTENNA in rst_n", 12'h004, sweep % 8);
      expect_equal("status receiver reset", u_status_cdc.receiver_reset, 1);
      repeat (30) @(negedge clk);
      rst_n = 1'b1;
      wait_h(15);
      config_matches("resent after rst_n", 0, sweep % 8, 16'h1111, 16'h0100 + sweep, 10'h155);
      expect_equal("no clear after rst_n", cfg_clear_pending, 0);
    end
    wait_h(45);
    read_check("STATUS after rst_n", 12'h014, 32'h0);

    $display("hresetn alone through a configuration transfer");
    for (sweep = 0; sweep < 16; sweep = sweep + 1) begin
      ahb_write(12'h000, 32'h0);
      ahb_write(12'h004, 32'h3);
      ahb_write(12'h008, 16'h2000 + sweep);
      wait_h(12);
      pulse(1, 1);
      ahb_write(12'h004, sweep % 8);
      repeat (sweep) @(negedge clk);
      hresetn = 1'b0;
      wait_h(6);
      expect_equal("kept in hresetn", {cfg_bypass, cfg_forget}, {1'b0, 16'h2000 + sweep[15:0]});
      expect_equal("config receiver reset", u_config_cdc.receiver_reset, 1);
      hresetn = 1'b1;
      wait_h(12);
      config_matches("reset bundle after hresetn", 1, 0, 16'hFD71, 16'h40, 10'h2AA);
      read_check("ANTENNA after hresetn", 12'h004, 32'h0);
      wait_h(40);
      read_check("STATUS after hresetn", 12'h014, 32'h1000 * (sweep + 1 > 15 ? 15 : sweep + 1));
    end

    $display("first accepted transfer after hresetn");
    hresetn = 1'b0;
    wait_h(10);
    @(negedge hclk);
    hresetn = 1'b1;
    // edge k samples hresetn high, k+1 is still in reset
    hsel   = 1'b1;
    haddr  = 12'h004;
    htrans = 2'b10;
    hwrite = 1'b1;
    @(negedge hclk);
    @(negedge hclk);
    hwdata = 32'h7;
    haddr  = 12'h008;
    @(negedge hclk);
    hwdata = 32'h4321;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    read_check("write at k+1 lost", 12'h004, 32'h0);
    read_check("write at k+2 taken", 12'h008, 32'h4321);
    hresetn = 1'b0;
    wait_h(10);
    @(negedge hclk);
    hresetn = 1'b1;
    hsel   = 1'b1;
    haddr  = 12'h018;
    htrans = 2'b10;
    @(negedge hclk);
    @(negedge hclk);
    expect_equal("read at k+1 is zero", hrdata, 32'h0);
    @(negedge hclk);
    expect_equal("read at k+2", hrdata, 32'h50494D43);
    hsel   = 1'b0;
    htrans = 2'b00;

    wait_h(20);
    $display("checks %0d, bundles sent %0d, taken %0d", checks, sends, takes);
    if (errors == 0)
      $display("UNIT PASS");
    else begin
      $display("%0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("watchdog");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
