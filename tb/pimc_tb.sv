`timescale 1ns/1ps

module pimc_tb;

  localparam int STIM_DEPTH = 1 << 18;
  localparam int MAX_REPORTS = 20;
  localparam int unsigned NEVER = 32'hFFFF_FFFF;
  localparam int STATUS_SETTLE_HCLK = 48;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] ANTENNA = 12'h004;
  localparam logic [11:0] FORGET = 12'h008;
  localparam logic [11:0] LOADING = 12'h00C;
  localparam logic [11:0] FFT_SCALE = 12'h010;
  localparam logic [11:0] STATUS = 12'h014;
  localparam logic [11:0] ID = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h5049_4D43;

  localparam logic [7:0] EVENT_BIN = 8'h01;
  localparam logic [7:0] EVENT_BASIS = 8'h02;
  localparam logic [7:0] EVENT_WRITE = 8'h03;
  localparam logic [7:0] EVENT_READ = 8'h04;
  localparam logic [7:0] EVENT_CHECK = 8'h05;
  localparam logic [7:0] EVENT_END = 8'hFF;

  // status masks
  localparam logic [31:0] STATUS_NO_SYMBOL = 32'hFFFF_FFF0;
  localparam logic [31:0] ALL = 32'hFFFF_FFFF;

  // sources of ul_in and bas_*
  localparam int SOURCE_IDLE = 0;
  localparam int SOURCE_VECTORS = 1;
  localparam int SOURCE_TRAFFIC = 2;
  localparam int SOURCE_RANDOM = 3;

  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  logic [63:0] ul_in;
  wire [63:0] ul_out;
  logic bas_valid;
  logic bas_sos;
  logic [3:0] bas_sym;
  logic [95:0] bas_iq;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  logic scan_en;
  logic [8:0] scan_in;
  wire [8:0] scan_out;

  pimc dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ul_in        (ul_in),
    .ul_out       (ul_out),
    .bas_valid    (bas_valid),
    .bas_sos      (bas_sos),
    .bas_sym      (bas_sym),
    .bas_iq       (bas_iq),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run settings
  string test_name;
  string case_dir;
  int seed;
  real clk_period;
  real hclk_period;
  real clk_high;
  real hclk_high;
  real clk_start;
  real hclk_start;

  int errors;
  int reports;
  int unsigned watchdog_edge;

  // clock edges: count of rising edges so far, read only at falling edges
  int unsigned clk_count;
  int unsigned hclk_count;
  int unsigned edge0;
  int unsigned run_edge0;
  event clk_tick;
  event hclk_tick;

  function automatic int edge_index();
    return int'(clk_count - edge0);
  endfunction

  function automatic void fail(string what);
    errors++;
    if (reports < MAX_REPORTS) begin
      reports++;
      $display("MISMATCH %s t=%0.3f ns edge %0d: %s", test_name, $realtime, edge_index(), what);
    end
  endfunction

  always @(posedge clk) clk_count <= clk_count + 1;
  always @(posedge hclk) hclk_count <= hclk_count + 1;

  // reset state seen by the bench
  int unsigned bin_accept_edge;
  int unsigned ahb_accept_hclk;

  // scoreboard of ul_out: one entry per accepted edge, in order
  typedef struct packed {
    int unsigned sampled;
    logic [63:0] word;
    logic [63:0] expected;
    logic check_value;
    logic changed;
  } lane_t;

  lane_t lane[$];
  logic monitor_on;
  logic [63:0] input_history [0:31];
  int latency_min;
  int latency_max;
  int unsigned bins_matched;

  function automatic void note_latency(int latency);
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
  endfunction

  // an unexpected valid word is looked up among recent inputs to report its latency
  function automatic void unexpected_output(logic [63:0] seen);
    int found;
    found = 0;
    for (int back = 1; back < 32 && found == 0; back++)
      if (input_history[(clk_count + 1 - back) % 32][63:32] == seen[63:32])
        found = back;
    if (found != 0)
      note_latency(found);
    fail($sformatf("unexpected valid ul_out %016h (matches an input %0d edges back)", seen, found));
  endfunction

  function automatic void check_output();
    logic [63:0] seen;
    lane_t head;
    seen = ul_out;
    while (lane.size() > 0 && lane[0].sampled + 8 < clk_count) begin
      fail($sformatf("no output for the word sampled at edge %0d", int'(lane[0].sampled - edge0)));
      void'(lane.pop_front());
    end
    if (lane.size() > 0 && lane[0].sampled + 8 == clk_count) begin
      head = lane.pop_front();
      if (seen[63] === 1'b1 && head.word[63]) begin
        note_latency(9);
        bins_matched++;
        if (head.check_value && seen !== head.expected)
          fail($sformatf("ul_out %016h, expected %016h (input %016h sampled at edge %0d)",
                         seen, head.expected, head.word, int'(head.sampled - edge0)));
        if (head.changed && seen === head.word)
          fail($sformatf("bin %016h sampled at edge %0d left unchanged, though its RB has been solved",
                         head.word, int'(head.sampled - edge0)));
      end else if (seen[63] === 1'b1) begin
        unexpected_output(seen);
      end else if (seen[63] !== 1'b0) begin
        fail($sformatf("ul_out valid bit unknown (%016h)", seen));
      end else if (head.word[63]) begin
        fail($sformatf("bin %016h sampled at edge %0d is missing on ul_out", head.word, int'(head.sampled - edge0)));
      end else if (seen[62:0] !== head.word[62:0]) begin
        fail($sformatf("idle word %016h left as %016h", head.word, seen));
      end
    end else if (seen[63] === 1'b1) begin
      unexpected_output(seen);
    end else if (seen[63] !== 1'b0) begin
      fail($sformatf("ul_out valid bit unknown (%016h)", seen));
    end
  endfunction

  // words still in the pipeline when rst_n falls are dropped from the first edge that sees the reset
  function automatic void drop_pipeline(int unsigned first_reset_edge);
    while (lane.size() > 0 && lane[$].sampled + 8 >= first_reset_edge)
      void'(lane.pop_back());
  endfunction

  // compute-domain inputs, driven at falling edges for the next rising edge
  int source;
  logic [63:0] drive_word;
  logic [63:0] drive_expected;
  logic drive_check;
  logic drive_changed;
  logic drive_basis;
  logic drive_sos;
  logic [3:0] drive_sym;
  logic [95:0] drive_iq;

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [95:0] random96();
    return {$urandom, $urandom, $urandom};
  endfunction

  function automatic logic [63:0] make_bin(logic [2:0] antenna, logic [3:0] symbol, int rb, int subcarrier);
    logic [63:0] word;
    word = random64();
    word[63] = 1'b1;
    word[48:46] = antenna;
    word[45:42] = symbol;
    word[41:36] = 6'(rb);
    word[35:32] = 4'(subcarrier);
    return word;
  endfunction

  function automatic logic [63:0] idle_word();
    logic [63:0] word;
    word = random64();
    word[63] = 1'b0;
    return word;
  endfunction

  // bench traffic for the reset runs: a bin every other edge, with a cap per antenna
  logic traffic_on;
  logic traffic_dense;
  logic [3:0] traffic_symbol;
  int traffic_cap [0:7];
  int traffic_count [0:7];
  logic [2:0] traffic_filler;
  logic forced_pending;
  logic forced_changed;
  logic [63:0] forced_word;

  // planned basis segments
  typedef struct packed {
    int unsigned start;
    int unsigned length;
    logic [3:0] symbol;
  } segment_t;

  segment_t segments[$];

  // cyclic prefix of 80 samples for symbols 0 and 7, 72 otherwise
  function automatic int unsigned symbol_length(logic [3:0] symbol);
    return symbol == 0 || symbol == 7 ? 1104 : 1096;
  endfunction

  function automatic void traffic_inputs(int unsigned upcoming);
    logic [2:0] antenna;
    drive_word = idle_word();
    drive_check = 1'b1;
    if (forced_pending) begin
      drive_word = forced_word;
      drive_check = ~forced_changed;
      drive_changed = forced_changed;
      forced_pending = 1'b0;
      forced_changed = 1'b0;
    end else if (traffic_on && (traffic_dense || upcoming % 2 == 0)) begin
      antenna = 3'($urandom_range(0, 7));
      if (traffic_count[antenna] >= traffic_cap[antenna])
        antenna = traffic_filler;
      drive_word = make_bin(antenna, traffic_symbol, $urandom_range(0, 51), $urandom_range(0, 11));
      if (upcoming >= bin_accept_edge)
        traffic_count[antenna]++;
    end
    drive_expected = drive_word;
    drive_basis = 1'b0;
    drive_sos = 1'b0;
    drive_sym = 4'($urandom);
    drive_iq = random96();
    while (segments.size() > 0 && upcoming >= segments[0].start + segments[0].length)
      void'(segments.pop_front());
    if (segments.size() > 0 && upcoming >= segments[0].start) begin
      drive_basis = 1'b1;
      drive_sos = upcoming == segments[0].start;
      drive_sym = segments[0].symbol;
    end
  endfunction

  function automatic void random_inputs();
    drive_word = random64();
    drive_expected = drive_word;
    drive_check = 1'b0;
    drive_basis = $urandom_range(0, 3) != 0;
    drive_sos = $urandom_range(0, 199) == 0;
    drive_sym = 4'($urandom_range(0, 13));
    drive_iq = random96();
  endfunction

  // vectors
  logic [191:0] stim [0:STIM_DEPTH-1];
  logic [63:0] expect_words [0:STIM_DEPTH-1];
  logic last_sample [0:STIM_DEPTH-1];
  int stim_index;
  int expect_index;
  logic stim_done;
  int unsigned end_edge;
  int unsigned sync_due;
  int sync_count;
  logic sync_pending;

  // tracked configuration and figures of the workload
  logic [2:0] tracked_antenna;
  logic tracked_bypass;
  logic [3:0] basis_symbol;
  logic [3:0] burst_symbol;
  int burst_count;
  int unsigned burst_first;
  int unsigned burst_last;
  real cycles_per_bin;
  int bursts_measured;

  typedef struct packed {
    logic [3:0] symbol;
    int unsigned sample_edge;
  } target_t;

  target_t fft_targets[$];
  int fft_cycles_max;
  int fft_measured;
  int fft_missed;
  logic poll_status;

  function automatic void close_burst();
    real per_bin;
    if (burst_count >= 624) begin
      per_bin = real'(burst_last - burst_first) / real'(burst_count - 1);
      if (per_bin > cycles_per_bin)
        cycles_per_bin = per_bin;
      bursts_measured++;
    end
    burst_count = 0;
  endfunction

  function automatic void note_bin(logic [63:0] word, int unsigned upcoming);
    if (!word[63] || tracked_bypass || word[48:46] != tracked_antenna)
      return;
    if (burst_count > 0 && word[45:42] != burst_symbol)
      close_burst();
    if (burst_count == 0) begin
      burst_first = upcoming;
      burst_symbol = word[45:42];
    end
    burst_last = upcoming;
    burst_count++;
  endfunction

  // AHB master
  typedef struct packed {
    logic write;
    logic poll;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    int unsigned at_hclk;
    int unsigned id;
    int unsigned sampled;
  } transfer_t;

  transfer_t ahb_queue[$];
  transfer_t ahb_current;
  logic ahb_current_valid;
  int unsigned ahb_issued;
  int unsigned ahb_started;
  int unsigned ahb_completed;
  logic [31:0] ahb_read_value [0:255];

  function automatic int unsigned ahb_push(logic write, logic [11:0] address, logic [31:0] data,
                                           logic [31:0] mask, int unsigned at_hclk);
    transfer_t transfer;
    ahb_issued++;
    transfer = '{write: write, poll: 1'b0, address: address, data: data, mask: mask,
                 at_hclk: at_hclk, id: ahb_issued, sampled: 0};
    ahb_queue.push_back(transfer);
    return ahb_issued;
  endfunction

  function automatic void poll_result(logic [31:0] value);
    int hit;
    hit = -1;
    if (value[4] !== 1'b1)
      return;
    foreach (fft_targets[index])
      if (hit < 0 && fft_targets[index].symbol == value[3:0])
        hit = index;
    if (hit < 0)
      return;
    fft_missed += hit;
    repeat (hit)
      void'(fft_targets.pop_front());
    if (int'(clk_count - fft_targets[0].sample_edge) > fft_cycles_max)
      fft_cycles_max = int'(clk_count - fft_targets[0].sample_edge);
    fft_measured++;
    $display("INFO %s: spectra of symbol %0d valid in STATUS %0d cycles after its last sample",
             test_name, value[3:0], clk_count - fft_targets[0].sample_edge);
    void'(fft_targets.pop_front());
  endfunction

  function automatic void finish_transfer();
    logic [31:0] value;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("AHB %s of 0x%03h: hreadyout %b hresp %b", ahb_current.write ? "write" : "read",
                     ahb_current.address, ahb_hreadyout, ahb_hresp));
    if (ahb_current.write) begin
      ahb_hwdata = ahb_current.data;
    end else begin
      value = ahb_hrdata;
      if (ahb_current.poll)
        poll_result(value);
      else
        ahb_read_value[ahb_current.id % 256] = value;
      if ((value & ahb_current.mask) !== (ahb_current.data & ahb_current.mask))
        fail($sformatf("AHB read of 0x%03h at hclk edge %0d returned %08h, expected %08h under mask %08h",
                       ahb_current.address, ahb_current.sampled, value, ahb_current.data, ahb_current.mask));
    end
    if (!ahb_current.poll)
      ahb_completed = ahb_current.id;
    ahb_current_valid = 1'b0;
  endfunction

  function automatic void start_transfer();
    int unsigned upcoming;
    logic take;
    upcoming = hclk_count + 1;
    take = 1'b0;
    if (ahb_queue.size() > 0) begin
      if (ahb_queue[0].at_hclk != 0 && ahb_queue[0].at_hclk < upcoming) begin
        fail($sformatf("AHB transfer to 0x%03h missed its slot at hclk edge %0d", ahb_queue[0].address,
                       ahb_queue[0].at_hclk));
        ahb_queue[0].at_hclk = 0;
      end
      if (ahb_queue[0].at_hclk == upcoming || (ahb_queue[0].at_hclk == 0 && upcoming >= ahb_accept_hclk)) begin
        ahb_current = ahb_queue.pop_front();
        take = 1'b1;
        ahb_started = ahb_current.id;
      end
    end
    if (!take && poll_status && fft_targets.size() > 0 && upcoming >= ahb_accept_hclk) begin
      ahb_current = '{write: 1'b0, poll: 1'b1, address: STATUS, data: 0, mask: 0, at_hclk: 0, id: 0, sampled: 0};
      take = 1'b1;
    end
    if (take) begin
      ahb_current.sampled = upcoming;
      ahb_current_valid = 1'b1;
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = ahb_current.address;
      ahb_hwrite = ahb_current.write;
      ahb_hsize = 3'b010;
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
    end
  endfunction

  always @(negedge hclk) begin
    if (ahb_current_valid)
      finish_transfer();
    start_transfer();
    -> hclk_tick;
  end

  // vector playback
  function automatic void play_events(int unsigned upcoming);
    logic [191:0] event_word;
    int unsigned time_index;
    logic [7:0] kind;
    logic bin_set;
    logic basis_set;
    int unsigned id;
    time_index = upcoming - edge0;
    bin_set = 1'b0;
    basis_set = 1'b0;
    drive_word = 64'd0;
    drive_expected = 64'd0;
    drive_check = 1'b1;
    drive_basis = 1'b0;
    drive_sos = 1'b0;
    drive_sym = 4'd0;
    drive_iq = 96'd0;
    while (!stim_done) begin
      event_word = stim[stim_index];
      kind = event_word[159:152];
      if (event_word[191:160] > time_index)
        break;
      if (event_word[191:160] < time_index)
        fail($sformatf("stimulus event %0d (kind %02h, time %0d) is out of order", stim_index, kind,
                       event_word[191:160]));
      case (kind)
        EVENT_BIN: begin
          if (bin_set)
            fail($sformatf("two bins at time %0d", time_index));
          bin_set = 1'b1;
          drive_word = event_word[63:0];
          if (drive_word[63]) begin
            drive_expected = expect_words[expect_index];
            if (drive_expected[63] !== 1'b1)
              fail($sformatf("expect.hex ends before bin %0d", expect_index));
            expect_index++;
          end
          note_bin(drive_word, upcoming);
        end
        EVENT_BASIS: begin
          if (basis_set)
            fail($sformatf("two basis samples at time %0d", time_index));
          basis_set = 1'b1;
          drive_basis = 1'b1;
          drive_sos = event_word[100];
          drive_sym = event_word[99:96];
          drive_iq = event_word[95:0];
          if (drive_sos)
            basis_symbol = drive_sym;
          if (last_sample[stim_index])
            fft_targets.push_back('{symbol: basis_symbol, sample_edge: upcoming});
        end
        EVENT_WRITE: begin
          id = ahb_push(1'b1, event_word[43:32], event_word[31:0], 32'd0, 0);
          if (event_word[43:34] == CTRL[11:2])
            tracked_bypass = event_word[0];
          if (event_word[43:34] == ANTENNA[11:2])
            tracked_antenna = event_word[2:0];
        end
        EVENT_READ:
          id = ahb_push(1'b0, event_word[43:32], event_word[31:0], event_word[95:64], 0);
        EVENT_CHECK: begin
          sync_pending = 1'b1;
          sync_count = expect_index;
          sync_due = lane.size() > 0 ? lane[$].sampled + 8 : clk_count;
          if (bin_set)
            sync_due = upcoming + 8;
        end
        EVENT_END: begin
          stim_done = 1'b1;
          end_edge = upcoming;
        end
        default:
          fail($sformatf("stimulus event %0d has unknown kind %02h", stim_index, kind));
      endcase
      if (!stim_done)
        stim_index++;
      if (stim_index >= STIM_DEPTH) begin
        fail("stimulus has no END event");
        stim_done = 1'b1;
      end
    end
  endfunction

  // falling edge of clk: check ul_out, then drive the inputs for the next rising edge
  always @(negedge clk) begin
    int unsigned upcoming;
    upcoming = clk_count + 1;
    if (monitor_on)
      check_output();
    drive_changed = 1'b0;
    if (sync_pending && clk_count >= sync_due) begin
      sync_pending = 1'b0;
      if (int'(bins_matched) < sync_count)
        fail($sformatf("%0d of %0d expected outputs seen at a check point", bins_matched, sync_count));
    end
    case (source)
      SOURCE_VECTORS: play_events(upcoming);
      SOURCE_TRAFFIC: traffic_inputs(upcoming);
      SOURCE_RANDOM: random_inputs();
      default: begin
        drive_word = 64'd0;
        drive_expected = 64'd0;
        drive_check = 1'b1;
        drive_basis = 1'b0;
        drive_sos = 1'b0;
        drive_sym = 4'd0;
        drive_iq = 96'd0;
      end
    endcase
    ul_in = drive_word;
    bas_valid = drive_basis;
    bas_sos = drive_basis & drive_sos;
    bas_sym = drive_sym;
    bas_iq = drive_iq;
    input_history[upcoming % 32] = drive_word;
    if (upcoming >= bin_accept_edge)
      lane.push_back('{sampled: upcoming, word: drive_word, expected: drive_expected, check_value: drive_check,
                       changed: drive_changed});
    if (clk_count > watchdog_edge) begin
      fail("watchdog: the run did not finish in time");
      finish_run();
    end
    -> clk_tick;
  end

  // helpers for the sequences
  task automatic clk_wait(int cycles);
    repeat (cycles) @(clk_tick);
  endtask

  task automatic hclk_wait(int cycles);
    repeat (cycles) @(hclk_tick);
  endtask

  task automatic ahb_wait(int unsigned id);
    wait (ahb_completed >= id);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    ahb_wait(ahb_push(1'b1, address, data, 32'd0, 0));
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] value);
    int unsigned id;
    id = ahb_push(1'b0, address, 32'd0, 32'd0, 0);
    ahb_wait(id);
    value = ahb_read_value[id % 256];
  endtask

  task automatic ahb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask);
    ahb_wait(ahb_push(1'b0, address, expected, mask, 0));
  endtask

  task automatic expect_reset_values(logic [31:0] ctrl, logic [31:0] antenna);
    ahb_expect(CTRL, ctrl, ALL);
    ahb_expect(ANTENNA, antenna, ALL);
    ahb_expect(FORGET, 32'h0000_FD71, ALL);
    ahb_expect(LOADING, 32'h0000_0040, ALL);
    ahb_expect(FFT_SCALE, 32'h0000_02AA, ALL);
    ahb_expect(ID, ID_VALUE, ALL);
    ahb_expect(12'h01C, 32'd0, ALL);
  endtask

  // random values through every register, with the bits each one keeps
  task automatic register_readback();
    logic [31:0] forget;
    logic [31:0] loading;
    logic [31:0] scale;
    forget = $urandom;
    loading = $urandom;
    scale = $urandom;
    ahb_write(FORGET, forget);
    ahb_write(LOADING, loading);
    ahb_write(FFT_SCALE, scale);
    ahb_write(ID, $urandom);
    ahb_write(12'h01C, $urandom);
    ahb_write(12'h800 | 12'($urandom_range(0, 511) * 4), $urandom);
    ahb_expect(FORGET, {16'd0, forget[15:0]}, ALL);
    ahb_expect(LOADING, {16'd0, loading[15:0]}, ALL);
    ahb_expect(FFT_SCALE, {22'd0, scale[9:0]}, ALL);
    ahb_expect(ID, ID_VALUE, ALL);
    ahb_expect(12'h01C, 32'd0, ALL);
    ahb_expect(12'h800 | 12'($urandom_range(0, 511) * 4), 32'd0, ALL);
  endtask

  function automatic logic [31:0] status_word(int stale, int short_rb, int close, int overrun,
                                              logic spectra_valid, logic [3:0] symbol);
    logic [31:0] word;
    word = 32'd0;
    word[3:0] = symbol;
    word[4] = spectra_valid;
    word[11:8] = 4'(overrun > 15 ? 15 : overrun);
    word[15:12] = 4'(stale > 15 ? 15 : stale);
    word[19:16] = 4'(short_rb > 15 ? 15 : short_rb);
    word[23:20] = 4'(close > 15 ? 15 : close);
    return word;
  endfunction

  // polls STATUS until it shows one of two values, then reads it again once the crossing has settled
  task automatic status_expect(logic [31:0] first, logic [31:0] second, logic [31:0] mask, string label,
                               output logic [31:0] value);
    logic matched;
    matched = 1'b0;
    for (int tries = 0; tries < 40 && !matched; tries++) begin
      ahb_read(STATUS, value);
      matched = (value & mask) === (first & mask) || (value & mask) === (second & mask);
      if (!matched)
        hclk_wait(3);
    end
    if (matched) begin
      hclk_wait(STATUS_SETTLE_HCLK);
      ahb_read(STATUS, value);
      matched = (value & mask) === (first & mask) || (value & mask) === (second & mask);
    end
    if (!matched)
      fail($sformatf("%s: STATUS %08h, expected %08h%s under mask %08h", label, value, first,
                     first == second ? "" : $sformatf(" or %08h", second), mask));
  endtask

  task automatic status_is(logic [31:0] expected, logic [31:0] mask, string label);
    logic [31:0] value;
    status_expect(expected, expected, mask, label, value);
  endtask

  task automatic status_clear();
    ahb_write(STATUS, ALL);
    status_is(32'd0, STATUS_NO_SYMBOL, "STATUS after write-one-to-clear");
  endtask

  // traffic epochs: a new symbol, fresh counts, and a cap per antenna
  function automatic void new_epoch(logic [3:0] symbol);
    traffic_symbol = symbol;
    for (int antenna = 0; antenna < 8; antenna++) begin
      traffic_count[antenna] = 0;
      traffic_cap[antenna] = 1 << 30;
    end
  endfunction

  // the filler antenna takes the bins that the caps turn away
  function automatic void set_caps(logic [2:0] first, int first_cap, logic [2:0] second, int second_cap,
                                   logic [2:0] third, int third_cap);
    traffic_cap[first] = first_cap;
    traffic_cap[second] = second_cap;
    traffic_cap[third] = third_cap;
    for (int antenna = 7; antenna >= 0; antenna--)
      if (3'(antenna) != first && 3'(antenna) != second && 3'(antenna) != third)
        traffic_filler = 3'(antenna);
  endfunction

  function automatic logic [2:0] other_antenna(logic [2:0] first, logic [2:0] second, logic [2:0] third);
    logic [2:0] antenna;
    do
      antenna = 3'($urandom_range(0, 7));
    while (antenna == first || antenna == second || antenna == third);
    return antenna;
  endfunction

  // resets in mid-run, asserted and released away from clock edges
  int unsigned rst_assert_edge;
  int unsigned rst_release_edge;
  int unsigned hreset_assert_hclk;
  int unsigned hreset_release_hclk;

  task automatic assert_rst_n();
    rst_n = 1'b0;
    rst_assert_edge = clk_count + 1;
    bin_accept_edge = NEVER;
    drop_pipeline(rst_assert_edge);
  endtask

  task automatic release_rst_n();
    rst_n = 1'b1;
    rst_release_edge = clk_count + 1;
    bin_accept_edge = rst_release_edge + 2;
  endtask

  task automatic assert_hresetn();
    hresetn = 1'b0;
    hreset_assert_hclk = hclk_count + 1;
    ahb_accept_hclk = NEVER;
  endtask

  task automatic release_hresetn();
    hresetn = 1'b1;
    hreset_release_hclk = hclk_count + 1;
    ahb_accept_hclk = hreset_release_hclk + 2;
  endtask

  // initial reset: both resets low for 64 clk cycles, released together before edge 0
  task automatic initial_reset();
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (20) @(clk_tick);
    monitor_on = 1'b1;
    repeat (44) @(clk_tick);
    edge0 = clk_count + 2;
    run_edge0 = edge0;
    bin_accept_edge = edge0 + 2;
    if (test_name != "reset_clk" && test_name != "reset_hclk" && test_name != "reset_both")
      source = SOURCE_VECTORS;
    @(clk_tick);
    #(clk_period / 8);
    rst_n = 1'b1;
    hresetn = 1'b1;
    rst_release_edge = edge0;
    hreset_release_hclk = hclk_count + 1;
    ahb_accept_hclk = hreset_release_hclk + 2;
  endtask

  // model-driven cases
  function automatic logic load_case(string name);
    int file;
    string stim_file;
    string expect_file;
    stim_file = {case_dir, "/", name, "/stim.hex"};
    expect_file = {case_dir, "/", name, "/expect.hex"};
    foreach (stim[index]) begin
      stim[index] = 192'd0;
      expect_words[index] = 64'd0;
      last_sample[index] = 1'b0;
    end
    file = $fopen(stim_file, "r");
    if (file == 0) begin
      fail({"cannot open ", stim_file});
      return 1'b0;
    end
    $fclose(file);
    file = $fopen(expect_file, "r");
    if (file == 0) begin
      fail({"cannot open ", expect_file});
      return 1'b0;
    end
    $fclose(file);
    $readmemh(stim_file, stim);
    $readmemh(expect_file, expect_words);
    return 1'b1;
  endfunction

  // a basis sample is its symbol's last when no sample follows before the next start
  function automatic int scan_case();
    int last;
    logic next_starts;
    last = -1;
    for (int index = 0; index < STIM_DEPTH && last < 0; index++)
      if (stim[index][159:152] == EVENT_END)
        last = index;
    if (last < 0)
      return -1;
    next_starts = 1'b1;
    for (int index = last - 1; index >= 0; index--)
      if (stim[index][159:152] == EVENT_BASIS) begin
        last_sample[index] = next_starts;
        next_starts = stim[index][100];
      end
    return last;
  endfunction

  task automatic end_case(int last);
    clk_wait(12);
    for (int cycles = 0; cycles < 5000 && (ahb_queue.size() > 0 || ahb_current_valid); cycles++)
      @(hclk_tick);
    clk_wait(2);
    if (ahb_queue.size() > 0)
      fail("AHB transfers still queued at the end of the case");
    if (expect_words[expect_index][63] !== 1'b0)
      fail($sformatf("expect.hex holds more words than the %0d valid bins", expect_index));
    if (int'(bins_matched) != expect_index)
      fail($sformatf("%0d valid bins driven, %0d seen on ul_out", expect_index, bins_matched));
    $display("INFO %s: %0d events, %0d valid bins, %0d edges", test_name, last + 1, expect_index,
             end_edge - edge0);
  endtask

  task automatic run_vectors();
    int last;
    last = scan_case();
    if (last < 0) begin
      fail("stimulus has no END event");
      return;
    end
    watchdog_edge = edge0 + stim[last][191:160] + 30000;
    poll_status = test_name == "workload";
    wait (stim_done);
    poll_status = 1'b0;
    end_case(last);
    if (test_name == "workload") begin
      close_burst();
      if (bursts_measured == 0)
        fail("no burst of 624 own bins to measure");
      else
        $display("FIGURE cycles_per_bin %0.2f", cycles_per_bin);
      if (latency_min != 9 || latency_max != 9)
        fail($sformatf("bus latency ranged from %0d to %0d cycles", latency_min, latency_max));
      else
        $display("FIGURE bus_latency_cycles %0d", latency_max);
      if (fft_measured == 0)
        fail("no transform seen through STATUS");
      else
        $display("FIGURE fft_cycles %0d", fft_cycles_max);
      if (fft_missed > 0 || fft_targets.size() > 0)
        $display("INFO %s: %0d symbols not seen valid in STATUS", test_name, fft_missed + fft_targets.size());
    end
  endtask

  // the reset runs end with a model case after one more reset, with other values written before it
  logic [31:0] kept_values [0:2];

  task automatic write_kept(logic [2:0] own);
    logic [2:0] antenna;
    string file_name;
    int file;
    file_name = {case_dir, "/after_rst_n/registers.hex"};
    file = $fopen(file_name, "r");
    if (file == 0) begin
      fail({"cannot open ", file_name});
      return;
    end
    $fclose(file);
    foreach (kept_values[index])
      kept_values[index] = 32'hx;
    $readmemh(file_name, kept_values);
    foreach (kept_values[index])
      if ($isunknown(kept_values[index]))
        fail({"fewer than three values in ", file_name});
    ahb_write(FORGET, kept_values[0]);
    ahb_write(LOADING, kept_values[1]);
    ahb_write(FFT_SCALE, kept_values[2]);
    hclk_wait(200);

    // bins of symbols 14 and 15 make the values active whatever the last symbol was, and leave a last symbol
    // that differs from the first one of the case
    antenna = other_antenna(own, own, own);
    forced_word = make_bin(antenna, 4'd14, 0, 0);
    forced_pending = 1'b1;
    clk_wait(4);
    forced_word = make_bin(antenna, 4'd15, 0, 0);
    forced_pending = 1'b1;
    clk_wait(4);
    traffic_on = 1'b0;
    clk_wait(20);
  endtask

  // time 0 of the case is edge first_edge
  task automatic play_case_after(string name, int unsigned first_edge);
    int last;
    if (!load_case(name))
      return;
    last = scan_case();
    if (last < 0) begin
      fail("stimulus has no END event");
      return;
    end
    edge0 = first_edge;
    $display("INFO %s: %s from edge %0d of the run", test_name, name, edge0 - run_edge0);
    wait (clk_count >= edge0);
    stim_index = 0;
    expect_index = 0;
    stim_done = 1'b0;
    sync_pending = 1'b0;
    bins_matched = 0;
    watchdog_edge = edge0 + stim[last][191:160] + 30000;
    source = SOURCE_VECTORS;
    wait (stim_done);
    end_case(last);
  endtask

  // rst_n alone, swept over the cycles of a configuration transfer
  task automatic run_reset_clk();
    logic [2:0] antenna;
    logic [2:0] previous;
    logic [2:0] third;
    logic [3:0] symbol;
    int unsigned id;
    real phase;

    watchdog_edge = clk_count + 200000;
    source = SOURCE_TRAFFIC;
    antenna = 3'($urandom_range(1, 7));
    symbol = 4'd1;

    // baseline
    ahb_write(ANTENNA, 32'(antenna));
    ahb_write(CTRL, 32'd0);
    hclk_wait(200);
    symbol++;
    new_epoch(symbol);
    set_caps(antenna, 6, antenna, 6, antenna, 6);
    clk_wait(100);
    traffic_on = 1'b0;
    status_is(status_word(traffic_count[antenna], 0, 0, 0, 0, 0), STATUS_NO_SYMBOL, "baseline");

    for (int offset = 0; offset < 32; offset++) begin
      previous = antenna;
      antenna = other_antenna(previous, previous, previous);
      third = other_antenna(previous, antenna, antenna);
      phase = clk_period * (0.1 + 0.3 * real'($urandom_range(0, 100)) / 100.0);
      traffic_on = 1'b1;
      clk_wait($urandom_range(16, 24));

      // configuration write in flight, reset at this offset
      id = ahb_push(1'b1, ANTENNA, 32'(antenna), 32'd0, 0);
      wait (ahb_started >= id);
      @(clk_tick);
      clk_wait(offset);
      #(phase);
      assert_rst_n();
      new_epoch(symbol);
      set_caps(antenna, 3, previous, 3, third, 3);
      fork
        begin
          ahb_expect(ANTENNA, 32'(antenna), ALL);
          ahb_expect(ID, ID_VALUE, ALL);
          ahb_expect(CTRL, 32'd0, ALL);
        end
        begin
          #(36 * clk_period);
          traffic_dense = 1'b1;
          #(4 * clk_period);
          release_rst_n();
        end
      join
      wait (clk_count >= rst_release_edge + 4);
      @(clk_tick);
      traffic_dense = 1'b0;

      // reset configuration until the resent bundle and a new tag apply the registers
      hclk_wait(100);
      if (traffic_count[antenna] + traffic_count[previous] + traffic_count[third] == 0)
        fail("no own-antenna bins after the reset");
      symbol++;
      new_epoch(symbol);
      set_caps(antenna, 5, previous, 2, third, 1);
      clk_wait(120);
      traffic_on = 1'b0;
      status_is(status_word(traffic_count[antenna], 0, 0, 0, 0, 0), STATUS_NO_SYMBOL,
                    $sformatf("rst_n at offset %0d", offset));
      ahb_expect(ANTENNA, 32'(antenna), ALL);
      register_readback();
    end

    // the kept values apply after rst_n alone
    write_kept(antenna);
    phase = clk_period * (0.1 + 0.3 * real'($urandom_range(0, 100)) / 100.0);
    @(clk_tick);
    #(phase);
    assert_rst_n();
    #(40 * clk_period);
    release_rst_n();
    play_case_after("after_rst_n", rst_release_edge);
  endtask

  // hresetn alone, swept over a configuration transfer and the STATUS transfers
  task automatic run_reset_hclk();
    logic [2:0] antenna;
    logic [2:0] written;
    logic [2:0] lost;
    logic [2:0] restored;
    logic [3:0] symbol;
    int unsigned id;
    int held_count;
    int old_count;
    int new_count;
    logic [31:0] held_status;
    int unsigned restore_hclk;
    logic writes_at_release;
    real phase;

    watchdog_edge = clk_count + 300000;
    source = SOURCE_TRAFFIC;
    antenna = 3'($urandom_range(1, 7));
    symbol = 4'd1;

    ahb_write(ANTENNA, 32'(antenna));
    ahb_write(CTRL, 32'd0);
    hclk_wait(200);

    for (int offset = 0; offset < 48; offset += 2) begin
      writes_at_release = (offset / 2) % 2 == 0;
      written = other_antenna(3'd0, antenna, antenna);
      lost = other_antenna(3'd0, antenna, written);
      phase = clk_period * (0.1 + 0.3 * real'($urandom_range(0, 100)) / 100.0);

      // own bins under the active configuration
      symbol++;
      new_epoch(symbol);
      set_caps(antenna, 4, written, 4, 3'd0, 4);
      traffic_on = 1'b1;
      clk_wait($urandom_range(60, 80));

      // configuration write in flight, hresetn at this offset and a new tag while it is held
      id = ahb_push(1'b1, ANTENNA, 32'(written), 32'd0, 0);
      wait (ahb_started >= id);
      @(clk_tick);
      clk_wait(offset);
      #(phase);
      assert_hresetn();
      clk_wait(2);
      held_count = traffic_count[antenna];
      symbol++;
      new_epoch(symbol);
      set_caps(antenna, 2, written, 5, 3'd0, 1);
      id = ahb_push(1'b0, ID, 32'd0, ALL, hreset_assert_hclk + 3);
      fork
        begin
          #(10 * hclk_period);
          release_hresetn();
        end
      join
      ahb_wait(id);

      // an access at k+1 is ignored and one at k+2 is taken
      if (writes_at_release) begin
        void'(ahb_push(1'b1, ANTENNA, 32'(lost), 32'd0, hreset_release_hclk + 1));
        id = ahb_push(1'b1, ANTENNA, 32'(written), 32'd0, hreset_release_hclk + 2);
      end else begin
        void'(ahb_push(1'b0, ID, 32'd0, ALL, hreset_release_hclk + 1));
        id = ahb_push(1'b0, ID, ID_VALUE, ALL, hreset_release_hclk + 2);
      end
      ahb_wait(id);
      expect_reset_values(32'h1, writes_at_release ? 32'(written) : 32'd0);

      // the tag opened during the reset used the configuration held before it
      hclk_wait(100);
      traffic_on = 1'b0;
      old_count = held_count + traffic_count[antenna];
      new_count = held_count + traffic_count[written];
      status_expect(status_word(old_count, 0, 0, 0, 0, 0), status_word(new_count, 0, 0, 0, 0, 0),
                    STATUS_NO_SYMBOL, $sformatf("hresetn at offset %0d, held configuration", offset), held_status);

      // the reset bundle is bypass, and the restoring writes go out once its tag has opened
      symbol++;
      new_epoch(symbol);
      set_caps(3'd0, 3, written, 2, antenna, 1);
      traffic_on = 1'b1;
      clk_wait(10);
      restored = writes_at_release ? written : other_antenna(3'd0, antenna, antenna);
      restore_hclk = hclk_count;
      void'(ahb_push(1'b1, CTRL, 32'd0, 32'd0, 0));
      if (!writes_at_release)
        void'(ahb_push(1'b1, ANTENNA, 32'(restored), 32'd0, 0));
      clk_wait(110);
      traffic_on = 1'b0;
      status_is(held_status, STATUS_NO_SYMBOL, $sformatf("hresetn at offset %0d, reset bundle", offset));
      wait (hclk_count >= restore_hclk + 200);

      // the restored configuration applies at the next tag
      symbol++;
      new_epoch(symbol);
      set_caps(restored, 5, 3'd0, 2, lost, 1);
      traffic_on = 1'b1;
      clk_wait(120);
      traffic_on = 1'b0;
      status_is(held_status + (32'(traffic_count[restored]) << 12), STATUS_NO_SYMBOL,
                $sformatf("hresetn at offset %0d, restored", offset));

      status_clear();

      // errors counted after a clear has taken its amount are kept, also before its bundle arrives
      if (offset % 8 == 0) begin
        for (int step = 0; step < 10; step++) begin
          if (step == 4) begin
            status_is(32'h0000_4000, STATUS_NO_SYMBOL, "STALE before the clear");
            ahb_wait(ahb_push(1'b1, STATUS, 32'h0000_F000, 32'd0, 0));
            @(hclk_tick);
          end
          forced_word = make_bin(restored, symbol, step, step);
          forced_pending = 1'b1;
          clk_wait(2);
        end
        status_is(32'h0000_6000, STATUS_NO_SYMBOL, $sformatf("hresetn at offset %0d, STALE cleared while counting", offset));
        status_clear();
      end
      antenna = restored;
    end

    // the reset values apply after hresetn alone
    write_kept(antenna);
    assert_hresetn();
    #(10 * hclk_period);
    release_hresetn();
    hclk_wait(4);
    play_case_after("after_reset", clk_count + 2);
  endtask

  // polls STATUS until the spectra of a symbol are valid, failing on those of another one
  task automatic await_spectra(logic [3:0] symbol, logic [3:0] unwanted, int unsigned last_edge);
    logic [31:0] status;
    logic valid_seen;
    valid_seen = 1'b0;
    status = 32'd0;
    while (!valid_seen && int'(clk_count - last_edge) < 20000) begin
      ahb_read(STATUS, status);
      valid_seen = status[4] === 1'b1 && status[3:0] == symbol;
      if (status[4] === 1'b1 && status[3:0] == unwanted)
        fail($sformatf("spectra of symbol %0d, whose start came at edge k+1", unwanted));
    end
    if (!valid_seen)
      fail($sformatf("spectra of symbol %0d not valid after %0d cycles (STATUS %08h)", symbol,
                     clk_count - last_edge, status));
    else
      $display("INFO %s: spectra of symbol %0d valid in STATUS %0d cycles after the last basis sample", test_name,
               symbol, clk_count - last_edge);
  endtask

  // own bin with moderate I/Q, so that a cleaned output cannot saturate back to the input value
  function automatic logic [63:0] moderate_bin(logic [2:0] antenna, logic [3:0] symbol, int rb, int subcarrier);
    logic [63:0] word;
    word = make_bin(antenna, symbol, rb, subcarrier);
    word[15:0] = 16'(int'($urandom_range(0, 16000)) - 8000);
    word[31:16] = 16'(int'($urandom_range(0, 16000)) - 8000);
    return word;
  endfunction

  // five RBs solved under ANTENNA 0, whose weights only the clear after rst_n removes
  task automatic solve_weights(logic [3:0] symbol, int rb);
    int unsigned last_edge;

    source = SOURCE_TRAFFIC;
    traffic_on = 1'b0;
    ahb_write(CTRL, 32'd0);
    ahb_write(ANTENNA, 32'd0);
    ahb_write(FORGET, 32'h0000_FD71);
    ahb_write(LOADING, 32'h0000_0040);
    ahb_write(FFT_SCALE, 32'h0000_02AA);
    hclk_wait(200);

    // the configuration and any clear left pending by the random writes apply at a new tag, and two
    // symbols are sent because the last random bin may already carry the first one
    forced_word = make_bin(3'd1, symbol ^ 4'd1, 0, 0);
    forced_pending = 1'b1;
    clk_wait(4);
    forced_word = make_bin(3'd1, symbol ^ 4'd2, 0, 0);
    forced_pending = 1'b1;

    // transforms queued by the random basis end within two transform times
    clk_wait(9000);
    segments.push_back('{start: clk_count + 4, length: symbol_length(symbol), symbol: symbol});
    last_edge = segments[$].start + segments[$].length - 1;
    wait (clk_count >= last_edge + 500);
    await_spectra(symbol, 4'hF, last_edge);

    // twelve bins per RB, cleaned with zero weights, then the write-backs and solves
    for (int step = 0; step < 5; step++)
      for (int subcarrier = 0; subcarrier < 12; subcarrier++) begin
        forced_word = moderate_bin(3'd0, symbol, rb + step, subcarrier);
        forced_pending = 1'b1;
        clk_wait(2);
      end
    clk_wait(2500);

    forced_word = moderate_bin(3'd0, symbol, rb, 3);
    forced_changed = 1'b1;
    forced_pending = 1'b1;
    clk_wait(20);
  endtask

  // both resets from a random state, then a transform and a few own bins
  task automatic run_reset_both();
    logic [2:0] antenna;
    logic [3:0] symbol;
    logic [3:0] stale_symbol;
    logic [3:0] abandoned;
    int unsigned id;
    int unsigned last_edge;
    int rb;
    logic [3:0] second;
    real phase;

    watchdog_edge = clk_count + 200000;

    for (int round = 0; round < 2; round++) begin

      // random state
      source = SOURCE_RANDOM;
      for (int transfer = 0; transfer < 60; transfer++) begin
        id = ahb_push(1'b1, 12'($urandom_range(0, 7) * 4), $urandom, 32'd0, 0);
        hclk_wait($urandom_range(1, 12));
      end
      ahb_wait(id);

      // second round: solved weights in the store when the resets come. ANTENNA stays at its reset
      // value 0, so no ANTENNA change starts a clear afterwards and only the clear after rst_n removes them.
      if (round == 1) begin
        rb = $urandom_range(0, 40);
        solve_weights(4'($urandom_range(0, 13)), rb);
        source = SOURCE_RANDOM;
        clk_wait(100);
      end

      // both resets at one instant, each held for its minimum
      symbol = 4'($urandom_range(0, round == 0 ? 13 : 11));
      abandoned = 4'((symbol + 5) % 14);
      stale_symbol = 4'((symbol + 9) % 14);
      phase = clk_period * (0.1 + 0.3 * real'($urandom_range(0, 100)) / 100.0);
      @(clk_tick);
      #(phase);
      assert_rst_n();
      assert_hresetn();
      for (int slot = 3; slot < 9; slot++)
        void'(ahb_push(1'b0, 12'($urandom_range(0, 7) * 4), 32'd0, ALL, hreset_assert_hclk + slot));
      fork
        begin
          #(40 * clk_period);
          release_rst_n();
          source = SOURCE_TRAFFIC;
          traffic_on = 1'b0;

          // a bin and a symbol start at k+1 are dropped, those at k+2 are taken
          forced_word = make_bin(3'($urandom), symbol, 1, 1);
          forced_pending = 1'b1;
          if (round == 0) begin
            segments.push_back('{start: rst_release_edge + 1, length: 500, symbol: abandoned});
            segments.push_back('{start: rst_release_edge + 501, length: symbol_length(symbol), symbol: symbol});
          end else begin
            segments.push_back('{start: rst_release_edge + 2, length: symbol_length(symbol), symbol: symbol});
          end
          last_edge = segments[$].start + segments[$].length - 1;
          @(clk_tick);
          forced_word = make_bin(3'($urandom), symbol, 2, 2);
          forced_pending = 1'b1;
        end
        begin
          #(10 * hclk_period);
          release_hresetn();
        end
      join

      // an AHB access at k+1 is ignored and one at k+2 is taken
      void'(ahb_push(1'b1, ANTENNA, 32'd5, 32'd0, hreset_release_hclk + 1));
      id = ahb_push(1'b0, CTRL, 32'h1, ALL, hreset_release_hclk + 2);
      ahb_wait(id);
      expect_reset_values(32'h1, 32'd0);

      antenna = round == 1 ? 3'd0 : 3'($urandom_range(0, 7));
      ahb_write(ANTENNA, 32'(antenna));
      ahb_write(CTRL, 32'd0);
      hclk_wait(200);

      // own bins of another symbol are stale
      for (int step = 0; step < 6; step++) begin
        forced_word = make_bin(step % 3 == 0 ? antenna : antenna + 3'(step), stale_symbol, step, step);
        forced_pending = 1'b1;
        clk_wait(3);
      end
      clk_wait(400);

      // spectra of the symbol taken after the reset
      await_spectra(symbol, abandoned, last_edge);

      // own bins with valid spectra and zero weights are cleaned to their own value
      if (round == 0)
        rb = $urandom_range(0, 40);
      for (int step = 0; step < 5; step++) begin
        forced_word = make_bin(antenna, symbol, rb + step, $urandom_range(0, 11));
        forced_pending = 1'b1;
        @(clk_tick);
        if (step == 3) begin
          forced_word = make_bin(antenna, symbol, rb + step, 11);
          forced_pending = 1'b1;
        end
        @(clk_tick);
        forced_word = make_bin(antenna + 3'd1, symbol, rb, 0);
        forced_pending = 1'b1;
        clk_wait(2);
      end
      clk_wait(20);
      status_is(status_word(2, 4, 1, 0, 1, symbol), ALL, $sformatf("round %0d after both resets", round));
      ahb_expect(ID, ID_VALUE, ALL);

      // the partial sums of the last RB carry their symbol: the same RB in the next symbol drops them
      if (round == 1) begin
        second = symbol ^ 4'd2;
        segments.push_back('{start: clk_count + 4, length: symbol_length(second), symbol: second});
        last_edge = segments[$].start + segments[$].length - 1;
        await_spectra(second, 4'hF, last_edge);
        forced_word = make_bin(antenna, second, rb + 4, $urandom_range(0, 11));
        forced_pending = 1'b1;
        clk_wait(20);
        status_is(status_word(2, 5, 1, 0, 1, second), ALL, "own bin of the next symbol");
      end
    end

    // the reset values apply after both resets
    write_kept(antenna);
    phase = clk_period * (0.1 + 0.3 * real'($urandom_range(0, 100)) / 100.0);
    @(clk_tick);
    #(phase);
    assert_rst_n();
    assert_hresetn();
    fork
      begin
        #(40 * clk_period);
        release_rst_n();
      end
      begin
        #(10 * hclk_period);
        release_hresetn();
      end
    join
    play_case_after("after_reset", rst_release_edge);
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    errors = 0;
    reports = 0;
    clk_count = 0;
    hclk_count = 0;
    edge0 = 0;
    watchdog_edge = 400000;
    bin_accept_edge = NEVER;
    ahb_accept_hclk = NEVER;
    monitor_on = 1'b0;
    latency_min = 1000;
    latency_max = 0;
    bins_matched = 0;
    source = SOURCE_IDLE;
    traffic_on = 1'b0;
    traffic_dense = 1'b0;
    traffic_symbol = 4'd0;
    traffic_filler = 3'd7;
    forced_pending = 1'b0;
    forced_changed = 1'b0;
    forced_word = 64'd0;
    stim_index = 0;
    expect_index = 0;
    stim_done = 1'b0;
    sync_pending = 1'b0;
    sync_count = 0;
    sync_due = 0;
    tracked_antenna = 3'd0;
    tracked_bypass = 1'b1;
    basis_symbol = 4'd0;
    burst_count = 0;
    burst_symbol = 4'd0;
    cycles_per_bin = 0.0;
    bursts_measured = 0;
    fft_cycles_max = 0;
    fft_measured = 0;
    fft_missed = 0;
    poll_status = 1'b0;
    ahb_issued = 0;
    ahb_started = 0;
    ahb_completed = 0;
    ahb_current_valid = 1'b0;
    foreach (input_history[index])
      input_history[index] = 64'd0;
    for (int antenna = 0; antenna < 8; antenna++) begin
      traffic_cap[antenna] = 1 << 30;
      traffic_count[antenna] = 0;
    end

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    case_dir = "tests/cases";
    void'($value$plusargs("case_dir=%s", case_dir));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    clk_period = 0.904224;
    void'($value$plusargs("period_ns=%f", clk_period));
    hclk_period = 4.069;

    // half periods on the 1 ps grid; the low phase takes the remainder
    clk_high = real'(int'(clk_period * 500.0)) / 1000.0;
    hclk_high = real'(int'(hclk_period * 500.0)) / 1000.0;
    clk_start = test_name == "reset_both" ? real'($urandom_range(0, 900)) / 1000.0 : 0.0;
    hclk_start = real'($urandom_range(100, 4000)) / 1000.0;

    rst_n = 1'b0;
    hresetn = 1'b0;
    ul_in = 64'd0;
    bas_valid = 1'b0;
    bas_sos = 1'b0;
    bas_sym = 4'd0;
    bas_iq = 96'd0;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'd0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = 32'd0;
    ahb_hready = 1'b1;
    scan_en = 1'b0;
    scan_in = 9'd0;
    clk = 1'b0;
    hclk = 1'b0;

    $display("INFO %s: seed %0d, clk %0.6f ns, hclk %0.3f ns starting at %0.3f ns", test_name, seed, clk_period,
             hclk_period, hclk_start);

    if (test_name != "reset_clk" && test_name != "reset_hclk" && test_name != "reset_both") begin
      if (!load_case(test_name))
        finish_run();
    end

    fork
      begin
        #(clk_start);
        forever begin
          clk = 1'b1;
          #(clk_high);
          clk = 1'b0;
          #(clk_period - clk_high);
        end
      end
      begin
        #(hclk_start);
        forever begin
          hclk = 1'b1;
          #(hclk_high);
          hclk = 1'b0;
          #(hclk_period - hclk_high);
        end
      end
    join_none

    initial_reset();
    case (test_name)
      "reset_clk": run_reset_clk();
      "reset_hclk": run_reset_hclk();
      "reset_both": run_reset_both();
      default: run_vectors();
    endcase
    clk_wait(12);
    $display("INFO %s: %0d cycles from edge 0", test_name, int'(clk_count - run_edge0));
    finish_run();
  end

endmodule
