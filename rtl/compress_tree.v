module compress_tree #(
  parameter W    = 32,
  parameter ROWS = 9
) (
  input  wire [ROWS*W-1:0] rows,
  output wire [W-1:0]      sum,
  output wire [W-1:0]      carry
);

  // each level uses 5-2 groups for the rows that whole 4-2 groups would
  // leave over, and a short last 4-2 group gets a zero row
  function integer fives;
    input integer height;
    begin
      if (height <= 2)
        fives = 0;
      else if (height % 4 == 1)
        fives = 1;
      else if (height % 4 == 2 && height >= 10)
        fives = 2;
      else if (height % 4 == 3 && height >= 15)
        fives = 3;
      else
        fives = 0;
    end
  endfunction

  function integer fours;
    input integer height;
    integer rest;
    begin
      rest = height - 5 * fives(height);
      if (height <= 2)
        fours = 0;
      else if (rest % 4 == 3)
        fours = (rest + 1) / 4;
      else
        fours = rest / 4;
    end
  endfunction

  function integer passed;
    input integer height;
    integer rest;
    begin
      rest = height - 5 * fives(height) - 4 * fours(height);
      if (height <= 2)
        passed = height;
      else if (rest < 0)
        passed = 0;
      else
        passed = rest;
    end
  endfunction

  function integer next_height;
    input integer height;
    begin
      next_height = 2 * (fives(height) + fours(height)) + passed(height);
    end
  endfunction

  function integer height_at;
    input integer level;
    integer l;
    begin
      height_at = ROWS;
      for (l = 0; l < level; l = l + 1)
        height_at = next_height(height_at);
    end
  endfunction

  function integer level_count;
    input integer height;
    integer h;
    begin
      level_count = 0;
      h = height;
      while (h > 2) begin
        h = next_height(h);
        level_count = level_count + 1;
      end
    end
  endfunction

  localparam LEVELS = level_count(ROWS);

  genvar l;
  genvar g;
  genvar j;
  generate
    for (l = 0; l < LEVELS; l = l + 1) begin : level
      localparam IN    = height_at(l);
      localparam OUT   = height_at(l + 1);
      localparam N5    = fives(IN);
      localparam N4    = fours(IN);
      localparam PASS  = passed(IN);
      localparam SHORT = (IN - 5 * N5) % 4 == 3;

      wire [IN*W-1:0]  in_rows;
      wire [OUT*W-1:0] out_rows;

      if (l == 0) begin : first
        assign in_rows = rows;
      end else begin : chain
        assign in_rows = level[l-1].out_rows;
      end

      // 5-2 groups
      for (g = 0; g < N5; g = g + 1) begin : group_52
        localparam BASE = 5 * g * W;

        wire [W-1:0] s;
        wire [W-1:0] c;
        wire [W-1:0] cout1;
        wire [W-1:0] cout2;
        wire [W-1:0] cin1;
        wire [W-1:0] cin2;

        assign cin1 = {cout1[W-2:0], 1'b0};
        assign cin2 = {cout2[W-2:0], 1'b0};

        for (j = 0; j < W; j = j + 1) begin : column
          compress_52 u_cmp (
            .x1   (in_rows[BASE+j]),
            .x2   (in_rows[BASE+W+j]),
            .x3   (in_rows[BASE+2*W+j]),
            .x4   (in_rows[BASE+3*W+j]),
            .x5   (in_rows[BASE+4*W+j]),
            .cin1 (cin1[j]),
            .cin2 (cin2[j]),
            .sum  (s[j]),
            .carry(c[j]),
            .cout1(cout1[j]),
            .cout2(cout2[j])
          );
        end

        assign out_rows[2*g*W +: W]     = s;
        assign out_rows[(2*g+1)*W +: W] = {c[W-2:0], 1'b0};
      end

      // 4-2 groups
      for (g = 0; g < N4; g = g + 1) begin : group_42
        localparam BASE = (5 * N5 + 4 * g) * W;
        localparam LAST = SHORT && g == N4 - 1;

        wire [W-1:0] s;
        wire [W-1:0] c;
        wire [W-1:0] cout;
        wire [W-1:0] cin;
        wire [W-1:0] x4;

        if (LAST) begin : zero_row
          assign x4 = {W{1'b0}};
        end else begin : full_row
          assign x4 = in_rows[BASE+3*W +: W];
        end

        assign cin = {cout[W-2:0], 1'b0};

        for (j = 0; j < W; j = j + 1) begin : column
          compress_42 u_cmp (
            .x1   (in_rows[BASE+j]),
            .x2   (in_rows[BASE+W+j]),
            .x3   (in_rows[BASE+2*W+j]),
            .x4   (x4[j]),
            .cin  (cin[j]),
            .sum  (s[j]),
            .carry(c[j]),
            .cout (cout[j])
          );
        end

        assign out_rows[2*(N5+g)*W +: W]     = s;
        assign out_rows[(2*(N5+g)+1)*W +: W] = {c[W-2:0], 1'b0};
      end

      // rows left over go straight to the next level
      if (PASS > 0) begin : pass
        assign out_rows[OUT*W-1:2*(N5+N4)*W] = in_rows[IN*W-1:(IN-PASS)*W];
      end
    end
  endgenerate

  generate
    if (LEVELS > 0) begin : result
      assign sum   = level[LEVELS-1].out_rows[W-1:0];
      assign carry = level[LEVELS-1].out_rows[2*W-1:W];
    end else if (ROWS == 2) begin : two_rows
      assign sum   = rows[W-1:0];
      assign carry = rows[2*W-1:W];
    end else begin : one_row
      assign sum   = rows[W-1:0];
      assign carry = {W{1'b0}};
    end
  endgenerate

endmodule
