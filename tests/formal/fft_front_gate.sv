module fft_front_gate (
  input  wire          rst,
  input  wire          scan_en,
  input  wire          bas_valid,
  input  wire          bas_sos,
  input  wire [3:0]    bas_sym,
  input  wire [95:0]   bas_iq,
  input  wire [9:0]    fft_scale,
  input  wire          spec_rd_en,
  input  wire [7:0]    spec_rd_addr,
  input  wire [767:0]  cap_rdata,
  input  wire [383:0]  spec_rdata
);

  wire       clk;
  wire [1:0] step;

  formal_clock u_clock (
    .clk (clk),
    .step(step)
  );

  // reset on the first clock edge
  always @(*)
    if (step < 2'd2)
      assume (rst);

  (* keep *) wire reset_done = step != 2'd0;

  wire         spectra_valid_gold, spectra_valid_gate;
  wire [3:0]   spectra_sym_gold, spectra_sym_gate;
  wire         overrun_gold, overrun_gate;
  wire         busy_gold, busy_gate;
  wire [5:0]   cap_ce_gold, cap_ce_gate;
  wire [5:0]   cap_we_gold, cap_we_gate;
  wire [47:0]  cap_addr_gold, cap_addr_gate;
  wire [767:0] cap_wdata_gold, cap_wdata_gate;
  wire [2:0]   spec_ce_gold, spec_ce_gate;
  wire [2:0]   spec_we_gold, spec_we_gate;
  wire [23:0]  spec_addr_gold, spec_addr_gate;
  wire [383:0] spec_wdata_gold, spec_wdata_gate;

  fft_engine gold (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .bas_valid    (bas_valid),
    .bas_sos      (bas_sos),
    .bas_sym      (bas_sym),
    .bas_iq       (bas_iq),
    .fft_scale    (fft_scale),
    .spectra_valid(spectra_valid_gold),
    .spectra_sym  (spectra_sym_gold),
    .overrun_inc  (overrun_gold),
    .fft_busy     (busy_gold),
    .spec_rd_en   (spec_rd_en),
    .spec_rd_addr (spec_rd_addr),
    .cap_ce       (cap_ce_gold),
    .cap_we       (cap_we_gold),
    .cap_addr     (cap_addr_gold),
    .cap_wdata    (cap_wdata_gold),
    .cap_rdata    (cap_rdata),
    .spec_ce      (spec_ce_gold),
    .spec_we      (spec_we_gold),
    .spec_addr    (spec_addr_gold),
    .spec_wdata   (spec_wdata_gold),
    .spec_rdata   (spec_rdata)
  );

  fft_engine_gate gate (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .bas_valid    (bas_valid),
    .bas_sos      (bas_sos),
    .bas_sym      (bas_sym),
    .bas_iq       (bas_iq),
    .fft_scale    (fft_scale),
    .spectra_valid(spectra_valid_gate),
    .spectra_sym  (spectra_sym_gate),
    .overrun_inc  (overrun_gate),
    .fft_busy     (busy_gate),
    .spec_rd_en   (spec_rd_en),
    .spec_rd_addr (spec_rd_addr),
    .cap_ce       (cap_ce_gate),
    .cap_we       (cap_we_gate),
    .cap_addr     (cap_addr_gate),
    .cap_wdata    (cap_wdata_gate),
    .cap_rdata    (cap_rdata),
    .spec_ce      (spec_ce_gate),
    .spec_we      (spec_we_gate),
    .spec_addr    (spec_addr_gate),
    .spec_wdata   (spec_wdata_gate),
    .spec_rdata   (spec_rdata)
  );

  // status outputs
  always @(*) begin
    assert (spectra_valid_gold == spectra_valid_gate);
    assert (spectra_sym_gold == spectra_sym_gate);
    assert (overrun_gold == overrun_gate);
    assert (busy_gold == busy_gate);
  end

  // The buffer pins drive nothing but the SRAM macros, so each is compared as
  // a macro uses it. The address and write enable count only with the chip
  // enable, and the write data only in a write.
  genvar u;
  generate
    for (u = 0; u < 6; u = u + 1) begin : capture_port
      always @(*) begin
        assert (cap_ce_gold[u] == cap_ce_gate[u]);
        if (cap_ce_gold[u]) begin
          assert (cap_we_gold[u] == cap_we_gate[u]);
          assert (cap_addr_gold[8*u +: 8] == cap_addr_gate[8*u +: 8]);
          if (cap_we_gold[u])
            assert (cap_wdata_gold[128*u +: 128] == cap_wdata_gate[128*u +: 128]);
        end
      end
    end

    for (u = 0; u < 3; u = u + 1) begin : spectrum_port
      always @(*) begin
        assert (spec_ce_gold[u] == spec_ce_gate[u]);
        if (spec_ce_gold[u]) begin
          assert (spec_we_gold[u] == spec_we_gate[u]);
          assert (spec_addr_gold[8*u +: 8] == spec_addr_gate[8*u +: 8]);
          if (spec_we_gold[u])
            assert (spec_wdata_gold[128*u +: 128] == spec_wdata_gate[128*u +: 128]);
        end
      end
    end
  endgenerate

  // transform counters in range
  always @(*)
    if (reset_done && gold.fft_busy) begin
      assert (gold.cycle <= 9'd272);
      assert (gold.pass <= 3'd4);
      assert (gold.branch <= 2'd2);
    end

  // The registers behind the front gate are compared while the transform
  // runs, from the cycle after a start at which each one matches.
  (* keep *) wire       running     = gold.fft_busy;
  (* keep *) wire       settling    = gold.fft_busy && gold.pass == 3'd0 && gold.branch == 2'd0;
  (* keep *) wire [8:0] since_start = gold.cycle;

endmodule
