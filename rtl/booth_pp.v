module booth_pp #(
  parameter AW     = 16,
  parameter BW     = 16,
  parameter PW     = AW + BW,
  parameter NEGATE = 0
) (
  input  wire [AW-1:0]          a,
  input  wire [BW-1:0]          b,
  output wire [(BW+1)/2*PW-1:0] rows,
  output wire                   neg_last
);

  localparam ROWS = (BW + 1) / 2;

  wire [2*ROWS:0] b_ext;
  wire [ROWS-1:0] neg;

  // b with a zero below and its sign repeated up to an even width
  assign b_ext[0] = 1'b0;

  genvar i;
  genvar k;
  generate
    for (k = 0; k < 2 * ROWS; k = k + 1) begin : extend
      if (k < BW) begin : data
        assign b_ext[k+1] = b[k];
      end else begin : sign
        assign b_ext[k+1] = b[BW-1];
      end
    end
  endgenerate

  // row i at weight 4^i, with the hot one of row i-1 two places below it
  generate
    for (i = 0; i < ROWS; i = i + 1) begin : row
      wire [AW:0] bits;

      booth_row #(
        .AW    (AW),
        .NEGATE(NEGATE)
      ) u_row (
        .a   (a),
        .code(b_ext[2*i+2:2*i]),
        .row (bits),
        .neg (neg[i])
      );

      for (k = 0; k < PW; k = k + 1) begin : place
        if (k >= 2 * i && k <= 2 * i + AW) begin : data
          assign rows[i*PW+k] = bits[k-2*i];
        end else if (i > 0 && k == 2 * i - 2) begin : hot_one
          assign rows[i*PW+k] = neg[i-1];
        end else begin : empty
          assign rows[i*PW+k] = 1'b0;
        end
      end
    end
  endgenerate

  assign neg_last = neg[ROWS-1];

endmodule
