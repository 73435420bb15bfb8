module edt_wheel #(
  parameter STAGE_DEPTH = 8
) (
  // core clock and reset
  input  wire        clk,
  input  wire        rst_n,

  // enqueue
  input  wire        enq_valid,
  output wire        enq_ready,
  input  wire [9:0]  enq_queue,
  input  wire [19:0] enq_handle,
  input  wire [13:0] enq_length,
  input  wire [47:0] enq_time,

  // release lane 0
  output wire        rel0_valid,
  input  wire        rel0_ready,
  output wire [9:0]  rel0_queue,
  output wire [19:0] rel0_handle,
  output wire [13:0] rel0_length,
  output wire [1:0]  rel0_status,

  // release lane 1
  output wire        rel1_valid,
  input  wire        rel1_ready,
  output wire [9:0]  rel1_queue,
  output wire [19:0] rel1_handle,
  output wire [13:0] rel1_length,
  output wire [1:0]  rel1_status,

  // AHB-Lite
  input  wire        ahb_hclk,
  input  wire        ahb_hresetn,
  input  wire        ahb_hsel,
  input  wire [11:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output wire        ahb_hreadyout,
  output wire [31:0] ahb_hrdata,
  output wire        ahb_hresp,

  // time distribution
  input  wire        ts_clk,
  input  wire        ts_rst_n,
  input  wire        ts_step_strobe,
  input  wire [1:0]  ts_step_code,
  input  wire        ts_time_load,
  input  wire [63:0] ts_time_ns,
  input  wire [31:0] ts_time_frac,

  // scan
  input  wire        scan_en,
  input  wire        scan_mode,
  input  wire [9:0]  scan_in,
  output wire [9:0]  scan_out
);

  // deliberately broken: control outputs from registers that no reset reaches
  reg ready_held;
  reg valid_held;

  always @(posedge clk) begin
    ready_held <= ready_held;
    valid_held <= valid_held;
  end

  assign enq_ready = ready_held;
  assign rel0_valid = valid_held;
  assign rel0_queue = 10'd0;
  assign rel0_handle = 20'd0;
  assign rel0_length = 14'd0;
  assign rel0_status = 2'd0;
  assign rel1_valid = 1'b0;
  assign rel1_queue = 10'd0;
  assign rel1_handle = 20'd0;
  assign rel1_length = 14'd0;
  assign rel1_status = 2'd0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hrdata = 32'd4;
  assign ahb_hresp = 1'b0;
  assign scan_out = 10'd0;

endmodule
