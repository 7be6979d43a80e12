module dot2_check #(
  parameter AW   = 16,
  parameter BW   = 16,
  parameter PW   = AW + BW + 1,
  parameter SUB  = 0,
  parameter RND  = 0,
  parameter SEED = 1
) (
  input  wire        clk,
  input  wire [31:0] vectors,
  output reg         done,
  output reg  [31:0] errors
);

  reg  [AW-1:0]        a0;
  reg  [BW-1:0]        b0;
  reg  [AW-1:0]        a1;
  reg  [BW-1:0]        b1;
  wire [PW-1:0]        p;
  reg  signed [63:0]   reference;
  reg  [PW-1:0]        expect_1;
  reg  [PW-1:0]        expect_2;
  reg  [1:0]           valid;
  reg  [31:0]          applied;
  reg  [31:0]          checked;
  integer              seed;

  booth_dot2 #(
    .AW (AW),
    .BW (BW),
    .PW (PW),
    .SUB(SUB),
    .RND(RND)
  ) dut (
    .clk(clk),
    .a0 (a0),
    .b0 (b0),
    .a1 (a1),
    .b1 (b1),
    .p  (p)
  );

  // corners: most negative, most negative + 1, -1, 0, 1, most positive
  function [63:0] corner;
    input integer width;
    input integer index;
    begin
      case (index % 6)
        0: corner = -(64'sd1 <<< (width - 1));
        1: corner = -(64'sd1 <<< (width - 1)) + 1;
        2: corner = -64'sd1;
        3: corner = 64'sd0;
        4: corner = 64'sd1;
        default: corner = (64'sd1 <<< (width - 1)) - 1;
      endcase
    end
  endfunction

  // all corner combinations of the four operands first, then random ones
  // with one in eight a corner
  function [63:0] operand;
    input integer width;
    input integer index;
    input integer position;
    reg [31:0] pick;
    begin
      pick = $random(seed);
      if (index < 1296)
        operand = corner(width, index / (6 ** position));
      else if (pick[2:0] == 3'd0)
        operand = corner(width, pick[15:8]);
      else
        operand = {$random(seed), $random(seed)};
    end
  endfunction

  initial begin
    seed     = SEED;
    done     = 1'b0;
    errors   = 0;
    applied  = 0;
    checked  = 0;
    valid    = 2'b00;
    a0       = {AW{1'b0}};
    b0       = {BW{1'b0}};
    a1       = {AW{1'b0}};
    b1       = {BW{1'b0}};
    expect_1 = {PW{1'b0}};
    expect_2 = {PW{1'b0}};
  end

  always @(posedge clk) begin
    if (valid[1]) begin
      checked <= checked + 1;
      if (p !== expect_2) begin
        errors <= errors + 1;
        if (errors < 4)
          $display("dot2 %0dx%0d pw %0d sub %0d rnd %0d: got %h expected %h", AW, BW, PW, SUB, RND, p, expect_2);
      end
    end

    if (SUB)
      reference = $signed(a0) * $signed(b0) - $signed(a1) * $signed(b1) + RND;
    else
      reference = $signed(a0) * $signed(b0) + $signed(a1) * $signed(b1) + RND;
    expect_1 <= reference[PW-1:0];
    expect_2 <= expect_1;
    valid    <= {valid[0], applied != 0 && applied <= vectors};

    if (applied < vectors) begin
      a0 <= operand(AW, applied, 0);
      b0 <= operand(BW, applied, 1);
      a1 <= operand(AW, applied, 2);
      b1 <= operand(BW, applied, 3);
    end
    applied <= applied + 1;
    done    <= checked >= vectors;
  end

endmodule
