module tb_mul;

  localparam RND = 1 << 13;
  localparam MULS   = 14;
  localparam DOTS   = 6;
  localparam ADDS   = 4;
  localparam TREES  = 18;
  localparam CHECKS = MULS + DOTS + ADDS + TREES + 1;

  reg                clk;
  reg  [31:0]        vectors;
  reg  [31:0]        cycles;
  wire [CHECKS-1:0]  done;
  wire [32*CHECKS-1:0] errors;
  reg  [31:0]        total;
  integer            i;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("vectors=%d", vectors))
      vectors = 200000;
  end

  always #5 clk = ~clk;

  // multipliers
  mul_check #(.AW(16), .BW(16),          .RND(0),   .SEED(11)) mul_16x16      (clk, vectors, done[0],  errors[0*32 +: 32]);
  mul_check #(.AW(16), .BW(16),          .RND(RND), .SEED(12)) mul_16x16_rnd  (clk, vectors, done[1],  errors[1*32 +: 32]);
  mul_check #(.AW(18), .BW(16),          .RND(0),   .SEED(13)) mul_18x16      (clk, vectors, done[2],  errors[2*32 +: 32]);
  mul_check #(.AW(18), .BW(16),          .RND(RND), .SEED(14)) mul_18x16_rnd  (clk, vectors, done[3],  errors[3*32 +: 32]);
  mul_check #(.AW(17), .BW(26),          .RND(0),   .SEED(15)) mul_17x26      (clk, vectors, done[4],  errors[4*32 +: 32]);
  mul_check #(.AW(17), .BW(26),          .RND(RND), .SEED(16)) mul_17x26_rnd  (clk, vectors, done[5],  errors[5*32 +: 32]);
  mul_check #(.AW(25), .BW(25),          .RND(0),   .SEED(17)) mul_25x25      (clk, vectors, done[6],  errors[6*32 +: 32]);
  mul_check #(.AW(25), .BW(25),          .RND(RND), .SEED(18)) mul_25x25_rnd  (clk, vectors, done[7],  errors[7*32 +: 32]);
  mul_check #(.AW(26), .BW(17),          .RND(RND), .SEED(19)) mul_26x17_rnd  (clk, vectors, done[8],  errors[8*32 +: 32]);
  mul_check #(.AW(26), .BW(26),          .RND(0),   .SEED(20)) mul_26x26      (clk, vectors, done[9],  errors[9*32 +: 32]);
  mul_check #(.AW(18), .BW(16), .PW(24), .RND(RND), .SEED(21)) mul_18x16_pw24 (clk, vectors, done[10], errors[10*32 +: 32]);
  mul_check #(.AW(16), .BW(16), .PW(36), .RND(0),   .SEED(22)) mul_16x16_pw36 (clk, vectors, done[11], errors[11*32 +: 32]);
  mul_check #(.AW(24), .BW(24),          .RND(0),   .SEED(23)) mul_24x24      (clk, vectors, done[12], errors[12*32 +: 32]);
  mul_check #(.AW(26), .BW(17), .PW(42), .RND(0),   .SEED(24)) mul_26x17_pw42 (clk, vectors, done[13], errors[13*32 +: 32]);

  // two-product sums and differences
  dot2_check #(.AW(16), .BW(16), .SUB(0), .RND(0),   .SEED(31)) dot_16x16_add     (clk, vectors, done[14], errors[14*32 +: 32]);
  dot2_check #(.AW(16), .BW(16), .SUB(1), .RND(RND), .SEED(32)) dot_16x16_sub_rnd (clk, vectors, done[15], errors[15*32 +: 32]);
  dot2_check #(.AW(18), .BW(16), .SUB(0), .RND(RND), .SEED(33)) dot_18x16_add_rnd (clk, vectors, done[16], errors[16*32 +: 32]);
  dot2_check #(.AW(18), .BW(16), .SUB(1), .RND(RND), .SEED(34)) dot_18x16_sub_rnd (clk, vectors, done[17], errors[17*32 +: 32]);
  dot2_check #(.AW(25), .BW(25), .SUB(0), .RND(0),   .SEED(35)) dot_25x25_add     (clk, vectors, done[18], errors[18*32 +: 32]);
  dot2_check #(.AW(26), .BW(26), .SUB(1), .RND(RND), .SEED(36)) dot_26x26_sub_rnd (clk, vectors, done[19], errors[19*32 +: 32]);

  // final adders
  add_check #(.W(8),  .SEED(41)) add_8  (clk, vectors, done[20], errors[20*32 +: 32]);
  add_check #(.W(32), .SEED(42)) add_32 (clk, vectors, done[21], errors[21*32 +: 32]);
  add_check #(.W(35), .SEED(43)) add_35 (clk, vectors, done[22], errors[22*32 +: 32]);
  add_check #(.W(48), .SEED(44)) add_48 (clk, vectors, done[23], errors[23*32 +: 32]);

  // compressor trees of every height up to 17, and 27
  genvar h;
  generate
    for (h = 0; h < TREES; h = h + 1) begin : tree
      tree_check #(
        .W   (20),
        .ROWS(h < 17 ? h + 1 : 27),
        .SEED(51 + h)
      ) check (clk, vectors, done[24+h], errors[(24+h)*32 +: 32]);
    end
  endgenerate

  compress_check compress (clk, done[CHECKS-1], errors[(CHECKS-1)*32 +: 32]);

  // watchdog well past the longest check
  initial cycles = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (&done || cycles > vectors + 2000) begin
      total = 0;
      for (i = 0; i < CHECKS; i = i + 1)
        total = total + errors[i*32 +: 32];
      $display("%0d vectors per configuration, %0d cycles, %0d mismatches", vectors, cycles, total);
      if (!(&done))
        $display("UNIT FAIL: time-out, done %b", done);
      else if (total != 0)
        $display("UNIT FAIL");
      else
        $display("UNIT PASS");
      $finish;
    end
  end

endmodule
