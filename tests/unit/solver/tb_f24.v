`timescale 1ns / 1ps

module tb_f24;

  localparam MAX = 16384;

  reg          clk;
  reg  [127:0] vectors [0:MAX-1];
  reg  [1023:0] vector_file;

  // shared operand registers, as the solver's
  reg  [35:0]  a;
  reg  [35:0]  b;
  reg          negate;
  reg          subtract;
  reg          convert;
  reg  [25:0]  convert_x;
  reg  [26:0]  convert_y;
  reg          convert_neg;
  reg  [11:0]  convert_exp;
  reg          start;
  reg  [11:0]  bias;

  wire [35:0]  product;
  wire [35:0]  sum;
  wire         fail;
  wire         done;
  wire [35:0]  reciprocal;
  wire [15:0]  integer_value;

  f24_mul u_mul (
    .clk   (clk),
    .a     (a),
    .b     (b),
    .negate(negate),
    .p     (product)
  );

  wire [23:0]  align;

  f24_align u_align (
    .a    (a),
    .b    (b),
    .align(align)
  );

  f24_add u_add (
    .clk         (clk),
    .a           (a),
    .b           (b),
    .subtract    (subtract),
    .align       (align),
    .convert     (convert),
    .convert_x   (convert_x),
    .convert_y   (convert_y),
    .convert_sub (convert_neg),
    .convert_sign(convert_neg),
    .convert_exp (convert_exp),
    .sum         (sum)
  );

  f24_rcp u_rcp (
    .clk   (clk),
    .flush (1'b0),
    .start (start),
    .a     (a),
    .fail  (fail),
    .done  (done),
    .result(reciprocal)
  );

  f24_to_int u_int (
    .a    (a),
    .bias (bias),
    .value(integer_value)
  );

  initial begin
    clk = 1'b0;
    forever #0.452 clk = ~clk;
  end

  // results of the two-stage units appear two edges after their operands
  reg  [127:0] pipe_1;
  reg  [127:0] pipe_mid;
  reg  [127:0] pipe_2;
  reg          valid_1;
  reg          valid_mid;
  reg          valid_2;
  integer      errors;
  integer      checked [0:4];
  integer      i;
  integer      count;
  integer      wait_cycles;
  reg  [127:0] v;

  task report;
    input [127:0] vector;
    input [47:0]  got;
    begin
      if (errors < 20)
        $display("ERROR: kind %0d flag %0d a %h b %h: got %h, expected %h", vector[127:124], vector[123:120],
                 vector[119:84], vector[83:48], got, vector[47:0]);
      errors = errors + 1;
    end
  endtask

  always @(posedge clk) begin
    pipe_mid  <= pipe_1;
    valid_mid <= valid_1;
    pipe_2    <= pipe_mid;
    valid_2   <= valid_mid;
  end

  always @(negedge clk)
    if (valid_2) begin
      if (pipe_2[127:124] == 4'd0) begin
        if (product !== pipe_2[35:0])
          report(pipe_2, {12'd0, product});
        checked[0] = checked[0] + 1;
      end else begin
        if (sum !== pipe_2[35:0])
          report(pipe_2, {12'd0, sum});
        checked[pipe_2[127:124]] = checked[pipe_2[127:124]] + 1;
      end
    end

  initial begin
    errors  = 0;
    for (i = 0; i < 5; i = i + 1)
      checked[i] = 0;
    valid_1 = 1'b0;
    pipe_1  = 128'd0;
    start   = 1'b0;
    convert = 1'b0;
    if (!$value$plusargs("vectors=%s", vector_file))
      vector_file = "tests/unit/solver/ops.hex";
    for (i = 0; i < MAX; i = i + 1)
      vectors[i] = {128{1'b1}};
    $readmemh(vector_file, vectors);

    count = 0;
    while (count < MAX && vectors[count] != {128{1'b1}})
      count = count + 1;

    for (i = 0; i < count; i = i + 1) begin
      @(negedge clk);
      v        = vectors[i];
      a        = v[119:84];
      b        = v[83:48];
      negate   = v[120];
      subtract = v[120];
      convert  = 1'b0;
      bias     = v[59:48];
      valid_1  = 1'b0;
      pipe_1   = v;
      case (v[127:124])
        4'd0, 4'd1: valid_1 = 1'b1;
        4'd2: begin
          convert     = 1'b1;
          valid_1     = 1'b1;
          if (v[120]) begin
            convert_x   = v[109:84];
            convert_y   = {9'd0, v[63:48], 2'b00};
            convert_neg = 1'b0;
            convert_exp = 12'd1;
          end else begin
            convert_x   = 26'd0;
            convert_y   = {v[109], v[109:84]};
            convert_neg = v[109];
            convert_exp = v[59:48];
          end
        end
        4'd3: begin
          start = 1'b1;
          #0.1;
          if (fail !== v[47]) begin
            report(v, {fail, 47'd0});
          end else if (!fail) begin
            @(negedge clk);
            start = 1'b0;
            wait_cycles = 0;
            while (!done && wait_cycles < 40) begin
              @(negedge clk);
              wait_cycles = wait_cycles + 1;
            end
            if (wait_cycles != 24 || reciprocal !== v[35:0])
              report(v, {wait_cycles[11:0], reciprocal});
          end
          start = 1'b0;
          checked[3] = checked[3] + 1;
          @(negedge clk);
        end
        default: begin
          #0.1;
          if (integer_value !== v[15:0])
            report(v, {32'd0, integer_value});
          checked[4] = checked[4] + 1;
        end
      endcase
    end
    @(negedge clk);
    valid_1 = 1'b0;
    repeat (4) @(negedge clk);

    $display("checked: %0d mul, %0d add, %0d convert, %0d rcp, %0d to_int, %0d errors",
             checked[0], checked[1], checked[2], checked[3], checked[4], errors);
    if (errors == 0 && checked[0] > 0 && checked[1] > 0 && checked[2] > 0 && checked[3] > 0 && checked[4] > 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

endmodule
