module edt_sram_256x128 (
  input  wire        clk,
  input  wire        enable,
  input  wire        write,
  input  wire [7:0]  address,
  input  wire [127:0] write_data,
  output wire [127:0] read_data
);

  // the macro's clock runs only in the cycles that access it; its test enable
  // is taken over by scan_en when the scan flops go in
  wire macro_clk;

  edt_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
