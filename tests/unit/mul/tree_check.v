module tree_check #(
  parameter W    = 20,
  parameter ROWS = 9,
  parameter SEED = 1
) (
  input  wire        clk,
  input  wire [31:0] vectors,
  output reg         done,
  output reg  [31:0] errors
);

  reg  [ROWS*W-1:0] rows;
  wire [W-1:0]      sum;
  wire [W-1:0]      carry;
  reg  [W-1:0]      reference;
  reg  [31:0]       applied;
  reg  [31:0]       pick;
  integer           seed;
  integer           i;

  compress_tree #(
    .W   (W),
    .ROWS(ROWS)
  ) dut (
    .rows (rows),
    .sum  (sum),
    .carry(carry)
  );

  initial begin
    seed    = SEED;
    done    = 1'b0;
    errors  = 0;
    applied = 0;
    rows    = {ROWS*W{1'b0}};
  end

  // random rows, with all-ones rows mixed in for the longest carries
  always @(posedge clk) begin
    if (applied != 0 && applied <= vectors) begin
      reference = {W{1'b0}};
      for (i = 0; i < ROWS; i = i + 1)
        reference = reference + rows[i*W +: W];
      if (sum + carry !== reference) begin
        errors <= errors + 1;
        if (errors < 4)
          $display("tree w %0d rows %0d: %h + %h, expected %h", W, ROWS, sum, carry, reference);
      end
    end

    for (i = 0; i < ROWS; i = i + 1) begin
      pick = $random(seed);
      if (pick[3:0] == 4'd0)
        rows[i*W +: W] <= {W{1'b1}};
      else
        rows[i*W +: W] <= {$random(seed), $random(seed)};
    end
    applied <= applied + 1;
    done    <= applied > vectors;
  end

endmodule
