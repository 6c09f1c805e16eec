// Block RAM and multiplier cases
module primitive_cases (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        write_enable,
  input  wire [10:0] write_address,
  input  wire [71:0] write_data,
  input  wire [1:0]  write_mask,
  input  wire        read_enable,
  input  wire [10:0] read_address,
  input  wire [17:0] factor_a,
  input  wire [17:0] factor_b,
  output wire [71:0] wide_data,
  output wire [35:0] deep_data,
  output wire [8:0]  narrow_data,
  output wire [63:0] registered_data,
  output reg  [8:0]  reset_data,
  output wire [35:0] product,
  output wire [35:0] scaled
);

  // Use the SRAM wrapper in the shapes the core uses: 36-bit lanes, 1,024 rows, nine bits,
  // and 32-bit lanes with the block RAM's output register
  sram_1r1w #(.DEPTH(512), .WIDTH(72), .LANE(36), .LATENCY(1)) wide (
    .clk(clk), .write_enable(write_enable), .write_address(write_address[8:0]),
    .write_data(write_data), .write_mask(write_mask), .read_enable(read_enable),
    .read_address(read_address[8:0]), .read_data(wide_data));

  sram_1r1w #(.DEPTH(1024), .WIDTH(36), .LATENCY(2)) deep (
    .clk(clk), .write_enable(write_enable), .write_address(write_address[9:0]),
    .write_data(write_data[35:0]), .write_mask(1'b1), .read_enable(read_enable),
    .read_address(read_address[9:0]), .read_data(deep_data));

  sram_1r1w #(.DEPTH(2048), .WIDTH(9), .LATENCY(1)) narrow (
    .clk(clk), .write_enable(write_enable), .write_address(write_address),
    .write_data(write_data[8:0]), .write_mask(1'b1), .read_enable(read_enable),
    .read_address(read_address), .read_data(narrow_data));

  sram_1r1w #(.DEPTH(512), .WIDTH(64), .LANE(32), .LATENCY(2)) registered (
    .clk(clk), .write_enable(write_enable), .write_address(write_address[8:0]),
    .write_data(write_data[63:0]), .write_mask(write_mask), .read_enable(read_enable),
    .read_address(read_address[8:0]), .read_data(registered_data));

  // Give one table a read register with an asynchronous reset, as the cell buffer's free list has
  reg [8:0] table_rows [0:2047];

  always @(posedge clk)
    if (write_enable)
      table_rows[write_address] <= write_data[17:9];

  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      reset_data <= 9'd0;
    else if (read_enable)
      reset_data <= table_rows[read_address];

  // Multiply two inputs, and one input by a constant as the packer does
  assign product = factor_a * factor_b;
  assign scaled = factor_a * 18'd683;

endmodule
