`timescale 1ns / 1ps

module tb_fft #(
  parameter BRANCHES = 3
);

  // the case files always hold three branches
  localparam CASE_BRANCHES  = 3;
  localparam WORDS          = 256;
  localparam MAX_LINES      = 8192;
  localparam MAX_TRANSFORMS = 4;
  localparam MAX_META       = 7 + 2 * MAX_TRANSFORMS + 2;

  reg          clk;
  reg          rst;
  reg          bas_valid;
  reg          bas_sos;
  reg  [3:0]   bas_sym;
  reg  [32*BRANCHES-1:0] bas_iq;
  reg  [9:0]   fft_scale;
  reg          spec_rd_en;
  reg  [7:0]   spec_rd_addr;

  wire         spectra_valid;
  wire [3:0]   spectra_sym;
  wire         overrun_inc;
  wire         fft_busy;
  wire [2*BRANCHES-1:0]   cap_ce;
  wire [2*BRANCHES-1:0]   cap_we;
  wire [16*BRANCHES-1:0]  cap_addr;
  wire [256*BRANCHES-1:0] cap_wdata;
  wire [256*BRANCHES-1:0] cap_rdata;
  wire [BRANCHES-1:0]     spec_ce;
  wire [BRANCHES-1:0]     spec_we;
  wire [8*BRANCHES-1:0]   spec_addr;
  wire [128*BRANCHES-1:0] spec_wdata;
  wire [128*BRANCHES-1:0] spec_rdata;

  reg  [127:0] stream   [0:MAX_LINES-1];
  reg  [127:0] expected [0:MAX_TRANSFORMS*CASE_BRANCHES*WORDS-1];
  reg  [31:0]  meta     [0:MAX_META-1];

  string       folder;
  integer      lines;
  integer      transforms;
  integer      overruns_expected;
  integer      reset_at;
  integer      reset_length;
  integer      starts_expected;
  integer      port_full;

  integer      cycle;
  integer      stream_cycle;
  integer      stream_done;
  integer      done_count;
  integer      start_count;
  integer      overrun_count;
  integer      errors;
  integer      snapshot_errors [0:CASE_BRANCHES-1];
  integer      port_errors;
  integer      port_checked;
  integer      idle_ce_errors;
  integer      full_count;
  integer      full_at [0:2*MAX_TRANSFORMS+3];
  integer      taken_full_cycle;
  integer      start_cycle;
  integer      branch_cycle;
  integer      branch_count;
  integer      branch_max;
  integer      transform_max;
  integer      settle;
  integer      i;
  integer      b;

  reg          defined;
  reg          valid_seen;
  reg          busy_seen;
  reg  [1:0]   branch_seen;
  reg          check_valid;
  reg  [7:0]   check_addr;
  integer      check_transform;
  reg  [WORDS-1:0] port_seen [0:MAX_TRANSFORMS-1];

  fft_engine #(
    .NUM_BRANCHES(BRANCHES)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .bas_valid    (bas_valid),
    .bas_sos      (bas_sos),
    .bas_sym      (bas_sym),
    .bas_iq       (bas_iq),
    .fft_scale    (fft_scale),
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

  genvar g;
  generate
    for (g = 0; g < 2 * BRANCHES; g = g + 1) begin : cap
      sram_256x128 u_sram (
        .clk        (clk),
        .test_enable(1'b0),
        .ce         (cap_ce[g]),
        .we         (cap_we[g]),
        .addr       (cap_addr[8*g +: 8]),
        .wdata      (cap_wdata[128*g +: 128]),
        .rdata      (cap_rdata[128*g +: 128])
      );
    end

    // every spectrum word against the model when spectra_valid rises
    for (g = 0; g < BRANCHES; g = g + 1) begin : spec
      integer w;

      sram_256x128 u_sram (
        .clk        (clk),
        .test_enable(1'b0),
        .ce         (spec_ce[g]),
        .we         (spec_we[g]),
        .addr       (spec_addr[8*g +: 8]),
        .wdata      (spec_wdata[128*g +: 128]),
        .rdata      (spec_rdata[128*g +: 128])
      );

      always @(posedge clk) begin
        if (defined && spectra_valid && !valid_seen && done_count < transforms) begin
          for (w = 0; w < WORDS; w = w + 1) begin
            if (u_sram.u_macro.mem[w] !== expected[(done_count * CASE_BRANCHES + g) * WORDS + w]) begin
              if (snapshot_errors[g] < 5)
                $display("mismatch: transform %0d branch %0d word %0d: %032h, expected %032h",
                         done_count, g, w, u_sram.u_macro.mem[w],
                         expected[(done_count * CASE_BRANCHES + g) * WORDS + w]);
              snapshot_errors[g] = snapshot_errors[g] + 1;
            end
          end
        end
      end
    end
  endgenerate

  initial begin
    clk = 1'b0;
    forever #0.452 clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("case=%s", folder))
      folder = "tests/unit/fft/cases/spaced";
    $readmemh({folder, "/stream.hex"}, stream);
    $readmemh({folder, "/expect.hex"}, expected);
    $readmemh({folder, "/meta.hex"}, meta);
    lines             = meta[0];
    transforms        = meta[1];
    overruns_expected = meta[2];
    reset_at          = meta[3];
    reset_length      = meta[4];
    starts_expected   = meta[5];
    port_full         = meta[6];
    for (i = 0; i < CASE_BRANCHES; i = i + 1)
      snapshot_errors[i] = 0;
    for (i = 0; i < MAX_TRANSFORMS; i = i + 1)
      port_seen[i] = {WORDS{1'b0}};
    $display("case %s, %0d branches: %0d samples, %0d transforms, %0d overruns expected", folder, BRANCHES,
             lines, transforms, overruns_expected);
  end

  // basis stream, with junk on the pins in idle cycles
  task drive_idle;
    begin
      bas_valid <= 1'b0;
      bas_sos   <= $urandom;
      bas_sym   <= $urandom;
      bas_iq    <= {$urandom, $urandom, $urandom, $urandom};
    end
  endtask

  initial begin
    rst          = 1'b1;
    stream_done  = 0;
    stream_cycle = 0;
    fft_scale    = 10'd0;
    drive_idle;
    repeat (12) @(posedge clk);
    fft_scale <= meta[7 + transforms][9:0];
    rst       <= 1'b0;
    for (i = 0; i < lines; i = i + 1) begin
      repeat (stream[i][127:112]) begin
        drive_idle;
        @(posedge clk);
      end
      bas_valid <= 1'b1;
      bas_sos   <= stream[i][100];
      bas_sym   <= stream[i][99:96];
      bas_iq    <= stream[i][32*BRANCHES-1:0];
      @(posedge clk);
    end
    drive_idle;
    stream_done = 1;
    forever begin
      @(posedge clk);
      drive_idle;
    end
  end

  always @(posedge clk) begin
    if (!rst || stream_cycle > 0)
      stream_cycle <= stream_cycle + 1;
  end

  // reset in the middle of the stream
  always @(posedge clk) begin
    if (reset_at != 0 && stream_cycle == reset_at) begin
      $display("reset at cycle %0d, fft_busy %0d", cycle, fft_busy);
      rst <= 1'b1;
    end
    if (reset_at != 0 && stream_cycle == reset_at + reset_length)
      rst <= 1'b0;
  end

  // events, counts and cycle figures
  initial begin
    cycle         = 0;
    done_count    = 0;
    start_count   = 0;
    overrun_count = 0;
    port_errors   = 0;
    port_checked  = 0;
    idle_ce_errors = 0;
    branch_max    = 0;
    transform_max = 0;
    full_count    = 0;
    defined       = 1'b0;
    settle        = 0;
    valid_seen    = 1'b0;
    busy_seen     = 1'b0;
    branch_seen   = 2'd0;
    branch_count  = 0;
    errors        = 0;
    check_valid   = 1'b0;
    spec_rd_en    = 1'b0;
    spec_rd_addr  = 8'd0;
  end

  // outputs are defined once an edge has seen rst
  always @(posedge clk) begin
    cycle   <= cycle + 1;
    defined <= defined | rst;
  end

  always @(posedge clk) if (defined) begin
    if (!rst && dut.u_capture_ctrl.last) begin
      full_at[full_count] = cycle + 1;
      full_count = full_count + 1;
    end

    if (overrun_inc)
      overrun_count <= overrun_count + 1;

    if (!rst && fft_busy && !busy_seen) begin
      taken_full_cycle <= full_at[start_count];
      start_cycle  <= cycle;
      branch_cycle <= cycle;
      branch_count <= 0;
      if (start_count + 1 < starts_expected)
        fft_scale <= meta[7 + transforms + start_count + 1][9:0];
      start_count <= start_count + 1;
    end

    if (fft_busy && busy_seen && dut.branch != branch_seen) begin
      $display("  branch %0d: %0d cycles", branch_seen, cycle - branch_cycle);
      if (cycle - branch_cycle > branch_max)
        branch_max = cycle - branch_cycle;
      branch_cycle <= cycle;
    end

    if (!rst && spectra_valid && !valid_seen) begin
      $display("  branch %0d: %0d cycles", branch_seen, cycle - branch_cycle);
      if (cycle - branch_cycle > branch_max)
        branch_max = cycle - branch_cycle;
      // the start follows a full buffer by one edge when the engine is idle
      $display("transform %0d: tag %0d, %0d cycles from buffer full to spectra_valid, %0d waiting",
               done_count, spectra_sym, cycle - taken_full_cycle, start_cycle - taken_full_cycle - 1);
      if (cycle - start_cycle + 1 > transform_max)
        transform_max = cycle - start_cycle + 1;
      if (done_count >= transforms) begin
        $display("error: transform %0d not expected", done_count);
        errors = errors + 1;
      end else if ({28'd0, spectra_sym} != meta[7 + done_count]) begin
        $display("error: spectra_sym %0d, expected %0d", spectra_sym, meta[7 + done_count]);
        errors = errors + 1;
      end
      done_count <= done_count + 1;
    end

    if (spectra_valid && fft_busy) begin
      $display("error: spectra_valid high during a transform at cycle %0d", cycle);
      errors = errors + 1;
    end

    // sram enables stay low when nothing accesses them
    if (!rst && !fft_busy && !dut.capture_write && (|cap_ce)) begin
      if (idle_ce_errors < 5)
        $display("error: capture buffer enable %b while idle at cycle %0d", cap_ce, cycle);
      idle_ce_errors = idle_ce_errors + 1;
    end

    valid_seen  <= spectra_valid;
    busy_seen   <= fft_busy;
    branch_seen <= fft_busy ? dut.branch : 2'd0;
  end

  // bin-path style reads: issued after a cycle with spectra_valid high,
  // checked the cycle after the sram sampled them
  always @(posedge clk) begin
    if (defined && check_valid && check_transform >= 0) begin
      port_checked <= port_checked + 1;
      port_seen[check_transform][check_addr] <= 1'b1;
      for (b = 0; b < BRANCHES; b = b + 1) begin
        if (spec_rdata[128*b +: 128] !== expected[(check_transform * CASE_BRANCHES + b) * WORDS + check_addr]) begin
          if (port_errors < 5)
            $display("port mismatch: transform %0d branch %0d word %0d: %032h, expected %032h",
                     check_transform, b, check_addr, spec_rdata[128*b +: 128],
                     expected[(check_transform * CASE_BRANCHES + b) * WORDS + check_addr]);
          port_errors = port_errors + 1;
        end
      end
    end
    check_valid     <= spec_rd_en;
    check_addr      <= spec_rd_addr;
    check_transform <= done_count - 1;
    if (rst) begin
      spec_rd_en   <= 1'b0;
      spec_rd_addr <= 8'd0;
    end else begin
      spec_rd_en   <= spectra_valid;
      spec_rd_addr <= spec_rd_addr + 8'd1;
    end
  end

  // end of the run and watchdog
  always @(posedge clk) begin
    if (stream_done && done_count == transforms && !fft_busy)
      settle = settle + 1;
    if (settle == 400 || cycle > stream_cycle + 30000 || cycle > 200000) begin
      if (settle < 400) begin
        $display("error: time-out with %0d of %0d transforms done", done_count, transforms);
        errors = errors + 1;
      end
      if (start_count != starts_expected) begin
        $display("error: %0d transforms started, expected %0d", start_count, starts_expected);
        errors = errors + 1;
      end
      if (overrun_count != overruns_expected) begin
        $display("error: %0d overruns counted, expected %0d", overrun_count, overruns_expected);
        errors = errors + 1;
      end
      for (i = 0; i < transforms; i = i + 1) begin
        if (port_full != 0 && port_seen[i] != {WORDS{1'b1}}) begin
          $display("error: transform %0d was not read in full through the port", i);
          errors = errors + 1;
        end
      end
      errors = errors + snapshot_errors[0] + snapshot_errors[1] + snapshot_errors[2] + port_errors +
               idle_ce_errors;
      $display("%0d cycles, %0d spectrum words compared in the srams, %0d read through the port",
               cycle, done_count * BRANCHES * WORDS, port_checked * BRANCHES);
      $display("largest branch %0d cycles, largest transform %0d cycles from buffer full to spectra_valid",
               branch_max, transform_max);
      $display("%0d errors", errors);
      if (errors == 0)
        $display("UNIT PASS");
      else
        $display("UNIT FAIL");
      $finish;
    end
  end

endmodule
