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
      @(negedge clk);
    end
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

    if (errors == 0)
      $display("SCAN-SHIFT PASS");
    else
      $display("SCAN-SHIFT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
