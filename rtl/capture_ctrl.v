module capture_ctrl (
  input  wire       clk,
  input  wire       rst,
  input  wire       bas_valid,
  input  wire       bas_sos,
  input  wire [3:0] bas_sym,
  input  wire       take,
  input  wire       take_buffer,
  input  wire       free,
  input  wire       free_buffer,
  output wire [3:0] lane_enable,
  output reg        write,
  output reg        write_buffer,
  output reg  [7:0] write_addr,
  output wire [1:0] full,
  output reg  [3:0] full_tag,
  output wire       overrun
);

  localparam [1:0] FREE    = 2'd0;
  localparam [1:0] FILLING = 2'd1;
  localparam [1:0] FULL    = 2'd2;
  localparam [1:0] IN_USE  = 2'd3;

  reg         sample_valid;
  reg         sample_sos;
  reg  [3:0]  sample_sym;
  reg         active;
  reg         current;
  reg  [3:0]  current_tag;
  reg  [10:0] count;
  reg  [1:0]  state_a;
  reg  [1:0]  state_b;

  wire        start;
  wire        sample;
  wire        store;
  wire        last;
  wire        abandon;
  wire        free_a;
  wire        free_b;
  wire        drop;

  // north pin registers
  always @(posedge clk) begin
    if (rst)
      sample_valid <= 1'b0;
    else
      sample_valid <= bas_valid;
    sample_sos <= bas_sos;
    sample_sym <= bas_sym;
  end

  // count runs from minus the prefix length, data samples from 0 to 1023
  assign start   = sample_valid & sample_sos;
  assign sample  = sample_valid & ~sample_sos & active;
  assign store   = sample & ~count[10];
  assign last    = store & (&count[9:0]);

  assign lane_enable = {4{store}} & (4'b0001 << count[1:0]);

  // a symbol cut short frees its buffer before the new one picks
  assign abandon = start & active;
  assign free_a  = state_a == FREE || (abandon && !current);
  assign free_b  = state_b == FREE || (abandon && current);
  assign drop    = start & ~free_a & ~free_b;
  assign overrun = abandon | drop;

  always @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      write  <= 1'b0;
    end else begin
      write <= store & (&count[1:0]);
      if (start)
        active <= ~drop;
      else if (last)
        active <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      current     <= ~free_a;
      current_tag <= sample_sym;
      count       <= (sample_sym == 4'd0 || sample_sym == 4'd7) ? -11'sd79 : -11'sd71;
    end else if (sample) begin
      count <= count + 11'd1;
    end
    write_buffer <= current;
    write_addr   <= count[9:2];
    if (last)
      full_tag <= current_tag;
  end

  // buffer states
  always @(posedge clk) begin
    if (rst)
      state_a <= FREE;
    else if (start && free_a)
      state_a <= FILLING;
    else if (abandon && !current)
      state_a <= FREE;
    else if (last && !current)
      state_a <= FULL;
    else if (take && !take_buffer)
      state_a <= IN_USE;
    else if (free && !free_buffer)
      state_a <= FREE;
  end

  always @(posedge clk) begin
    if (rst)
      state_b <= FREE;
    else if (start && !free_a && free_b)
      state_b <= FILLING;
    else if (abandon && current)
      state_b <= FREE;
    else if (last && current)
      state_b <= FULL;
    else if (take && take_buffer)
      state_b <= IN_USE;
    else if (free && free_buffer)
      state_b <= FREE;
  end

  assign full = {state_b == FULL, state_a == FULL};

endmodule
