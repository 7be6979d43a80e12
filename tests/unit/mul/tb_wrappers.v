module tb_wrappers;

  reg          clk;
  reg  [2:0]   sync_d;
  wire [2:0]   sync_q;
  reg  [2:0]   sync_1;
  reg  [2:0]   sync_2;
  reg          rst_n_in;
  wire         rst_n_out;
  reg          enable;
  reg          test_enable;
  wire         gclk;
  reg          ce;
  reg          we;
  reg  [7:0]   addr;
  reg  [127:0] wdata;
  wire [127:0] rdata;
  reg          sram_test_enable;
  reg  [127:0] words [0:255];
  integer      errors;
  integer      gated_edges;
  integer      expected_edges;
  integer      cycle;
  integer      seed;
  integer      i;

  sync_2ff #(
    .WIDTH(3)
  ) u_sync (
    .clk(clk),
    .d  (sync_d),
    .q  (sync_q)
  );

  reset_sync u_reset (
    .clk      (clk),
    .rst_n_in (rst_n_in),
    .rst_n_out(rst_n_out)
  );

  clock_gate u_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(test_enable),
    .gclk       (gclk)
  );

  sram_256x128 u_sram (
    .clk        (clk),
    .test_enable(sram_test_enable),
    .ce         (ce),
    .we         (we),
    .addr       (addr),
    .wdata      (wdata),
    .rdata      (rdata)
  );

  task fail;
    input [8*48-1:0] what;
    begin
      errors = errors + 1;
      $display("wrapper check failed at %0t: %0s", $time, what);
    end
  endtask

  always #5 clk = ~clk;

  // the clock rises at 5 and falls at 0 modulo 10, and the gated clock may
  // change only with it
  always @(gclk) begin
    if ($time % 10 != (gclk ? 5 : 0))
      fail("gated clock glitch");
    if (gclk)
      gated_edges = gated_edges + 1;
  end

  // two-flop synchronizer: d sampled at edge t is on q after edge t+1
  always @(posedge clk) begin
    if (cycle > 3 && sync_q !== sync_2)
      fail("sync_2ff latency");
    sync_2 <= sync_1;
    sync_1 <= sync_d;
    sync_d <= $random(seed);
    cycle  <= cycle + 1;
  end

  initial begin
    seed           = 7;
    errors         = 0;
    gated_edges    = 0;
    expected_edges = 0;
    cycle          = 0;
    clk            = 1'b0;
    sync_d         = 3'd0;
    sync_1         = 3'd0;
    sync_2         = 3'd0;
    rst_n_in       = 1'b0;
    enable         = 1'b0;
    test_enable    = 1'b0;
    ce             = 1'b0;
    sram_test_enable = 1'b0;
    we             = 1'b0;
    addr           = 8'd0;
    wdata          = 128'd0;

    // reset release: edge k samples the input high, the output rises after edge k+1
    repeat (3) @(posedge clk);
    #2 rst_n_in = 1'b1;
    @(posedge clk);
    #1 if (rst_n_out !== 1'b0)
      fail("reset released after one edge");
    @(posedge clk);
    #1 if (rst_n_out !== 1'b1)
      fail("reset not released after two edges");

    // reset assertion is immediate, between edges
    #2 rst_n_in = 1'b0;
    #1 if (rst_n_out !== 1'b0)
      fail("reset not asserted asynchronously");
    @(posedge clk);
    #3 rst_n_in = 1'b1;
    @(posedge clk);
    @(posedge clk);
    #1 if (rst_n_out !== 1'b1)
      fail("reset not released after a short pulse");

    // clock gate: enable set after edge t lets edge t+1 through; changes while
    // the clock is high must not reach the gated clock
    @(negedge clk);
    gated_edges = 0;
    for (i = 0; i < 400; i = i + 1) begin
      @(posedge clk);
      #1 enable = $random(seed);
      test_enable = ($random(seed) & 7) == 0;
      if (enable || test_enable)
        expected_edges = expected_edges + 1;
      #2 enable = ~enable;
      #1 enable = ~enable;
    end
    @(posedge clk);
    #1 if (gated_edges != expected_edges)
      fail("gated clock edge count");
    $display("clock gate: %0d of %0d edges passed", gated_edges, i);
    enable      = 1'b0;
    test_enable = 1'b0;

    // sram: fill every word, then read it back, then a write cycle reads the old word
    for (i = 0; i < 256; i = i + 1) begin
      @(posedge clk);
      #1 words[i] = {$random(seed), $random(seed), $random(seed), $random(seed)};
      ce    = 1'b1;
      we    = 1'b1;
      addr  = i;
      wdata = words[i];
    end
    for (i = 0; i < 257; i = i + 1) begin
      @(posedge clk);
      #1 if (i > 0 && rdata !== words[i-1])
        fail("sram read data");
      we   = 1'b0;
      addr = i;
    end
    @(posedge clk);
    #1 ce = 1'b1;
    we    = 1'b1;
    addr  = 8'd5;
    wdata = ~words[5];
    @(posedge clk);
    #1 if (rdata !== words[5])
      fail("sram write cycle read");
    we = 1'b0;
    @(posedge clk);
    #1 if (rdata !== ~words[5])
      fail("sram word not replaced");
    ce = 1'b0;

    // the macro sees no clock edge while ce is low, so the read word holds, unless scan_en opens its gate
    repeat (2) @(posedge clk);
    #1 if (rdata !== ~words[5])
      fail("sram read data lost with ce low");
    sram_test_enable = 1'b1;
    @(posedge clk);
    #1 if (rdata === ~words[5])
      fail("sram clock not opened by test enable");
    sram_test_enable = 1'b0;

    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("UNIT FAIL: time-out");
    $finish;
  end

endmodule
