`timescale 1ns/1ps

module tb_bin_path;

  parameter NUM_BRANCHES = 3;
  parameter CLEAR_DELAY  = 2;
  parameter CLEAR_CYCLES = 247;

  localparam MAX_LINES = 32768;

  reg clk = 1'b0;

  always #0.452 clk = ~clk;

  reg  [287:0] stim      [0:MAX_LINES-1];
  reg  [415:0] expected  [0:MAX_LINES-1];
  reg  [127:0] image     [0:1023];
  reg  [2047:0] vectors;
  reg  [2047:0] name;

  reg  [255:0] line;
  reg  [383:0] want;

  // stimulus fields
  wire         rst           = line[255];
  wire         clear_cmd     = line[254];
  wire         spectra_valid = line[253];
  wire [3:0]   spectra_sym   = line[252:249];
  wire         cfg_bypass    = line[248];
  wire [2:0]   cfg_antenna   = line[247:245];
  wire [15:0]  cfg_forget    = line[244:229];
  wire [15:0]  cfg_loading   = line[228:213];
  wire         write         = line[212];
  wire [1:0]   write_target  = line[211:210];
  wire [7:0]   write_addr    = line[209:202];
  wire [63:0]  ul_in         = line[193:130];
  wire [127:0] write_data    = line[127:0];

  // expected fields
  wire [63:0]  want_ul_out    = want[383:320];
  wire [95:0]  want_basis     = want[319:224];
  wire [31:0]  want_y         = want[223:192];
  wire         want_spec_en   = want[191];
  wire [7:0]   want_spec_addr = want[190:183];
  wire         want_fetch_en  = want[182];
  wire [7:0]   want_fetch     = want[181:174];
  wire         want_acc       = want[173];
  wire [3:0]   want_acc_sym   = want[172:169];
  wire [5:0]   want_acc_rb    = want[168:163];
  wire         want_stale     = want[162];
  wire         want_close     = want[161];
  wire         want_start     = want[160];
  wire         want_taken     = want[159];
  wire [15:0]  want_forget    = want[158:143];
  wire [15:0]  want_loading   = want[142:127];

  // stand-ins for config_cdc and the record port
  reg                    pending_clear;
  reg                    clear_busy;
  reg  [8:0]             busy_count;
  reg  [CLEAR_DELAY-1:0] start_line;

  wire                        clear_taken;
  wire                        clear_start;
  wire [15:0]                 act_forget;
  wire [15:0]                 act_loading;
  wire                        spec_rd_en;
  wire [7:0]                  spec_rd_addr;
  wire [128*NUM_BRANCHES-1:0] spec_rdata;
  wire                        fetch_en;
  wire [7:0]                  fetch_addr;
  wire [127:0]                rec_rdata;
  wire                        acc_valid;
  wire [3:0]                  acc_sym;
  wire [5:0]                  acc_rb;
  wire [32*NUM_BRANCHES-1:0]  acc_basis;
  wire [31:0]                 acc_y;
  wire                        stale_inc;
  wire                        close_inc;
  wire [63:0]                 ul_out;

  always @(posedge clk)
    if (rst) begin
      pending_clear <= 1'b0;
      clear_busy    <= 1'b1;
      busy_count    <= 9'd0;
      start_line    <= {CLEAR_DELAY{1'b0}};
    end else begin
      pending_clear <= (pending_clear & ~clear_taken) | clear_cmd;
      start_line    <= {start_line[CLEAR_DELAY-2:0], clear_start};
      if (start_line[CLEAR_DELAY-1]) begin
        clear_busy <= 1'b1;
        busy_count <= 9'd0;
      end else if (clear_busy) begin
        busy_count <= busy_count + 9'd1;
        if (busy_count == CLEAR_CYCLES - 1)
          clear_busy <= 1'b0;
      end
    end

  bin_path #(
    .NUM_BRANCHES(NUM_BRANCHES)
  ) dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .ul_in            (ul_in),
    .ul_out           (ul_out),
    .cfg_bypass       (cfg_bypass),
    .cfg_antenna      (cfg_antenna),
    .cfg_forget       (cfg_forget),
    .cfg_loading      (cfg_loading),
    .cfg_clear_pending(pending_clear),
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

  // memories: the bin path first, then stimulus writes, else random reads
  reg  [15:0] junk = 16'hACE1;
  wire [7:0]  junk_addr = junk[7:0];
  wire        junk_ce   = junk[8] | junk[9];

  always @(posedge clk)
    junk <= {junk[14:0], junk[15] ^ junk[13] ^ junk[12] ^ junk[10]};

  genvar b;
  generate
    for (b = 0; b < NUM_BRANCHES; b = b + 1) begin : g_spec
      wire       mine = write & (write_target == b);
      sram_256x128 u_sram (
        .clk        (clk),
        .test_enable(1'b0),
        .ce         (spec_rd_en | mine | junk_ce),
        .we         (~spec_rd_en & mine),
        .addr       (spec_rd_en ? spec_rd_addr : mine ? write_addr : junk_addr),
        .wdata      (write_data),
        .rdata      (spec_rdata[128*b +: 128])
      );
    end
  endgenerate

  wire rec_mine = write & (write_target == 2'd3);

  sram_256x128 u_record (
    .clk        (clk),
    .test_enable(1'b0),
    .ce         (fetch_en | rec_mine | junk_ce),
    .we         (~fetch_en & rec_mine),
    .addr       (fetch_en ? fetch_addr : rec_mine ? write_addr : ~junk_addr),
    .wdata      (write_data),
    .rdata      (rec_rdata)
  );

  // checks
  integer      cycles;
  integer      stim_count;
  integer      want_count;
  integer      stim_next;
  integer      want_next;
  integer      cycle;
  integer      errors;
  integer      i;
  integer      last_reset;
  integer      latency_words;
  integer      cleaned_words;
  integer      fetch_words;
  integer      accumulated;
  integer      stale_count;
  integer      close_count;
  integer      clear_count;
  reg  [63:0]  sampled [0:15];
  reg  [63:0]  earlier;

  task fail;
    input [8*16-1:0] field;
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("cycle %0d: %0s differs", cycle, field);
    end
  endtask

  task check;
    begin
      if (want_ul_out[63]) begin
        if (ul_out !== want_ul_out) begin
          fail("ul_out");
          if (errors <= 20)
            $display("  got %h want %h", ul_out, want_ul_out);
        end
      end else if (ul_out[63] !== 1'b0) begin
        fail("ul_out valid");
      end
      if (spec_rd_en !== want_spec_en || (want_spec_en && spec_rd_addr !== want_spec_addr))
        fail("spectrum read");
      if (fetch_en !== want_fetch_en || (want_fetch_en && fetch_addr !== want_fetch))
        fail("weight fetch");
      if (acc_valid !== want_acc)
        fail("acc_valid");
      if (want_acc && (acc_sym !== want_acc_sym || acc_rb !== want_acc_rb || acc_y !== want_y
                       || acc_basis !== want_basis[32*NUM_BRANCHES-1:0]))
        fail("acc data");
      if (stale_inc !== want_stale)
        fail("stale_inc");
      if (close_inc !== want_close)
        fail("close_inc");
      if (clear_start !== want_start)
        fail("clear_start");
      if (clear_taken !== want_taken)
        fail("clear_taken");
      if (act_forget !== want_forget || act_loading !== want_loading)
        fail("active config");

      // every word leaves nine edges after it was sampled, an idle one unchanged
      if (rst)
        last_reset = cycle;
      sampled[cycle % 16] = ul_in;
      if (cycle >= 8) begin
        earlier = sampled[(cycle - 8) % 16];
        if (ul_out[62:32] !== earlier[62:32])
          fail("latency");
        if (earlier[63] && last_reset < cycle - 8) begin
          latency_words = latency_words + 1;
          if (ul_out[63] !== 1'b1)
            fail("latency valid");
          if (ul_out[31:0] !== earlier[31:0])
            cleaned_words = cleaned_words + 1;
        end else if (ul_out !== {1'b0, earlier[62:0]}) begin
          fail("idle word");
        end
      end

      fetch_words = fetch_words + fetch_en;
      accumulated = accumulated + acc_valid;
      stale_count = stale_count + stale_inc;
      close_count = close_count + close_inc;
      clear_count = clear_count + clear_start;
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors))
      vectors = "tests/unit/binpath/vectors_nb3";
    $sformat(name, "%0s/stim.hex", vectors);
    $readmemh(name, stim);
    $sformat(name, "%0s/expect.hex", vectors);
    $readmemh(name, expected);
    $sformat(name, "%0s/memory.hex", vectors);
    $readmemh(name, image);

    for (i = 0; i < 256; i = i + 1) begin
      g_spec[0].u_sram.u_macro.mem[i] = image[i];
      g_spec[1].u_sram.u_macro.mem[i] = image[256 + i];
      u_record.u_macro.mem[i]         = image[768 + i];
    end
    if (NUM_BRANCHES > 2)
      for (i = 0; i < 256; i = i + 1)
        g_spec[NUM_BRANCHES-1].u_sram.u_macro.mem[i] = image[512 + i];

    cycles     = stim[0][287:256];
    stim_count = stim[0][31:0];
    want_count = expected[0][31:0];
    if (cycles < 100 || stim_count < 2 || want_count < 2 || expected[0][415:384] != cycles) begin
      $display("vectors in %0s missing or unreadable", vectors);
      $display("UNIT FAIL");
      $finish;
    end

    errors        = 0;
    last_reset    = -1;
    latency_words = 0;
    cleaned_words = 0;
    fetch_words   = 0;
    accumulated   = 0;
    stale_count   = 0;
    close_count   = 0;
    clear_count   = 0;
    stim_next     = 1;
    want_next     = 1;
    line          = stim[1][255:0];
    want          = 384'd0;

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      if (stim_next <= stim_count && stim[stim_next][287:256] == cycle) begin
        line      = stim[stim_next][255:0];
        stim_next = stim_next + 1;
      end
      if (want_next <= want_count && expected[want_next][415:384] == cycle) begin
        want      = expected[want_next][383:0];
        want_next = want_next + 1;
      end
      @(posedge clk);
      #0.1;
      check;
    end

    $display("cycles %0d, words at latency nine %0d, cleaned %0d, weight words %0d, accumulated %0d, stale %0d, close %0d, clears %0d",
             cycles, latency_words, cleaned_words, fetch_words, accumulated, stale_count, close_count, clear_count);
    if (errors == 0 && stim_next == stim_count + 1 && want_next == want_count + 1)
      $display("UNIT PASS");
    else begin
      $display("%0d mismatches", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
