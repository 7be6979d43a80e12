`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.vh"

  localparam PERIOD = 5.0;
  localparam BUS_LATENCY = 9;
  localparam BUS_WORDS = 24;
  localparam ID_ADDRESS = 12'h018;
  localparam ID_VALUE = 32'h50494D43;
  localparam MAX_REPORTS = 5;
  localparam SHIFT_CYCLES = 2 * LONGEST + 8;
  localparam STIM_DEPTH = 4096;
  localparam EXPECT_DEPTH = 1024;
  localparam QUEUE_DEPTH = 64;
  localparam CASE_CYCLES = 20000;

  localparam EVENT_BIN = 8'h01;
  localparam EVENT_BASIS = 8'h02;
  localparam EVENT_WRITE = 8'h03;
  localparam EVENT_READ = 8'h04;
  localparam EVENT_CHECK = 8'h05;
  localparam EVENT_END = 8'hFF;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n = 1'b1;
  reg hresetn = 1'b1;
  reg [63:0] ul_in = 64'd0;
  wire [63:0] ul_out;
  reg bas_valid = 1'b0;
  reg bas_sos = 1'b0;
  reg [3:0] bas_sym = 4'd0;
  reg [95:0] bas_iq = 96'd0;
  reg ahb_hsel = 1'b0;
  reg [11:0] ahb_haddr = 12'd0;
  reg [1:0] ahb_htrans = 2'd0;
  reg ahb_hwrite = 1'b0;
  reg [2:0] ahb_hsize = 3'd2;
  reg [31:0] ahb_hwdata = 32'd0;
  reg ahb_hready = 1'b1;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  reg scan_en = 1'b1;
  reg [8:0] scan_in = 9'd0;
  wire [8:0] scan_out;

  // hclk runs a quarter period behind clk, so the two domains never share an edge
  always #(PERIOD / 2) clk = ~clk;
  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) hclk = ~hclk;
  end

  pimc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ul_in         (ul_in),
    .ul_out        (ul_out),
    .bas_valid     (bas_valid),
    .bas_sos       (bas_sos),
    .bas_sym       (bas_sym),
    .bas_iq        (bas_iq),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // pattern bit of a chain at a shift cycle
  function pattern(input integer chain, input integer cycle);
    reg [31:0] mix;
    begin
      mix = (chain + 1) * 32'h9E3779B9 ^ cycle * 32'h85EBCA6B;
      mix = mix ^ (mix >> 15);
      mix = mix * 32'h2C1B3C6D;
      mix = mix ^ (mix >> 12);
      pattern = mix[9];
    end
  endfunction

  function [63:0] bus_word(input integer index);
    reg [31:0] high;
    reg [31:0] low;
    begin
      high = (index + 7) * 32'h9E3779B9;
      low = (index + 3) * 32'h85EBCA6B ^ high;
      bus_word = {index % 3 != 0, high[30:0], low};
    end
  endfunction

  integer errors = 0;
  integer chain_errors [0:CHAINS-1];
  integer chain_compared [0:CHAINS-1];
  integer chain;

  // scan_in is driven and scan_out sampled at the falling edge of each chain's clock
  task automatic shift_step(input on_hclk, input integer cycle);
    integer index;
    integer length;
    reg expected;
    begin
      for (index = 0; index < CHAINS; index = index + 1) begin
        if (chain_on_hclk(index) == on_hclk) begin
          length = chain_length(index);
          if (cycle >= length) begin
            expected = pattern(index, cycle - length) ^ length[0];
            chain_compared[index] = chain_compared[index] + 1;
            if (scan_out[index] !== expected) begin
              if (chain_errors[index] < MAX_REPORTS)
                $display("MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", index, cycle, scan_out[index],
                         expected);
              chain_errors[index] = chain_errors[index] + 1;
            end
          end
          scan_in[index] = pattern(index, cycle);
        end
      end
    end
  endtask

  integer clk_cycle;
  integer hclk_cycle;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      chain_errors[chain] = 0;
      chain_compared[chain] = 0;
    end
  end

  // shift every chain twice its length, so each stage carries known bits that are all seen at scan_out
  initial begin : shift_clk
    for (clk_cycle = 0; clk_cycle <= SHIFT_CYCLES; clk_cycle = clk_cycle + 1) begin
      @(negedge clk);
      shift_step(1'b0, clk_cycle);
      if (clk_cycle % 500 == 0) begin
        $display("shift cycle %0d of %0d", clk_cycle, SHIFT_CYCLES);
        $fflush;
      end
    end
  end

  initial begin : shift_hclk
    for (hclk_cycle = 0; hclk_cycle <= SHIFT_CYCLES; hclk_cycle = hclk_cycle + 1) begin
      @(negedge hclk);
      shift_step(1'b1, hclk_cycle);
    end
  end

  // model case after the resets: events in clk edges from edge0, one expected word per valid bin
  reg [191:0] stim [0:STIM_DEPTH-1];
  reg [63:0] expect_words [0:EXPECT_DEPTH-1];
  reg [1023:0] stim_file;
  reg [1023:0] expect_file;
  reg [63:0] expected_ring [0:15];
  reg ring_valid [0:15];
  reg [63:0] ring_input [0:15];
  integer ring_time [0:15];
  integer clk_edges = 0;
  integer edge0;
  integer stim_index;
  integer expect_index;
  integer case_errors = 0;
  integer bins_checked = 0;
  integer bins_changed = 0;
  integer reads_checked = 0;
  integer case_time;
  integer slot;
  integer stim_count;
  integer expect_count;
  reg stim_done;
  reg [191:0] event_word;
  reg [7:0] kind;
  reg [63:0] drive_word;
  reg [63:0] drive_expected;
  reg [3:0] last_bus_symbol;
  reg first_case_bin;

  always @(posedge clk) clk_edges <= clk_edges + 1;

  function case_report(input integer count);
    case_report = count <= MAX_REPORTS;
  endfunction

  // register transfers of the case, one at a time
  reg queue_write [0:QUEUE_DEPTH-1];
  reg [11:0] queue_address [0:QUEUE_DEPTH-1];
  reg [31:0] queue_data [0:QUEUE_DEPTH-1];
  reg [31:0] queue_mask [0:QUEUE_DEPTH-1];
  integer queue_head = 0;
  integer queue_tail = 0;
  reg ahb_run = 1'b0;
  reg data_phase = 1'b0;
  reg current_write;
  reg [11:0] current_address;
  reg [31:0] current_data;
  reg [31:0] current_mask;

  always @(negedge hclk) begin
    if (ahb_run) begin
      if (data_phase) begin
        if (current_write) begin
          ahb_hwdata = current_data;
        end else begin
          reads_checked = reads_checked + 1;
          if ((ahb_hrdata & current_mask) !== (current_data & current_mask) || ahb_hreadyout !== 1'b1
              || ahb_hresp !== 1'b0) begin
            case_errors = case_errors + 1;
            if (case_report(case_errors))
              $display("MISMATCH read of %h returned %h, expected %h under mask %h (hreadyout %b, hresp %b)",
                       current_address, ahb_hrdata, current_data, current_mask, ahb_hreadyout, ahb_hresp);
          end
        end
        data_phase = 1'b0;
      end
      if (queue_head != queue_tail) begin
        current_write = queue_write[queue_head % QUEUE_DEPTH];
        current_address = queue_address[queue_head % QUEUE_DEPTH];
        current_data = queue_data[queue_head % QUEUE_DEPTH];
        current_mask = queue_mask[queue_head % QUEUE_DEPTH];
        queue_head = queue_head + 1;
        ahb_hsel = 1'b1;
        ahb_haddr = current_address;
        ahb_htrans = 2'b10;
        ahb_hwrite = current_write;
        data_phase = 1'b1;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
      end
    end
  end

  task push_transfer(input write, input [11:0] address, input [31:0] data, input [31:0] mask);
    begin
      if (queue_tail - queue_head >= QUEUE_DEPTH) begin
        case_errors = case_errors + 1;
        $display("MISMATCH register queue overflow at case time %0d", case_time);
      end else begin
        queue_write[queue_tail % QUEUE_DEPTH] = write;
        queue_address[queue_tail % QUEUE_DEPTH] = address;
        queue_data[queue_tail % QUEUE_DEPTH] = data;
        queue_mask[queue_tail % QUEUE_DEPTH] = mask;
        queue_tail = queue_tail + 1;
      end
    end
  endtask

  // ul_out after edge u+8 carries the word sampled at edge u
  task check_output;
    begin
      slot = (clk_edges - 8) % 16;
      if (ring_valid[slot]) begin
        ring_valid[slot] = 1'b0;
        if (ring_input[slot][63])
          bins_checked = bins_checked + 1;
        if (ul_out !== expected_ring[slot]) begin
          case_errors = case_errors + 1;
          if (case_report(case_errors))
            $display("MISMATCH ul_out %h, expected %h for %h sampled at case time %0d", ul_out, expected_ring[slot],
                     ring_input[slot], ring_time[slot]);
        end
      end
    end
  endtask

  task play_step;
    begin
      case_time = clk_edges + 1 - edge0;
      drive_word = 64'd0;
      drive_expected = 64'd0;
      bas_valid = 1'b0;
      bas_sos = 1'b0;
      bas_sym = 4'd0;
      bas_iq = 96'd0;
      while (!stim_done && stim[stim_index][191:160] <= case_time) begin
        event_word = stim[stim_index];
        kind = event_word[159:152];
        if (event_word[191:160] < case_time || ^event_word === 1'bx) begin
          case_errors = case_errors + 1;
          $display("MISMATCH stimulus event %0d (kind %h) cannot be played at case time %0d", stim_index, kind,
                   case_time);
          stim_done = 1'b1;
        end else begin
          case (kind)
            EVENT_BIN: begin
              drive_word = event_word[63:0];
              drive_expected = drive_word;
              if (drive_word[63]) begin
                if (first_case_bin && drive_word[45:42] == last_bus_symbol) begin
                  case_errors = case_errors + 1;
                  $display("MISMATCH the first bin of the case repeats symbol %0d of the last bus word", last_bus_symbol);
                end
                first_case_bin = 1'b0;
                drive_expected = expect_words[expect_index];
                if (drive_expected[63] !== 1'b1) begin
                  case_errors = case_errors + 1;
                  $display("MISMATCH expect.hex ends before bin %0d", expect_index);
                end
                if (drive_expected !== drive_word)
                  bins_changed = bins_changed + 1;
                expect_index = expect_index + 1;
              end
            end
            EVENT_BASIS: begin
              bas_valid = 1'b1;
              bas_sos = event_word[100];
              bas_sym = event_word[99:96];
              bas_iq = event_word[95:0];
            end
            EVENT_WRITE:
              push_transfer(1'b1, event_word[43:32], event_word[31:0], 32'd0);
            EVENT_READ:
              push_transfer(1'b0, event_word[43:32], event_word[31:0], event_word[95:64]);
            EVENT_CHECK: ;
            EVENT_END:
              stim_done = 1'b1;
            default: begin
              case_errors = case_errors + 1;
              $display("MISMATCH stimulus event %0d has unknown kind %h", stim_index, kind);
              stim_done = 1'b1;
            end
          endcase
          if (!stim_done)
            stim_index = stim_index + 1;
          if (stim_index >= STIM_DEPTH) begin
            case_errors = case_errors + 1;
            $display("MISMATCH stimulus has no END event");
            stim_done = 1'b1;
          end
        end
      end

      // the case ends about 1,000 cycles after its last transfer, which is not waited for here
      if (!stim_done && stim[stim_index][159:152] == EVENT_END)
        stim_done = 1'b1;
      ul_in = drive_word;
      slot = (clk_edges + 1) % 16;
      expected_ring[slot] = drive_expected;
      ring_input[slot] = drive_word;
      ring_time[slot] = case_time;
      ring_valid[slot] = 1'b1;
    end
  endtask

  task play_case;
    integer cycles;
    integer entry;
    integer drain;
    begin
      if (!$value$plusargs("stim=%s", stim_file) || !$value$plusargs("expect=%s", expect_file)
          || !$value$plusargs("stim_words=%d", stim_count) || !$value$plusargs("expect_words=%d", expect_count)
          || stim_count < 1 || stim_count >= STIM_DEPTH || expect_count < 1 || expect_count >= EXPECT_DEPTH) begin
        case_errors = case_errors + 1;
        $display("MISMATCH no case: +stim, +expect and their word counts are missing or too large");
      end else begin
        for (entry = 0; entry < STIM_DEPTH; entry = entry + 1)
          stim[entry] = {192{1'bx}};
        for (entry = 0; entry < EXPECT_DEPTH; entry = entry + 1)
          expect_words[entry] = 64'd0;
        $readmemh(stim_file, stim, 0, stim_count - 1);
        $readmemh(expect_file, expect_words, 0, expect_count - 1);
        for (entry = 0; entry < 16; entry = entry + 1)
          ring_valid[entry] = 1'b0;
        stim_index = 0;
        expect_index = 0;
        stim_done = 1'b0;
        first_case_bin = 1'b1;
        drain = 0;
        ahb_run = 1'b1;
        @(negedge clk);
        edge0 = clk_edges + 1;
        for (cycles = 0; cycles < CASE_CYCLES && !(drain > 12 && queue_head == queue_tail && !data_phase);
             cycles = cycles + 1) begin
          check_output;
          if (stim_done) begin
            ul_in = 64'd0;
            bas_valid = 1'b0;
            drain = drain + 1;
          end else begin
            play_step;
          end
          if (cycles % 1000 == 0) begin
            $display("case cycle %0d", cycles);
            $fflush;
          end
          @(negedge clk);
        end
        if (!stim_done || queue_head != queue_tail) begin
          case_errors = case_errors + 1;
          $display("MISMATCH the case did not end within %0d cycles", CASE_CYCLES);
        end
        for (entry = 0; entry < 16; entry = entry + 1)
          if (ring_valid[entry]) begin
            case_errors = case_errors + 1;
            $display("MISMATCH the word sampled at case time %0d was never compared", ring_time[entry]);
          end
        if (expect_words[expect_index][63] !== 1'b0) begin
          case_errors = case_errors + 1;
          $display("MISMATCH expect.hex holds more words than the %0d valid bins", expect_index);
        end
        if (bins_checked != expect_index) begin
          case_errors = case_errors + 1;
          $display("MISMATCH %0d valid bins driven, %0d compared on ul_out", expect_index, bins_checked);
        end
        if (expect_index == 0 || bins_changed == 0) begin
          case_errors = case_errors + 1;
          $display("MISMATCH the case has no bin that cleaning changes");
        end
        ahb_run = 1'b0;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end
      $display("symbol: %0d valid bins compared with the model (%0d changed by cleaning), %0d reads, %0d errors",
               bins_checked, bins_changed, reads_checked, case_errors);
    end
  endtask

  reg [63:0] sent [0:BUS_WORDS + BUS_LATENCY];
  reg [31:0] read_data;
  integer index;
  integer bus_errors = 0;

  initial begin
    #((SHIFT_CYCLES + 2) * PERIOD);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (chain_on_hclk(chain))
        $display("chain %0d (hclk): %0d flops, %0d bits compared, %0d errors", chain, chain_length(chain),
                 chain_compared[chain], chain_errors[chain]);
      else
        $display("chain %0d (clk): %0d flops, %0d bits compared, %0d errors", chain, chain_length(chain),
                 chain_compared[chain], chain_errors[chain]);
      if (chain_compared[chain] < chain_length(chain))
        chain_errors[chain] = chain_errors[chain] + 1;
      errors = errors + chain_errors[chain];
    end

    // functional operation after the shift starts with both resets
    @(negedge clk);
    scan_en = 1'b0;
    scan_in = 9'd0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (50) @(negedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (20) @(negedge clk);

    // words pass unchanged in bypass, valid or not, nine cycles later
    for (index = 0; index < BUS_WORDS + BUS_LATENCY; index = index + 1) begin
      if (index >= BUS_LATENCY && ul_out !== sent[index - BUS_LATENCY]) begin
        bus_errors = bus_errors + 1;
        if (bus_errors <= MAX_REPORTS)
          $display("MISMATCH ul_out %h, expected %h sent %0d cycles before", ul_out, sent[index - BUS_LATENCY],
                   BUS_LATENCY);
      end
      sent[index] = bus_word(index);
      ul_in = sent[index];
      if (ul_in[63])
        last_bus_symbol = ul_in[45:42];
      @(negedge clk);
    end
    ul_in = 64'd0;
    $display("bus: %0d words through ul_in to ul_out, %0d errors", BUS_WORDS, bus_errors);
    errors = errors + bus_errors;

    // one register read
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = ID_ADDRESS;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(negedge hclk);
    read_data = ahb_hrdata;
    if (read_data !== ID_VALUE || ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      $display("MISMATCH ID read %h, hreadyout %b, hresp %b, expected %h", read_data, ahb_hreadyout, ahb_hresp,
               ID_VALUE);
      errors = errors + 1;
    end else begin
      $display("ahb: ID reads %h", read_data);
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    repeat (2) @(negedge hclk);

    // one symbol through the datapath, checked against the model
    play_case;
    errors = errors + case_errors;

    if (errors == 0)
      $display("SCAN-SHIFT PASS");
    else
      $display("SCAN-SHIFT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
