module add_check #(
  parameter W    = 32,
  parameter SEED = 1
) (
  input  wire        clk,
  input  wire [31:0] vectors,
  output reg         done,
  output reg  [31:0] errors
);

  // up to 12 bits the operand pairs and carry in are applied in order, all of
  // them when the vector count allows
  localparam EXHAUSTIVE = W <= 12;
  localparam [31:0] ALL = 32'd1 << (2 * W + 1);

  reg  [W-1:0] x;
  reg  [W-1:0] y;
  reg          ci;
  wire [W-1:0] s;
  reg  [W:0]   reference;
  reg  [31:0]  applied;
  reg  [31:0]  limit;
  reg  [63:0]  pick;
  reg  [63:0]  value;
  integer      seed;

  prefix_add #(
    .W(W)
  ) dut (
    .x (x),
    .y (y),
    .ci(ci),
    .s (s)
  );

  initial begin
    seed    = SEED;
    done    = 1'b0;
    errors  = 0;
    applied = 0;
    x       = {W{1'b0}};
    y       = {W{1'b0}};
    ci      = 1'b0;
  end

  always @(posedge clk) begin
    limit = EXHAUSTIVE && vectors > ALL ? ALL : vectors;

    if (applied != 0 && applied <= limit) begin
      reference = x + y + ci;
      if (s !== reference[W-1:0]) begin
        errors <= errors + 1;
        if (errors < 4)
          $display("add w %0d: %h + %h + %b gave %h", W, x, y, ci, s);
      end
    end

    // random operands with long carry chains mixed in
    pick = {$random(seed), $random(seed)};
    if (EXHAUSTIVE) begin
      {ci, y, x} <= applied;
    end else begin
      case (pick[2:0])
        3'd0: begin
          value = {$random(seed), $random(seed)};
          x <= value;
          y <= ~value;
        end
        3'd1: begin
          x <= {W{1'b1}};
          y <= pick[63:32];
        end
        default: begin
          x <= {$random(seed), $random(seed)};
          y <= {$random(seed), $random(seed)};
        end
      endcase
      ci <= pick[3];
    end
    applied <= applied + 1;
    done    <= applied > limit;
  end

endmodule
