module edt_time_base #(
  parameter LOAD_LATENCY = 4
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [7:0]  incr_ns,
  input  wire [31:0] incr_frac,
  input  wire [31:0] coarse_ns,
  input  wire        step_valid,
  input  wire [1:0]  step_code,
  input  wire        load_valid,
  input  wire [63:0] load_ns,
  input  wire [31:0] load_frac,
  input  wire        write_valid,
  input  wire [63:0] write_ns,
  output wire [63:0] now_ns,
  output wire [31:0] now_frac,
  output wire        loaded
);

  // keep LOAD_LATENCY a power of two, so that the load offset is a shift.
  localparam [43:0] LATENCY = LOAD_LATENCY;

  // the timer is kept as three 32-bit segments (fraction, ns 31:0, ns 63:32).
  // the carry out of a segment is registered and added into the next segment
  // one cycle later, so no carry chain is longer than 32 bits. The true time
  // is the segments plus the pending carries, resolved in the output register.
  reg [95:0] timer;
  reg        frac_carry;
  reg        low_carry;

  // step term
  // A step down is added as the ones' complement of the step at bit 32 with
  // ones below, plus a carry into bit 0.
  wire        step_down;
  wire [31:0] step_size;
  wire [95:0] step_term;

  assign step_down = step_valid & step_code[0];
  assign step_size = step_code[1] ? coarse_ns : 32'd1;
  assign step_term = {{32{step_down}}, ({32{step_valid}} & step_size) ^ {32{step_down}}, {32{step_down}}};

  // base and increment
  wire [43:0] load_offset;
  wire        keep_carries;
  wire [95:0] operand_time;
  wire [95:0] operand_incr;

  assign load_offset = {4'd0, incr_ns, incr_frac} * LATENCY;
  assign keep_carries = ~load_valid & ~write_valid;

  assign operand_time = load_valid ? {load_ns, load_frac} :
                        write_valid ? {write_ns, 32'd0} :
                        timer;

  assign operand_incr = load_valid ? {52'd0, load_offset} :
                        write_valid ? 96'd0 :
                        {56'd0, incr_ns, incr_frac};

  // carry-save reduction of the three operands
  wire [95:0] partial_sum;
  wire [95:0] partial_carry;
  wire [94:0] majority;

  assign partial_sum = operand_time ^ operand_incr ^ step_term;
  assign majority = (operand_time[94:0] & operand_incr[94:0]) |
                    (operand_time[94:0] & step_term[94:0]) |
                    (operand_incr[94:0] & step_term[94:0]);
  assign partial_carry = {majority, step_down};

  // segment adds
  wire [32:0] frac_sum;
  wire [32:0] low_sum;
  wire [31:0] high_sum;

  assign frac_sum = {1'b0, partial_sum[31:0]} + {1'b0, partial_carry[31:0]};
  assign low_sum = {1'b0, partial_sum[63:32]} + {1'b0, partial_carry[63:32]} + {32'd0, keep_carries & frac_carry};
  assign high_sum = partial_sum[95:64] + partial_carry[95:64] + {31'd0, keep_carries & low_carry};

  always @(posedge clk) begin
    if (!rst_n) begin
      timer <= 96'd0;
      frac_carry <= 1'b0;
      low_carry <= 1'b0;
    end else begin
      timer <= {high_sum, low_sum[31:0], frac_sum[31:0]};
      frac_carry <= frac_sum[32];
      low_carry <= low_sum[32];
    end
  end

  // carry resolution and output register
  // the carry through ns 31:0 is taken from a wide AND, not from the sum, so
  // that the high segment sees one short add.
  wire        low_ripple;
  wire [1:0]  high_carries;
  wire [31:0] resolved_low;
  wire [31:0] resolved_high;
  reg  [63:0] now_ns_q;
  reg  [31:0] now_frac_q;

  assign low_ripple = frac_carry & (&timer[63:32]);
  assign high_carries = {low_carry & low_ripple, low_carry ^ low_ripple};
  assign resolved_low = timer[63:32] + {31'd0, frac_carry};
  assign resolved_high = timer[95:64] + {30'd0, high_carries};

  always @(posedge clk) begin
    if (!rst_n) begin
      now_ns_q <= 64'd0;
      now_frac_q <= 32'd0;
    end else begin
      now_ns_q <= {resolved_high, resolved_low};
      now_frac_q <= timer[31:0];
    end
  end

  // loaded flag, aligned with the output register
  reg time_set;
  reg loaded_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      time_set <= 1'b0;
      loaded_q <= 1'b0;
    end else begin
      time_set <= time_set | load_valid | write_valid;
      loaded_q <= time_set;
    end
  end

  assign now_ns = now_ns_q;
  assign now_frac = now_frac_q;
  assign loaded = loaded_q;

endmodule
