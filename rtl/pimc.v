module pimc #(
  parameter NUM_BRANCHES = 3
) (
  input  wire                       clk,
  input  wire                       rst_n,
  input  wire                       hclk,
  input  wire                       hresetn,
  input  wire [63:0]                ul_in,
  output wire [63:0]                ul_out,
  input  wire                       bas_valid,
  input  wire                       bas_sos,
  input  wire [3:0]                 bas_sym,
  input  wire [32*NUM_BRANCHES-1:0] bas_iq,
  input  wire                       ahb_hsel,
  input  wire [11:0]                ahb_haddr,
  input  wire [1:0]                 ahb_htrans,
  input  wire                       ahb_hwrite,
  input  wire [2:0]                 ahb_hsize,
  input  wire [31:0]                ahb_hwdata,
  input  wire                       ahb_hready,
  output wire [31:0]                ahb_hrdata,
  output wire                       ahb_hreadyout,
  output wire                       ahb_hresp,
  input  wire                       scan_en,
  input  wire [8:0]                 scan_in,
  output wire [8:0]                 scan_out
);

  // resets
  wire rst_n_sync;
  wire hresetn_sync;
  wire rst;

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

  assign rst = ~rst_n_sync;

  // the chains are stitched after placement
  assign scan_out = 9'd0;

  // configuration and status
  wire [31:0]  status_word;
  wire [31:0]  status_h;
  wire [66:0]  bundle;
  wire         bundle_dirty;
  wire         bundle_taken;
  wire         link_reset;
  wire         cfg_bypass;
  wire [2:0]   cfg_antenna;
  wire [15:0]  cfg_forget;
  wire [15:0]  cfg_loading;
  wire [9:0]   cfg_fft_scale;
  wire         cfg_clear_pending;
  wire         clear_taken;
  wire         status_clear;
  wire [19:0]  status_clear_amount;

  ahb_regs u_ahb_regs (
    .hclk        (hclk),
    .hresetn_sync(hresetn_sync),
    .hsel        (ahb_hsel),
    .haddr       (ahb_haddr),
    .htrans      (ahb_htrans),
    .hwrite      (ahb_hwrite),
    .hwdata      (ahb_hwdata),
    .hready      (ahb_hready),
    .hrdata      (ahb_hrdata),
    .hreadyout   (ahb_hreadyout),
    .hresp       (ahb_hresp),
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

  // bin path
  wire [15:0]                  act_forget;
  wire [15:0]                  act_loading;
  wire                         clear_start;
  wire                         clear_busy;
  wire                         spectra_valid;
  wire [3:0]                   spectra_sym;
  wire                         spec_rd_en;
  wire [7:0]                   spec_rd_addr;
  wire [128*NUM_BRANCHES-1:0]  spec_rdata;
  wire                         fetch_en;
  wire [7:0]                   fetch_addr;
  wire [127:0]                 rec_rdata;
  wire                         acc_valid;
  wire [3:0]                   acc_sym;
  wire [5:0]                   acc_rb;
  wire [32*NUM_BRANCHES-1:0]   acc_basis;
  wire [31:0]                  acc_y;
  wire                         stale_inc;
  wire                         close_inc;

  bin_path #(
    .NUM_BRANCHES(NUM_BRANCHES)
  ) u_bin_path (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .ul_in            (ul_in),
    .ul_out           (ul_out),
    .cfg_bypass       (cfg_bypass),
    .cfg_antenna      (cfg_antenna),
    .cfg_forget       (cfg_forget),
    .cfg_loading      (cfg_loading),
    .cfg_clear_pending(cfg_clear_pending),
    .clear_taken      (clear_taken),
    .act_forget       (act_forget),
    .act_loading      (act_loading),
    .clear_start      (clear_start),
    .clear_busy       (clear_busy),
    .spectra_valid    (spectra_valid),
    .spectra_sym      (spectra_sym),
    .spec_rd_en       (spec_rd_en),
    .spec_rd_addr     (spec_rd_addr),
    .spec_rdata       (spec_rdata),
    .fetch_en         (fetch_en),
    .fetch_addr       (fetch_addr),
    .rec_rdata        (rec_rdata),
    .acc_valid        (acc_valid),
    .acc_sym          (acc_sym),
    .acc_rb           (acc_rb),
    .acc_basis        (acc_basis),
    .acc_y            (acc_y),
    .stale_inc        (stale_inc),
    .close_inc        (close_inc)
  );

  // capture and transform
  wire                          overrun_inc;
  wire                          fft_busy;
  wire [2*NUM_BRANCHES-1:0]     cap_ce;
  wire [2*NUM_BRANCHES-1:0]     cap_we;
  wire [8*2*NUM_BRANCHES-1:0]   cap_addr;
  wire [128*2*NUM_BRANCHES-1:0] cap_wdata;
  wire [128*2*NUM_BRANCHES-1:0] cap_rdata;
  wire [NUM_BRANCHES-1:0]       spec_ce;
  wire [NUM_BRANCHES-1:0]       spec_we;
  wire [8*NUM_BRANCHES-1:0]     spec_addr;
  wire [128*NUM_BRANCHES-1:0]   spec_wdata;

  fft_engine #(
    .NUM_BRANCHES(NUM_BRANCHES)
  ) u_fft_engine (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .bas_valid    (bas_valid),
    .bas_sos      (bas_sos),
    .bas_sym      (bas_sym),
    .bas_iq       (bas_iq),
    .fft_scale    (cfg_fft_scale),
    .spectra_valid(spectra_valid),
    .spectra_sym  (spectra_sym),
    .overrun_inc  (overrun_inc),
    .fft_busy     (fft_busy),
    .spec_rd_en   (spec_rd_en),
    .spec_rd_addr (spec_rd_addr),
    .cap_ce       (cap_ce),
    .cap_we       (cap_we),
    .cap_addr     (cap_addr),
    .cap_wdata    (cap_wdata),
    .cap_rdata    (cap_rdata),
    .spec_ce      (spec_ce),
    .spec_we      (spec_we),
    .spec_addr    (spec_addr),
    .spec_wdata   (spec_wdata),
    .spec_rdata   (spec_rdata)
  );

  // accumulation, record port and solve
  wire         short_inc;
  wire         wb_req;
  wire         wb_we;
  wire [7:0]   wb_addr;
  wire [127:0] wb_wdata;
  wire         wb_gnt;
  wire         solve_req;
  wire [5:0]   solve_rb;
  wire         sv_req;
  wire         sv_we;
  wire [7:0]   sv_addr;
  wire [127:0] sv_wdata;
  wire         sv_gnt;
  wire         pivot_inc;
  wire         solver_busy;
  wire         rec_ce;
  wire         rec_we;
  wire [7:0]   rec_addr;
  wire [127:0] rec_wdata;

  cross_accum #(
    .NUM_BRANCHES(NUM_BRANCHES)
  ) u_cross_accum (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .acc_valid(acc_valid),
    .acc_sym  (acc_sym),
    .acc_rb   (acc_rb),
    .acc_basis(acc_basis),
    .acc_y    (acc_y),
    .clear    (clear_start),
    .forget   (act_forget),
    .short_inc(short_inc),
    .wb_req   (wb_req),
    .wb_we    (wb_we),
    .wb_addr  (wb_addr),
    .wb_wdata (wb_wdata),
    .wb_gnt   (wb_gnt),
    .rec_rdata(rec_rdata),
    .solve_req(solve_req),
    .solve_rb (solve_rb)
  );

  record_port u_record_port (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .clear_start(clear_start),
    .clear_busy (clear_busy),
    .fetch_en   (fetch_en),
    .fetch_addr (fetch_addr),
    .wb_req     (wb_req),
    .wb_we      (wb_we),
    .wb_addr    (wb_addr),
    .wb_wdata   (wb_wdata),
    .wb_gnt     (wb_gnt),
    .sv_req     (sv_req),
    .sv_we      (sv_we),
    .sv_addr    (sv_addr),
    .sv_wdata   (sv_wdata),
    .sv_gnt     (sv_gnt),
    .rec_ce     (rec_ce),
    .rec_we     (rec_we),
    .rec_addr   (rec_addr),
    .rec_wdata  (rec_wdata)
  );

  solver #(
    .NUM_BRANCHES(NUM_BRANCHES)
  ) u_solver (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .solve_req(solve_req),
    .solve_rb (solve_rb),
    .clear    (clear_start),
    .loading  (act_loading),
    .sv_req   (sv_req),
    .sv_we    (sv_we),
    .sv_addr  (sv_addr),
    .sv_wdata (sv_wdata),
    .sv_gnt   (sv_gnt),
    .rec_rdata(rec_rdata),
    .pivot_inc(pivot_inc),
    .busy     (solver_busy)
  );

  status_counts u_status_counts (
    .clk          (clk),
    .rst          (rst),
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

  // SRAMs: capture buffers north, spectrum buffers and record south
  sram_256x128 u_cap0_a (
    .clk        (clk),
    .test_enable(scan_en),
    .ce         (cap_ce[0]),
    .we         (cap_we[0]),
    .addr       (cap_addr[0 +: 8]),
    .wdata      (cap_wdata[0 +: 128]),
    .rdata      (cap_rdata[0 +: 128])
  );

  sram_256x128 u_cap0_b (
    .clk        (clk),
    .test_enable(scan_en),
    .ce         (cap_ce[1]),
    .we         (cap_we[1]),
    .addr       (cap_addr[8 +: 8]),
    .wdata      (cap_wdata[128 +: 128]),
    .rdata      (cap_rdata[128 +: 128])
  );

  sram_256x128 u_cap1_a (
    .clk        (clk),
    .test_enable(scan_en),
    .ce         (cap_ce[2]),
    .we         (cap_we[2]),
    .addr       (cap_addr[16 +: 8]),
    .wdata      (cap_wdata[256 +: 128]),
    .rdata      (cap_rdata[256 +: 128])
  );

  sram_256x128 u_cap1_b (
    .clk        (clk),
    .test_enable(scan_en),
    .ce         (cap_ce[3]),
    .we         (cap_we[3]),
    .addr       (cap_addr[24 +: 8]),
    .wdata      (cap_wdata[384 +: 128]),
    .rdata      (cap_rdata[384 +: 128])
  );

  sram_256x128 u_spec0 (
    .clk        (clk),
    .test_enable(scan_en),
    .ce         (spec_ce[0]),
    .we         (spec_we[0]),
    .addr       (spec_addr[0 +: 8]),
    .wdata      (spec_wdata[0 +: 128]),
    .rdata      (spec_rdata[0 +: 128])
  );

  sram_256x128 u_spec1 (
    .clk        (clk),
    .test_enable(scan_en),
    .ce         (spec_ce[1]),
    .we         (spec_we[1]),
    .addr       (spec_addr[8 +: 8]),
    .wdata      (spec_wdata[128 +: 128]),
    .rdata      (spec_rdata[128 +: 128])
  );

  generate
    if (NUM_BRANCHES > 2) begin : g_branch2
      sram_256x128 u_cap2_a (
        .clk        (clk),
        .test_enable(scan_en),
        .ce         (cap_ce[4]),
        .we         (cap_we[4]),
        .addr       (cap_addr[32 +: 8]),
        .wdata      (cap_wdata[512 +: 128]),
        .rdata      (cap_rdata[512 +: 128])
      );

      sram_256x128 u_cap2_b (
        .clk        (clk),
        .test_enable(scan_en),
        .ce         (cap_ce[5]),
        .we         (cap_we[5]),
        .addr       (cap_addr[40 +: 8]),
        .wdata      (cap_wdata[640 +: 128]),
        .rdata      (cap_rdata[640 +: 128])
      );

      sram_256x128 u_spec2 (
        .clk        (clk),
        .test_enable(scan_en),
        .ce         (spec_ce[2]),
        .we         (spec_we[2]),
        .addr       (spec_addr[16 +: 8]),
        .wdata      (spec_wdata[256 +: 128]),
        .rdata      (spec_rdata[256 +: 128])
      );
    end
  endgenerate

  sram_256x128 u_record (
    .clk        (clk),
    .test_enable(scan_en),
    .ce         (rec_ce),
    .we         (rec_we),
    .addr       (rec_addr),
    .wdata      (rec_wdata),
    .rdata      (rec_rdata)
  );

endmodule
