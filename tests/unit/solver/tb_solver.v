`timescale 1ns / 1ps

module tb_solver;

  parameter NUM_BRANCHES = 3;

  localparam STRIDE    = 512;
  localparam MAX_WORDS = 16 * STRIDE;
  localparam RBS       = 52;
  localparam LIMIT     = 400;

  reg          clk;
  reg          rst;
  reg          solve_req;
  reg  [5:0]   solve_rb;
  reg          clear;
  reg  [15:0]  loading;
  wire         sv_req;
  wire         sv_we;
  wire [7:0]   sv_addr;
  wire [127:0] sv_wdata;
  wire         sv_gnt;
  wire [127:0] rec_rdata;
  wire         pivot_inc;
  wire         busy;
  wire         list_req;
  wire [5:0]   list_rb;

  solver #(
    .NUM_BRANCHES(NUM_BRANCHES)
  ) dut (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (1'b0),
    .solve_req(list_req),
    .solve_rb (list_rb),
    .clear    (clear),
    .loading  (loading),
    .sv_req   (sv_req),
    .sv_we    (sv_we),
    .sv_addr  (sv_addr),
    .sv_wdata (sv_wdata),
    .sv_gnt   (sv_gnt),
    .rec_rdata(rec_rdata),
    .pivot_inc(pivot_inc),
    .busy     (busy)
  );

  // record SRAM behind a stand-in arbiter: the bench's own accesses,
  // random reads of a higher-priority client and the write-back hold off
  // the solver
  reg          bench_own;
  reg          bench_ce;
  reg          bench_we;
  reg  [7:0]   bench_addr;
  reg  [127:0] bench_wdata;
  reg          other;
  reg  [7:0]   other_addr;
  reg          wb_req;
  reg          wb_we;
  reg  [5:0]   wb_rb;
  reg  [1:0]   wb_word;
  reg  [127:0] wb_words [0:3];

  wire         wb_gnt = wb_req & ~bench_own & ~other;
  assign sv_gnt = sv_req & ~bench_own & ~other & ~wb_req;

  wire         ram_ce    = bench_own ? bench_ce : (other | wb_req | sv_gnt);
  wire         ram_we    = bench_own ? bench_we : ~other & (wb_req ? wb_we : sv_we);
  wire [7:0]   ram_addr  = bench_own ? bench_addr : other ? other_addr : wb_req ? {wb_rb, wb_word} : sv_addr;
  wire [127:0] ram_wdata = bench_own ? bench_wdata : wb_req ? wb_words[wb_word] : sv_wdata;

  sram_256x128 u_ram (
    .clk        (clk),
    .test_enable(1'b0),
    .ce         (ram_ce),
    .we         (ram_we),
    .addr       (ram_addr),
    .wdata      (ram_wdata),
    .rdata      (rec_rdata)
  );

  // write-back port sequence as in the cross-accumulator
  localparam [2:0] WB_IDLE  = 3'd0;
  localparam [2:0] WB_READ  = 3'd1;
  localparam [2:0] WB_WAIT  = 3'd2;
  localparam [2:0] WB_LOAD  = 3'd3;
  localparam [2:0] WB_WRITE = 3'd4;

  reg          wb_start;
  reg  [2:0]   wb_state;
  reg  [2:0]   wb_wait;
  reg          wb_list;

  always @(posedge clk)
    if (rst) begin
      wb_state <= WB_IDLE;
      wb_req   <= 1'b0;
      wb_we    <= 1'b0;
      wb_word  <= 2'd0;
      wb_list  <= 1'b0;
    end else begin
      wb_list <= 1'b0;
      case (wb_state)
        WB_IDLE:
          if (wb_start) begin
            wb_state <= WB_READ;
            wb_req   <= 1'b1;
            wb_we    <= 1'b0;
            wb_word  <= 2'd0;
          end
        WB_READ:
          if (wb_gnt) begin
            wb_req  <= 1'b0;
            wb_word <= wb_word + 2'd1;
            if (wb_word == 2'd3) begin
              wb_state <= WB_WAIT;
              wb_wait  <= 3'd0;
            end
          end else begin
            wb_req <= 1'b1;
          end
        // the last result comes five cycles after the last read
        WB_WAIT: begin
          wb_wait <= wb_wait + 3'd1;
          if (wb_wait == 3'd4)
            wb_state <= WB_LOAD;
        end
        WB_LOAD: begin
          wb_state <= WB_WRITE;
          wb_req   <= 1'b1;
          wb_we    <= 1'b1;
        end
        default:
          if (wb_gnt) begin
            wb_word <= wb_word + 2'd1;
            if (wb_word == 2'd3) begin
              wb_state <= WB_IDLE;
              wb_req   <= 1'b0;
              wb_we    <= 1'b0;
              wb_list  <= 1'b1;
            end
          end
      endcase
    end

  assign list_req = solve_req | wb_list;
  assign list_rb  = wb_list ? wb_rb : solve_rb;

  reg  [127:0] vectors [0:MAX_WORDS-1];
  reg  [127:0] expect_words [0:38];
  reg  [127:0] old_words [0:38];
  reg  [127:0] new_words [0:38];
  reg  [1023:0] vector_file;

  integer errors;
  integer cycles;
  integer stall_pct;
  integer burst;
  integer seed;

  initial begin
    clk = 1'b0;
    forever #0.452 clk = ~clk;
  end

  // stalls in bursts of one to eight cycles
  initial begin
    other      = 1'b0;
    other_addr = 8'd0;
    burst      = 0;
    stall_pct  = 0;
    forever begin
      @(negedge clk);
      if (burst > 0) begin
        burst = burst - 1;
      end else if (stall_pct > 0 && ($urandom % 100) < stall_pct) begin
        burst = $urandom % 8;
      end else begin
        burst = -1;
      end
      other      = (burst >= 0);
      other_addr = $urandom;
      if (burst < 0)
        burst = 0;
    end
  end

  // A solve that the write-back cuts short can start again at once or later.
  // The cases of a write-back during the record reads therefore leave the pick
  // order, the solve length and the float24 weights unchecked and check the
  // weight words whole.
  reg            rewriting;

  // the picked RB must be the lowest one pending
  reg  [RBS-1:0] pending_model;
  reg  [RBS-1:0] pending_next;
  reg            check_pick;
  reg  [5:0]     expect_pick;
  integer        k;

  function [5:0] lowest;
    input [RBS-1:0] set;
    integer i;
    begin
      lowest = 6'd0;
      for (i = RBS - 1; i >= 0; i = i - 1)
        if (set[i])
          lowest = i;
    end
  endfunction

  always @(posedge clk) begin
    if (check_pick && !rewriting && !(busy && sv_addr == {expect_pick, 2'b00})) begin
      $display("ERROR: solve of RB %0d expected to start, busy %b addr %0d", expect_pick, busy, sv_addr);
      errors = errors + 1;
    end
    check_pick <= 1'b0;
    if (rst || clear) begin
      pending_model <= {RBS{1'b0}};
    end else begin
      pending_next = pending_model;
      if (!busy && pending_model != 0) begin
        expect_pick <= lowest(pending_model);
        pending_next[lowest(pending_model)] = 1'b0;
        check_pick <= 1'b1;
      end
      if (list_req)
        pending_next[list_rb] = 1'b1;
      pending_model <= pending_next;
    end
  end

  // every float24 weight as it enters the output conversion
  integer float_base;
  integer float_checks;
  reg [127:0] float_word;
  reg [35:0]  float_expect;

  always @(posedge clk)
    if (!rst && !rewriting && dut.p0_op == 3'd6) begin
      float_word   = vectors[float_base + 384 + 2 * current_rb + dut.p0_d / 3];
      float_expect = float_word[36 * (dut.p0_d % 3) +: 36];
      float_checks = float_checks + 1;
      if (dut.operand_a !== float_expect) begin
        $display("ERROR: RB %0d weight component %0d is %h, expected %h", current_rb, dut.p0_d,
                 dut.operand_a, float_expect);
        errors = errors + 1;
      end
    end

  // port checks, solve lengths and pivot count
  reg          busy_q;
  reg          after_clear;
  integer      solve_cycles;
  integer      round_max;
  integer      round_sum;
  integer      round_count;
  integer      idle_max;
  integer      idle_sum;
  integer      idle_count;
  integer      pivots;
  integer      completions;
  integer      current_rb;

  always @(posedge clk) begin
    if (rst) begin
      busy_q       <= 1'b0;
      solve_cycles = 0;
    end else begin
      busy_q <= busy;
      if (busy && !busy_q)
        current_rb = sv_addr[7:2];
      if (busy)
        solve_cycles = solve_cycles + 1;
      if (sv_req && sv_gnt) begin
        if (after_clear) begin
          $display("ERROR: record access at %0d after a clear", sv_addr);
          errors = errors + 1;
        end
        if (sv_we && (sv_addr < 8'd208 || sv_addr > 8'd246)) begin
          $display("ERROR: write outside the weight store at %0d", sv_addr);
          errors = errors + 1;
        end
        if (!sv_we && sv_addr[7:2] != current_rb && (sv_addr < 8'd208 || sv_addr > 8'd246)) begin
          $display("ERROR: read of word %0d during the solve of RB %0d", sv_addr, current_rb);
          errors = errors + 1;
        end
        // the next write lands on a busy-falling edge at the latest
        if (sv_we && !busy) begin
          $display("ERROR: write while not busy");
          errors = errors + 1;
        end
      end
      if (pivot_inc)
        pivots = pivots + 1;
      if (!busy && busy_q) begin
        completions = completions + 1;
        if (solve_cycles > round_max)
          round_max = solve_cycles;
        round_sum   = round_sum + solve_cycles;
        round_count = round_count + 1;
        if (stall_pct == 0 && !rewriting && solve_cycles > LIMIT) begin
          $display("ERROR: solve took %0d cycles with an idle port", solve_cycles);
          errors = errors + 1;
        end
        solve_cycles = 0;
      end
    end
  end

  // weights written while the write-back replaces the record
  reg  [127:0] rewrite_vectors [0:16*RBS-1];
  reg  [1023:0] rewrite_file;
  reg          rewrite_mode;
  reg  [127:0] first_weights [0:1];
  reg  [127:0] second_weights [0:1];
  reg  [127:0] store_before [0:1];
  reg  [127:0] written [0:1];
  reg  [127:0] mask;
  reg          two_words;
  reg          match_first;
  reg          match_second;
  reg          group_first;
  reg          group_second;
  reg          group_open;
  reg          last_second;
  integer      case_rb;
  integer      weight_first;
  integer      word;
  integer      wb_writes;
  integer      first_sets;
  integer      second_sets;
  integer      reads_before;
  integer      reads_after;
  integer      straddles;
  integer      clock_count;
  integer      solver_at;
  integer      wb_at;
  integer      listed_at;
  integer      last_write_at;

  // lanes of the RB in its first (0) or second (1) weight word
  function [127:0] lane_mask;
    input integer rb;
    input integer part;
    integer lane;
    integer index;
    begin
      lane_mask = 128'd0;
      for (lane = 0; lane < 4; lane = lane + 1) begin
        index = 4 * ((3 * rb) / 4 + part) + lane;
        if (index >= 3 * rb && index < 3 * rb + NUM_BRANCHES)
          lane_mask[32*lane +: 32] = 32'hffffffff;
      end
    end
  endfunction

  always @(posedge clk) begin
    clock_count = clock_count + 1;
    if (rewriting && !rst) begin
      if (wb_gnt && wb_we)
        wb_writes = wb_writes + 1;
      if (wb_list)
        listed_at = clock_count;
      if (wb_req && wb_state == WB_READ && wb_at < 0)
        wb_at = clock_count;
      if (busy && !busy_q) begin
        reads_before = 0;
        reads_after  = 0;
        if (solver_at < 0)
          solver_at = clock_count;
      end

      // record reads on both sides of the four writes
      if (sv_req && sv_gnt && !sv_we && sv_addr[7:2] == case_rb) begin
        if (wb_writes == 0)
          reads_before = reads_before + 1;
        else if (wb_writes == 4)
          reads_after = reads_after + 1;
      end
      if (!busy && busy_q && reads_before > 0 && reads_after > 0)
        straddles = straddles + 1;

      // each solve writes one whole set, the weights of record A or of record B
      if (sv_req && sv_gnt && sv_we) begin
        last_write_at = clock_count;
        word = sv_addr - weight_first;
        if (word != 0 && !(word == 1 && two_words)) begin
          $display("ERROR: write of word %0d during the solves of RB %0d", sv_addr, case_rb);
          errors = errors + 1;
        end else begin
          mask         = lane_mask(case_rb, word);
          match_first  = ((sv_wdata ^ first_weights[word]) & mask) == 128'd0;
          match_second = ((sv_wdata ^ second_weights[word]) & mask) == 128'd0;
          written[word] = sv_wdata;
          if (((sv_wdata ^ store_before[word]) & ~mask) != 128'd0) begin
            $display("ERROR: RB %0d's write of word %0d changed lanes of another RB: %h, was %h",
                     case_rb, sv_addr, sv_wdata, store_before[word]);
            errors = errors + 1;
          end
          if (word == 0) begin
            group_first  = match_first;
            group_second = match_second;
            group_open   = two_words;
          end else begin
            if (!group_open) begin
              $display("ERROR: RB %0d's second weight word written without its first", case_rb);
              errors = errors + 1;
            end
            group_first  = group_first & match_first;
            group_second = group_second & match_second;
            group_open   = 1'b0;
          end
          if (!group_open) begin
            last_second = group_second;
            if (group_second) begin
              second_sets = second_sets + 1;
            end else if (group_first) begin
              first_sets = first_sets + 1;
            end else begin
              if (two_words)
                $display("ERROR: RB %0d wrote weights %h %h, record A's are %h %h and record B's %h %h",
                         case_rb, written[0] & lane_mask(case_rb, 0), written[1] & lane_mask(case_rb, 1),
                         first_weights[0] & lane_mask(case_rb, 0), first_weights[1] & lane_mask(case_rb, 1),
                         second_weights[0] & lane_mask(case_rb, 0), second_weights[1] & lane_mask(case_rb, 1));
              else
                $display("ERROR: RB %0d wrote weights %h, record A's are %h and record B's %h",
                         case_rb, written[0] & mask, first_weights[0] & mask, second_weights[0] & mask);
              errors = errors + 1;
            end
          end
        end
      end
    end
  end

  task step;
    begin
      @(negedge clk);
      cycles = cycles + 1;
    end
  endtask

  // loading is garbage while a solve runs, so only the value at the start counts
  reg [15:0] round_loading;

  always @(negedge clk)
    loading = busy ? $urandom : round_loading;

  task port_write;
    input [7:0]   addr;
    input [127:0] data;
    begin
      bench_own   = 1'b1;
      bench_ce    = 1'b1;
      bench_we    = 1'b1;
      bench_addr  = addr;
      bench_wdata = data;
      step;
      bench_ce = 1'b0;
      bench_we = 1'b0;
    end
  endtask

  task port_read;
    input  [7:0]   addr;
    output [127:0] data;
    begin
      bench_own  = 1'b1;
      bench_ce   = 1'b1;
      bench_we   = 1'b0;
      bench_addr = addr;
      step;
      bench_ce = 1'b0;
      data     = rec_rdata;
    end
  endtask

  task compare_store;
    input [255:0] label;
    reg   [127:0] word;
    integer       w;
    integer       bad;
    begin
      bad = 0;
      for (w = 0; w < 39; w = w + 1) begin
        port_read(8'd208 + w, word);
        if (word !== expect_words[w]) begin
          if (bad < 8)
            $display("ERROR: %0s: weight word %0d is %h, expected %h", label, 208 + w, word, expect_words[w]);
          bad = bad + 1;
        end
      end
      bench_own = 1'b0;
      errors = errors + bad;
    end
  endtask

  task request;
    input [5:0] rb;
    begin
      solve_req = 1'b1;
      solve_rb  = rb;
      step;
      solve_req = 1'b0;
    end
  endtask

  task wait_idle;
    integer quiet;
    integer spent;
    begin
      quiet = 0;
      spent = 0;
      while (quiet < 4) begin
        step;
        spent = spent + 1;
        quiet = busy ? 0 : quiet + 1;
        if (spent > 60 * LIMIT * 4) begin
          $display("ERROR: solver still busy after %0d cycles", spent);
          errors = errors + 1;
          quiet = 4;
        end
      end
    end
  endtask

  // lanes of the RBs in done_set take their new weights
  task compose;
    input [RBS-1:0] done_set;
    integer i;
    integer w;
    integer lane;
    begin
      for (w = 0; w < 39; w = w + 1)
        expect_words[w] = old_words[w];
      for (i = 0; i < 3 * RBS; i = i + 1) begin
        w    = i / 4;
        lane = i % 4;
        if (done_set[i / 3])
          expect_words[w][32*lane +: 32] = new_words[w][32*lane +: 32];
      end
    end
  endtask

  // a second write-back of the RB that the solver is reading
  task rewrite_cases;
    reg [127:0] control;
    integer     number;
    integer     start;
    integer     offset;
    integer     list_step;
    integer     wb_step;
    integer     t;
    integer     w;
    integer     total_straddles;
    begin
      rewriting       = 1'b1;
      round_max       = 0;
      round_sum       = 0;
      round_count     = 0;
      total_straddles = 0;
      for (w = 0; w < 16 * RBS; w = w + 1)
        rewrite_vectors[w] = 128'd0;
      $readmemh(rewrite_file, rewrite_vectors);
      for (w = 0; w < 39; w = w + 1) begin
        expect_words[w] = 128'd0;
        port_write(208 + w, 128'd0);
      end
      bench_own = 1'b0;

      number = 0;
      start  = 0;
      while (start < 16 * RBS && rewrite_vectors[start][40]) begin
        control       = rewrite_vectors[start];
        round_loading = control[15:0];
        case_rb       = control[29:24];
        offset        = control[39:32] - 64;
        weight_first  = 208 + (3 * case_rb) / 4;
        two_words     = (3 * case_rb) % 4 + NUM_BRANCHES - 1 > 3;

        // record A in place, record B for the write-back
        for (w = 0; w < 4; w = w + 1) begin
          port_write(4 * case_rb + w, rewrite_vectors[start + 1 + w]);
          wb_words[w] = rewrite_vectors[start + 5 + w];
        end
        for (w = 0; w < 2; w = w + 1) begin
          store_before[w]   = rewrite_vectors[start + 9 + w];
          second_weights[w] = rewrite_vectors[start + 11 + w];
          first_weights[w]  = rewrite_vectors[start + 13 + w];
        end
        port_write(weight_first, store_before[0]);
        expect_words[weight_first - 208] = store_before[0];
        if (two_words) begin
          port_write(weight_first + 1, store_before[1]);
          expect_words[weight_first - 207] = store_before[1];
        end
        bench_own = 1'b0;

        wb_rb         = case_rb;
        wb_writes     = 0;
        first_sets    = 0;
        second_sets   = 0;
        group_open    = 1'b0;
        last_second   = 1'b0;
        straddles     = 0;
        solver_at     = -1;
        wb_at         = -1;
        listed_at     = -1;
        last_write_at = -1;
        pivots        = 0;
        stall_pct     = control[23:16];

        // The bench's request stands for the first write-back's listing. The
        // solver asks for its first read two cycles after a request and the
        // write-back one cycle after its start.
        list_step = offset < -1 ? -offset - 1 : 0;
        wb_step   = list_step + offset + 1;
        for (t = 0; t <= list_step || t <= wb_step; t = t + 1) begin
          solve_req = (t == list_step);
          solve_rb  = case_rb;
          wb_start  = (t == wb_step);
          step;
        end
        solve_req = 1'b0;
        wb_start  = 1'b0;
        t = 0;
        while (listed_at < 0 && t < 4 * LIMIT) begin
          step;
          t = t + 1;
        end
        if (listed_at < 0) begin
          $display("ERROR: write-back of RB %0d did not end", case_rb);
          errors = errors + 1;
        end
        wait_idle;
        stall_pct = 0;

        if (pivots != 0) begin
          $display("ERROR: case %0d, RB %0d: %0d pivot failures, both records solve", number, case_rb, pivots);
          errors = errors + 1;
        end
        if (!last_second) begin
          $display("ERROR: case %0d, RB %0d: the last weights written are not record B's", number, case_rb);
          errors = errors + 1;
        end
        // The solve in flight at the listing ends within LIMIT, and the RB
        // leaves the list then and is solved within LIMIT more.
        if (control[23:16] == 0 && last_write_at - listed_at > 2 * LIMIT) begin
          $display("ERROR: case %0d, RB %0d: last weights written %0d cycles after the listing", number, case_rb,
                   last_write_at - listed_at);
          errors = errors + 1;
        end
        expect_words[weight_first - 208] = second_weights[0];
        if (two_words)
          expect_words[weight_first - 207] = second_weights[1];
        compare_store("after the case");

        $display("case %0d: RB %0d, write-back from cycle %0d of the solve, stall %0d%%, %0d solves read across it, record A's weights written %0d times, record B's %0d, %0d pivot failures",
                 number, case_rb, wb_at - solver_at, control[23:16], straddles, first_sets, second_sets, pivots);
        total_straddles = total_straddles + straddles;
        number = number + 1;
        start  = start + 16;
      end

      $display("%0d cases, %0d solves read the record across the write-back, %0d cycles, %0d errors",
               number, total_straddles, cycles, errors);
      if (errors == 0 && number > 0)
        $display("UNIT PASS");
      else
        $display("UNIT FAIL");
    end
  endtask

  integer round;
  integer base;
  integer count;
  integer fails;
  integer flags;
  integer clear_after;
  integer clear_offset;
  integer i;
  integer gap;
  integer total_max;
  integer total_solves;
  reg [127:0] control;
  reg [RBS-1:0] done_set;

  initial begin
    errors        = 0;
    cycles        = 0;
    pivots        = 0;
    completions   = 0;
    idle_max      = 0;
    idle_sum      = 0;
    idle_count    = 0;
    total_max     = 0;
    total_solves  = 0;
    round_loading = 16'd0;
    after_clear   = 1'b0;
    bench_own     = 1'b0;
    bench_ce      = 1'b0;
    bench_we      = 1'b0;
    bench_addr    = 8'd0;
    bench_wdata   = 128'd0;
    solve_req     = 1'b0;
    solve_rb      = 6'd0;
    clear         = 1'b0;
    check_pick    = 1'b0;
    current_rb    = 0;
    rewriting     = 1'b0;
    wb_start      = 1'b0;
    wb_rb         = 6'd0;
    clock_count   = 0;
    rewrite_mode  = $value$plusargs("rewrite=%s", rewrite_file);
    if (!$value$plusargs("vectors=%s", vector_file))
      vector_file = "tests/unit/solver/vectors_3.hex";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    k = $urandom(seed);
    for (i = 0; i < MAX_WORDS; i = i + 1)
      vectors[i] = 128'd0;
    if (!rewrite_mode)
      $readmemh(vector_file, vectors);

    rst = 1'b1;
    repeat (4) step;
    rst = 1'b0;
    step;

    if (rewrite_mode) begin
      rewrite_cases;
    end else begin
      round        = 0;
      base         = 0;
      float_base   = 0;
      float_checks = 0;
      while (vectors[base][39:32] != 0) begin
        control      = vectors[base];
        round_loading = control[15:0];
        count        = control[39:32];
        fails        = control[47:40];
        flags        = control[31:24];
        clear_after  = control[55:48];
        clear_offset = control[63:56];
        float_base   = base;
        round_max    = 0;
        round_sum    = 0;
        round_count  = 0;
        pivots       = 0;
        stall_pct    = 0;

        // preload records and the old weight store
        for (i = 0; i < 208; i = i + 1)
          port_write(i, vectors[base + 64 + i]);
        for (i = 0; i < 39; i = i + 1) begin
          old_words[i] = vectors[base + 272 + i];
          new_words[i] = vectors[base + 320 + i];
          port_write(208 + i, old_words[i]);
        end
        bench_own = 1'b0;
        stall_pct = control[23:16];

        if (flags[0]) begin
          // clear during the solve that follows clear_after finished ones
          completions = 0;
          for (i = 0; i < count; i = i + 1)
            request(vectors[base + 1 + i]);
          while (completions < clear_after)
            step;
          while (!busy)
            step;
          repeat (clear_offset) step;
          clear = 1'b1;
          step;
          clear = 1'b0;
          after_clear = 1'b1;
          repeat (3 * LIMIT) begin
            step;
            if (busy) begin
              $display("ERROR: solver busy after a clear");
              errors = errors + 1;
            end
          end
          after_clear = 1'b0;
          stall_pct = 0;
          done_set = {RBS{1'b0}};
          for (i = 0; i < clear_after; i = i + 1)
            done_set[vectors[base + 1 + i]] = 1'b1;
          compose(done_set);
          compare_store("after the clear");

          // a request in the cycle of a clear is dropped as well
          solve_req = 1'b1;
          solve_rb  = vectors[base + 1 + clear_after];
          clear     = 1'b1;
          step;
          solve_req = 1'b0;
          clear     = 1'b0;
          repeat (20) begin
            step;
            if (busy) begin
              $display("ERROR: request taken in the cycle of a clear");
              errors = errors + 1;
            end
          end
          stall_pct = control[23:16];
          for (i = clear_after; i < count; i = i + 1)
            request(vectors[base + 1 + i]);
          wait_idle;
        end else begin
          for (i = 0; i < count; i = i + 1) begin
            gap = $urandom % 4;
            if (gap == 3)
              gap = $urandom % 300;
            repeat (gap) step;
            request(vectors[base + 1 + i]);
          end
          wait_idle;
        end

        stall_pct = 0;
        for (i = 0; i < 39; i = i + 1)
          expect_words[i] = new_words[i];
        compare_store("after the round");
        if (pivots != fails) begin
          $display("ERROR: round %0d counted %0d pivot failures, expected %0d", round, pivots, fails);
          errors = errors + 1;
        end
        $display("round %0d: LOADING %0d, stall %0d%%, %0d solves, %0d pivot failures, cycles per solve max %0d mean %0d",
                 round, control[15:0], control[23:16], round_count, pivots, round_max,
                 round_count ? round_sum / round_count : 0);
        if (control[23:16] == 0) begin
          if (round_max > idle_max)
            idle_max = round_max;
          idle_sum   = idle_sum + round_sum;
          idle_count = idle_count + round_count;
        end
        if (round_max > total_max)
          total_max = round_max;
        total_solves = total_solves + round_count;
        round = round + 1;
        base  = base + STRIDE;
      end

      $display("FIGURE solve_cycles_max %0d", idle_max);
      $display("FIGURE solve_cycles_mean %0d", idle_count ? idle_sum / idle_count : 0);
      $display("FIGURE solve_cycles_max_stalled %0d", total_max);
      $display("%0d rounds, %0d solves, %0d float24 weights checked, %0d cycles, %0d errors",
               round, total_solves, float_checks, cycles, errors);
      if (errors == 0 && round > 0)
        $display("UNIT PASS");
      else
        $display("UNIT FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(0.904 * 3000000);
    $display("ERROR: watchdog");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
