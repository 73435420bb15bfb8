module edt_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire scan_mode,
  output wire rst_n_out
);

  reg meta;
  reg sync;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // in scan the reset comes straight from the port
  assign rst_n_out = scan_mode ? rst_n_in : sync;

endmodule
