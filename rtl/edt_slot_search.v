module edt_slot_search (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         launch,
  input  wire [255:0] map,
  input  wire [7:0]   start,
  output reg          result_valid,
  output reg          found,
  output reg  [7:0]   index
);

  // stage 1: per group of 16, first bit at or after the cursor and first bit overall
  reg [15:0] group_upper;
  reg [15:0] group_any;
  reg [63:0] index_upper;
  reg [63:0] index_any;
  reg        stage_valid;

  reg [255:0] upper_mask;
  reg [15:0]  upper_hit;
  reg [15:0]  any_hit;
  reg [63:0]  upper_first;
  reg [63:0]  any_first;
  reg [15:0]  masked;
  integer     g;
  integer     b;

  always @(*) begin
    for (g = 0; g < 16; g = g + 1) begin
      for (b = 0; b < 16; b = b + 1) begin
        if (g[3:0] > start[7:4])
          upper_mask[g*16+b] = 1'b1;
        else if (g[3:0] == start[7:4])
          upper_mask[g*16+b] = (b[3:0] >= start[3:0]);
        else
          upper_mask[g*16+b] = 1'b0;
      end
    end

    for (g = 0; g < 16; g = g + 1) begin
      masked = map[g*16 +: 16] & upper_mask[g*16 +: 16];
      upper_hit[g] = |masked;
      any_hit[g] = |map[g*16 +: 16];
      upper_first[g*4 +: 4] = 4'd0;
      any_first[g*4 +: 4] = 4'd0;
      for (b = 15; b >= 0; b = b - 1) begin
        if (masked[b])
          upper_first[g*4 +: 4] = b[3:0];
        if (map[g*16+b])
          any_first[g*4 +: 4] = b[3:0];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= launch;
    end
  end

  always @(posedge clk) begin
    if (launch) begin
      group_upper <= upper_hit;
      group_any <= any_hit;
      index_upper <= upper_first;
      index_any <= any_first;
    end
  end

  // stage 2: first group, wrapping to the start of the map
  reg [3:0] upper_group;
  reg [3:0] any_group;
  reg [7:0] next_index;

  always @(*) begin
    upper_group = 4'd0;
    any_group = 4'd0;
    for (g = 15; g >= 0; g = g - 1) begin
      if (group_upper[g])
        upper_group = g[3:0];
      if (group_any[g])
        any_group = g[3:0];
    end
    if (|group_upper)
      next_index = {upper_group, index_upper[upper_group*4 +: 4]};
    else
      next_index = {any_group, index_any[any_group*4 +: 4]};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= stage_valid;
    end
  end

  always @(posedge clk) begin
    if (stage_valid) begin
      found <= |group_any;
      index <= next_index;
    end
  end

endmodule
