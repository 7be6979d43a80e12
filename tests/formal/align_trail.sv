module align_trail (
  input  wire         rst,
  input  wire         scan_en,
  input  wire         solve_req,
  input  wire [5:0]   solve_rb,
  input  wire         clear,
  input  wire [15:0]  loading,
  input  wire         sv_gnt,
  input  wire [127:0] rec_rdata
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

  wire         sv_req_gold, sv_req_gate;
  wire         sv_we_gold, sv_we_gate;
  wire [7:0]   sv_addr_gold, sv_addr_gate;
  wire [127:0] sv_wdata_gold, sv_wdata_gate;
  wire         pivot_inc_gold, pivot_inc_gate;
  wire         busy_gold, busy_gate;

  solver gold (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .solve_req(solve_req),
    .solve_rb (solve_rb),
    .clear    (clear),
    .loading  (loading),
    .sv_req   (sv_req_gold),
    .sv_we    (sv_we_gold),
    .sv_addr  (sv_addr_gold),
    .sv_wdata (sv_wdata_gold),
    .sv_gnt   (sv_gnt),
    .rec_rdata(rec_rdata),
    .pivot_inc(pivot_inc_gold),
    .busy     (busy_gold)
  );

  solver_gate gate (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .solve_req(solve_req),
    .solve_rb (solve_rb),
    .clear    (clear),
    .loading  (loading),
    .sv_req   (sv_req_gate),
    .sv_we    (sv_we_gate),
    .sv_addr  (sv_addr_gate),
    .sv_wdata (sv_wdata_gate),
    .sv_gnt   (sv_gnt),
    .rec_rdata(rec_rdata),
    .pivot_inc(pivot_inc_gate),
    .busy     (busy_gate)
  );

  always @(*) begin
    assert (sv_req_gold == sv_req_gate);
    assert (sv_we_gold == sv_we_gate);
    assert (sv_addr_gold == sv_addr_gate);
    assert (sv_wdata_gold == sv_wdata_gate);
    assert (pivot_inc_gold == pivot_inc_gate);
    assert (busy_gold == busy_gate);
  end

  // The registered alignment differs between the copies, so each copy's
  // register is held to its own aligner on the registered operands. This
  // holds from the first clock edge, since the reset enables the clock gate.
  wire [23:0] align_gold;
  wire [23:0] align_gate;

  f24_align u_align_gold (
    .a    (gold.operand_a),
    .b    (gold.operand_b),
    .align(align_gold)
  );

  f24_align_gate u_align_gate (
    .a    (gate.operand_a),
    .b    (gate.operand_b),
    .align(align_gate)
  );

  always @(*)
    if (step != 2'd0) begin
      assert (gold.operand_align == align_gold);
      assert (gate.operand_align == align_gate);
    end

endmodule
