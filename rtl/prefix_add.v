module prefix_add #(
  parameter W = 32
) (
  input  wire [W-1:0] x,
  input  wire [W-1:0] y,
  input  wire         ci,
  output wire [W-1:0] s
);

  function integer log2_ceil;
    input integer value;
    begin
      log2_ceil = 0;
      while ((1 << log2_ceil) < value)
        log2_ceil = log2_ceil + 1;
    end
  endfunction

  localparam LEVELS = log2_ceil(W);

  wire [W-1:0] half_sum;
  wire [W-1:0] gen   [0:LEVELS];
  wire [W-1:0] prop  [0:LEVELS];
  wire [W-1:0] carry;

  // bit generate and propagate, carry in folded into bit 0
  assign half_sum = x ^ y;
  assign gen[0]   = (x & y) | {{(W-1){1'b0}}, half_sum[0] & ci};
  assign prop[0]  = half_sum;

  // sklansky tree, each span joins the top bit of the span below it
  genvar l;
  genvar i;
  generate
    for (l = 0; l < LEVELS; l = l + 1) begin : level
      for (i = 0; i < W; i = i + 1) begin : node
        if ((i >> l) % 2 == 1) begin : merge
          localparam LOW = ((i >> l) << l) - 1;

          assign gen[l+1][i]  = gen[l][i] | (prop[l][i] & gen[l][LOW]);
          assign prop[l+1][i] = prop[l][i] & prop[l][LOW];
        end else begin : keep
          assign gen[l+1][i]  = gen[l][i];
          assign prop[l+1][i] = prop[l][i];
        end
      end
    end
  endgenerate

  assign carry = {gen[LEVELS][W-2:0], ci};
  assign s     = half_sum ^ carry;

endmodule
