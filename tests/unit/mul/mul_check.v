module mul_check #(
  parameter AW   = 16,
  parameter BW   = 16,
  parameter PW   = AW + BW,
  parameter RND  = 0,
  parameter SEED = 1
) (
  input  wire        clk,
  input  wire [31:0] vectors,
  output reg         done,
  output reg  [31:0] errors
);

  reg  [AW-1:0]        a;
  reg  [BW-1:0]        b;
  wire [PW-1:0]        p;
  reg  signed [63:0]   reference;
  reg  [PW-1:0]        expect_1;
  reg  [PW-1:0]        expect_2;
  reg  [1:0]           valid;
  reg  [31:0]          applied;
  reg  [31:0]          checked;
  integer              seed;

  booth_mul #(
    .AW (AW),
    .BW (BW),
    .PW (PW),
    .RND(RND)
  ) dut (
    .clk(clk),
    .a  (a),
    .b  (b),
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

  // every pair of corners first, then random operands with one in eight a corner
  function [63:0] operand;
    input integer width;
    input integer index;
    input integer first;
    reg [31:0] pick;
    begin
      pick = $random(seed);
      if (index < 36)
        operand = corner(width, first ? index / 6 : index % 6);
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
    a        = {AW{1'b0}};
    b        = {BW{1'b0}};
    expect_1 = {PW{1'b0}};
    expect_2 = {PW{1'b0}};
  end

  // p after edge t+1 must belong to the operands sampled at edge t
  always @(posedge clk) begin
    if (valid[1]) begin
      checked <= checked + 1;
      if (p !== expect_2) begin
        errors <= errors + 1;
        if (errors < 4)
          $display("mul %0dx%0d pw %0d rnd %0d: got %h expected %h", AW, BW, PW, RND, p, expect_2);
      end
    end

    reference = $signed(a) * $signed(b) + RND;
    expect_1 <= reference[PW-1:0];
    expect_2 <= expect_1;
    valid    <= {valid[0], applied != 0 && applied <= vectors};

    if (applied < vectors) begin
      a <= operand(AW, applied, 1);
      b <= operand(BW, applied, 0);
    end
    applied <= applied + 1;
    done    <= checked >= vectors;
  end

endmodule
