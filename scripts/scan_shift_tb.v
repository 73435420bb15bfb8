`timescale 1ns/1ps
module scan_shift_tb;
  localparam CHAINS = 10;
  localparam BURST = 16;

  reg clk = 0;
  reg [9:0] scan_in = 0;
  wire [9:0] scan_out;

  edt_wheel dut (
    .clk(clk), .rst_n(1'b1),
    .enq_valid(1'b0), .enq_ready(), .enq_queue(10'b0), .enq_handle(20'b0), .enq_length(14'b0), .enq_time(48'b0),
    .rel0_valid(), .rel0_ready(1'b1), .rel0_queue(), .rel0_handle(), .rel0_length(), .rel0_status(),
    .rel1_valid(), .rel1_ready(1'b1), .rel1_queue(), .rel1_handle(), .rel1_length(), .rel1_status(),
    .ahb_hclk(clk), .ahb_hresetn(1'b1), .ahb_hsel(1'b0), .ahb_haddr(12'b0), .ahb_htrans(2'b0),
    .ahb_hwrite(1'b0), .ahb_hsize(3'b010), .ahb_hwdata(32'b0), .ahb_hready(1'b1), .ahb_hreadyout(),
    .ahb_hrdata(), .ahb_hresp(),
    .ts_clk(clk), .ts_rst_n(1'b1), .ts_step_strobe(1'b0), .ts_step_code(2'b0), .ts_time_load(1'b0),
    .ts_time_ns(64'b0), .ts_time_frac(32'b0),
    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // all three clock pins share one 10 ns shift clock
  always #5 clk = ~clk;

  // traced chains: length (0 when the trace failed) and output inversion
  integer traced [0:CHAINS-1];
  integer inverted [0:CHAINS-1];
  integer scan_flops;
  integer longest;
  integer flush;
  integer edges;

  reg [8191:0] pattern;
  function bit_in(input integer edge_index);
    bit_in = edge_index < 1 ? 1'b0 : pattern[edge_index];
  endfunction

  reg [1023:0] chains_file;
  integer channel;
  integer chain;
  integer length;
  integer parity;
  integer fields;

  initial begin
    if (!$value$plusargs("chains=%s", chains_file) || !$value$plusargs("flops=%d", scan_flops)) begin
      $display("SCAN_SHIFT FAIL: +chains and +flops are required");
      $finish;
    end
    channel = $fopen(chains_file, "r");
    if (channel == 0) begin
      $display("SCAN_SHIFT FAIL: cannot read %0s", chains_file);
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      traced[chain] = -1;
      inverted[chain] = 0;
    end
    while (!$feof(channel)) begin
      fields = $fscanf(channel, "%d %d %d\n", chain, length, parity);
      if (fields != 3 || chain < 0 || chain >= CHAINS) begin
        $display("SCAN_SHIFT FAIL: unreadable line in %0s", chains_file);
        $finish;
      end
      traced[chain] = length;
      inverted[chain] = parity;
    end
    $fclose(channel);
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      if (traced[chain] < 0) begin
        $display("SCAN_SHIFT FAIL: chain %0d missing from %0s", chain, chains_file);
        $finish;
      end
  end

  reg expected;
  integer marker_edge;
  integer failures;
  integer cycle;
  reg [9:0] flushed;
  reg [9:0] arrived;
  integer arrival [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer wrong [0:CHAINS-1];
  integer wrong_at [0:CHAINS-1];
  integer unknown_count [0:CHAINS-1];

  initial begin
    #1;

    // The flush is as long as the longest traced chain and never shorter than the average share
    // of the scan flops, so that a chain whose trace failed still gets a fair window.
    longest = (scan_flops + CHAINS - 1) / CHAINS;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      if (traced[chain] > longest)
        longest = traced[chain];
    flush = longest + 2;
    marker_edge = flush + 1;
    edges = marker_edge + longest + BURST + 4;
    if (edges > 8191) begin
      $display("SCAN_SHIFT FAIL: chains of %0d flops exceed the pattern store", longest);
      $finish;
    end

    // Zeros, the marker, 16 alternating bits and zeros again. Alternating bits through the
    // whole run would toggle every flop in every cycle and make the run four times longer.
    pattern = 0;
    for (cycle = marker_edge; cycle <= marker_edge + BURST; cycle = cycle + 2)
      pattern[cycle] = 1'b1;

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      arrival[chain] = 0;
      compared[chain] = 0;
      wrong[chain] = 0;
      wrong_at[chain] = 0;
      unknown_count[chain] = 0;
    end
    arrived = 0;

    // bit k is on scan_in at rising edge k, and scan_out is sampled at the falling edge after it
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      scan_in[chain] = bit_in(1);
    for (cycle = 1; cycle <= edges; cycle = cycle + 1) begin
      @(negedge clk);
      if (cycle == flush)
        flushed = scan_out;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (traced[chain] > 0 && cycle >= traced[chain]) begin
          expected = bit_in(cycle - traced[chain] + 1) ^ inverted[chain];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz)
            unknown_count[chain] = unknown_count[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0)
              wrong_at[chain] = cycle;
            wrong[chain] = wrong[chain] + 1;
          end
        end
        if (cycle > flush && !arrived[chain] && scan_out[chain] !== flushed[chain]) begin
          arrived[chain] = 1;
          arrival[chain] = cycle - flush;
        end
        scan_in[chain] = bit_in(cycle + 1);
      end
    end

    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (flushed[chain] !== 1'b0 && flushed[chain] !== 1'b1) begin
        failures = failures + 1;
        $display("FAIL  shift_%0d            scan_out unknown after a flush of %0d cycles", chain, flush);
      end else if (!arrived[chain]) begin
        failures = failures + 1;
        $display("FAIL  shift_%0d            no marker at scan_out within %0d cycles", chain, edges - flush);
      end else if (traced[chain] == 0) begin
        failures = failures + 1;
        $display("FAIL  shift_%0d            marker after %0d cycles, but the chain did not trace", chain, arrival[chain]);
      end else if (arrival[chain] != traced[chain]) begin
        failures = failures + 1;
        $display("FAIL  shift_%0d            marker after %0d cycles, traced length %0d", chain, arrival[chain], traced[chain]);
      end else if (wrong[chain] > 0 || unknown_count[chain] > 0) begin
        failures = failures + 1;
        $display("FAIL  shift_%0d            %0d of %0d bits wrong and %0d unknown, first at cycle %0d",
                 chain, wrong[chain], compared[chain], unknown_count[chain], wrong_at[chain]);
      end else begin
        $display("PASS  shift_%0d            marker after %0d cycles as traced, %0d bits as expected",
                 chain, arrival[chain], compared[chain]);
      end
    end
    $display("scan_shift: %0d cycles at 10 ns, flush %0d, marker at %0d", edges, flush, marker_edge);
    if (failures == 0)
      $display("SCAN_SHIFT PASS");
    else
      $display("SCAN_SHIFT FAIL");
    $finish;
  end
endmodule
