`timescale 1ns/1ps
module xcheck_tb;
  reg clk = 0;
  reg ahb_hclk = 0;
  reg ts_clk = 0;
  reg rst_n = 0;
  reg ahb_hresetn = 0;
  reg ts_rst_n = 0;

  reg         enq_valid = 0;
  wire        enq_ready;
  reg  [9:0]  enq_queue = 0;
  reg  [19:0] enq_handle = 0;
  reg  [13:0] enq_length = 0;
  reg  [47:0] enq_time = 0;

  wire        rel0_valid;
  wire [9:0]  rel0_queue;
  wire [19:0] rel0_handle;
  wire [13:0] rel0_length;
  wire [1:0]  rel0_status;
  wire        rel1_valid;
  wire [9:0]  rel1_queue;
  wire [19:0] rel1_handle;
  wire [13:0] rel1_length;
  wire [1:0]  rel1_status;

  reg         ahb_hsel = 0;
  reg  [11:0] ahb_haddr = 0;
  reg  [1:0]  ahb_htrans = 0;
  reg         ahb_hwrite = 0;
  reg  [2:0]  ahb_hsize = 3'b010;
  reg  [31:0] ahb_hwdata = 0;
  wire        ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire        ahb_hresp;

  reg         ts_step_strobe = 0;
  reg  [1:0]  ts_step_code = 0;
  reg         ts_time_load = 0;
  reg  [63:0] ts_time_ns = 0;
  reg  [31:0] ts_time_frac = 0;

  wire [9:0]  scan_out;

  edt_wheel dut (
    .clk(clk), .rst_n(rst_n),
    .enq_valid(enq_valid), .enq_ready(enq_ready), .enq_queue(enq_queue), .enq_handle(enq_handle),
    .enq_length(enq_length), .enq_time(enq_time),
    .rel0_valid(rel0_valid), .rel0_ready(1'b1), .rel0_queue(rel0_queue), .rel0_handle(rel0_handle),
    .rel0_length(rel0_length), .rel0_status(rel0_status),
    .rel1_valid(rel1_valid), .rel1_ready(1'b1), .rel1_queue(rel1_queue), .rel1_handle(rel1_handle),
    .rel1_length(rel1_length), .rel1_status(rel1_status),
    .ahb_hclk(ahb_hclk), .ahb_hresetn(ahb_hresetn), .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite), .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout), .ahb_hreadyout(ahb_hreadyout), .ahb_hrdata(ahb_hrdata), .ahb_hresp(ahb_hresp),
    .ts_clk(ts_clk), .ts_rst_n(ts_rst_n), .ts_step_strobe(ts_step_strobe), .ts_step_code(ts_step_code),
    .ts_time_load(ts_time_load), .ts_time_ns(ts_time_ns), .ts_time_frac(ts_time_frac),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(10'b0), .scan_out(scan_out)
  );

  always #0.6205 clk = ~clk;
  always #1.25 ahb_hclk = ~ahb_hclk;
  always #5 ts_clk = ~ts_clk;

  // control outputs after reset
  integer unknown = 0;
  integer released = 0;
  reg checking = 0;

  always @(posedge clk) begin
    if (checking) begin
      if (^{enq_ready, rel0_valid, rel1_valid} === 1'bx) begin
        unknown = unknown + 1;
        $display("unknown control output at %0t: enq_ready %b rel0_valid %b rel1_valid %b", $time, enq_ready, rel0_valid, rel1_valid);
      end
      if (rel0_valid === 1'b1 && ^{rel0_queue, rel0_handle, rel0_length, rel0_status} === 1'bx) begin
        unknown = unknown + 1;
        $display("unknown lane 0 payload at %0t", $time);
      end
      if (rel1_valid === 1'b1 && ^{rel1_queue, rel1_handle, rel1_length, rel1_status} === 1'bx) begin
        unknown = unknown + 1;
        $display("unknown lane 1 payload at %0t", $time);
      end
      if (^scan_out === 1'bx) begin
        unknown = unknown + 1;
        $display("unknown scan_out at %0t", $time);
      end
      released = released + (rel0_valid === 1'b1) + (rel1_valid === 1'b1);
    end
  end

  always @(posedge ahb_hclk) begin
    if (checking && ^{ahb_hreadyout, ahb_hresp} === 1'bx) begin
      unknown = unknown + 1;
      $display("unknown AHB response at %0t", $time);
    end
  end

  task ahb_write(input [11:0] address, input [31:0] data);
    begin
      @(negedge ahb_hclk);
      ahb_hsel = 1;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1;
      ahb_haddr = address;
      @(negedge ahb_hclk);
      ahb_hsel = 0;
      ahb_htrans = 2'b00;
      ahb_hwdata = data;
      while (ahb_hreadyout !== 1'b1) @(negedge ahb_hclk);
    end
  endtask

  task ahb_read(input [11:0] address, output [31:0] data);
    begin
      @(negedge ahb_hclk);
      ahb_hsel = 1;
      ahb_htrans = 2'b10;
      ahb_hwrite = 0;
      ahb_haddr = address;
      @(negedge ahb_hclk);
      ahb_hsel = 0;
      ahb_htrans = 2'b00;
      while (ahb_hreadyout !== 1'b1) @(negedge ahb_hclk);
      data = ahb_hrdata;
    end
  endtask

  integer index;
  reg [31:0] status;

  initial begin
    #40;
    ahb_hresetn = 1;
    ts_rst_n = 1;
    #13;
    rst_n = 1;
    repeat (4) @(posedge clk);
    checking = 1;

    // bring-up
    status = 0;
    while (!status[2]) ahb_read(12'h008, status);
    ahb_write(12'h00C, 32'd1);
    ahb_write(12'h010, 32'h3DB22D0E);
    ahb_write(12'h014, 32'd1000);
    ahb_write(12'h018, 32'd100000000);
    @(negedge ts_clk);
    ts_time_ns = 64'd1000000;
    ts_time_load = 1;
    @(negedge ts_clk);
    ts_time_load = 0;
    ahb_write(12'h004, 32'd1);

    // due and paced descriptors on both lanes
    for (index = 0; index < 64; index = index + 1) begin
      @(negedge clk);
      enq_valid = 1;
      enq_queue = index * 37;
      enq_handle = index;
      enq_length = 64 + index;
      enq_time = (index < 32) ? 48'd999000 : 48'd1000200 + index * 16;
      @(posedge clk);
      while (enq_ready !== 1'b1) @(posedge clk);
    end
    @(negedge clk);
    enq_valid = 0;
    repeat (2000) @(posedge clk);

    $display("xcheck: %0d unknown outputs, %0d releases seen", unknown, released);
    if (unknown == 0 && released > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

  initial begin
    #200000;
    $display("XCHECK FAIL: time-out");
    $finish;
  end
endmodule
