`timescale 1ns / 1ps

module tb_accum;

  localparam OP_BIN        = 1;
  localparam OP_FETCH      = 2;
  localparam OP_CLEAR      = 3;
  localparam OP_FORGET     = 4;
  localparam OP_PRESET     = 5;
  localparam OP_CHECK      = 6;
  localparam OP_SOLVER     = 7;
  localparam OP_WAIT_CLEAR = 8;
  localparam OP_IDLE       = 9;
  localparam OP_END        = 10;

  localparam STIM_DEPTH   = 8192;
  localparam EXPECT_DEPTH = 4096;
  localparam SOLVE_DEPTH  = 1024;
  localparam RECORD_WORDS = 208;
  localparam USED_WORDS   = 247;
  localparam WEIGHT_BASE  = 208;
  localparam CLEAR_CYCLES = 247;
  // twelfth bin to solve_req: five cycles to the hand-off and 24 for the write-back
  localparam MAX_LATENCY  = 29;
  localparam MAX_CYCLES   = 200000;

  reg          clk;
  reg          rst;
  reg          acc_valid;
  reg  [3:0]   acc_sym;
  reg  [5:0]   acc_rb;
  reg  [95:0]  acc_basis;
  reg  [31:0]  acc_y;
  reg          clear;
  reg  [15:0]  forget;
  reg          fetch_en;
  reg  [7:0]   fetch_addr;
  reg          sv_req;
  reg          sv_we;
  reg  [7:0]   sv_addr;
  reg  [127:0] sv_wdata;

  wire         short_inc;
  wire         wb_req;
  wire         wb_we;
  wire [7:0]   wb_addr;
  wire [127:0] wb_wdata;
  wire         wb_gnt;
  wire         sv_gnt;
  wire         solve_req;
  wire [5:0]   solve_rb;
  wire         clear_busy;
  wire         rec_ce;
  wire         rec_we;
  wire [7:0]   rec_addr;
  wire [127:0] rec_wdata;
  wire [127:0] rec_rdata;

  cross_accum #(
    .NUM_BRANCHES(3)
  ) u_accum (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (1'b0),
    .acc_valid(acc_valid),
    .acc_sym  (acc_sym),
    .acc_rb   (acc_rb),
    .acc_basis(acc_basis),
    .acc_y    (acc_y),
    .clear    (clear),
    .forget   (forget),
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

  record_port u_port (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .clear_start(clear),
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

  sram_256x128 u_sram (
    .clk        (clk),
    .test_enable(1'b0),
    .ce         (rec_ce),
    .we         (rec_we),
    .addr       (rec_addr),
    .wdata      (rec_wdata),
    .rdata      (rec_rdata)
  );

  reg  [151:0] stim     [0:STIM_DEPTH-1];
  reg  [127:0] expected   [0:EXPECT_DEPTH-1];
  reg  [7:0]   solves   [0:SOLVE_DEPTH-1];
  reg  [127:0] weights  [0:255];
  reg  [127:0] records  [0:RECORD_WORDS-1];
  reg  [31:0]  last_bin [0:SOLVE_DEPTH-1];

  string       dir;
  integer      cycle;
  integer      errors;
  integer      shorts;
  integer      solve_count;
  integer      check_count;
  integer      expect_base;
  integer      last_in;
  integer      last_out;
  integer      max_latency;
  integer      fetches;
  integer      wb_stalls;
  integer      clear_run;
  integer      reads_checked;
  integer      i;
  integer      word;

  // solver port: background traffic on the weight store, or a list of
  // requests from the stimulus (record presets and read-back)
  reg          solver_random;
  reg          sv_gnt_seen;
  integer      list_count;
  integer      list_next;
  integer      list_length;
  integer      list_done;
  reg  [7:0]   list_addr  [0:511];
  reg          list_we    [0:511];
  reg  [127:0] list_data  [0:511];
  reg          read_pending;
  reg  [7:0]   read_addr;
  reg          read_record;
  reg          fetch_pending;
  reg  [127:0] fetch_expect;

  initial begin
    clk = 1'b0;
    forever #0.45 clk = ~clk;
  end

  task automatic fail(input string text);
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("cycle %0d: %s", cycle, text);
    end
  endtask

  // monitor: everything is sampled at the rising edge
  always @(posedge clk) begin
    cycle = cycle + 1;

    if (read_pending) begin
      if (read_record) begin
        if (rec_rdata !== records[read_addr])
          fail($sformatf("record word %0d is %h, expected %h", read_addr, rec_rdata, records[read_addr]));
      end else if (rec_rdata !== weights[read_addr]) begin
        fail($sformatf("word %0d reads %h, expected %h", read_addr, rec_rdata, weights[read_addr]));
      end
      reads_checked = reads_checked + 1;
      read_pending = 1'b0;
    end

    if (fetch_pending && rec_rdata !== fetch_expect)
      fail($sformatf("fetch read %h, expected %h", rec_rdata, fetch_expect));
    fetch_pending = 1'b0;

    if (!rst) begin
      // arbitration
      if (clear_busy && (wb_gnt || sv_gnt))
        fail("grant during the clear sequence");
      if (fetch_en && (wb_gnt || sv_gnt))
        fail("grant beside a fetch");
      if (wb_req && sv_gnt)
        fail("solver granted over the write-back");
      if (wb_req && !clear_busy && !fetch_en && !wb_gnt)
        fail("write-back not granted on a free port");
      if (sv_req && !clear_busy && !fetch_en && !wb_req && !sv_gnt)
        fail("solver not granted on a free port");
      if (clear_busy && !(rec_ce && rec_we && rec_wdata == 128'd0))
        fail("clear sequence not writing zero");
      if (fetch_en && !clear_busy && !(rec_ce && !rec_we && rec_addr == fetch_addr))
        fail("fetch not at the SRAM pins");
      if (wb_req && fetch_en && !clear_busy)
        wb_stalls = wb_stalls + 1;

      if (fetch_en && !clear_busy) begin
        fetches = fetches + 1;
        fetch_pending = fetch_addr >= WEIGHT_BASE;
        fetch_expect = weights[fetch_addr];
      end

      if (sv_gnt) begin
        if (sv_we) begin
          weights[sv_addr] = sv_wdata;
        end else begin
          read_pending = 1'b1;
          read_addr = sv_addr;
          read_record = sv_addr < RECORD_WORDS;
        end
        list_done = list_done + 1;
      end
    end

    // clear sequence length, counted from the reset or the last clear_start
    if (rst || clear) begin
      clear_run = 0;
      for (word = 0; word < 256; word = word + 1)
        weights[word] = 128'd0;
    end else if (clear_busy) begin
      clear_run = clear_run + 1;
    end else if (clear_run != 0) begin
      if (clear_run != CLEAR_CYCLES)
        fail($sformatf("clear sequence ran %0d cycles", clear_run));
      clear_run = 0;
    end

    if (short_inc && !rst)
      shorts = shorts + 1;

    if (solve_req && !rst) begin
      if (solve_rb !== solves[solve_count][5:0])
        fail($sformatf("solve %0d for RB %0d, expected RB %0d", solve_count, solve_rb, solves[solve_count]));
      if (last_out < last_in) begin
        if (cycle - last_bin[last_out] > max_latency)
          max_latency = cycle - last_bin[last_out];
        last_out = last_out + 1;
      end else begin
        fail("solve_req without a completed RB");
      end
      solve_count = solve_count + 1;
    end
  end

  // solver port driver, changes after the falling edge
  always @(negedge clk) begin
    if (sv_req && sv_gnt_seen) begin
      sv_req = 1'b0;
    end
    if (!sv_req) begin
      if (list_next < list_length) begin
        sv_req   = 1'b1;
        sv_we    = list_we[list_next];
        sv_addr  = list_addr[list_next];
        sv_wdata = list_data[list_next];
        list_next = list_next + 1;
      end else if (solver_random && $urandom % 4 == 0) begin
        sv_req   = 1'b1;
        sv_we    = $urandom % 2;
        sv_addr  = WEIGHT_BASE + $urandom % (USED_WORDS - WEIGHT_BASE);
        sv_wdata = {$urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  always @(posedge clk)
    sv_gnt_seen = sv_gnt;

  task automatic next_cycle;
    begin
      @(negedge clk);
      acc_valid = 1'b0;
      fetch_en  = 1'b0;
      clear     = 1'b0;
    end
  endtask

  task automatic run_list;
    begin
      list_done = 0;
      list_next = 0;
      list_length = list_count;
      while (list_done < list_length)
        next_cycle;
      next_cycle;
      next_cycle;
      list_length = 0;
      list_count = 0;
      list_next = 0;
    end
  endtask

  task automatic solver_quiet;
    begin
      solver_random = 1'b0;
      while (sv_req)
        next_cycle;
      next_cycle;
    end
  endtask

  // read every word back: records against the reference, weights against the port history
  task automatic check_words;
    begin
      if (wb_req)
        fail("write-back still running at a check");
      if (expected[expect_base][15:0] != solve_count)
        fail($sformatf("%0d solve requests, expected %0d", solve_count, expected[expect_base][15:0]));
      if (expected[expect_base][31:16] != shorts)
        fail($sformatf("%0d short RBs, expected %0d", shorts, expected[expect_base][31:16]));
      for (i = 0; i < RECORD_WORDS; i = i + 1)
        records[i] = expected[expect_base + 1 + i];
      expect_base = expect_base + 1 + RECORD_WORDS;
      for (i = 0; i < USED_WORDS; i = i + 1) begin
        list_addr[i] = i[7:0];
        list_we[i]   = 1'b0;
        list_data[i] = 128'd0;
      end
      list_count = USED_WORDS;
      run_list;
      check_count = check_count + 1;
      $display("check %0d: %0d solves, %0d short RBs, %0d errors so far", check_count, solve_count, shorts, errors);
    end
  endtask

  reg [151:0] line;
  reg [3:0]   op;
  reg [7:0]   gap;
  reg [11:0]  field;
  reg [127:0] data;
  integer     event_index;
  integer     presets;
  integer     max_checks;
  reg         running;

  initial begin
    if (!$value$plusargs("vectors=%s", dir))
      dir = "tests/unit/accum/vectors";
    if (!$value$plusargs("checks=%d", max_checks))
      max_checks = 0;
    for (i = 0; i < STIM_DEPTH; i = i + 1)
      stim[i] = 152'd0;
    $readmemh({dir, "/stim.hex"}, stim);
    $readmemh({dir, "/expect.hex"}, expected);
    $readmemh({dir, "/solves.hex"}, solves);

    cycle = 0;
    errors = 0;
    shorts = 0;
    solve_count = 0;
    check_count = 0;
    expect_base = 0;
    last_in = 0;
    last_out = 0;
    max_latency = 0;
    fetches = 0;
    wb_stalls = 0;
    clear_run = 0;
    reads_checked = 0;
    presets = 0;
    list_count = 0;
    list_length = 0;
    list_done = 0;
    list_next = 0;
    solver_random = 1'b0;
    read_pending = 1'b0;
    fetch_pending = 1'b0;
    sv_gnt_seen = 1'b0;

    rst = 1'b1;
    acc_valid = 1'b0;
    acc_sym = 4'd0;
    acc_rb = 6'd0;
    acc_basis = 96'd0;
    acc_y = 32'd0;
    clear = 1'b0;
    forget = 16'hFD71;
    fetch_en = 1'b0;
    fetch_addr = 8'd0;
    sv_req = 1'b0;
    sv_we = 1'b0;
    sv_addr = 8'd0;
    sv_wdata = 128'd0;

    repeat (8)
      next_cycle;
    rst = 1'b0;

    running = 1'b1;
    event_index = 0;
    while (running) begin
      line  = stim[event_index];
      op    = line[151:148];
      gap   = line[147:140];
      field = line[139:128];
      data  = line[127:0];
      event_index = event_index + 1;

      repeat (gap)
        next_cycle;

      case (op)
        OP_BIN: begin
          acc_valid = 1'b1;
          acc_sym   = field[3:0];
          acc_rb    = field[9:4];
          acc_basis = data[95:0];
          acc_y     = data[127:96];
          if (field[10]) begin
            last_bin[last_in] = cycle + 1;
            last_in = last_in + 1;
          end
        end
        OP_FETCH: begin
          fetch_en   = 1'b1;
          fetch_addr = field[7:0];
        end
        OP_CLEAR: begin
          clear = 1'b1;
        end
        OP_FORGET: begin
          forget = data[15:0];
        end
        OP_PRESET: begin
          list_addr[list_count] = field[7:0];
          list_we[list_count]   = 1'b1;
          list_data[list_count] = data;
          list_count = list_count + 1;
          presets = presets + 1;
          if (stim[event_index][151:148] != OP_PRESET)
            run_list;
        end
        OP_CHECK: begin
          check_words;
          if (check_count == max_checks)
            running = 1'b0;
        end
        OP_SOLVER: begin
          if (field[0])
            solver_random = 1'b1;
          else
            solver_quiet;
        end
        OP_WAIT_CLEAR: begin
          next_cycle;
          while (clear_busy)
            next_cycle;
        end
        OP_IDLE: begin
        end
        OP_END: begin
          running = 1'b0;
        end
        default: begin
          fail($sformatf("unknown event %0d at line %0d", op, event_index - 1));
          running = 1'b0;
        end
      endcase
    end

    repeat (40)
      next_cycle;
    if (last_out != last_in)
      fail($sformatf("%0d RBs completed, %0d solve requests", last_in, last_out));
    if (check_count == 0)
      fail("no check was made");

    $display("%0d events, %0d checks, %0d words read back, %0d presets, %0d fetches, %0d write-back cycles lost to fetches",
             event_index, check_count, reads_checked, presets, fetches, wb_stalls);
    $display("%0d solve requests, %0d short RBs, longest twelfth bin to solve_req %0d cycles (limit %0d)",
             solve_count, shorts, max_latency, MAX_LATENCY);
    if (max_latency > MAX_LATENCY)
      fail("write-back too slow");
    if (errors != 0)
      $display("UNIT FAIL: %0d errors", errors);
    else
      $display("UNIT PASS");
    $finish;
  end

  // watchdog
  always @(posedge clk)
    if (cycle > MAX_CYCLES) begin
      $display("UNIT FAIL: time-out after %0d cycles at event %0d", cycle, event_index);
      $finish;
    end

endmodule
