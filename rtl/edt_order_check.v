module edt_order_check (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [30:0] wheel_time,
  input  wire        check_valid,
  input  wire [8:0]  check_queue,
  input  wire [30:0] check_time,
  output wire        flag,
  output reg         init_done
);

  // a row holds two queues: [31] valid and [30:0] departure time for each
  reg  [7:0]  sweep_row;
  reg  [7:0]  age_pointer;

  reg         s2_valid;
  reg  [8:0]  s2_queue;
  reg  [30:0] s2_time;
  reg         age_valid;
  reg  [7:0]  age_row;

  // previous cycle's write, for a read that met it
  reg         last_valid;
  reg  [7:0]  last_row;
  reg  [1:0]  last_mask;
  reg  [63:0] last_data;

  wire [63:0] read0;
  wire [63:0] read1;

  wire        age_start = init_done && !check_valid && !s2_valid && !age_valid;
  wire        read_rf1 = check_valid ? check_queue[8] : age_pointer[7];
  wire [6:0]  read_row = check_valid ? check_queue[7:1] : age_pointer[6:0];
  wire        read_enable = check_valid || age_start;

  // stage 2: compare against the stored time
  reg         s2_rf1;

  always @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      age_valid <= 1'b0;
    end else begin
      s2_valid <= check_valid;
      age_valid <= age_start;
    end
  end

  always @(posedge clk) begin
    if (check_valid) begin
      s2_queue <= check_queue;
      s2_time <= check_time;
    end
    if (age_start)
      age_row <= age_pointer;
    s2_rf1 <= read_rf1;
  end

  wire [63:0] row_data = s2_rf1 ? read1 : read0;
  wire        s2_hit = last_valid && (last_row == s2_queue[8:1]) && last_mask[s2_queue[0]];
  wire [31:0] stored_raw = s2_queue[0] ? row_data[63:32] : row_data[31:0];
  wire [31:0] last_entry = s2_queue[0] ? last_data[63:32] : last_data[31:0];
  wire [31:0] stored = s2_hit ? last_entry : stored_raw;
  wire [30:0] advance = s2_time - stored[30:0];

  assign flag = s2_valid && stored[31] && advance[30];

  wire        release_write = s2_valid && !flag;

  // ageing: drop entries 2^29 ns or more behind the wheel time
  wire [30:0] age_low = wheel_time - row_data[30:0];
  wire [30:0] age_high = wheel_time - row_data[62:32];
  wire        old_low = row_data[31] && (|age_low[30:29]);
  wire        old_high = row_data[63] && (|age_high[30:29]);
  wire        age_write = age_valid && (old_low || old_high);

  // reset sweep
  wire        sweeping = !init_done;

  reg         write_enable;
  reg  [7:0]  write_row;
  reg  [63:0] write_data;
  reg  [63:0] write_mask;

  always @(*) begin
    write_enable = 1'b0;
    write_row = s2_queue[8:1];
    write_data = {2{1'b1, s2_time}};
    write_mask = s2_queue[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    if (sweeping) begin
      write_enable = 1'b1;
      write_row = sweep_row;
      write_data = 64'd0;
      write_mask = {64{1'b1}};
    end else if (release_write) begin
      write_enable = 1'b1;
    end else if (age_write) begin
      write_enable = 1'b1;
      write_row = age_row;
      write_data = 64'd0;
      write_mask = {{32{old_high}}, {32{old_low}}};
    end
  end

  wire write_rf1 = write_row[7];

  edt_rf_128x64 u_last0 (
    .clk           (clk),
    .read_enable   (read_enable && !read_rf1),
    .read_address  (read_row),
    .read_data     (read0),
    .write_enable  (write_enable && (sweeping || !write_rf1)),
    .write_address (write_row[6:0]),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  edt_rf_128x64 u_last1 (
    .clk           (clk),
    .read_enable   (read_enable && read_rf1),
    .read_address  (read_row),
    .read_data     (read1),
    .write_enable  (write_enable && (sweeping || write_rf1)),
    .write_address (write_row[6:0]),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= write_enable && !sweeping;
    end
  end

  always @(posedge clk) begin
    last_row <= write_row;
    last_mask <= {write_mask[32], write_mask[0]};
    last_data <= write_data;
  end

  // both register files are cleared together, one row per cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      sweep_row <= 8'd0;
      init_done <= 1'b0;
    end else if (sweeping) begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row[6:0] == 7'd127)
        init_done <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      age_pointer <= 8'd0;
    else if (age_start)
      age_pointer <= age_pointer + 8'd1;
  end

endmodule
